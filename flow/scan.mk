SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(if $(FLOW_BUILD),$(FLOW_BUILD),$(SCAN_ROOT)/build/flow)
SCAN_STAGE ?= 3_3_place_gp
SHELL := /bin/bash
SCAN_CHAIN_ODB ?= $(SCAN_BUILD)/chamois_chain/results/$(SCAN_STAGE).odb
SCAN_TOP_ODB ?= $(SCAN_BUILD)/chamois/results/$(SCAN_STAGE).odb
SCAN_REPORTS := $(SCAN_BUILD)/scan
CHECK_CHAINS := openroad -no_splash -exit $(SCAN_ROOT)/scripts/check_chains.tcl

.PHONY: scan-check scan-check-structure scan-check-chain test-scan-check test-scan-check-top scan-sim scan-sim-chain test-scan-sim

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

# The same at the top, whose column chain loses its lockup latch.
test-scan-check-top:
	mkdir -p $(SCAN_REPORTS)
	ODB=$(SCAN_TOP_ODB) SPOILED=$(SCAN_REPORTS)/spoiled_top.odb openroad -no_splash -exit $(SCAN_ROOT)/tests/scan/spoil_chain.tcl
	if TOP=$(SCAN_REPORTS)/spoiled_top.odb STRUCTURE=1 $(CHECK_CHAINS) > $(SCAN_REPORTS)/spoiled_top_check.txt; then \
	  echo "check_chains passed a crossing without its lockup"; exit 1; fi
	cat $(SCAN_REPORTS)/spoiled_top_check.txt
	grep -q "^FAIL chamois chain 33 crosses from u_test_control/u_core_clock_mux/u_mux to u_test_control/u_register_clock_mux/u_mux .* without a lockup latch" \
	  $(SCAN_REPORTS)/spoiled_top_check.txt

# SHIFT SIMULATION
scan-sim:
	bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_REPORTS)/sim $(SCAN_CHAIN_ODB) $(SCAN_TOP_ODB)

scan-sim-chain:
	bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_REPORTS)/sim_chain $(SCAN_CHAIN_ODB)

# The simulation must fail on a partition netlist whose chain 2 skips a flop.
test-scan-sim:
	if SPOIL=2 bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_REPORTS)/sim_spoiled $(SCAN_CHAIN_ODB) \
	  > $(SCAN_REPORTS)/sim_spoiled.txt 2>&1; then \
	  echo "the shift simulation passed a spoiled chain"; exit 1; fi
	cat $(SCAN_REPORTS)/sim_spoiled.txt
	grep -q "^chamois_chain chain 2: length .* (expected" $(SCAN_REPORTS)/sim_spoiled.txt
	grep -q "^SCAN FAIL: 1 chains" $(SCAN_REPORTS)/sim_spoiled.txt
