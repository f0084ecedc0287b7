#!/usr/bin/env bash
# Sequencer unit test: lint, frame timing and random stress against the model, synthesis count.
# UNITS=standin builds with the behavioural CORDIC units of this folder.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
units="${UNITS:-real}"
build="$root/build/sequencer/$units"
mkdir -p "$build"
export TMPDIR=/tmp

if [ "$units" = "standin" ]; then
  unit_sources=("$here/standin_math.sv" "$here/standin_boundary.sv" "$here/standin_rotation.sv")
else
  unit_sources=("$root/rtl/chamois_boundary.sv" "$root/rtl/chamois_rotation.sv")
fi
rtl=(
  "$root/rtl/chamois_diagonal.sv"
  "$root/rtl/chamois_row_store.sv"
  "$root/rtl/chamois_pass_slot.sv"
  "$root/rtl/chamois_factor_clear.sv"
  "$root/rtl/chamois_sequencer.sv"
)

# LINT
if [ "$units" != "standin" ]; then
  echo "== lint"
  verilator --lint-only -Wall "$here/lint.vlt" -y "$root/rtl" "$root/rtl/chamois_pkg.sv" \
    "${unit_sources[@]}" "${rtl[@]}" --top-module chamois_sequencer
fi

# SIMULATION
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -y "$root/rtl" --top-module tb_sequencer -Mdir "$build/obj" -o tb_sequencer \
  "$root/rtl/chamois_pkg.sv" "${unit_sources[@]}" "${rtl[@]}" "$here/tb_sequencer.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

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

# SYNTHESIS
# The CORDIC units are black boxes, declared by the stand-ins, so the count is
# the sequencer's own.
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
liberty=""
for group in SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
             INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
  liberty="$liberty -liberty $lib/asap7sc7p5t_$group"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
echo "== synthesis"
yosys -q -l "$build/synth.log" -p "
  read_slang --top chamois_sequencer --blackboxed-module chamois_boundary --blackboxed-module chamois_rotation $root/rtl/chamois_pkg.sv $here/standin_math.sv $here/standin_boundary.sv $here/standin_rotation.sv ${rtl[*]}
  synth -flatten -top chamois_sequencer
  dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $dont_use
  abc -D 1017 $liberty $dont_use
  opt_clean
  tee -o $build/synth_asap7.txt stat $liberty
"
cells=$(awk '$3 == "cells" || $2 == "cells" {print $1; exit}' "$build/synth_asap7.txt")
flops=$(awk '$NF ~ /^DFF/ {n += $1} END {print n}' "$build/synth_asap7.txt")
area=$(awk '/Chip area/ {print $NF}' "$build/synth_asap7.txt")
echo "chamois_sequencer: $cells ASAP7 cells ($flops flip-flops), area $area um2"

if [ $status -ne 0 ]; then
  echo "sequencer test FAILED"
else
  echo "sequencer test passed"
fi
exit $status
