SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: all ci ci-function ci-early ci-floorplan signoff bench units clean-ci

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
ci: ci-function ci-flow ci-early ci-floorplan

ci-function:
	$(SIGNOFF) run signoff/chamois.toml --only lock,design,bench --out $(CI_OUT)/chamois
	$(SIGNOFF) run signoff/chamois_chain.toml --only lock,design,bench --out $(CI_OUT)/chamois_chain

ci-early:
	$(SIGNOFF) run signoff/chamois_chain.toml --early build/flow/ci/chamois_chain/results/3_3_place_gp.odb --out $(CI_OUT)/chamois_chain.early
	$(SIGNOFF) run signoff/chamois.toml --early build/flow/ci/chamois/results/1_synth.v --out $(CI_OUT)/chamois.early

ci-floorplan:
	LEVEL=chamois_chain ODB=build/flow/ci/chamois_chain/results/3_3_place_gp.odb $(CHECK_FLOORPLAN)

clean-ci:
	rm -rf $(CI_OUT)
