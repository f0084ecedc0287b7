SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(if $(FLOW_BUILD),$(FLOW_BUILD),$(SCAN_ROOT)/build/flow)
SCAN_STAGE ?= 3_3_place_gp
SHELL := /bin/bash
SCAN_CHAIN_ODB ?= $(SCAN_BUILD)/chamois_chain/results/$(SCAN_STAGE).odb
SCAN_TOP_ODB ?= $(SCAN_BUILD)/chamois/results/$(SCAN_STAGE).odb
SCAN_REPORTS := $(SCAN_BUILD)/scan
CHECK_CHAINS := openroad -no_splash -exit $(SCAN_ROOT)/scripts/check_chains.tcl

.PHONY: scan-check scan-check-structure scan-check-chain test-scan-check test-scan-check-top scan-stitch scan-sim scan-sim-chain \
	scan-sim-model test-scan-sim test-scan-sim-protocol

# CHAIN CHECK
# Both levels together, with the plan's 10% on lengths, which the top's
# chains miss; the structure alone for CI.
scan-check:
	mkdir -p $(SCAN_REPORTS)
	set -o pipefail; PARTITION=$(SCAN_CHAIN_ODB) TOP=$(SCAN_TOP_ODB) LIST=$(SCAN_REPORTS)/chain_flops.txt $(CHECK_CHAINS) \
	  | tee $(SCAN_REPORTS)/check_chains.txt

scan-check-structure:
	mkdir -p $(SCAN_REPORTS)
	set -o pipefail; PARTITION=$(SCAN_CHAIN_ODB) TOP=$(SCAN_TOP_ODB) STRUCTURE=1 $(CHECK_CHAINS) \
	  | tee $(SCAN_REPORTS)/check_structure.txt

scan-check-chain:
	PARTITION=$(SCAN_CHAIN_ODB) STRUCTURE=1 $(CHECK_CHAINS)

# The check must fail on a partition with one scan link cut and a chain that
# ends on a flop without reset.
test-scan-check:
	mkdir -p $(SCAN_REPORTS)
	ODB=$(SCAN_CHAIN_ODB) SPOILED=$(SCAN_REPORTS)/spoiled.odb openroad -no_splash -exit $(SCAN_ROOT)/tests/scan/spoil_chain.tcl
	if PARTITION=$(SCAN_REPORTS)/spoiled.odb STRUCTURE=1 $(CHECK_CHAINS) > $(SCAN_REPORTS)/spoiled_check.txt; then \
	  echo "check_chains passed a cut chain"; exit 1; fi
	cat $(SCAN_REPORTS)/spoiled_check.txt
	grep -q "^FAIL chamois_chain chain 1 stops after" $(SCAN_REPORTS)/spoiled_check.txt
	grep -q "^FAIL chamois_chain: .* is on no chain" $(SCAN_REPORTS)/spoiled_check.txt
	grep -q "^FAIL chamois_chain chain 0 ends on .*, which the reset does not set" $(SCAN_REPORTS)/spoiled_check.txt

# The same at the top, with the faults that tests/scan/spoil_chain.tcl lists.
test-scan-check-top:
	mkdir -p $(SCAN_REPORTS)
	ODB=$(SCAN_TOP_ODB) SPOILED=$(SCAN_REPORTS)/spoiled_top.odb openroad -no_splash -exit $(SCAN_ROOT)/tests/scan/spoil_chain.tcl
	if TOP=$(SCAN_REPORTS)/spoiled_top.odb STRUCTURE=1 $(CHECK_CHAINS) > $(SCAN_REPORTS)/spoiled_top_check.txt; then \
	  echo "check_chains passed the spoiled top"; exit 1; fi
	cat $(SCAN_REPORTS)/spoiled_top_check.txt
	grep -q "^FAIL chamois chain 33 crosses from u_test_control/u_core_clock_mux/u_mux to u_test_control/u_register_clock_mux/u_mux .* without a lockup latch" \
	  $(SCAN_REPORTS)/spoiled_top_check.txt
	grep -q "^FAIL chamois chain 32: lockup scan_lockup_32_0 from shift_clk\[3\] to shift_clk\[1\] is a DLLx1_.*, where a DHL is needed" \
	  $(SCAN_REPORTS)/spoiled_top_check.txt
	grep -q "^FAIL chamois chain 32 passes from shift_clk\[1\] to shift_clk\[3\] at .*, which takes the bit launched in the same tester cycle" \
	  $(SCAN_REPORTS)/spoiled_top_check.txt
	grep -q "^FAIL chamois: chains 32 and 33 not within 10%" $(SCAN_REPORTS)/spoiled_top_check.txt
	grep -q "^FAIL chamois chain 32 ends on shift_clk\[3\], but scan_out\[32\] is timed on shift_clk\[1\]" \
	  $(SCAN_REPORTS)/spoiled_top_check.txt
	grep -q "^FAIL chamois chain 33: lockup scan_lockup_33_9 stands between two flops of one tree" \
	  $(SCAN_REPORTS)/spoiled_top_check.txt

