FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
export FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
# Another checkout's rtl/ can be built with the flow of this one.
RTL_SOURCE ?= $(PROJECT_DIR)/rtl

# The platform sets DONT_USE_CELLS itself, so ours must come from the command
# line. DFFHQx4 has no scan twin. The scan flops (SDFH) stay free, so that
# the resizer can size them after the swap; the low-clock SDFL are barred.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# orfs LEVEL, TARGETS: one ORFS run on a level, in build/flow/LEVEL
define orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) \
	  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
	  LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
	  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
	  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
	  NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  RTL_DIR=$(FLOW_BUILD)/$(1)/rtl \
	  $(FLOW_ARGS) $(2)
endef

CHAIN_RESULTS := $(FLOW_BUILD)/chamois_chain/results
TOP_RESULTS := $(FLOW_BUILD)/chamois/results
CHECK_FLOORPLAN := openroad -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

.PHONY: synth-chain floorplan-chain place-chain repair-chain cts-chain grt-chain route-chain eco-chain final-chain congestion-chain abstract-chain check-open-layer-chain early-chain \
	synth-top floorplan-top place-top repair-top cts-top grt-top route-top eco-top vt-top final-top early-top ci-flow clean-flow-chain clean-flow-top picture-chain picture-top picture-block \
	test-check-floorplan

# snapshot LEVEL: copy the RTL that a run reads, keeping the dates of
# unchanged files so that ORFS sees no change in them
define snapshot
	mkdir -p $(FLOW_BUILD)/$(1)/rtl
	rsync -a --checksum --delete --include='*.sv' --exclude='*' $(RTL_SOURCE)/ $(FLOW_BUILD)/$(1)/rtl/
endef

# PARTITION
# Only synthesis takes a new copy of the RTL. The later targets go on from
# the copy that the last synthesis read, or take one if there is none.
$(FLOW_BUILD)/%/rtl/chamois_pkg.sv:
	$(call snapshot,$*)

synth-chain:
	$(call snapshot,chamois_chain)
	$(call orfs,chamois_chain,synth)
	cp $(CHAIN_RESULTS)/1_2_yosys.v $(CHAIN_RESULTS)/1_synth.v
	python3 $(FLOW_DIR)/scripts/cell_counts.py $(FLOW_BUILD)/chamois_chain/reports/synth_stat.txt

floorplan-chain: $(FLOW_BUILD)/chamois_chain/rtl/chamois_pkg.sv
	$(call orfs,chamois_chain,floorplan)

place-chain: floorplan-chain
	$(call orfs,chamois_chain,3_3_place_gp)
	LEVEL=chamois_chain ODB=$(CHAIN_RESULTS)/3_3_place_gp.odb $(CHECK_FLOORPLAN)

repair-chain: $(FLOW_BUILD)/chamois_chain/rtl/chamois_pkg.sv
	$(call orfs,chamois_chain,place_repair_timing)

cts-chain: $(FLOW_BUILD)/chamois_chain/rtl/chamois_pkg.sv
	$(call orfs,chamois_chain,cts)

grt-chain: $(FLOW_BUILD)/chamois_chain/rtl/chamois_pkg.sv
	$(call orfs,chamois_chain,$(CHAIN_RESULTS)/5_1_grt.odb)

route-chain: $(FLOW_BUILD)/chamois_chain/rtl/chamois_pkg.sv
	$(call orfs,chamois_chain,route)

final-chain: $(FLOW_BUILD)/chamois_chain/rtl/chamois_pkg.sv
	$(call orfs,chamois_chain,finish)

# eco LEVEL, ARGS, TAG: timing ECO on the routed database. The routed copy
# is kept once as 5_route_routed.odb, so that the stage can be run again from
# it. eco_repair runs the repair (eco.tcl), which writes
# 5_route_eco_placed.odb; eco_route then routes it in sessions of its own,
# each of which may hand the next a database with a blocked pin's nets
# stripped (eco_route.tcl).
define eco_repair
	test -f $(FLOW_BUILD)/$(1)/results/5_route_routed.odb || \
	  cp $(FLOW_BUILD)/$(1)/results/5_route.odb $(FLOW_BUILD)/$(1)/results/5_route_routed.odb
	$(call orfs,$(1),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$(3) $(2))
endef

