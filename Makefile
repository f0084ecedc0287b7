SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: all signoff signoff-chain signoff-top ci ci-scan ci-measure ci-function ci-function-top ci-function-chain ci-flow-levels ci-early ci-floorplan bench units clean-ci

all: ci

include model/vectors.mk
include flow/flow.mk
include flow/scan.mk
include flow/measure.mk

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
# comes first, because the top reads its views and its sign-off run.
SIGNOFF_BUILD := $(CURDIR)/build/flow

signoff: signoff-chain signoff-top

signoff-chain:
	rm -rf $(SIGNOFF_BUILD)/chamois_chain
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk synth-chain repair-chain cts-chain route-chain final-chain FLOW_BUILD=$(SIGNOFF_BUILD)
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk abstract-chain CHAIN_ABSTRACT_STAGE=6_final FLOW_BUILD=$(SIGNOFF_BUILD)
	$(SIGNOFF) run signoff/chamois_chain.toml

signoff-top:
	rm -rf $(SIGNOFF_BUILD)/chamois
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk synth-top repair-top cts-top route-top final-top FLOW_BUILD=$(SIGNOFF_BUILD)
	$(SIGNOFF) run signoff/chamois.toml

# CONTINUOUS INTEGRATION
# The function checks of both levels and the partition's flow run side by
# side; the early checks need the flow's results.
ci:
	$(MAKE) --no-print-directory -j3 ci-function-top ci-function-chain ci-flow-levels
	$(MAKE) --no-print-directory ci-early ci-floorplan ci-scan ci-measure

ci-function: ci-function-top ci-function-chain

ci-function-top:
	$(SIGNOFF) run signoff/chamois.toml --only lock,design,bench,mutants -j 4 --out $(CI_OUT)/chamois

ci-function-chain:
	$(SIGNOFF) run signoff/chamois_chain.toml --only lock,design,bench,mutants -j 4 --out $(CI_OUT)/chamois_chain

# The flow's own makefiles are not safe under -j, so they run one job at a time.
ci-flow-levels:
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk ci-flow
	$(MAKE) --no-print-directory -j1 -f flow/flow.mk synth-top FLOW_BUILD=$(CURDIR)/build/flow/ci

ci-early:
	$(SIGNOFF) run signoff/chamois_chain.toml --early build/flow/ci/chamois_chain/results/3_3_place_gp.odb --out $(CI_OUT)/chamois_chain.early
	$(SIGNOFF) run signoff/chamois.toml --early build/flow/ci/chamois/results/1_synth.v --out $(CI_OUT)/chamois.early

ci-floorplan:
	LEVEL=chamois_chain ODB=build/flow/ci/chamois_chain/results/3_3_place_gp.odb $(CHECK_FLOORPLAN)

# The partition's chains on the placed database, and the check on a cut chain.
ci-scan:
	$(MAKE) --no-print-directory scan-check-chain test-scan-check SCAN_BUILD=$(CURDIR)/build/flow/ci

# The SLVT and utilization scripts on spoiled copies of the placed partition.
ci-measure:
	$(MAKE) --no-print-directory test-measure-slvt test-measure-utilization \
	  MEASURE_CHAIN_ODB=$(CURDIR)/build/flow/ci/chamois_chain/results/3_3_place_gp.odb MEASURE_BUILD=$(CURDIR)/build/ci/measure

clean-ci:
	rm -rf $(CI_OUT)
