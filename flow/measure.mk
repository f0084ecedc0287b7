MEASURE_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
MEASURE_ROOT := $(abspath $(dir $(MEASURE_MAKEFILE))/..)
MEASURE_BUILD ?= $(MEASURE_ROOT)/build/measure
MEASURE_SCRIPTS := $(MEASURE_ROOT)/scripts/measure
export FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -no_splash -exit

# INPUTS
# The final databases of both levels. Until they exist, point these at a
# placed run and set MEASURE_EARLY=1 (no routing, clocks ideal, parasitics
# estimated from the placement).
MEASURE_FLOW ?= $(MEASURE_ROOT)/build/flow
MEASURE_CHAIN_ODB ?= $(MEASURE_FLOW)/chamois_chain/results/6_final.odb
MEASURE_TOP_ODB ?= $(MEASURE_FLOW)/chamois/results/6_final.odb
MEASURE_EARLY ?= 0

# The simulations and the flat timing take netlists and parasitics written
# from those databases, without fill, decap and taps. The flow's own final
# views (6_final.v, 6_final.spef) are the same and can be named instead, and
# the synthesised netlists can stand in for the simulations.
MEASURE_VIEWS = $(MEASURE_BUILD)/views$(if $(filter 1,$(MEASURE_EARLY)),_early)
MEASURE_CHAIN_NETLIST ?= $(MEASURE_VIEWS)/chamois_chain.v
MEASURE_TOP_NETLIST ?= $(MEASURE_VIEWS)/chamois.v
MEASURE_CHAIN_SPEF ?= $(MEASURE_VIEWS)/chamois_chain.spef
MEASURE_TOP_SPEF ?= $(MEASURE_VIEWS)/chamois.spef
MEASURE_MODES := func capture shift
MEASURE_CORNERS := slow fast

.PHONY: measure measure-slvt measure-utilization measure-channels measure-views measure-timing \
	measure-fourstate measure-fourstate-gates measure-bist \
	test-measure test-measure-slvt test-measure-utilization test-measure-channels test-measure-timing \
	test-measure-fourstate test-measure-bist

measure: measure-slvt measure-utilization measure-channels measure-timing measure-fourstate measure-fourstate-gates \
	measure-bist

# FLOORPLAN FIGURES
measure-slvt:
	ODB=$(MEASURE_CHAIN_ODB) $(OPENROAD) $(MEASURE_SCRIPTS)/slvt_share.tcl
	ODB=$(MEASURE_TOP_ODB) $(OPENROAD) $(MEASURE_SCRIPTS)/slvt_share.tcl

measure-utilization:
	ALLOW_UNROUTED=$(MEASURE_EARLY) ODB=$(MEASURE_CHAIN_ODB) $(OPENROAD) $(MEASURE_SCRIPTS)/utilization.tcl

measure-channels:
	ODB=$(MEASURE_TOP_ODB) $(OPENROAD) $(MEASURE_SCRIPTS)/channels.tcl

# FLAT TIMING
# Netlists and parasitics are written from the databases, then each mode and
# corner is timed in a session of its own. Every session runs before the
# target fails, so that the log holds the whole table.
measure-views: $(MEASURE_VIEWS)/chamois_chain.v $(MEASURE_VIEWS)/chamois.v

$(MEASURE_VIEWS)/chamois_chain.v: $(MEASURE_CHAIN_ODB)
	mkdir -p $(MEASURE_VIEWS)
	ODB=$< NETLIST=$@ SPEF=$(@:.v=.spef) ESTIMATE=$(MEASURE_EARLY) $(OPENROAD) $(MEASURE_SCRIPTS)/db_views.tcl > $(@:.v=.log)

$(MEASURE_VIEWS)/chamois.v: $(MEASURE_TOP_ODB)
	mkdir -p $(MEASURE_VIEWS)
	ODB=$< NETLIST=$@ SPEF=$(@:.v=.spef) ESTIMATE=$(MEASURE_EARLY) $(OPENROAD) $(MEASURE_SCRIPTS)/db_views.tcl > $(@:.v=.log)

$(MEASURE_VIEWS)/%.spef: $(MEASURE_VIEWS)/%.v ;