define eco_route
	rm -f $(FLOW_BUILD)/$(1)/results/5_route_eco_retry*.odb
	input=5_route_eco_placed.odb; \
	for attempt in 1 2 3 4 5 6 7 8; do \
	  $(call orfs,$(1),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route$(3)_$$attempt \
	    CHAMOIS_ECO_INPUT=$$input $(2)) || exit 1; \
	  test -f $(FLOW_BUILD)/$(1)/results/5_route_eco_retry.odb || exit 0; \
	  mv $(FLOW_BUILD)/$(1)/results/5_route_eco_retry.odb $(FLOW_BUILD)/$(1)/results/5_route_eco_retry$$attempt.odb; \
	  input=5_route_eco_retry$$attempt.odb; \
	done; \
	echo "detailed route of the ECO still blocked after 8 sessions"; exit 1
endef

define eco
	$(call eco_repair,$(1),$(2),$(3))
	$(call eco_route,$(1),$(2),$(3))
endef

eco-chain: $(FLOW_BUILD)/chamois_chain/rtl/chamois_pkg.sv
	$(call eco,chamois_chain)

congestion-chain:
	$(call orfs,chamois_chain,run RUN_SCRIPT=$(FLOW_DIR)/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  CONGESTION_STAGE=3_6_place_repair_timing)

# One session for each corner's view; the slow one also writes the LEF.
CHAIN_ABSTRACT_STAGE ?= 3_6_place_repair_timing
abstract-chain:
	for corner in slow fast typical; do \
	  $(call orfs,chamois_chain,run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=$(CHAIN_ABSTRACT_STAGE)) || exit 1; \
	done

# Every M6 shape of the partition's GDS lies under the view's M6 obstruction
# or its pins, with the M6 spacing around it.
check-open-layer-chain:
	test -n "$(PYTHON_EXE)"
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/check_open_layer.py $(CHAIN_RESULTS)/6_final.gds $(CHAIN_RESULTS)/chamois_chain.lef \
	  chamois_chain M6 $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

early-chain:
	signoff run signoff/chamois_chain.toml --early $(CHAIN_RESULTS)/3_3_place_gp.odb

clean-flow-chain:
	rm -rf $(FLOW_BUILD)/chamois_chain

# TOP
# Only Yosys: the netlist needs no abstract, which the floorplan reads.
synth-top:
	$(call snapshot,chamois)
	$(call orfs,chamois,$(TOP_RESULTS)/1_2_yosys.v)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	python3 $(FLOW_DIR)/scripts/cell_counts.py $(FLOW_BUILD)/chamois/reports/synth_stat.txt

floorplan-top: $(FLOW_BUILD)/chamois/rtl/chamois_pkg.sv
	$(call orfs,chamois,floorplan)

place-top: floorplan-top
	$(call orfs,chamois,3_3_place_gp)
	LEVEL=chamois ODB=$(TOP_RESULTS)/3_3_place_gp.odb $(CHECK_FLOORPLAN)

repair-top: $(FLOW_BUILD)/chamois/rtl/chamois_pkg.sv
	$(call orfs,chamois,place_repair_timing)
	LEVEL=chamois ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb $(CHECK_FLOORPLAN)

# Hold is repaired again in shift mode's constraints once the tree is built.
# With CHAMOIS_STRIP_PAD_SITES set, the south strip's cells are then spaced
# apart (strip_spread.tcl). It is off: in trial 24b the global route's
# repair on the spaced strip did not end (runs/signoff_7ce4079.rst).
cts-top: $(FLOW_BUILD)/chamois/rtl/chamois_pkg.sv
	$(call orfs,chamois,cts)
	$(call orfs,chamois,run RUN_SCRIPT=$(FLOW_DIR)/scripts/mode_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  CHAMOIS_MODE_SDC=$(FLOW_DIR)/constraints/chamois_shift.sdc)
	$(if $(CHAMOIS_STRIP_PAD_SITES),$(call orfs,chamois,run RUN_SCRIPT=$(FLOW_DIR)/scripts/strip_spread.tcl RUN_LOG_NAME_STEM=4_3_strip_spread \
	  CHAMOIS_STRIP_PAD_SITES=$(CHAMOIS_STRIP_PAD_SITES)))

grt-top: $(FLOW_BUILD)/chamois/rtl/chamois_pkg.sv
	$(call orfs,chamois,$(TOP_RESULTS)/5_1_grt.odb)

