#!/usr/bin/env bash
# Sequencer unit test: frame timing and random stress, compared with the model.
# UNITS=standin builds with the behavioural CORDIC units of this folder.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
units="${UNITS:-real}"
build="$root/build/sequencer/$units"
mkdir -p "$build"
export TMPDIR=/tmp

sources=("$root/rtl/chamois_pkg.sv")
if [ "$units" = "standin" ]; then
  sources+=("$here/standin_math.sv" "$here/standin_boundary.sv" "$here/standin_rotation.sv")
else
  sources+=("$root/rtl/chamois_boundary.sv" "$root/rtl/chamois_rotation.sv")
fi
sources+=(
  "$root/rtl/chamois_diagonal.sv"
  "$root/rtl/chamois_row_store.sv"
  "$root/rtl/chamois_pass_slot.sv"
  "$root/rtl/chamois_factor_clear.sv"
  "$root/rtl/chamois_sequencer.sv"
  "$here/tb_sequencer.sv"
)

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -y "$root/rtl" --top-module tb_sequencer -Mdir "$build/obj" -o tb_sequencer \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
run() {
  local name="$1"
  shift
  echo "== $name"
  "$build/obj/tb_sequencer" +log="$build/$name.log" "$@" | grep -v "^- " | tee "$build/$name.out"
  grep -q "errors 0$" "$build/$name.out" || status=1
  python3 "$here/compare.py" "$build/$name.log" || status=1
}

run frames +mode=frames +count="${FRAMES:-3}" +seed=1
for seed in ${SEEDS:-1 2 3}; do
  run "stress_$seed" +mode=stress +count="${STRESS_CYCLES:-150000}" +seed="$seed"
done

if [ $status -ne 0 ]; then
  echo "sequencer test FAILED"
else
  echo "sequencer test passed"
fi
exit $status