# flat_timing NAME, TOP_NETLIST, CHAIN_NETLIST, TOP_SPEF, CHAIN_SPEF: every
# mode and corner, a log each in build/measure/timing/NAME, MEASURE_TIMING_JOBS
# sessions at a time; the logs are printed in order once all have ended, and a
# session that fails or writes no log fails the target
MEASURE_TIMING_JOBS ?= 1
define flat_timing
	mkdir -p $(MEASURE_BUILD)/timing/$(1)
	rm -f $(MEASURE_BUILD)/timing/$(1)/*.log
	status=0; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do echo "$$mode $$corner"; done; done | \
	  xargs -P $(MEASURE_TIMING_JOBS) -L 1 sh -c 'MODE=$$0 CORNER=$$1 TOP_NETLIST=$(strip $(2)) CHAIN_NETLIST=$(strip $(3)) \
	    TOP_SPEF=$(strip $(4)) CHAIN_SPEF=$(strip $(5)) CLOCK_TREE=$(if $(filter 1,$(MEASURE_EARLY)),0,1) \
	    sta -no_splash -exit $(MEASURE_SCRIPTS)/flat_timing.tcl > $(MEASURE_BUILD)/timing/$(1)/$${0}_$${1}.log 2>&1' || status=1; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  log=$(MEASURE_BUILD)/timing/$(1)/$${mode}_$${corner}.log; \
	  if [ ! -s $$log ]; then echo "FAIL flat timing $$mode $$corner: no log"; status=1; continue; fi; \
	  grep -h -E "^(ok  |FAIL|note)" $$log | grep -v "flat timing"; \
	  tail -n 1 $$log; \
	done; done; exit $$status
endef

measure-timing: $(MEASURE_TOP_NETLIST) $(MEASURE_CHAIN_NETLIST) $(MEASURE_TOP_SPEF) $(MEASURE_CHAIN_SPEF)
	$(call flat_timing,final,$(MEASURE_TOP_NETLIST),$(MEASURE_CHAIN_NETLIST),$(MEASURE_TOP_SPEF),$(MEASURE_CHAIN_SPEF))

# CELL MODELS
# Both simulations take the standard cells from their Liberty functions. The
# clock gate has none, so its model is our own.
MEASURE_LIBERTY := $(foreach flavour,L R SL,$(foreach family,AO INVBUF OA SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)VT_TT_nldm_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_TT_nldm_220123.lib)
MEASURE_CELLS := $(MEASURE_BUILD)/cells/asap7_cells.v $(MEASURE_ROOT)/tests/bist_gates/icg_models.v
MEASURE_MACROS := $(MEASURE_ROOT)/tb/chamois_macro_fault.sv $(wildcard $(MEASURE_ROOT)/macros/*.v)

$(MEASURE_BUILD)/cells/asap7_cells.v: $(MEASURE_LIBERTY)
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach library,$^,read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@"

# FOUR-STATE SIMULATION
# Icarus on the RTL as it stands: a construct that it refuses fails the
# target, with the lines in the log.
MEASURE_RTL := $(MEASURE_ROOT)/rtl/chamois_pkg.sv $(filter-out %/chamois_pkg.sv,$(sort $(wildcard $(MEASURE_ROOT)/rtl/*.sv)))
MEASURE_FOURSTATE ?= $(MEASURE_BUILD)/fourstate
MEASURE_FOURSTATE_TB := $(MEASURE_ROOT)/tests/fourstate/chamois_fourstate_tb.sv

# fourstate NAME, SOURCES: compile and run, then demand the PASS line
define fourstate
	mkdir -p $(MEASURE_FOURSTATE)
	iverilog -g2012 -s chamois_fourstate_tb -o $(MEASURE_FOURSTATE)/$(1).vvp $(2) $(MEASURE_FOURSTATE_TB) \
	  > $(MEASURE_FOURSTATE)/$(1)_compile.log 2>&1 || { grep -E "error|sorry" $(MEASURE_FOURSTATE)/$(1)_compile.log \
	  | sort -u | head -40; echo "FAIL Icarus refused the sources of $(1)"; exit 1; }
	vvp -n $(MEASURE_FOURSTATE)/$(1).vvp > $(MEASURE_FOURSTATE)/$(1).log 2>&1 || true
	grep -E "^FOURSTATE" $(MEASURE_FOURSTATE)/$(1).log
	grep -q "^FOURSTATE PASS" $(MEASURE_FOURSTATE)/$(1).log
endef

measure-fourstate: $(MEASURE_CELLS)
	$(call fourstate,rtl,$(MEASURE_MACROS) $(MEASURE_CELLS) $(MEASURE_RTL))

# The same bench on the gate-level netlists, while the RTL is refused.
measure-fourstate-gates: $(MEASURE_CELLS) $(MEASURE_CHAIN_NETLIST) $(MEASURE_TOP_NETLIST)
	$(call fourstate,gates,$(MEASURE_MACROS) $(MEASURE_CELLS) $(MEASURE_CHAIN_NETLIST) $(MEASURE_TOP_NETLIST))

# GATE-LEVEL BIST
# Verilator on both netlists flat: BIST clean on all 48 macros, then with a
# stuck bit that must be reported with its macro and word.
MEASURE_BIST := $(MEASURE_BUILD)/bist
MEASURE_BIST_TB := $(MEASURE_ROOT)/tests/bist_gates/chamois_bist_gates_tb.sv
# Verilator groups its C++ into as many files as build jobs by default, and
# two files of 190 MB each had not compiled after ten minutes at -Os. At -O0
# in 64 groups the build takes minutes, and the run stays within a minute.
# On the final netlists, whose clock trees and hold buffers the placed ones
# lack, Verilator's data-flow graph optimisation held the build in its
# conversion for over an hour (4,433.6 s on run 14's netlists); without it
# (-fno-dfg) run 18's netlists built in 469.7 s and 11.5 GB, and the run gave
# the same lines, cycle counts and status words.
MEASURE_VERILATOR := verilator --binary --timing -j 2 --output-groups 64 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	-fno-dfg --top-module chamois_bist_gates_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP

# A netlist written from a database is flat inside the partition, where the
# macros are named u_factor0/u_macro and so on.
MEASURE_BIST_FLAT = $$(grep -q 'u_factor0/u_macro' $(MEASURE_CHAIN_NETLIST) && echo +flat)

$(MEASURE_BIST)/obj/sim: $(MEASURE_CELLS) $(MEASURE_MACROS) $(MEASURE_BIST_TB) $(MEASURE_CHAIN_NETLIST) $(MEASURE_TOP_NETLIST)
	mkdir -p $(MEASURE_BIST)
	/usr/bin/time -f "verilator: %e s, %M kB" $(MEASURE_VERILATOR) --Mdir $(MEASURE_BIST)/obj -o sim \
	  $(MEASURE_MACROS) $(MEASURE_CELLS) $(MEASURE_CHAIN_NETLIST) $(MEASURE_TOP_NETLIST) $(MEASURE_BIST_TB) \
	  > $(MEASURE_BIST)/build.log 2>&1 || { tail -20 $(MEASURE_BIST)/build.log; exit 1; }
	tail -n 1 $(MEASURE_BIST)/build.log

measure-bist: $(MEASURE_BIST)/obj/sim
	/usr/bin/time -f "simulation: %e s, %M kB" $(MEASURE_BIST)/obj/sim $(MEASURE_BIST_FLAT) > $(MEASURE_BIST)/run.log 2>&1 || true
	grep -E "^(BIST|bit|chain)|simulation:" $(MEASURE_BIST)/run.log
	grep -q "^BIST PASS" $(MEASURE_BIST)/run.log

# SPOILED INPUTS
# Each script must fail on an input spoiled on purpose, for the reason
# planted there.
MEASURE_SPOILED := $(MEASURE_BUILD)/spoiled

test-measure: test-measure-slvt test-measure-utilization test-measure-channels test-measure-timing \
	test-measure-fourstate test-measure-bist

# spoiled NAME, ODB, SCRIPT, PATTERN: the script run on a spoiled copy of ODB
# must fail and print PATTERN
define spoiled
	mkdir -p $(MEASURE_SPOILED)
	SPOIL=$(1) ODB=$(2) SPOILED=$(MEASURE_SPOILED)/$(1).odb $(OPENROAD) $(MEASURE_SCRIPTS)/spoil.tcl
	if ALLOW_UNROUTED=1 ODB=$(MEASURE_SPOILED)/$(1).odb $(OPENROAD) $(MEASURE_SCRIPTS)/$(3) \
	  > $(MEASURE_SPOILED)/$(1).txt; then \
	  echo "$(3) passed a spoiled database"; exit 1; fi
	grep -E "^FAIL" $(MEASURE_SPOILED)/$(1).txt
	grep -q -E "$(4)" $(MEASURE_SPOILED)/$(1).txt
endef

test-measure-slvt:
	$(call spoiled,slvt,$(MEASURE_CHAIN_ODB),slvt_share.tcl,^FAIL SLVT share of chamois_chain: 100)

test-measure-utilization:
	$(call spoiled,utilization,$(MEASURE_CHAIN_ODB),utilization.tcl,^FAIL utilization of chamois_chain.*: [23][0-9]\.)

test-measure-channels:
	$(call spoiled,channels,$(MEASURE_TOP_ODB),channels.tcl,^FAIL u_chain3 east +13\.048 um to u_chain4)

# The partition's SPEF cut after its first thousand nets must fail the
# annotation check.
test-measure-timing: measure-views
	mkdir -p $(MEASURE_SPOILED)
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(MEASURE_VIEWS)/chamois_chain.spef > $(MEASURE_SPOILED)/chamois_chain.spef
	if MODE=func CORNER=slow TOP_NETLIST=$(MEASURE_VIEWS)/chamois.v CHAIN_NETLIST=$(MEASURE_VIEWS)/chamois_chain.v \
	  TOP_SPEF=$(MEASURE_VIEWS)/chamois.spef CHAIN_SPEF=$(MEASURE_SPOILED)/chamois_chain.spef \
	  CLOCK_TREE=$(if $(filter 1,$(MEASURE_EARLY)),0,1) \
	  sta -no_splash -exit $(MEASURE_SCRIPTS)/flat_timing.tcl > $(MEASURE_SPOILED)/timing.txt 2>&1; then \
	  echo "flat_timing.tcl passed a cut SPEF"; exit 1; fi
	grep -E "^FAIL" $(MEASURE_SPOILED)/timing.txt
	grep -q "^FAIL nets without parasitics" $(MEASURE_SPOILED)/timing.txt

# A stuck bit planted before the clean test must fail it, and the summary
# must name the macro.
test-measure-bist: $(MEASURE_BIST)/obj/sim
	mkdir -p $(MEASURE_SPOILED)
	if $(MEASURE_BIST)/obj/sim $(MEASURE_BIST_FLAT) +fault_early > $(MEASURE_SPOILED)/bist.txt 2>&1 && grep -q "^BIST PASS" $(MEASURE_SPOILED)/bist.txt; then \
	  echo "the BIST bench passed with a fault in the clean test"; exit 1; fi
	grep -E "^BIST FAIL" $(MEASURE_SPOILED)/bist.txt
	grep -q "^BIST FAIL chain 6 BIST 00003f08, expected 00003f00" $(MEASURE_SPOILED)/bist.txt

# The top's netlist with the core reset cut off its synchroniser, so that the
# core is never reset: the bench must find unknown outputs. The synthesised
# netlist names the synchroniser's input d, a flat one the flop's D.
test-measure-fourstate: $(MEASURE_CELLS) $(MEASURE_CHAIN_NETLIST) $(MEASURE_TOP_NETLIST)
	mkdir -p $(MEASURE_SPOILED)
	sed -e '/u_core_reset_sync (/,/);/s/\.d(rst_n)/.d(1'"'"'b1)/' \
	  -e '/u_core_reset_sync\/meta.*_DFF_P_ /,/);/s/\.D([^)]*)/.D(1'"'"'b1)/' \
	  $(MEASURE_TOP_NETLIST) > $(MEASURE_SPOILED)/chamois_no_reset.v
	test $$(diff $(MEASURE_TOP_NETLIST) $(MEASURE_SPOILED)/chamois_no_reset.v | grep -c '^>') -eq 1
	if $(MAKE) --no-print-directory -f $(MEASURE_MAKEFILE) measure-fourstate-gates \
	  MEASURE_TOP_NETLIST=$(MEASURE_SPOILED)/chamois_no_reset.v MEASURE_FOURSTATE=$(MEASURE_SPOILED)/fourstate; then \
	  echo "the four-state bench passed a top that is never reset"; exit 1; fi
	grep -q -E "^FOURSTATE FAIL (cancel_valid|reg_ack|adapt_ready)" $(MEASURE_SPOILED)/fourstate/gates.log