# With CHAMOIS_GRT_SHIFT_HOLD set, hold is repaired again in shift mode's
# constraints on the global route (grt_mode_hold.tcl) before the detailed
# route. It is off: in trial 16e its repair crawled (flow/README.rst).
#
# The top's detailed route stops after TOP_ROUTE_ITERATIONS iterations and
# leaves the markers it still holds to the ECO, which moves the cells beside
# them (eco.tcl, CHAMOIS_ECO_MARKER_SHIFT_SITES). Run 24's route held the
# same 5 markers from its 16th iteration to its 40th, which alone ran 26
# minutes; it was stopped there (runs/signoff_7ce4079.rst). The ECO's own
# route is not limited.
TOP_ROUTE_ITERATIONS ?= 20
route-top: $(FLOW_BUILD)/chamois/rtl/chamois_pkg.sv
	$(call orfs,chamois,$(TOP_RESULTS)/5_1_grt.odb)
	$(if $(CHAMOIS_GRT_SHIFT_HOLD),$(call orfs,chamois,run RUN_SCRIPT=$(FLOW_DIR)/scripts/grt_mode_hold.tcl RUN_LOG_NAME_STEM=5_1b_grt_shift_hold \
	  CHAMOIS_MODE_SDC=$(FLOW_DIR)/constraints/chamois_shift.sdc))
	$(call orfs,chamois,route DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS))

final-top: $(FLOW_BUILD)/chamois/rtl/chamois_pkg.sv
	$(call orfs,chamois,finish)

# The top's ECO repairs in functional mode, then in shift mode on the
# functional pass's placed database and extraction (eco.tcl, MODES), and one
# detailed route follows both: each route costs a whole detailed route of the
# top (runs/trials_85bf8d1.rst). The shift pass estimates the nets that it
# changes on their placement: on the functional pass's routed database, the
# global route's estimate had stopped on RSZ-0074.
eco-top: $(FLOW_BUILD)/chamois/rtl/chamois_pkg.sv
	$(call eco_repair,chamois)
	cp $(TOP_RESULTS)/5_route_eco_placed.odb $(TOP_RESULTS)/5_route_eco_placed_func.odb
	cp $(FLOW_DIR)/constraints/chamois_shift.sdc $(TOP_RESULTS)/5_route_shift.sdc
	$(call eco_repair,chamois,CHAMOIS_ECO_FROM=5_route_eco_placed_func.odb CHAMOIS_ECO_SDC=5_route_shift.sdc CHAMOIS_ECO_TAG=shift \
	  CHAMOIS_ECO_PARASITICS=placement CHAMOIS_ECO_HOLD_WIRE=fastest CHAMOIS_ECO_SPEF_IN=5_route_eco_before.spef,_shift)
	$(call eco_route,chamois)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco.odb

# The top's threshold-voltage ECO (vt_swap.tcl) on the ECO's routed database
# and its extraction: one session for each mode in VT_PASSES, each reading
# the one before, the functional mode again last. It swaps cells for their
# twins of another threshold voltage, which have the same outline, pins and
# metal, so nothing is routed again. It writes 5_route.odb for the
# finishing step and can run again from 5_route_eco.odb.
VT_PASSES ?= func capture shift func
vt-top: $(FLOW_BUILD)/chamois/rtl/chamois_pkg.sv
	test -f $(TOP_RESULTS)/5_route_eco.odb
	rm -f $(TOP_RESULTS)/5_route_vt_*.odb $(TOP_RESULTS)/5_route_vt_locks.txt
	input=5_route_eco.odb; pass=0; \
	for mode in $(VT_PASSES); do \
	  pass=$$((pass + 1)); \
	  $(call orfs,chamois,run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt_$${pass}_$$mode \
	    CHAMOIS_VT_FROM=$$input CHAMOIS_VT_TO=5_route_vt_$${pass}.odb CHAMOIS_VT_TAG=$${pass}_$$mode \
	    CHAMOIS_VT_SDC=$(FLOW_DIR)/constraints/chamois_$$mode.sdc) || exit 1; \
	  input=5_route_vt_$${pass}.odb; \
	done; \
	cp $(TOP_RESULTS)/$$input $(TOP_RESULTS)/5_route.odb

