#!/usr/bin/env bash
# Chain smoke test: samples, registers, BIST and the replica against the model.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/chain"
mkdir -p "$build"
export TMPDIR=/tmp

# A unit that the repository holds is used as it is. A stand-in from this
# folder replaces it only while it is missing, or when STANDINS names it
# (for example STANDINS="sequencer").
present() {
  case " ${STANDINS:-} " in
    *" $(basename "$1" .sv | sed 's/^chamois_//') "*) return 1 ;;
  esac
  if git -C "$root" rev-parse --git-dir >/dev/null 2>&1; then
    git -C "$root" ls-files --error-unmatch "$1" >/dev/null 2>&1
  else
    [ -f "$root/$1" ]
  fi
}

sources=("$root/rtl/chamois_pkg.sv")
for file in "$root"/rtl/*.sv; do
  name="$(basename "$file")"
  case "$name" in
    chamois_pkg.sv|chamois.sv) continue ;;
  esac
  present "rtl/$name" && sources+=("$file")
done

standins=()
for unit in sequencer bist history_ram factor_ram weight_ram; do
  if ! present "rtl/chamois_$unit.sv"; then
    sources+=("$here/standin_$unit.sv")
    standins+=("$unit")
  fi
done
# The CORDIC units inside the sequencer fall back to the behavioural models
# of the sequencer test.
cordic=()
for unit in boundary rotation; do
  if present rtl/chamois_sequencer.sv && ! present "rtl/chamois_$unit.sv"; then
    cordic+=("$root/tests/unit/sequencer/standin_$unit.sv")
    standins+=("$unit")
  fi
done
if [ "${#cordic[@]}" -gt 0 ]; then
  sources=("${sources[0]}" "$root/tests/unit/sequencer/standin_math.sv" "${sources[@]:1}" "${cordic[@]}")
fi
if present rtl/chamois_history_ram.sv; then
  sources=("${sources[0]}" "$root/tb/chamois_macro_fault.sv" "${sources[@]:1}" "$root"/macros/*.v)
fi
echo "stand-ins: ${standins[*]:-none}"

sources+=("$here/tb_chain.sv")
verilator --binary --timing -j 2 --timescale 1ns/10ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_chain -Mdir "$build/obj" -o tb_chain "${sources[@]}" >"$build/verilator.log" 2>&1 \
  || { tail -40 "$build/verilator.log"; exit 1; }

status=0
for seed in ${SEEDS:-1 2 3 4}; do
  echo "== seed $seed"
  "$build/obj/tb_chain" +seed="$seed" +weights="$build/weights_$seed.hex" \
    +dump="$build/replica_$seed.txt" | tee "$build/seed_$seed.out"
  grep -q "^errors 0$" "$build/seed_$seed.out" || status=1
  python3 "$here/check_replica.py" "$build/replica_$seed.txt" || status=1
done

exit $status
