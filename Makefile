SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: all signoff signoff-chain signoff-top signoff-checks ci ci-make ci-views-edges ci-scan ci-measure ci-function ci-function-top ci-function-chain ci-flow-levels ci-early ci-floorplan bench units clean-ci

all: ci

include model/vectors.mk
include flow/flow.mk
include flow/scan.mk
include flow/measure.mk
include flow/views.mk

# FUNCTION
bench:
	$(SIGNOFF) run signoff/chamois.toml --only lock,design,bench --out build/signoff-bench/chamois

units:
	bash tests/unit/cordic/run.sh
	bash tests/unit/sequencer/run.sh
	bash tests/unit/bist/run.sh

# SIGN-OFF
# Every level from a clean build to GDS, each signed off whole, then the
# project's own checks on the final databases and netlists. The partition
# comes first, because the top reads its views and its sign-off run. Then the
# partition's sign-off runs beside the top's flow, and the top's sign-off
# beside the own checks. No step stops the next: each records its verdict in
# build/signoff-record, and the table at the end fails unless every row
# passed. The shift workload is a variant of each configuration, run for
# power and IR drop only (its other checks are the functional run's).
# SIGNOFF_ARGS=--record writes the whole runs' figures to runs/signoff.csv.
SIGNOFF_BUILD := $(CURDIR)/build/flow
SIGNOFF_RECORD := $(CURDIR)/build/signoff-record
SIGNOFF_ARGS ?=
comma := ,
SIGNOFF_ROWS := flow-chamois_chain signoff-chamois_chain shift-chamois_chain flow-chamois signoff-chamois shift-chamois
CHECK_ROWS := inputs openlayer chains slvt utilization channels timing views fourstate bist shift
.PHONY: $(addprefix signoff-check-,$(CHECK_ROWS)) signoff-release signoff-flow-chain signoff-flow-top signoff-run-chain signoff-run-top signoff-shift-chain signoff-shift-top

# The final views that the flow writes for each level (final report of ORFS)
CHAIN_FINAL := $(SIGNOFF_BUILD)/chamois_chain/results
TOP_FINAL := $(SIGNOFF_BUILD)/chamois/results
FINAL_INPUTS := $(foreach results,$(CHAIN_FINAL) $(TOP_FINAL),$(foreach view,odb v spef,$(results)/6_final.$(view)))
FINAL_MEASURE := MEASURE_CHAIN_ODB=$(CHAIN_FINAL)/6_final.odb MEASURE_TOP_ODB=$(TOP_FINAL)/6_final.odb \
	MEASURE_CHAIN_NETLIST=$(CHAIN_FINAL)/6_final.v MEASURE_TOP_NETLIST=$(TOP_FINAL)/6_final.v \
	MEASURE_CHAIN_SPEF=$(CHAIN_FINAL)/6_final.spef MEASURE_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	MEASURE_EARLY=0 MEASURE_BUILD=$(SIGNOFF_RECORD)/measure

# record ROW, COMMAND: runs COMMAND with its log in ROW.log, and writes PASS
# or FAIL with the first failing line; a passing row gives its last verdict
# line, since a flow that recovers from an error (the ECO's route restarts,
# run 13) still logs it
define record
	@mkdir -p $(SIGNOFF_RECORD)
	@rm -f $(SIGNOFF_RECORD)/$(1).log $(SIGNOFF_RECORD)/$(1).verdict
	@echo "$(1): log in $(SIGNOFF_RECORD)/$(1).log"
	@if { $(strip $(2)); } > $(SIGNOFF_RECORD)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	detail=""; \
	[ $$verdict = PASS ] || detail=$$(grep -E "^(FAIL|MISS|[A-Z]+ FAIL|Error|\[ERROR)|\*\*\* " $(SIGNOFF_RECORD)/$(1).log | head -n 1); \
	[ -n "$$detail" ] || detail=$$(grep -E "PASS|passed|clean" $(SIGNOFF_RECORD)/$(1).log | grep -v "^grep" | tail -n 1); \
	[ -n "$$detail" ] || detail="see $(1).log"; \
	echo "$$verdict $$detail" | cut -c 1-120 > $(SIGNOFF_RECORD)/$(1).verdict; \
	echo "$$verdict $(1): $$detail"; \
	[ $$verdict = PASS ]
endef

