#!/usr/bin/env bash
# Sequencer unit test: lint, frame timing and random stress against the model, synthesis count.
# UNITS=standin builds with the behavioural CORDIC units of this folder, once for
# each latency set of LATENCIES (boundary latency/rotation latency/boundary interval).
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
units="${UNITS:-real}"
rtl_dir="${RTL_DIR:-$root/rtl}"
build="${BUILD:-$root/build/sequencer/$units}"
mkdir -p "$build"
export TMPDIR=/tmp

rtl=(
  "$rtl_dir/chamois_diagonal.sv"
  "$rtl_dir/chamois_row_store.sv"
  "$rtl_dir/chamois_pass_slot.sv"
  "$rtl_dir/chamois_factor_clear.sv"
  "$rtl_dir/chamois_sequencer.sv"
)
standins=("$here/standin_math.sv" "$here/standin_boundary.sv" "$here/standin_rotation.sv")

status=0

# LINT
echo "== lint"
verilator --lint-only -Wall "$here/lint.vlt" -y "$rtl_dir" "$rtl_dir/chamois_pkg.sv" \
  "$rtl_dir/chamois_boundary.sv" "$rtl_dir/chamois_rotation.sv" "${rtl[@]}" \
  --top-module chamois_sequencer || status=1

# SIMULATION
# simulate NAME PACKAGE UNIT_SOURCES...: build and run the frame and stress tests
simulate() {
  local name="$1"
  local package="$2"
  shift 2
  local out="$build/$name"
  mkdir -p "$out"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -y "$rtl_dir" --top-module tb_sequencer -Mdir "$out/obj" -o tb_sequencer \
    "$package" "$@" "${rtl[@]}" "$here/tb_sequencer.sv" \
    > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; status=1; return; }
  run "$out" frames +mode=frames +count="${FRAMES:-3}" +seed=1
  for seed in ${SEEDS:-1 2 3}; do
    run "$out" "stress_$seed" +mode=stress +count="${STRESS_CYCLES:-150000}" +seed="$seed"
  done
}

run() {
  local out="$1"
  local test="$2"
  shift 2
  echo "== $name $test"
  "$out/obj/tb_sequencer" +log="$out/$test.log" "$@" | grep -v "^- " | tee "$out/$test.out" \
    | grep -v "^flush [0-9]*:"
  grep -q "errors 0$" "$out/$test.out" || status=1
  python3 "$here/compare.py" "$out/$test.log" || status=1
}

if [ "$units" = "standin" ]; then
  package_latencies=$(awk '/BOUNDARY_LATENCY =|ROTATION_LATENCY =|BOUNDARY_INTERVAL =/ {
                             gsub(";", "", $5); value[$3] = $5 }
                           END { print value["BOUNDARY_LATENCY"] "/" value["ROTATION_LATENCY"] "/" \
                                       value["BOUNDARY_INTERVAL"] }' "$rtl_dir/chamois_pkg.sv")
  for set in ${LATENCIES:-$package_latencies 30/17/12 40/28/14 12/30/1}; do
    IFS=/ read -r boundary rotation interval <<< "$set"
    name="latency_${boundary}_${rotation}_${interval}"
    mkdir -p "$build/$name"
    sed -e "s/BOUNDARY_LATENCY = [0-9]*;/BOUNDARY_LATENCY = $boundary;/" \
        -e "s/ROTATION_LATENCY = [0-9]*;/ROTATION_LATENCY = $rotation;/" \
        -e "s/BOUNDARY_INTERVAL = [0-9]*;/BOUNDARY_INTERVAL = $interval;/" \
        "$rtl_dir/chamois_pkg.sv" > "$build/$name/chamois_pkg.sv"
    simulate "$name" "$build/$name/chamois_pkg.sv" "${standins[@]}"
  done
else
  name="real"
  simulate "$name" "$rtl_dir/chamois_pkg.sv" "$rtl_dir/chamois_boundary.sv" "$rtl_dir/chamois_rotation.sv"
fi

# SYNTHESIS
# The steps of the partition flow's synthesis with its settings (hierarchy
# kept, speed script of ABC at the clock period, slow corner, three threshold
# voltages). The CORDIC units are black boxes, declared by the stand-ins, so
# the count is the sequencer's own.
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
liberty=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    liberty="$liberty -liberty $lib/asap7sc7p5t_$group"
  done
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$build/abc.constr"
echo "== synthesis"
yosys -q -l "$build/synth.log" -p "
  read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top chamois_sequencer \
    --blackboxed-module chamois_boundary --blackboxed-module chamois_rotation \
    $rtl_dir/chamois_pkg.sv ${standins[*]} ${rtl[*]}
  hierarchy -check -top chamois_sequencer
  synth -run :fine
  keep_hierarchy
  synth -flatten -run coarse:fine -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
  synth -top chamois_sequencer -run fine: -noabc
  opt -purge
  dfflibmap $liberty $dont_use
  opt
  setundef -zero
  abc -script $FLOW_HOME/scripts/abc_speed.script $liberty $dont_use -constr $build/abc.constr -D 1017.2
  opt_clean -purge
  tee -o $build/synth_stat.txt stat $liberty
"
python3 "$root/flow/scripts/cell_counts.py" "$build/synth_stat.txt"
flops=$(awk '$NF ~ /^DFF/ {n += $1} END {print n}' "$build/synth_stat.txt")
echo "flip-flops: $flops"

if [ $status -ne 0 ]; then
  echo "sequencer test FAILED"
else
  echo "sequencer test passed"
fi
exit $status
