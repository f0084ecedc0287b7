#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

export TMPDIR=/tmp
build=build/bist
mkdir -p "$build"

models="tb/chamois_macro_fault.sv macros/fakeram7_64x256.v macros/fakeregfile_128x64.v macros/fakeram_32x46.v"
rtl="rtl/chamois_mbist.sv rtl/chamois_bist.sv rtl/chamois_history_ram.sv rtl/chamois_factor_ram.sv rtl/chamois_weight_ram.sv"

# LINT
verilator --lint-only -Wall --top-module chamois_bist rtl/chamois_mbist.sv rtl/chamois_bist.sv
for wrapper in history factor weight; do
  verilator --lint-only -Wall --top-module "chamois_${wrapper}_ram" $models "rtl/chamois_${wrapper}_ram.sv"
done

# SIMULATION
rm -rf "$build/obj"
verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module chamois_bist_tb -Mdir "$build/obj" \
  $models $rtl tests/unit/bist/chamois_bist_tb.sv > "$build/verilator.log" 2>&1 \
  || { tail -30 "$build/verilator.log"; exit 1; }
timeout 120 "$build/obj/Vchamois_bist_tb" | tee "$build/sim.log"
[ "$(grep -v '^- ' "$build/sim.log" | tail -1)" = "BENCH PASS" ]

# SYNTHESIS
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
liberty=""
for group in SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
             INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
  liberty="$liberty -liberty $lib/asap7sc7p5t_$group"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
yosys -q -l "$build/synth.log" -p "
  read_slang rtl/chamois_mbist.sv rtl/chamois_bist.sv --top chamois_bist
  synth -flatten -top chamois_bist
  tee -o $build/synth_generic.txt stat
  dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $dont_use
  abc -D 1017 $liberty $dont_use
  opt_clean
  tee -o $build/synth_asap7.txt stat $liberty
"
generic=$(awk '$2 == "cells" {print $1; exit}' "$build/synth_generic.txt")
mapped=$(awk '$3 == "cells" || $2 == "cells" {print $1; exit}' "$build/synth_asap7.txt")
flops=$(grep -o '[0-9]* *[0-9.]* *DFF[A-Za-z0-9_]*' "$build/synth_asap7.txt" | awk '{n += $1} END {print n}')
echo "chamois_bist: $generic generic cells, $mapped ASAP7 cells ($flops flip-flops)"
[ "$mapped" -le 3000 ]