# signoff_run ROW, ARGS: the sign-off command with ARGS. For a whole run only
# SIGNOFF PASS passes, and OPEN and FAIL are recorded as failures; a run with
# --only passes at SIGNOFF PARTIAL when none of its checks failed or is open.
define signoff_run
	mkdir -p $(SIGNOFF_RECORD)
	rm -f $(SIGNOFF_RECORD)/$(1).*
	$(SIGNOFF) run $(2) > $(SIGNOFF_RECORD)/$(1).log 2>&1; \
	line=$$(grep -E "^SIGNOFF [A-Z]+" $(SIGNOFF_RECORD)/$(1).log | tail -n 1 | cut -c 1-110); \
	failed=$$(grep -c -E "^(FAIL|ERROR|OPEN) " $(SIGNOFF_RECORD)/$(1).log); \
	case "$$line" in \
	  "SIGNOFF PASS"*) echo "PASS $$line" > $(SIGNOFF_RECORD)/$(1).verdict ;; \
	  "SIGNOFF PARTIAL"*) if [ "$$failed" = 0 ]; then echo "PASS $$line" > $(SIGNOFF_RECORD)/$(1).verdict; \
	    else echo "FAIL $$line, $$failed checks failed or open" > $(SIGNOFF_RECORD)/$(1).verdict; exit 1; fi ;; \
	  "") echo "FAIL no verdict, see $(1).log" > $(SIGNOFF_RECORD)/$(1).verdict; exit 1 ;; \
	  *) echo "FAIL $$line" > $(SIGNOFF_RECORD)/$(1).verdict; exit 1 ;; \
	esac
endef

# summary ROWS: the table of recorded verdicts, which fails unless every row
# passed. A row without a verdict did not run, and fails.
define summary
	@echo; printf "%-24s %-7s %s\n" Step Verdict Detail; \
	status=0; \
	for row in $(1); do \
	  if [ -f $(SIGNOFF_RECORD)/$$row.verdict ]; then \
	    read -r verdict detail < $(SIGNOFF_RECORD)/$$row.verdict; \
	  else \
	    verdict=FAIL; detail="did not run"; \
	  fi; \
	  printf "%-24s %-7s %s\n" $$row $$verdict "$$detail"; \
	  [ $$verdict = PASS ] || status=1; \
	done; \
	echo "logs in $(SIGNOFF_RECORD)"; \
	exit $$status
endef

signoff:
	rm -rf $(SIGNOFF_RECORD)
	-$(MAKE) --no-print-directory -j4 signoff-run-top signoff-shift-top signoff-checks-final
	$(call summary,$(SIGNOFF_ROWS) $(CHECK_ROWS))

# RELEASE
# The release bars, on the databases that make signoff built and after its
# figures have been recorded (SIGNOFF_ARGS=--record): the sign-off command
# refuses --record and --release in one run, since a release compares its
# figures with the record (run 13). Each level writes to a folder of its own,
# so that the whole runs' reports stay.
signoff-release:
	-$(call signoff_run,release-chamois_chain,signoff/chamois_chain.toml --release -j 6 --out build/signoff/chamois_chain-release)
	-$(call signoff_run,release-chamois,signoff/chamois.toml --release -j 8 --out build/signoff/chamois-release)
	$(call summary,release-chamois_chain release-chamois)

# One level at a time; the sign-off command runs even when the flow failed,
# since it reports what is missing.
signoff-chain:
	rm -rf $(SIGNOFF_RECORD)
	-$(MAKE) --no-print-directory -j2 signoff-run-chain signoff-shift-chain
	$(call summary,flow-chamois_chain signoff-chamois_chain shift-chamois_chain)

signoff-top:
	rm -rf $(SIGNOFF_RECORD)
	-$(MAKE) --no-print-directory -j2 signoff-run-top signoff-shift-top SIGNOFF_TOP_ALONE=1
	$(call summary,flow-chamois signoff-chamois shift-chamois)

