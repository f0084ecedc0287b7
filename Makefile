SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: all ci ci-function ci-function-top ci-function-chain ci-flow-levels ci-early ci-floorplan bench units clean-ci

all: ci

include model/vectors.mk
include flow/flow.mk

# FUNCTION
bench:
	$(SIGNOFF) run signoff/chamois.toml --only lock,design,bench --out build/signoff-bench/chamois

units:
	bash tests/unit/cordic/run.sh
	bash tests/unit/sequencer/run.sh
	bash tests/unit/bist/run.sh

# CONTINUOUS INTEGRATION
# The function checks of both levels and the partition's flow run side by
# side; the early checks need the flow's results.
ci:
	$(MAKE) --no-print-directory -j3 ci-function-top ci-function-chain ci-flow-levels
	$(MAKE) --no-print-directory ci-early ci-floorplan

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

clean-ci:
	rm -rf $(CI_OUT)
