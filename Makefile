# Garmisch-WBM build

.DEFAULT_GOAL := help

include flow/merge_bank.mk
include flow/garmisch_wbm.mk
include flow/handoff.mk
include tools/sim.mk
include protocol/model.mk
include scripts/checks.mk
include scripts/scan_shift.mk
include scripts/audit.mk

.PHONY: help ci bench-merge_bank bench-garmisch_wbm check-null-guards function docs signoff handoff

help:
	@echo "make ci                 checks of every landing (what .ci/run calls)"
	@echo "make function           sign-off function checks of both levels"
	@echo "make merge_bank-place   bank from synthesis to placement"
	@echo "make merge_bank-stages  stage timing of the synthesized bank at SS"
	@echo "make garmisch_wbm-place top from synthesis to placement"
	@echo "make signoff            both levels to GDS, the whole sign-off of each, hand-off and the own checks"
	@echo "make handoff            hand-off folders of both levels, after their whole sign-off runs"
	@echo "make scan-shift         scan shift simulation through every chain"
	@echo "make own-checks         flat timing, clocks, stagger, SLVT share, utilization, chains and drop"
	@echo "make xcheck             four-state reset run"
	@echo "make bench-four-state   the bench's twelve runs with every flop unknown at the start"
	@echo "make check-null-guards  no bench or model expression reads a handle that it tests for null"
	@echo "make top-worst-endpoints worst setup endpoints of a routed top at SS, by family"
	@echo "make audit-measure      stored paths and search times of the routed top (measurement, not a check)"
	@echo "make model              protocol models (outside CI)"

# Sign-off's function checks: lock, design, bench, coverage and mutants
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/$*-function

function: function-merge_bank function-garmisch_wbm

# No expression of the bench or model reads a member of a handle that it also tests for null
check-null-guards:
	python3 scripts/check_null_guards.py $(sort $(wildcard model/*.sv tb/*.sv macros/*.sv))

# Documents parse as reStructuredText
docs:
	scripts/check_docs.sh

ci:
	scripts/ci.sh

# Whole sign-off
# Steps that do not read each other's results run side by side: the bank's whole sign-off and shift variant beside
# the top's layout, and the top's shift variant beside its whole sign-off. The top's runs read the bank's verdict and
# power from build/signoff/merge_bank and the bank's views from its hand-off folder, so they wait for both. The top's
# whole sign-off grows past 14 GB, so every other step gets a higher OOM score, and the memory killer takes it first.
SIGNOFF_JOBS ?= 4
SIGNOFF_SHIFT_JOBS ?= 2
SIGNOFF_SHIFT_CHECKS := power,ir
SIGNOFF_STEPS := bank-layout top-synthesis top-layout merge_bank merge_bank_shift bank-handoff garmisch_wbm \
  garmisch_wbm_shift top-handoff scan-shift own-checks
SIGNOFF_OOM_BUILD := 500
SIGNOFF_OOM_VARIANT := 800

# Run a step through scripts/signoff.sh, or show its command alone under make -n
# $(call signoff_step,NAME,OOM_SCORE_ADJ,COMMAND)
signoff_dry := $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_step = $(if $(signoff_dry),,scripts/signoff.sh step $(1) $(2) )$(3)

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	@scripts/signoff.sh start
	-$(MAKE) --no-print-directory -k -j 3 $(addprefix signoff-,$(SIGNOFF_STEPS))
	@scripts/signoff.sh summary $(SIGNOFF_STEPS)

signoff-bank-layout:
	@$(call signoff_step,bank-layout,$(SIGNOFF_OOM_BUILD),$(MAKE) --no-print-directory merge_bank-gds merge_bank-views)

signoff-top-synthesis:
	@$(call signoff_step,top-synthesis,$(SIGNOFF_OOM_BUILD),$(MAKE) --no-print-directory garmisch_wbm-synth)

signoff-top-layout: signoff-bank-layout signoff-top-synthesis
	@$(call signoff_step,top-layout,$(SIGNOFF_OOM_BUILD),$(MAKE) --no-print-directory garmisch_wbm-gds)

signoff-merge_bank: signoff-bank-layout
	@$(call signoff_step,merge_bank,0,signoff run signoff/merge_bank.toml -j $(SIGNOFF_JOBS))

signoff-merge_bank_shift: signoff-bank-layout
	@$(call signoff_step,merge_bank_shift,$(SIGNOFF_OOM_VARIANT),signoff run signoff/merge_bank.toml -D power=shift \
	  --only $(SIGNOFF_SHIFT_CHECKS) -j $(SIGNOFF_SHIFT_JOBS) --out build/signoff/merge_bank_shift)

# The hand-off's make checks every stage of both levels, so it waits for the top's layout to be written
signoff-bank-handoff: signoff-merge_bank signoff-top-layout
	@$(call signoff_step,bank-handoff,$(SIGNOFF_OOM_BUILD),$(MAKE) --no-print-directory merge_bank-handoff)

signoff-garmisch_wbm: signoff-top-layout signoff-bank-handoff
	@$(call signoff_step,garmisch_wbm,0,signoff run signoff/garmisch_wbm.toml -j $(SIGNOFF_JOBS))

signoff-garmisch_wbm_shift: signoff-top-layout signoff-bank-handoff
	@$(call signoff_step,garmisch_wbm_shift,$(SIGNOFF_OOM_VARIANT),signoff run signoff/garmisch_wbm.toml -D power=shift \
	  --only $(SIGNOFF_SHIFT_CHECKS) -j $(SIGNOFF_SHIFT_JOBS) --out build/signoff/garmisch_wbm_shift)

signoff-top-handoff: signoff-garmisch_wbm
	@$(call signoff_step,top-handoff,$(SIGNOFF_OOM_BUILD),$(MAKE) --no-print-directory garmisch_wbm-handoff)

signoff-scan-shift: signoff-top-handoff
	@$(call signoff_step,scan-shift,$(SIGNOFF_OOM_BUILD),$(MAKE) --no-print-directory scan-shift)

signoff-own-checks: signoff-merge_bank signoff-garmisch_wbm
	@$(call signoff_step,own-checks,$(SIGNOFF_OOM_BUILD),$(MAKE) --no-print-directory own-checks)