# The flow's own makefiles are not safe under -j, so each level's flow is one
# job. The partition's flow runs alone on 12 threads: its ECO stage, like its
# detailed route, needs about 32 GB, so nothing else starts before it ends.
# The partition's sign-off (6 cores) and shift run (2) then run beside the
# top's flow, which takes 12 threads: its two detailed routes (the flow's and
# the ECO's, each a whole route of the top) run on past the partition's
# sign-off, which ends within the first half hour of the top's flow (run 17),
# and about 12 GB of the top's route fits beside it.
SIGNOFF_CHAIN_CORES := 12
SIGNOFF_TOP_CORES := 12
signoff-flow-chain:
	rm -rf $(SIGNOFF_BUILD)/chamois_chain
	-$(call record,flow-chamois_chain,\
	  $(MAKE) --no-print-directory -j1 -f flow/flow.mk synth-chain repair-chain cts-chain route-chain eco-chain final-chain FLOW_BUILD=$(SIGNOFF_BUILD) FLOW_CORES=$(SIGNOFF_CHAIN_CORES) && \
	  $(MAKE) --no-print-directory -j1 -f flow/flow.mk abstract-chain CHAIN_ABSTRACT_STAGE=6_final FLOW_BUILD=$(SIGNOFF_BUILD) && \
	  $(MAKE) --no-print-directory -f flow/views.mk views-pins-chain VIEWS_CHAIN_RESULTS=$(CHAIN_FINAL))

signoff-flow-top: $(if $(SIGNOFF_TOP_ALONE),,signoff-flow-chain)
	rm -rf $(SIGNOFF_BUILD)/chamois
	-$(call record,flow-chamois,\
	  $(MAKE) --no-print-directory -j1 -f flow/flow.mk synth-top repair-top cts-top route-top eco-top vt-top final-top FLOW_BUILD=$(SIGNOFF_BUILD) FLOW_CORES=$(SIGNOFF_TOP_CORES) && \
	  $(MAKE) --no-print-directory -f flow/views.mk views-pins-top VIEWS_TOP_RESULTS=$(TOP_FINAL))

signoff-run-chain: signoff-flow-chain
	-$(call signoff_run,signoff-chamois_chain,signoff/chamois_chain.toml -j 6 $(SIGNOFF_ARGS))

# The partition's shift run also runs lvs, which reads its GDS: the top's
# shift run takes the partition's power only from a run on that GDS, and
# without it counted the partitions at 0 mW (run 11).
signoff-shift-chain: signoff-flow-chain
	-$(call signoff_run,shift-chamois_chain,signoff/chamois_chain.toml -D workload=shift --only power$(comma)ir$(comma)lvs -j 2 --out build/signoff/chamois_chain-shift)

signoff-run-top: signoff-flow-top $(if $(SIGNOFF_TOP_ALONE),,signoff-run-chain)
	-$(call signoff_run,signoff-chamois,signoff/chamois.toml -j 10 $(SIGNOFF_ARGS))

signoff-shift-top: signoff-flow-top $(if $(SIGNOFF_TOP_ALONE),,signoff-shift-chain)
	-$(call signoff_run,shift-chamois,signoff/chamois.toml -D workload=shift --only power$(comma)ir -j 2 --out build/signoff/chamois-shift)

signoff-checks-final: signoff-flow-top
	-$(MAKE) --no-print-directory signoff-checks

# OWN CHECKS
# Three lanes side by side, each one check at a time: the gate-level
# simulations (on run 18's netlists the four-state run took 235 s and
# 9.7 GB, the BIST build 470 s and 11.5 GB, the shift row 1,334 s and
# 7.0 GB), the flat timing (a session at a time, about 480 s and 10.4 GB
# each), and the layout checks and views (the views 736 s and 2.8 GB). Run
# one after another they took longer than the top's sign-off beside them
# (run 18). Every check reads the final views above and fails when one is
# missing. CHECK_ROWS can name a few of them while working.
CHECK_LANE_sims := fourstate bist shift
CHECK_LANE_timing := timing
CHECK_LANE_layout := inputs openlayer chains slvt utilization channels views
signoff-checks:
	rm -rf $(SIGNOFF_RECORD)/measure $(SIGNOFF_RECORD)/scan
	-$(MAKE) --no-print-directory -j3 signoff-lane-sims signoff-lane-timing signoff-lane-layout
	$(call summary,$(CHECK_ROWS))

signoff-lane-%:
	-for row in $(filter $(CHECK_LANE_$*),$(CHECK_ROWS)); do $(MAKE) --no-print-directory signoff-check-$$row; done

signoff-check-inputs:
	$(call record,inputs,bash -c 'status=0; for file in $(FINAL_INPUTS); do \
	  if [ -s $$file ]; then echo "ok   $$file"; else echo "FAIL no $$file"; status=1; fi; done; \
	  [ $$status = 1 ] || echo "PASS every final view present"; exit $$status')

