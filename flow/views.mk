VIEWS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_ROOT := $(abspath $(VIEWS_DIR)/..)
export FLOW_HOME ?= /opt/orfs/flow

VIEWS_CHAIN_RESULTS ?= $(VIEWS_ROOT)/build/flow/chamois_chain/results
VIEWS_TOP_RESULTS ?= $(VIEWS_ROOT)/build/flow/chamois/results
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_CORES ?= 4

.PHONY: views views-chain views-top views-pins views-pins-chain views-pins-top check-views test-views

# Paths may be given relative to the project, and the sessions run in the flow's folder.
VIEWS_BUILD = $(abspath $(VIEWS_OUT))
VIEWS_RESULTS_chamois_chain = $(abspath $(VIEWS_CHAIN_RESULTS))
VIEWS_RESULTS_chamois = $(abspath $(VIEWS_TOP_RESULTS))
VIEWS_CHECK = $(PYTHON_EXE) $(VIEWS_ROOT)/scripts/check_views.py

# The top is timed with the partition's views of the same corner. Its
# configuration names only the flow's views, so the lists are given here, and
# the flow's makefile expands the kit's part.
VIEWS_LIBERTY_chamois = \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(VIEWS_BUILD)/chamois_chain/chamois_chain_slow.lib' \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(VIEWS_BUILD)/chamois_chain/chamois_chain_typical.lib' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(VIEWS_BUILD)/chamois_chain/chamois_chain_fast.lib'

