# Garmisch-WBM build

.DEFAULT_GOAL := help

include flow/merge_bank.mk
include flow/garmisch_wbm.mk
include tools/sim.mk
include protocol/model.mk

.PHONY: help ci bench-merge_bank bench-garmisch_wbm function docs

help:
	@echo "make ci                 checks of every landing (what .ci/run calls)"
	@echo "make function           sign-off function checks of both levels"
	@echo "make merge_bank-place   bank from synthesis to placement"
	@echo "make garmisch_wbm-place top from synthesis to placement"
	@echo "make xcheck             four-state reset run"
	@echo "make model              protocol models (outside CI)"

# Sign-off's function checks: lock, design, bench and mutants
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(THREADS) --out build/ci/$*-function

function: function-merge_bank function-garmisch_wbm

# Documents parse as reStructuredText
docs:
	scripts/check_docs.sh

ci:
	scripts/ci.sh