signoff-check-openlayer:
	$(call record,openlayer,$(MAKE) --no-print-directory -f flow/flow.mk check-open-layer-chain FLOW_BUILD=$(SIGNOFF_BUILD))

signoff-check-chains:
	$(call record,chains,$(MAKE) --no-print-directory -f flow/scan.mk test-scan-check-top \
	  SCAN_CHAIN_ODB=$(CHAIN_FINAL)/6_final.odb SCAN_TOP_ODB=$(TOP_FINAL)/6_final.odb SCAN_BUILD=$(SIGNOFF_RECORD) \
	  > $(SIGNOFF_RECORD)/chains_negative.log 2>&1 && echo "negative test passed (chains_negative.log)" && \
	  $(MAKE) --no-print-directory -f flow/scan.mk scan-check \
	  SCAN_CHAIN_ODB=$(CHAIN_FINAL)/6_final.odb SCAN_TOP_ODB=$(TOP_FINAL)/6_final.odb SCAN_BUILD=$(SIGNOFF_RECORD))

signoff-check-slvt signoff-check-utilization signoff-check-channels: signoff-check-%:
	$(call record,$*,$(MAKE) --no-print-directory -f flow/measure.mk measure-$* $(FINAL_MEASURE))

signoff-check-timing:
	$(call record,timing,$(MAKE) --no-print-directory -f flow/measure.mk measure-timing $(FINAL_MEASURE) MEASURE_TIMING_JOBS=1)

signoff-check-fourstate:
	$(call record,fourstate,$(MAKE) --no-print-directory -f flow/measure.mk measure-fourstate-gates $(FINAL_MEASURE))

signoff-check-bist:
	$(call record,bist,$(MAKE) --no-print-directory -f flow/measure.mk measure-bist $(FINAL_MEASURE))

# The negative run takes the top's final netlist as the positive run does:
# written again from the final database it holds the fill and decap cells,
# which the simulation has no model of (run 13).
signoff-check-shift:
	$(call record,shift,CHAIN_NETLIST=$(CHAIN_FINAL)/6_final.v TOP_NETLIST=$(TOP_FINAL)/6_final.v \
	  bash tests/scan/run.sh $(SIGNOFF_RECORD)/scan/sim $(CHAIN_FINAL)/6_final.odb $(TOP_FINAL)/6_final.odb && \
	  TOP_NETLIST=$(TOP_FINAL)/6_final.v $(MAKE) --no-print-directory -f flow/scan.mk test-scan-sim-protocol \
	  SCAN_CHAIN_ODB=$(CHAIN_FINAL)/6_final.odb SCAN_TOP_ODB=$(TOP_FINAL)/6_final.odb SCAN_BUILD=$(SIGNOFF_RECORD) \
	  > $(SIGNOFF_RECORD)/shift_negative.log 2>&1 && echo "negative test passed (shift_negative.log)")

# The hand-off views of both levels, read back against their databases. The
# negative tests of each row write logs of their own, since their expected
# failures would otherwise stand as the row's first failing line. The views
# are written before they are read: under make signoff's -j4 the read-back
# started beside the writing and found no view (run 14), hence -j1.
signoff-check-views:
	$(call record,views,$(MAKE) --no-print-directory -j1 -f flow/views.mk views check-views \
	  VIEWS_CHAIN_RESULTS=$(CHAIN_FINAL) VIEWS_TOP_RESULTS=$(TOP_FINAL) && \
	  $(MAKE) --no-print-directory -j1 -f flow/views.mk test-views \
	  VIEWS_CHAIN_RESULTS=$(CHAIN_FINAL) VIEWS_TOP_RESULTS=$(TOP_FINAL) > $(SIGNOFF_RECORD)/views_negative.log 2>&1 && \
	  echo "negative tests passed (views_negative.log)")

# CONTINUOUS INTEGRATION
# Coverage runs from RTL freeze on, beside the mutants.
# The function checks of both levels and the partition's flow run side by
# side; the early checks need the flow's results.
ci:
	$(MAKE) --no-print-directory -j3 ci-function-top ci-function-chain ci-flow-levels
	$(MAKE) --no-print-directory ci-early ci-floorplan ci-scan ci-measure ci-make ci-views-edges

ci-function: ci-function-top ci-function-chain

