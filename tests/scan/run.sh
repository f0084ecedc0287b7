#!/usr/bin/env bash
# Scan shift simulation of the placed netlists.
# Usage: tests/scan/run.sh BUILD PARTITION_ODB [TOP_ODB]
# SPOIL=k breaks one link of the partition's chain k in its netlist.
# CHAIN_NETLIST and TOP_NETLIST name netlists that the flow wrote from the
# databases, which are then simulated in place of netlists written here.
# CHAIN_MODEL=1 simulates the top with a shift model of the partition in
# place of its netlist, and not the partition itself.
# LATE_SCAN_ENABLE=1 raises scan_enable one shift cycle before the top's
# first shift pulse, against the protocol.
set -euo pipefail
cd "$(dirname "$0")/../.."

export TMPDIR=/tmp
build=$1
partition=$2
top=${3:-}
mkdir -p "$build"
for database in "$partition" $top; do
  [ -f "$database" ] || { echo "SCAN FAIL: no database $database"; exit 1; }
done
chain_netlist=${CHAIN_NETLIST:-$build/chamois_chain.v}
top_netlist=${TOP_NETLIST:-$build/chamois.v}
for netlist in ${CHAIN_NETLIST:-} ${TOP_NETLIST:-}; do
  [ -f "$netlist" ] || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }
done
if [ -n "${SPOIL:-}" ] && { [ -n "${CHAIN_NETLIST:-}" ] || [ "${CHAIN_MODEL:-0}" = 1 ]; }; then
  echo "SCAN FAIL: SPOIL needs the netlist written from the database"
  exit 1
fi

# CELL MODELS
# Functions of the typical Liberty views. The reader leaves the clock gates
# out, which have a model of their own.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for file in "$lib"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*; do
      reads="$reads read_liberty -ignore_miss_func $file;"
    done
  done
done
yosys -q -p "$reads write_verilog -noattr $build/cells.v"
models="tb/chamois_macro_fault.sv macros/fakeram7_64x256.v macros/fakeram_32x46.v macros/fakeregfile_128x64.v
  $build/cells.v tests/scan/clock_gates.v tests/scan/scan_check_pkg.sv"

# NETLISTS AND LENGTHS
# The expected lengths come from the structure check of the same database.
# The chain ends are left to the chain check itself.
model=${CHAIN_MODEL:-0}
if [ -z "${CHAIN_NETLIST:-}" ] && [ "$model" != 1 ]; then
  ODB=$partition NETLIST=$chain_netlist openroad -no_splash -exit tests/scan/write_netlist.tcl \
    > "$build/netlist_chain.log" 2>&1 || { tail "$build/netlist_chain.log"; exit 1; }
  grep SPOIL "$build/netlist_chain.log" || true
fi
PARTITION=$partition STRUCTURE=1 ENDS=0 openroad -no_splash -exit scripts/check_chains.tcl > "$build/chains_chain.txt" 2>&1 \
  || { cat "$build/chains_chain.txt"; echo "SCAN FAIL: the chain check fails on $partition"; exit 1; }
lengths() {
  sed -n 's/^ok   [a-z_]* chain \([0-9]*\): .*, \([0-9]*\) flops, .*/\1 \2/p' "$1"
}
chain_lengths=$(lengths "$build/chains_chain.txt")
chain_args=$(echo "$chain_lengths" | awk '{printf "+length%d=%d ", $1, $2}')
[ "$(echo "$chain_lengths" | wc -l)" = 4 ] || { echo "SCAN FAIL: four partition chains expected"; exit 1; }

# simulate NAME TOP ARGS [OPTIMISATION]: build and run one testbench
simulate() {
  local name=$1 bench=$2 netlists=$3 args=$4 optimisation=${5:--Os}
  rm -rf "$build/$name"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=$optimisation OPT_SLOW=$optimisation" \
    --top-module "$bench" -Mdir "$build/$name" $models $netlists "tests/scan/$bench.sv" \
    > "$build/$name.build.log" 2>&1 || { tail -30 "$build/$name.build.log"; exit 1; }
  timeout 3600 "$build/$name/V$bench" $args | tee "$build/$name.log"
  grep -q "^SCAN PASS" "$build/$name.log"
}

# PARTITION
status=0
if [ "$model" = 1 ]; then
  echo "note: the partition's netlist is not simulated (CHAIN_MODEL=1)"
  chain_netlist=tests/scan/chain_model.sv
else
  simulate chain scan_chain_tb "$chain_netlist" "$chain_args" || status=1
fi

# TOP
# Every partition is its placed netlist, unless CHAIN_MODEL=1; the copies
# share the module. With the scan enable free, none of their logic folds
# away, and the C++ comes to over a gigabyte, which took 27 minutes to
# compile at -Os. It is compiled without optimisation.
if [ -n "$top" ]; then
  if [ -z "${TOP_NETLIST:-}" ]; then
    env -u SPOIL ODB=$top NETLIST=$top_netlist openroad -no_splash -exit tests/scan/write_netlist.tcl \
      > "$build/netlist_top.log" 2>&1 || { tail "$build/netlist_top.log"; exit 1; }
  fi
  TOP=$top STRUCTURE=1 ENDS=0 openroad -no_splash -exit scripts/check_chains.tcl > "$build/chains_top.txt" 2>&1 \
    || { cat "$build/chains_top.txt"; echo "SCAN FAIL: the chain check fails on $top"; exit 1; }
  top_args=$(lengths "$build/chains_top.txt" | awk '{printf "+length%d=%d ", $1, $2}')
  [ "$(echo "$top_args" | wc -w)" = 2 ] || { echo "SCAN FAIL: two top chains expected"; exit 1; }
  # The shift clocks of each top chain's first and last flop
  ends_args=$(sed -n 's/^     chamois chain \([0-9]*\): first flop on shift_clk\[\([0-3]\)\], last flop on shift_clk\[\([0-3]\)\]$/+head\1=\2 +tail\1=\3/p' \
    "$build/chains_top.txt")
  [ "$(echo "$ends_args" | wc -w)" = 4 ] || { echo "SCAN FAIL: no shift clocks for the top chains"; exit 1; }
  copy_args=$(echo "$chain_lengths" | awk '{for (c = 0; c < 8; c++) printf "+length%d=%d ", 4 * c + $1, $2}')
  late_args=$([ "${LATE_SCAN_ENABLE:-0}" = 1 ] && echo +late_scan_enable || true)
  simulate top scan_top_tb "$chain_netlist $top_netlist" "$copy_args $top_args $ends_args $late_args" -O0 || status=1
fi
exit $status