# STITCH AGAIN
# The stitch on a copy of a placed database, with the libraries and
# constraints that the global placement hook loads.
SCAN_STITCH_ODB ?= $(SCAN_TOP_ODB)
SCAN_STITCH_SDC ?= $(dir $(SCAN_STITCH_ODB))2_floorplan.sdc
SCAN_STITCH_LIBS ?= $(wildcard $(SCAN_BUILD)/chamois_chain/results/chamois_chain_slow.lib)
SCAN_STITCHED ?= $(SCAN_REPORTS)/stitched.odb

scan-stitch:
	mkdir -p $(SCAN_REPORTS)
	set -o pipefail; ODB=$(SCAN_STITCH_ODB) SDC=$(SCAN_STITCH_SDC) STITCHED=$(SCAN_STITCHED) LIBS="$(SCAN_STITCH_LIBS)" \
	  openroad -no_splash -threads 4 -exit $(SCAN_ROOT)/tests/scan/stitch_again.tcl | tee $(SCAN_REPORTS)/stitch.txt

# SHIFT SIMULATION
scan-sim:
	bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_REPORTS)/sim $(SCAN_CHAIN_ODB) $(SCAN_TOP_ODB)

scan-sim-chain:
	bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_REPORTS)/sim_chain $(SCAN_CHAIN_ODB)

# The top alone, with the partition's shift model
scan-sim-model:
	CHAIN_MODEL=1 bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_REPORTS)/sim_model $(SCAN_CHAIN_ODB) $(SCAN_TOP_ODB)

# The simulation must fail on a partition netlist whose chain 2 skips a flop.
test-scan-sim:
	if SPOIL=2 bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_REPORTS)/sim_spoiled $(SCAN_CHAIN_ODB) \
	  > $(SCAN_REPORTS)/sim_spoiled.txt 2>&1; then \
	  echo "the shift simulation passed a spoiled chain"; exit 1; fi
	cat $(SCAN_REPORTS)/sim_spoiled.txt
	grep -q "^chamois_chain chain 2: length .* (expected" $(SCAN_REPORTS)/sim_spoiled.txt
	grep -q "^SCAN FAIL: 1 chains" $(SCAN_REPORTS)/sim_spoiled.txt

# The top's simulation must fail when scan_enable rises one shift cycle
# before the first shift pulse, and on nothing else. The partition's shift
# model stands in for its netlist, which keeps the build short.
test-scan-sim-protocol:
	mkdir -p $(SCAN_REPORTS)
	if CHAIN_MODEL=1 LATE_SCAN_ENABLE=1 bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_REPORTS)/sim_protocol $(SCAN_CHAIN_ODB) $(SCAN_TOP_ODB) \
	  > $(SCAN_REPORTS)/sim_protocol.txt 2>&1; then \
	  echo "the shift simulation passed a shift pulse one cycle after scan_enable rose"; exit 1; fi
	cat $(SCAN_REPORTS)/sim_protocol.txt
	grep -q "^scan_enable protocol: shift_clk\[0\] rises 5.000 ns after scan_enable changed" $(SCAN_REPORTS)/sim_protocol.txt
	grep -q "^SCAN FAIL: 1 checks" $(SCAN_REPORTS)/sim_protocol.txt