# views_session LEVEL, SCRIPT, STEP, VARIABLES: one openroad session through
# the flow's makefile, which sets the platform's variables; its time and peak
# memory go to work/timings.txt
define views_session
	/usr/bin/time -a -o $(VIEWS_BUILD)/$(1)/work/timings.txt -f "$(1) $(3): %e s, %M kB" \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(VIEWS_DIR)/$(1)/config.mk \
	  WORK_HOME=$(VIEWS_BUILD)/$(1)/work \
	  RESULTS_DIR=$(VIEWS_BUILD)/$(1) \
	  LOG_DIR=$(VIEWS_BUILD)/$(1)/work \
	  REPORTS_DIR=$(VIEWS_BUILD)/$(1)/work \
	  OBJECTS_DIR=$(VIEWS_BUILD)/$(1)/work \
	  NUM_CORES=$(VIEWS_CORES) \
	  VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	  VIEWS_LEVEL_OUT=$(VIEWS_BUILD)/$(1) \
	  $(VIEWS_LIBERTY_$(1)) $(4) \
	  run RUN_SCRIPT=$(VIEWS_DIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(3) > /dev/null || \
	  { tail -n 20 $(VIEWS_BUILD)/$(1)/work/$(3).log; exit 1; }
endef

# views LEVEL: every view of one level from its final database. The slow
# corner's session extracts the SPEF that the other sessions read.
define views
	rm -rf $(VIEWS_BUILD)/$(1)
	mkdir -p $(VIEWS_BUILD)/$(1)/work
	test -s $(VIEWS_RESULTS_$(1))/6_final.odb
	cp $(VIEWS_RESULTS_$(1))/6_final.gds $(VIEWS_BUILD)/$(1)/$(1).gds
	$(call views_session,$(1),views_abstract.tcl,abstract)
	for corner in slow typical fast; do \
	  $(call views_session,$(1),views_corner.tcl,$$corner,VIEWS_CORNER=$$corner) || exit 1; \
	done
	for mode in func capture shift; do \
	  $(call views_session,$(1),views_mode.tcl,$$mode,VIEWS_MODE=$$mode VIEWS_SDC=$(VIEWS_DIR)/constraints/$(1)_$$mode.sdc) || exit 1; \
	done
	$(call views_pins,$(1))
	cat $(VIEWS_BUILD)/$(1)/work/timings.txt
endef

# views_pins LEVEL: the pin-order file, read from the routed database
define views_pins
	mkdir -p $(VIEWS_BUILD)/$(1)/work
	/usr/bin/time -a -o $(VIEWS_BUILD)/$(1)/work/timings.txt -f "$(1) pins: %e s, %M kB" \
	  env LEVEL=$(1) ODB=$(VIEWS_RESULTS_$(1))/6_final.odb PINS=$(VIEWS_BUILD)/$(1)/$(1)_pins.csv \
	  openroad -no_splash -exit -threads $(VIEWS_CORES) $(VIEWS_ROOT)/scripts/pin_order.tcl > $(VIEWS_BUILD)/$(1)/work/pins.log
endef

# VIEWS
# One session at a time. The partition comes first, because the top's
# Liberty views read the partition's.
views:
	$(MAKE) --no-print-directory -f $(VIEWS_DIR)/views.mk views-chain
	$(MAKE) --no-print-directory -f $(VIEWS_DIR)/views.mk views-top

views-chain:
	$(call views,chamois_chain)

views-top:
	test -s $(VIEWS_BUILD)/chamois_chain/chamois_chain_slow.lib
	$(call views,chamois)

# The pin-order files alone, which take a second each.
views-pins: views-pins-chain views-pins-top

views-pins-chain:
	$(call views_pins,chamois_chain)

views-pins-top:
	$(call views_pins,chamois)

# CHECKS
# Each view read back against its database. The lists of cell abstracts are
# those that each level places.
VIEWS_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
VIEWS_TECH_LEF = $(VIEWS_KIT_LEF)/asap7_tech_1x_201209.lef
VIEWS_CELL_LEF_chamois_chain = $(addprefix $(VIEWS_KIT_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_64x256.lef fakeregfile_128x64.lef fakeram_32x46.lef)
VIEWS_CELL_LEF_chamois = $(VIEWS_CELL_LEF_chamois_chain) $(VIEWS_BUILD)/chamois_chain/chamois_chain.lef
VIEWS_FILES = .gds .lef .v _physical.v _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef \
	_func.sdc _capture.sdc _shift.sdc _pins.csv

# Inputs without arcs in the functional views. The scan enable is held low,
# and the top's clock muxes then pass none of the shift clocks.
VIEWS_NO_ARCS_chamois_chain = scan_enable
VIEWS_NO_ARCS_chamois = scan_enable shift_clk[0] shift_clk[1] shift_clk[2] shift_clk[3]

# views_check LEVEL: every check on one level, all run even after a failure
define views_check
	status=0; \
	for suffix in $(VIEWS_FILES); do \
	  test -s $(VIEWS_BUILD)/$(1)/$(1)$$suffix || { echo "FAIL no view $(1)$$suffix"; status=1; }; \
	done; \
	cd $(VIEWS_BUILD)/$(1); \
	$(VIEWS_CHECK) order $(1) $(1)_pins.csv $(VIEWS_ROOT)/doc/interface.rst || status=1; \
	$(VIEWS_CHECK) lef $(1) $(1).lef work/$(1).def $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEF_$(1)) || status=1; \
	$(VIEWS_CHECK) liberty $(1) $(1).v $(1)_physical.v $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib \
	  --no-arcs $(VIEWS_NO_ARCS_$(1)) || status=1; \
	$(VIEWS_CHECK) spef $(1) $(1).v $(1)_slow.spef $(1)_typical.spef $(1)_fast.spef || status=1; \
	exit $$status
endef

check-views:
	test -n "$(PYTHON_EXE)"
	status=0; \
	( $(call views_check,chamois_chain) ) || status=1; \
	( $(call views_check,chamois) ) || status=1; \
	exit $$status

# NEGATIVE TESTS
# Each check must fail on a spoiled copy of a view, with the expected line.
VIEWS_TEST = $(VIEWS_BUILD)/tests
VIEWS_SPOIL = python3 $(VIEWS_ROOT)/tests/views/spoil.py

# views_negative NAME, COMMAND, LINE: COMMAND fails and prints LINE
define views_negative
	if $(2) > $(VIEWS_TEST)/$(1).txt 2>&1; then \
	  cat $(VIEWS_TEST)/$(1).txt; echo "FAIL $(1): the check passed a spoiled view"; exit 1; fi
	grep -q -F -- '$(strip $(3))' $(VIEWS_TEST)/$(1).txt || \
	  { cat $(VIEWS_TEST)/$(1).txt; echo "FAIL $(1): the check failed without the line '$(strip $(3))'"; exit 1; }
	echo "ok   $(1): $$(grep -m 1 -F -- '$(strip $(3))' $(VIEWS_TEST)/$(1).txt)"
endef

test-views:
	test -n "$(PYTHON_EXE)"
	rm -rf $(VIEWS_TEST)
	mkdir -p $(VIEWS_TEST)
	$(VIEWS_SPOIL) pins $(VIEWS_BUILD)/chamois/chamois_pins.csv $(VIEWS_TEST)/chamois_pins.csv tx_valid rx_valid
	$(call views_negative,order-top,$(VIEWS_CHECK) order chamois $(VIEWS_TEST)/chamois_pins.csv $(VIEWS_ROOT)/doc/interface.rst,\
	  tx_valid comes after rx_valid on the south edge)
	$(VIEWS_SPOIL) pins $(VIEWS_BUILD)/chamois_chain/chamois_chain_pins.csv $(VIEWS_TEST)/chamois_chain_pins.csv rx_data[3] rx_data[4]
	$(call views_negative,order-chain,$(VIEWS_CHECK) order chamois_chain $(VIEWS_TEST)/chamois_chain_pins.csv $(VIEWS_ROOT)/doc/interface.rst,\
	  the bits of rx_data are out of order on the south edge)
	$(VIEWS_SPOIL) lef $(VIEWS_BUILD)/chamois_chain/chamois_chain.lef $(VIEWS_TEST)/chamois_chain.lef adapt_enable M6
	$(call views_negative,lef,$(VIEWS_CHECK) lef chamois_chain $(VIEWS_TEST)/chamois_chain.lef \
	  $(VIEWS_BUILD)/chamois_chain/work/chamois_chain.def $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEF_chamois_chain),\
	  port adapt_enable of the database has no pin)
	grep -q "M6: .* parts of the database lie outside the obstruction and pins" $(VIEWS_TEST)/lef.txt
	$(VIEWS_SPOIL) liberty $(VIEWS_BUILD)/chamois_chain/chamois_chain_slow.lib $(VIEWS_TEST)/chamois_chain_slow.lib adapt_enable adapt_flush
	$(call views_negative,liberty,$(VIEWS_CHECK) liberty chamois_chain $(VIEWS_BUILD)/chamois_chain/chamois_chain.v \
	  $(VIEWS_BUILD)/chamois_chain/chamois_chain_physical.v $(VIEWS_TEST)/chamois_chain_slow.lib --no-arcs $(VIEWS_NO_ARCS_chamois_chain),\
	  chamois_chain_slow.lib has no pin adapt_enable)
	grep -q "check hold_rising on adapt_flush against rst_n" $(VIEWS_TEST)/liberty.txt
	$(VIEWS_SPOIL) spef $(VIEWS_BUILD)/chamois/chamois_slow.spef $(VIEWS_TEST)/chamois_slow.spef
	$(call views_negative,spef,$(VIEWS_CHECK) spef chamois $(VIEWS_BUILD)/chamois/chamois.v $(VIEWS_TEST)/chamois_slow.spef,\
	  is not in the netlist)
	grep -q "chamois_slow.spef has no parasitics for net" $(VIEWS_TEST)/spef.txt
	echo "PASS each view check failed on its spoiled view"
