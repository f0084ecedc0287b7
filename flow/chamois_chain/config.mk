CHAMOIS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CHAMOIS_FLOW := $(CHAMOIS_ROOT)/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = chamois_chain
export DESIGN_NICKNAME = chamois_chain

# SOURCES
export SYNTH_HDL_FRONTEND = slang
# RTL_DIR is a copy of rtl/ taken by the flow's makefile, so that edits made
# while a run is under way do not restart it.
RTL_DIR ?= $(CHAMOIS_ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/chamois_pkg.sv \
	$(filter-out %/chamois_pkg.sv %/chamois.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(CHAMOIS_FLOW)/constraints/chamois_chain_func.sdc
export CHAMOIS_SDC = $(SDC_FILE)
# The functional constraints hold scan_enable low for sign-off. The flow
# leaves it free, so that its net is buffered and shift paths are repaired.
export CHAMOIS_FREE_SCAN_ENABLE = 1

export MEMORIES = fakeram7_64x256 fakeregfile_128x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(ASAP7)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(ASAP7)/lib/NLDM/$(memory).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both ends, and
# the memories' typical view stands in at each of them.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_SCRIPT = $(CHAMOIS_FLOW)/scripts/synth.tcl

# FLOORPLAN
# The die follows the synthesised netlist (flow notes, partition size).
export PRE_FLOORPLAN_TCL = $(CHAMOIS_FLOW)/scripts/chain_floorplan.tcl
export POST_FLOORPLAN_TCL = $(CHAMOIS_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHAMOIS_FLOW)/scripts/chain_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(CHAMOIS_FLOW)/scripts/keep_outs.tcl
export PDN_TCL = $(CHAMOIS_FLOW)/scripts/chain_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(CHAMOIS_FLOW)/scripts/chain_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
# Routed slews came out 6% above the placed estimate in the boundary unit
# (338 ps against the 320 ps limit, run 9).
export SLEW_MARGIN = 10
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(CHAMOIS_FLOW)/scripts/post_global_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CHAMOIS_FLOW)/scripts/post_place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(CHAMOIS_FLOW)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHAMOIS_FLOW)/scripts/post_cts.tcl
# Routing took 22.7 ps of setup slack from the tree's figure (run 9), so the
# repair after placement and after the tree keeps 20 ps in hand.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# The route after the global-route repair stops on local congestion that the
# first route, with its extra iterations, had cleared (run 8). Timing is
# repaired after the tree and by ECO on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1
# The views leave M6 open to the top outside the tiles that the partition's
# own signal wires touch (M6 takes 0.2% of them at global route).
export CHAMOIS_OPEN_LAYER = M6
# An input edge budget for the views (view_edges.tcl) is switched off: set
# CHAMOIS_VIEW_INPUT_SLEW_PS = 160 to take every data input's setup arcs at
# a 160 ps edge, half the slew limit, and carry it as the inputs'
# max_transition for the top. Runs 15c to 15h read it at the top's global
# route only, beside other changes (runs/trials_9a4f408.rst).
