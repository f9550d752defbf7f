# Garmisch-WBM build

.DEFAULT_GOAL := help

include flow/merge_bank.mk
include flow/garmisch_wbm.mk
include tools/sim.mk
include protocol/model.mk
include scripts/checks.mk
include scripts/scan_shift.mk
include scripts/audit.mk

.PHONY: help ci bench-merge_bank bench-garmisch_wbm function docs signoff

help:
	@echo "make ci                 checks of every landing (what .ci/run calls)"
	@echo "make function           sign-off function checks of both levels"
	@echo "make merge_bank-place   bank from synthesis to placement"
	@echo "make garmisch_wbm-place top from synthesis to placement"
	@echo "make signoff            both levels to GDS, the whole sign-off of each, and the own checks"
	@echo "make scan-shift         scan shift simulation through every chain"
	@echo "make own-checks         flat timing, clocks, stagger, SLVT share, utilization and chains"
	@echo "make xcheck             four-state reset run"
	@echo "make audit-measure      stored paths and search times of the routed top (measurement, not a check)"
	@echo "make model              protocol models (outside CI)"

# Sign-off's function checks: lock, design, bench, coverage and mutants
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/$*-function

function: function-merge_bank function-garmisch_wbm

# Documents parse as reStructuredText
docs:
	scripts/check_docs.sh

ci:
	scripts/ci.sh

# Whole sign-off: both levels built to GDS with their views, then every check
signoff: merge_bank-handoff garmisch_wbm-handoff
	scripts/signoff.sh