early-top:
	signoff run signoff/chamois.toml --early $(TOP_RESULTS)/1_synth.v

clean-flow-top:
	rm -rf $(FLOW_BUILD)/chamois

# CI
# The partition from a clean start through global placement. Any unconstrained
# endpoint, unmatched constraint, illegal macro or floating supply fails it.
# It builds in a folder of its own, and leaves out the timing-driven and
# routability passes of the global placer, which take most of its time.
ci-flow:
	rm -rf $(FLOW_BUILD)/ci
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk synth-chain place-chain FLOW_BUILD=$(FLOW_BUILD)/ci \
	  FLOW_ARGS='GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0'
	python3 $(FLOW_DIR)/scripts/scan_logs.py $(FLOW_BUILD)/ci/chamois_chain

# PICTURES
# picture LEVEL, STAGE, IMAGE, SCALE: cells coloured by module, with its key
define picture
	ODB=$(FLOW_BUILD)/$(1)/results/$(2).odb DUMP=$(FLOW_BUILD)/$(1)/objects/$(2).placement \
	  openroad -no_splash -exit $(FLOW_DIR)/scripts/placement_dump.tcl
	python3 $(FLOW_DIR)/scripts/placement_map.py $(FLOW_BUILD)/$(1)/objects/$(2).placement $(3) $(4) \
	  | tee $(3:.png=.txt)
endef

# RUN_NAME tells the pictures of one run from another's.
PICTURE_SUFFIX := $(if $(RUN_NAME),_$(RUN_NAME))

picture-chain:
	mkdir -p $(PROJECT_DIR)/runs
	$(call picture,chamois_chain,3_6_place_repair_timing,$(PROJECT_DIR)/runs/chamois_chain_placed$(PICTURE_SUFFIX).png,4)

picture-top:
	mkdir -p $(PROJECT_DIR)/runs
	$(call picture,chamois,3_6_place_repair_timing,$(PROJECT_DIR)/runs/chamois_placed$(PICTURE_SUFFIX).png,1.5)

# The whole block: the top with every partition's cells drawn in place
BLOCK_PICTURE_STAGE ?= 6_final
picture-block:
	mkdir -p $(PROJECT_DIR)/runs
	ODB=$(CHAIN_RESULTS)/6_final.odb DUMP=$(FLOW_BUILD)/chamois_chain/objects/6_final.placement \
	  openroad -no_splash -exit $(FLOW_DIR)/scripts/placement_dump.tcl
	ODB=$(TOP_RESULTS)/$(BLOCK_PICTURE_STAGE).odb DUMP=$(FLOW_BUILD)/chamois/objects/6_final.placement \
	  openroad -no_splash -exit $(FLOW_DIR)/scripts/placement_dump.tcl
	python3 $(FLOW_DIR)/scripts/placement_map.py $(FLOW_BUILD)/chamois/objects/6_final.placement \
	  $(PROJECT_DIR)/runs/chamois_block$(PICTURE_SUFFIX).png 1.5 $(FLOW_BUILD)/chamois_chain/objects/6_final.placement \
	  | tee $(PROJECT_DIR)/runs/chamois_block$(PICTURE_SUFFIX).txt

# The floorplan check must fail on a partition with a mirrored memory, a pin
# off the south edge and a die that does not follow its netlist.
test-check-floorplan:
	ODB=$(CHAIN_RESULTS)/3_3_place_gp.odb SPOILED=$(FLOW_BUILD)/chamois_chain/objects/spoiled.odb \
	  openroad -no_splash -exit $(FLOW_DIR)/scripts/spoil_floorplan.tcl
	if LEVEL=chamois_chain ODB=$(FLOW_BUILD)/chamois_chain/objects/spoiled.odb $(CHECK_FLOORPLAN) \
	  > $(FLOW_BUILD)/chamois_chain/reports/spoiled_check.txt; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; fi
	cat $(FLOW_BUILD)/chamois_chain/reports/spoiled_check.txt
	grep -q "u_history/u_macro is turned MY" $(FLOW_BUILD)/chamois_chain/reports/spoiled_check.txt
	grep -q "port clk is on the north edge" $(FLOW_BUILD)/chamois_chain/reports/spoiled_check.txt
	grep -q "^FAIL die is" $(FLOW_BUILD)/chamois_chain/reports/spoiled_check.txt
