CHAMOIS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CHAMOIS_FLOW := $(CHAMOIS_ROOT)/flow
CHAIN := $(abspath $(WORK_HOME)/../chamois_chain/results)

export PLATFORM = asap7
export DESIGN_NAME = chamois
export DESIGN_NICKNAME = chamois

# SOURCES
# The partition is a hardened block: its placed abstract stands in for its RTL.
export SYNTH_HDL_FRONTEND = slang
RTL_DIR ?= $(CHAMOIS_ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/chamois_pkg.sv \
	$(filter-out %/chamois_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_BLACKBOXES = chamois_chain
export SDC_FILE = $(CHAMOIS_FLOW)/constraints/chamois_func.sdc
export CHAMOIS_SDC = $(SDC_FILE)
# The functional constraints hold scan_enable low for sign-off. The flow
# leaves it free, so that its net is buffered and shift paths are repaired.
export CHAMOIS_FREE_SCAN_ENABLE = 1

# Until the partition has its abstract, the top synthesises against a black
# box. The memories' views let the partition's sources be read, though none of
# them is placed here.
export MEMORIES = fakeram7_64x256 fakeregfile_128x64 fakeram_32x46
export ADDITIONAL_LEFS = $(wildcard $(CHAIN)/chamois_chain.lef)
export ADDITIONAL_LIBS = $(wildcard $(CHAIN)/chamois_chain_slow.lib) \
	$(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)
export ADDITIONAL_GDS = $(wildcard $(CHAIN)/6_final.gds)
# A regular expression: only the memories, which have no layout, may stay
# empty. The partition's layout must be there.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(CHAIN)/chamois_chain_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(CHAIN)/chamois_chain_fast.lib)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_SCRIPT = $(CHAMOIS_FLOW)/scripts/synth.tcl
# The command tree and the broadcast load of the strip are one register
# copied for each part of the strip, which synthesis would merge back.
export SYNTH_CANONICALIZE_TCL = $(CHAMOIS_FLOW)/scripts/keep_registers.tcl
export CHAMOIS_KEPT_REGISTERS = chamois_receive*:spine_* chamois_receive*:group_* chamois_broadcast*:load

# FLOORPLAN
# The die follows the partition's abstract (flow notes, top floorplan).
export PRE_FLOORPLAN_TCL = $(CHAMOIS_FLOW)/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(CHAMOIS_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHAMOIS_FLOW)/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
# The macro placer still checks fixed macros with its halo, and the row of
# partitions fills the core from the strip to the north edge.
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(CHAMOIS_FLOW)/scripts/keep_outs.tcl
export PDN_TCL = $(CHAMOIS_FLOW)/scripts/top_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(CHAMOIS_FLOW)/scripts/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
# The south strip under the partitions is 12.96 um high. At a density of
# 0.60 its cells filled 64% of its area where slices 0 and 1 enter (x 75 to
# 120 um), and run 23's detailed route stalled there for hours. At 0.45 the
# fullest 20 um of the strip held 53% at the clock tree with timing met, and
# the first iteration of the detailed route about 0.6 of run 23's
# violations at each tenth of it (trial 23a, runs/signoff_7e4f776.rst).
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(CHAMOIS_FLOW)/scripts/post_global_place.tcl
# The register port and test control stay in the west column, beside their
# pins (top_column.tcl).
export CHAMOIS_COLUMN_MODULES = u_register_port u_test_control
# Global placement can leave a strip register over a partition, 107 rows from
# the nearest free row, beyond the legaliser's default reach of 100.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 200}
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CHAMOIS_FLOW)/scripts/post_place_repair.tcl
# A tree for the scan enable in place of the placed repair's chain, before
# the clock tree (scan_enable_tree.tcl, pre_cts.tcl). Routed with the core
# tree's entry balance in trial 16b (runs/trials_0a41bb1.rst), the register
# port's scan-enable pins left the slew list (run 14: 494.3 ps) and shift
# mode met setup. Run 15h, with it and the partition views' edge budget but
# without any balance, had missed setup by 546 ps at global route, for a
# cause not read (runs/trials_9a4f408.rst).
export CHAMOIS_SE_PORT = scan_enable
export CHAMOIS_SE_GROUP = 24
export CHAMOIS_SE_SPAN_UM = 40
export CHAMOIS_SE_BUFFER = BUFx4_ASAP7_75t_R

# CLOCK TREE
export PRE_CTS_TCL = $(CHAMOIS_FLOW)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHAMOIS_FLOW)/scripts/top_post_cts.tcl
# Branches balanced after the tree (top_clock_balance.tcl) get delay buffers
# of about 20 ps at SS.
export CHAMOIS_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CHAMOIS_CLOCK_DELAY_PS = 20
# The core tree is delayed as a whole on its mux's functional input towards
# the strip's port registers (core_balance.tcl, post_cts.tcl), on the placed
# estimate once the constraints are read again: trial 16b, routed, 4
# buffers, port skew 40.7 ps at SS against 50.9 (run 14: 98.1 ps), clock
# slew 30.5 ps at TT (runs/trials_0a41bb1.rst). Any other value delays it by
# branches, with the registers below held at their clock; with
# CHAMOIS_CORE_BALANCE_ROUTE and _CLOCK_ROUTE (M2-M7, the layers of the
# flow's global route) it runs again on a global route of the tree. Runs 15a
# to 15i (runs/trials_9a4f408.rst) left 26 to 105 ps of port skew at global
# route, and 15i a hold repair that crawled in the west column.
export CHAMOIS_CORE_BALANCE = entry
export CHAMOIS_CORE_HELD = u_register_bus/forward_*
# Leaves whose sinks spread further are cut into runs of about this length
# after the tree (leaf_split.tcl; run 13e: 13 clock pins over 60 ps at SS
# to 1 with placement parasitics), on every tree whose leaves match the
# pattern (run 14d: no clock pin over 60 ps at SS at global route).
export CHAMOIS_LEAF_SPAN_UM = 40
export CHAMOIS_LEAF_SPLIT = clknet_leaf_*
# The length repair after the cut bounds every clock wire at 80 um: the
# tree builder's own bound left the west column's leaves on a branch net
# from 90 um east, 175 ps behind their input edge at FF (trial 16c), and
# the global route's hold repair crawled on the column's endpoints (trials
# 16a and 16c). The flow's clock wire is 51 ohm and 0.145 fF a micron,
# about 24 ps of its own Elmore delay at 80 um (flow/README.rst).
export CHAMOIS_CLOCK_WIRE_UM = 80
# The routed top lost 59 ps of setup on the reset synchroniser's paths (run
# 9). A hold margin of 40 ps (for the 27 ps lost at the fast corner) asked
# for hold buffers on 6,124 endpoints and stopped at the buffer limit.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
# As in the partition, slews and loads are repaired with a margin: the
# routed top had 195 pins over the 320 ps slew limit and one at 24.4 fF
# against 23.04 (run 12c), where the placed estimate had repaired them to
# the limit itself.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The top is repaired again on its global route's wires. The placed
# estimate had repaired the long nets between the strip and the west column
# (the register bus's read data into the port, 87 um from an INVx1) to the
# limit, and the global route found them at up to 561 ps. The repair there
# left one pin 9.6 ps over the limit, met setup, and routed again with no
# overflow at 4.5% usage (run 13c, a trial on run 12's partition views).
# The partition still skips it: its incremental route once stopped
# on congestion that the first route had cleared.
export SKIP_INCREMENTAL_REPAIR = 0
# Run 10's global route left 36 single-track overflows at 5.5% usage; with a
# fifth of each layer kept instead of a quarter and more congestion
# iterations it ends with none.
export PRE_GLOBAL_ROUTE_TCL = $(CHAMOIS_FLOW)/scripts/top_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# ECO
# The ECO legalises only the cells that it adds or changes (eco.tcl).
export CHAMOIS_ECO_INCREMENTAL = 1
# The cells beside the markers that the detailed route leaves move this many
# sites west in the ECO, and their nets are routed again (eco.tcl).
export CHAMOIS_ECO_MARKER_SHIFT_SITES = 4
# Drivers of the pins over 90% of the slew limit are sized up on the wires
# as they are (slew_size.tcl), in both passes. On run 17's routed top with
# sign-off's extraction (35 pins over the limit at SS, worst 393.9 ps) it
# resized 66 cells in three rounds and left no pin over the limit and two
# over 288 ps, with the worst setup and hold slack unchanged
# (runs/trials_dbf9744.rst).
export CHAMOIS_ECO_SLEW_SIZE = 90
# The step can also drive named input pins to a target of their own
# (CHAMOIS_ECO_SLEW_PINS). It is not set: sizing the top's drivers of the
# partitions' functional inputs to 100 ps met flat setup on run 17's
# extraction, but routed (trial 17e) the flat timing missed by 43.7 ps at SS
# on the same reset path (run 17: 36.0 ps), with 1,737 more cells resized
# and three more slew pins (runs/trials_dbf9744.rst).
# Its slew repair can aim below the limit (CHAMOIS_ECO_SLEW_MARGIN, eco.tcl);
# it is not set: with 35% on trial 16b's top (trial 17c) the routed result
# had 75 slew pins over the limit (worst 847.8 ps at the core capture gate's
# SE pin) and 3 over the load limit, against 23 pins without it (trial 17b,
# runs/trials_85bf8d1.rst).

# REPORTS
# M8 and M9 carry the supply mesh, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(CHAMOIS_FLOW)/scripts/upper_metal_rc.tcl
