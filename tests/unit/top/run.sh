#!/usr/bin/env bash
# Top-level smoke test with partition stand-ins: lint, simulation and synthesis of the top alone.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/top"
mkdir -p "$build"
export TMPDIR=/tmp
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
libs="$FLOW_HOME/platforms/asap7/lib/NLDM"

rtl=()
for module in pkg sync clock_gate clock_mux capture_clock test_control register_port register_bus \
              scheduler meter receive broadcast; do
  rtl+=("$root/rtl/chamois_$module.sv")
done
rtl+=("$root/rtl/chamois.sv")

status=0

echo "== lint"
verilator --lint-only -Wall "${rtl[@]}" "$here/lint.vlt" "$here/cells.sv" "$here/standin_chain.sv" \
  --top-module chamois || status=1

echo "== lint of the top with the real partitions"
# Warnings inside the partition belong to its own checks. Those in the top's
# files, and any error, fail here.
verilator --lint-only -Wall -Wno-fatal "$root/rtl/chamois_pkg.sv" "$root/tb/chamois_macro_fault.sv" \
  $(ls "$root"/rtl/*.sv | grep -v chamois_pkg.sv) "$root"/macros/*.v "$here/lint.vlt" "$here/cells.sv" \
  --top-module chamois > "$build/lint_real.log" 2>&1 || status=1
for file in "${rtl[@]}"; do
  if grep -E "^%(Warning|Error)" "$build/lint_real.log" | grep -q "$(basename "$file"):"; then
    grep -E "^%(Warning|Error)" "$build/lint_real.log" | grep "$(basename "$file"):"
    status=1
  fi
done
grep -E "^%Error" "$build/lint_real.log" && status=1

echo "== simulation, Icarus with the kit's cell models"
iverilog -g2012 -o "$build/tb_top.vvp" -s tb_top "${rtl[@]}" "$here/standin_chain.sv" "$here/tb_top.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" 2> "$build/iverilog.log" || { cat "$build/iverilog.log"; exit 1; }
vvp -n "$build/tb_top.vvp" | tee "$build/tb_top.out"
grep -qx "PASS" "$build/tb_top.out" || status=1

echo "== simulation, Verilator with behavioural cells"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -Mdir "$build/verilator" \
  "${rtl[@]}" "$here/standin_chain.sv" "$here/cells.sv" "$here/tb_top.sv" > "$build/verilator.log" 2>&1 \
  || { tail -n 20 "$build/verilator.log"; exit 1; }
"$build/verilator/Vtb_top" | grep -v "^- " | tee "$build/tb_top_verilator.out"
grep -qx "PASS" "$build/tb_top_verilator.out" || status=1

echo "== synthesis of the top, partitions as black boxes"
for lib in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  gzip -dc "$libs/asap7sc7p5t_$lib.lib.gz" > "$build/$lib.lib"
done
cp "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$build/SEQ_RVT_SS.lib"
liberty=""
for lib in SEQ_RVT_SS AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 \
           SIMPLE_RVT_SS_nldm_211120; do
  liberty="$liberty -liberty $build/$lib.lib"
done
yosys -q -l "$build/synth.log" -p "
  read_liberty -lib $build/SEQ_RVT_SS.lib $build/AO_RVT_SS_nldm_211120.lib $build/INVBUF_RVT_SS_nldm_220122.lib
  read_slang ${rtl[*]} $here/chain_blackbox.sv --top chamois
  synth -top chamois -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
  dfflibmap -liberty $build/SEQ_RVT_SS.lib
  abc -D 1017 $liberty
  opt_clean -purge
  tee -o $build/synth_stat.txt stat $liberty
  delete t:chamois_chain
  hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
  write_verilog -noattr -noexpr $build/top_netlist.v" > /dev/null || status=1
grep -E "cells$|DFF|ICG|chamois_chain" "$build/synth_stat.txt" || status=1

echo "== stage timing at RVT SS before wiring"
BUILD="$build" FLOW_HOME="$FLOW_HOME" LIBERTY="${liberty//-liberty /}" \
  openroad -no_splash -exit "$here/stage_timing.tcl" > "$build/stage_timing.log" 2>&1 || status=1
grep -E "^worst slack" "$build/stage_timing.log" || status=1
grep -qE "^worst slack -" "$build/stage_timing.log" && status=1

exit $status
