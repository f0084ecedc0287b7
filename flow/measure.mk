MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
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
MEASURE_MODES := func capture shift
MEASURE_CORNERS := slow fast

.PHONY: measure measure-slvt measure-utilization measure-channels measure-views measure-timing \
	test-measure test-measure-slvt test-measure-utilization test-measure-channels test-measure-timing

measure: measure-slvt measure-utilization measure-channels measure-timing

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
MEASURE_VIEWS := $(MEASURE_BUILD)/views
measure-views:
	mkdir -p $(MEASURE_VIEWS)
	ODB=$(MEASURE_CHAIN_ODB) NETLIST=$(MEASURE_VIEWS)/chamois_chain.v SPEF=$(MEASURE_VIEWS)/chamois_chain.spef \
	  ESTIMATE=$(MEASURE_EARLY) $(OPENROAD) $(MEASURE_SCRIPTS)/db_views.tcl > $(MEASURE_VIEWS)/chamois_chain.log
	ODB=$(MEASURE_TOP_ODB) NETLIST=$(MEASURE_VIEWS)/chamois.v SPEF=$(MEASURE_VIEWS)/chamois.spef \
	  ESTIMATE=$(MEASURE_EARLY) $(OPENROAD) $(MEASURE_SCRIPTS)/db_views.tcl > $(MEASURE_VIEWS)/chamois.log

# flat_timing NAME, TOP_NETLIST, CHAIN_NETLIST, TOP_SPEF, CHAIN_SPEF: every
# mode and corner, a log each in build/measure/timing/NAME
define flat_timing
	mkdir -p $(MEASURE_BUILD)/timing/$(1)
	status=0; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  MODE=$$mode CORNER=$$corner TOP_NETLIST=$(strip $(2)) CHAIN_NETLIST=$(strip $(3)) TOP_SPEF=$(strip $(4)) CHAIN_SPEF=$(strip $(5)) \
	    CLOCK_TREE=$(if $(filter 1,$(MEASURE_EARLY)),0,1) sta -no_splash -exit $(MEASURE_SCRIPTS)/flat_timing.tcl \
	    > $(MEASURE_BUILD)/timing/$(1)/$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -h -E "^(ok  |FAIL|note)" $(MEASURE_BUILD)/timing/$(1)/$${mode}_$${corner}.log; \
	  tail -n 1 $(MEASURE_BUILD)/timing/$(1)/$${mode}_$${corner}.log; \
	done; done; exit $$status
endef

measure-timing: measure-views
	$(call flat_timing,final,$(MEASURE_VIEWS)/chamois.v,$(MEASURE_VIEWS)/chamois_chain.v,\
	  $(MEASURE_VIEWS)/chamois.spef,$(MEASURE_VIEWS)/chamois_chain.spef)

# SPOILED INPUTS
# Each script must fail on an input spoiled on purpose, for the reason
# planted there.
MEASURE_SPOILED := $(MEASURE_BUILD)/spoiled

test-measure: test-measure-slvt test-measure-utilization test-measure-channels test-measure-timing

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
	grep -q -E "^FAIL [0-9]+ nets without parasitics" $(MEASURE_SPOILED)/timing.txt