ci-function-top:
	$(SIGNOFF) run signoff/chamois.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/chamois

ci-function-chain:
	$(SIGNOFF) run signoff/chamois_chain.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/chamois_chain

# The flow's own makefiles are not safe under -j, so they run one job at a time.
ci-flow-levels:
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk ci-flow
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk synth-top FLOW_BUILD=$(CURDIR)/build/flow/ci

ci-early:
	$(SIGNOFF) run signoff/chamois_chain.toml --early build/flow/ci/chamois_chain/results/3_3_place_gp.odb --out $(CI_OUT)/chamois_chain.early
	$(SIGNOFF) run signoff/chamois.toml --early build/flow/ci/chamois/results/1_synth.v --out $(CI_OUT)/chamois.early

# The partition netlist's fit in the frozen outline is listed as open, and
# without that row the check must fail on it.
ci-floorplan:
	LEVEL=chamois_chain ODB=build/flow/ci/chamois_chain/results/3_3_place_gp.odb $(CHECK_FLOORPLAN)
	mkdir -p $(CI_OUT)
	if PENDING=/dev/null LEVEL=chamois_chain ODB=build/flow/ci/chamois_chain/results/3_3_place_gp.odb $(CHECK_FLOORPLAN) \
	  > $(CI_OUT)/floorplan_unlisted.txt; then echo "check_floorplan passed an unlisted fit"; exit 1; fi
	grep -q "^FAIL the frozen outline's core" $(CI_OUT)/floorplan_unlisted.txt

# The partition's chains on the placed database, and the check on a cut chain.
ci-scan:
	$(MAKE) --no-print-directory scan-check-chain test-scan-check SCAN_BUILD=$(CURDIR)/build/flow/ci

# The SLVT and utilization scripts on spoiled copies of the placed partition.
ci-measure:
	$(MAKE) --no-print-directory test-measure-slvt test-measure-utilization \
	  MEASURE_CHAIN_ODB=$(CURDIR)/build/flow/ci/chamois_chain/results/3_3_place_gp.odb MEASURE_BUILD=$(CURDIR)/build/ci/measure

# The rows of make signoff pass their commands whole, and the check fails on
# a copy with a comma put into a row's command.
ci-make:
	python3 tests/make/record_calls.py Makefile
	mkdir -p $(CI_OUT)
	sed 's/PASS every final view present/PASS every final view, present/' Makefile > $(CI_OUT)/Makefile.spoiled
	if python3 tests/make/record_calls.py $(CI_OUT)/Makefile.spoiled > $(CI_OUT)/record_calls_spoiled.txt; then \
	  echo "record_calls.py passed the spoiled makefile"; exit 1; fi
	grep -q "record,inputs,...) has 3 arguments" $(CI_OUT)/record_calls_spoiled.txt

# The partition views' input limits (view_edges.py) on a small view: three
# data input bits limited, the clock left alone; a view that already holds a
# limit, and one timed in nanoseconds, must fail.
ci-views-edges:
	mkdir -p $(CI_OUT)/edges
	cp tests/views/edges.lib $(CI_OUT)/edges/edges.lib
	python3 flow/scripts/view_edges.py $(CI_OUT)/edges/edges.lib 160 clk | tee $(CI_OUT)/edges/edges.txt
	grep -q "^3 data input pins limited to 160 ps, 1 clock pins left alone" $(CI_OUT)/edges/edges.txt
	test "$$(grep -c 'max_transition : 160.0000;' $(CI_OUT)/edges/edges.lib)" = 3
	if python3 flow/scripts/view_edges.py $(CI_OUT)/edges/edges.lib 160 clk 2> $(CI_OUT)/edges/again.txt; then \
	  echo "view_edges.py limited a view twice"; exit 1; fi
	grep -q "already holds a max_transition" $(CI_OUT)/edges/again.txt
	sed 's/"1ps"/"1ns"/' tests/views/edges.lib > $(CI_OUT)/edges/ns.lib
	if python3 flow/scripts/view_edges.py $(CI_OUT)/edges/ns.lib 160 clk 2> $(CI_OUT)/edges/ns.txt; then \
	  echo "view_edges.py took a view in nanoseconds"; exit 1; fi
	grep -q "time unit is not 1ps" $(CI_OUT)/edges/ns.txt

clean-ci:
	rm -rf $(CI_OUT)
