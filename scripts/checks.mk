# Project checks beyond sign-off

ifndef TOOLS_MK
include tools/tools.mk
endif
ifndef PLATFORM_DIR
include flow/platform.mk
endif

PYTHON ?= python3
CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 2

# Inputs, by default the whole sign-off runs of both levels
SIGNOFF_BANK ?= build/signoff/merge_bank
SIGNOFF_TOP ?= build/signoff/garmisch_wbm
SIGNOFF_BANK_SHIFT ?= build/signoff/merge_bank_shift
SIGNOFF_TOP_SHIFT ?= build/signoff/garmisch_wbm_shift
CHECK_BANK_NETLIST ?= $(SIGNOFF_BANK)/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
CHECK_BANK_SPEF_SS ?= $(SIGNOFF_BANK)/parasitics/SS.spef
CHECK_BANK_SPEF_FF ?= $(SIGNOFF_BANK)/parasitics/FF.spef
CHECK_TOP_SPEF_SS ?= $(SIGNOFF_TOP)/parasitics/SS.spef
CHECK_TOP_SPEF_FF ?= $(SIGNOFF_TOP)/parasitics/FF.spef
CHECK_BANK_LEF ?= build/merge_bank/views/merge_bank.lef
CHECK_BANK_PLACED_DEF ?= build/merge_bank/placed.def
CHECK_TOP_PLACED_DEF ?= build/garmisch_wbm/placed.def
CHECK_BANK_CHAINS ?= build/merge_bank/scan_chains.txt
CHECK_TOP_CHAINS ?= build/garmisch_wbm/scan_chains.txt

# Flat design
CHECK_MODES := func capture shift
CHECK_CORNERS := SS FF
CHECK_BANKS := u_bank0 u_bank1 u_bank2 u_bank3
CHECK_MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeram_32x46,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CHECK_MACRO_LEFS := $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeram_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_SDC := $(wildcard constraints/garmisch_wbm_*.sdc) /opt/signoff/sdc.tcl
# Ideal clocks try the flat paths before the trees exist, and the clock checks refuse their figures.
FLAT_CLOCKS ?= propagated
FLAT_FOLDER := $(CHECK_BUILD)/flat-$(FLAT_CLOCKS)

# Cells left out of the counts: taps, fill, decaps and macros
CHECK_PHYSICAL := TAPCELL* FILLER* DECAP*
CHECK_NOT_COUNTED := $(CHECK_PHYSICAL) fakeram*
CHECK_FILL := FILLER* DECAP*

# Limits
# Every register path of the flat design meets setup and hold at SS and FF.
FLAT_SLACK_MIN_PS ?= 0
# Design plan, Budgets: core clock insertion 600 ps at SS, AXI4-Lite clock 700 ps, skew 100 ps
CORE_INSERTION_MAX_PS ?= 600
AXI_INSERTION_MAX_PS ?= 700
SKEW_MAX_PS ?= 100
# Design plan, Shift clocks: shift edges of any two groups 0.8 ns apart, and the groups 2 ns apart at SS
STAGGER_SPACING_MIN_PS ?= 800
STAGGER_GROUP_SPACING_PS ?= 2000
# Design plan, Budgets: SLVT cells 32% at most at each level
SLVT_SHARE_MAX_PCT ?= 32
# Design plan, Budgets: bank utilization 53%
# The plan gives the target alone, so the placed bank is held within two points of it, the band of the floorplan check.
BANK_UTILIZATION_PCT ?= 53
UTILIZATION_BAND_PCT ?= 2.0
# Design plan, Test: eight chains per level, lengths within 10% of each other
SCAN_CHAINS ?= 8
CHAIN_SPREAD_MAX_PCT ?= 10
# Design plan, Budgets: static drop of both levels 3.0% at 1.25 times the peak power at which each is run
DROP_SCALE ?= 1.25
DROP_MAX_PCT ?= 3.0

TIMING_BANK_NETLIST := $(CHECK_BUILD)/netlists/merge_bank.v
TIMING_TOP_NETLIST := $(CHECK_BUILD)/netlists/garmisch_wbm.v
FLAT_FIGURES := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLAT_FOLDER)/$(mode)_$(corner).figures))
UTILIZATION_FIGURES := $(CHECK_BUILD)/utilization/merge_bank.figures $(CHECK_BUILD)/utilization/garmisch_wbm.figures
OWN_CHECKS := check-flat-timing check-clocks check-stagger check-slvt check-utilization check-chains check-drop

$(FLAT_FIGURES) $(UTILIZATION_FIGURES): THREADS = $(CHECK_THREADS)

.PHONY: own-checks checks-estimate $(OWN_CHECKS) FORCE
FORCE:

# Record the paths and contents of a step's inputs
# The digest's date moves only when they change, so a step reruns when an input is pointed elsewhere.
# $(call check_digest,NAME,FILES,SETTINGS)
define check_digest
$(CHECK_BUILD)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Take the taps, fill and decaps out of the netlists, since they have no timing view
$(eval $(call check_digest,bank_netlist,$(CHECK_BANK_NETLIST) scripts/checks/timing_netlist.py,$(CHECK_PHYSICAL)))
$(eval $(call check_digest,top_netlist,$(CHECK_TOP_NETLIST) scripts/checks/timing_netlist.py,$(CHECK_PHYSICAL)))
$(TIMING_BANK_NETLIST): $(CHECK_BUILD)/digest/bank_netlist
	@mkdir -p $(@D)
	@$(PYTHON) -B scripts/checks/timing_netlist.py $(CHECK_BANK_NETLIST) $@ --physical $(CHECK_PHYSICAL)
$(TIMING_TOP_NETLIST): $(CHECK_BUILD)/digest/top_netlist
	@mkdir -p $(@D)
	@$(PYTHON) -B scripts/checks/timing_netlist.py $(CHECK_TOP_NETLIST) $@ --physical $(CHECK_PHYSICAL)

# Time one mode at one corner on the flat design
# $(call flat_analysis,MODE,CORNER)
define flat_analysis
$(FLAT_FOLDER)/$(1)_$(2).figures: $(CHECK_BUILD)/digest/flat_$(FLAT_CLOCKS)_$(2) $(TIMING_BANK_NETLIST) $(TIMING_TOP_NETLIST)
	@echo "flat timing: $(1) at $(2), clocks $(FLAT_CLOCKS)"
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	export CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_CLOCKS=$(FLAT_CLOCKS) CHECK_FIGURES=$$@ CHECK_PATHS=$$(@D)/$(1)_$(2).paths.rpt \
	  CHECK_ARRIVALS=$$(@D)/$(1)_$(2).arrivals \
	  CHECK_LIBS="$$(call corner_libs,$(2)) $(CHECK_MACRO_LIBS)" CHECK_SDC=constraints/garmisch_wbm_$(1).sdc \
	  CHECK_BANK_NETLIST=$(TIMING_BANK_NETLIST) CHECK_TOP_NETLIST=$(TIMING_TOP_NETLIST) \
	  CHECK_BANK_SPEF=$(CHECK_BANK_SPEF_$(2)) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) CHECK_BANKS="$(CHECK_BANKS)"; \
	{ { $$(call layout,scripts/checks/flat_analysis.tcl,$$(@D)/$(1)_$(2).log) ; } | grep '^flat ' ; } || \
	  { tail -n 3 $$(@D)/$(1)_$(2).log; exit 1; }; \
	echo "flat timing: $(1) at $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_digest,flat_$(FLAT_CLOCKS)_$(corner),scripts/checks/flat_analysis.tcl \
  $(CHECK_SDC) $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_BANK_SPEF_$(corner)) $(CHECK_TOP_SPEF_$(corner)),$(call corner_libs,$(corner)) $(CHECK_MACRO_LIBS))))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_analysis,$(mode),$(corner)))))

check-flat-timing: $(FLAT_FIGURES)
	@$(PYTHON) -B scripts/checks/flat_timing.py --folder $(FLAT_FOLDER) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	  --banks $(words $(CHECK_BANKS)) --slack-min $(FLAT_SLACK_MIN_PS)

check-clocks: $(FLAT_FOLDER)/func_SS.figures $(FLAT_FOLDER)/func_FF.figures
	@$(PYTHON) -B scripts/checks/clocks.py --folder $(FLAT_FOLDER) --mode func --corners SS FF --insertion-corner SS \
	  --core-clock core_clk --core-insertion-max $(CORE_INSERTION_MAX_PS) --skew-max $(SKEW_MAX_PS) \
	  --axi-clock axi_clk --axi-insertion-max $(AXI_INSERTION_MAX_PS)

check-stagger: $(FLAT_FOLDER)/shift_SS.figures $(FLAT_FOLDER)/shift_FF.figures
	@$(PYTHON) -B scripts/checks/stagger.py --folder $(FLAT_FOLDER) --mode shift --corners SS FF \
	  --groups shift_top shift_bank0 shift_bank1 shift_bank2 shift_bank3 --spacing-min $(STAGGER_SPACING_MIN_PS) \
	  --tap-corner SS --tap-spacing-min $(STAGGER_GROUP_SPACING_PS)

check-slvt: $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST)
	@$(PYTHON) -B scripts/checks/slvt.py --bank $(CHECK_BANK_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --bank-module merge_bank --top-module garmisch_wbm --excluded $(CHECK_NOT_COUNTED) --share-max $(SLVT_SHARE_MAX_PCT)

# Measure the utilization of one level's placement
# $(call utilization_run,LEVEL,DEF,LEFS)
define utilization_run
$(eval $(call check_digest,utilization_$(1),scripts/checks/utilization.tcl $(2) $(3),$(CHECK_FILL)))
$(CHECK_BUILD)/utilization/$(1).figures: $(CHECK_BUILD)/digest/utilization_$(1)
	@echo "utilization: $(1) from $(2)"
	@mkdir -p $$(@D)
	@export CHECK_FIGURES=$$@ CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_EXCLUDED="$(CHECK_FILL)"; \
	{ { $$(call layout,scripts/checks/utilization.tcl,$$(@D)/$(1).log) ; } | grep '^utilization' ; } || \
	  { tail -n 3 $$(@D)/$(1).log; exit 1; }
endef
$(eval $(call utilization_run,merge_bank,$(CHECK_BANK_PLACED_DEF),$(TECH_LEF) $(CELL_LEFS) $(CHECK_MACRO_LEFS)))
$(eval $(call utilization_run,garmisch_wbm,$(CHECK_TOP_PLACED_DEF),$(TECH_LEF) $(CELL_LEFS) $(CHECK_MACRO_LEFS) $(CHECK_BANK_LEF)))

check-utilization: $(UTILIZATION_FIGURES)
	@$(PYTHON) -B scripts/checks/utilization.py --level merge_bank $(CHECK_BUILD)/utilization/merge_bank.figures \
	  --level garmisch_wbm $(CHECK_BUILD)/utilization/garmisch_wbm.figures \
	  --judged merge_bank --target $(BANK_UTILIZATION_PCT) --band $(UTILIZATION_BAND_PCT)

check-chains: $(CHECK_BANK_CHAINS) $(CHECK_TOP_CHAINS) $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST)
	@$(PYTHON) -B scripts/checks/chains.py --level merge_bank $(CHECK_BANK_CHAINS) $(CHECK_BANK_NETLIST) merge_bank \
	  --level garmisch_wbm $(CHECK_TOP_CHAINS) $(CHECK_TOP_NETLIST) garmisch_wbm \
	  --chains $(SCAN_CHAINS) --spread-max $(CHAIN_SPREAD_MAX_PCT) --scan-flop '^SDFH'

# Add the levels' drops on each rail in each power mode, from the sign-off's drop reports
check-drop:
	@$(PYTHON) -B scripts/checks/drop.py --levels garmisch_wbm merge_bank --modes func shift --rails VDD VSS \
	  --run garmisch_wbm func $(SIGNOFF_TOP) --run garmisch_wbm shift $(SIGNOFF_TOP_SHIFT) \
	  --run merge_bank func $(SIGNOFF_BANK) --run merge_bank shift $(SIGNOFF_BANK_SHIFT) \
	  --scale $(DROP_SCALE) --drop-max $(DROP_MAX_PCT)

# Estimated parasitics for development, before the sign-off runs exist
ESTIMATE_BANK_DB ?= build/merge_bank/placed.odb
ESTIMATE_TOP_DB ?= build/garmisch_wbm/placed.odb
ESTIMATE_BANK_LIB ?= build/merge_bank/views/merge_bank_SS.lib

# $(call estimate_run,LEVEL,DATABASE,LIBS)
define estimate_run
$(eval $(call check_digest,estimate_$(1),scripts/checks/estimate_parasitics.tcl $(2),$(3)))
$(CHECK_BUILD)/estimated/$(1).spef $(CHECK_BUILD)/estimated/$(1).v &: $(CHECK_BUILD)/digest/estimate_$(1)
	@echo "estimate: $(1) from $(2)"
	@mkdir -p $$(@D)
	@export CHECK_DB=$(2) CHECK_SPEF=$$(@D)/$(1).spef CHECK_NETLIST=$$(@D)/$(1).v CHECK_LIBS="$(3)"; \
	{ { $$(call layout,scripts/checks/estimate_parasitics.tcl,$$(@D)/$(1).log) ; } | grep '^estimate' ; } || \
	  { tail -n 3 $$(@D)/$(1).log; exit 1; }
endef
$(eval $(call estimate_run,merge_bank,$(ESTIMATE_BANK_DB),$(SLOW_LIBS) $(CHECK_MACRO_LIBS)))
$(eval $(call estimate_run,garmisch_wbm,$(ESTIMATE_TOP_DB),$(SLOW_LIBS) $(CHECK_MACRO_LIBS) $(ESTIMATE_BANK_LIB)))
ESTIMATES := $(foreach level,merge_bank garmisch_wbm,$(CHECK_BUILD)/estimated/$(level).spef $(CHECK_BUILD)/estimated/$(level).v)
$(ESTIMATES): THREADS = $(CHECK_THREADS)

checks-estimate: $(ESTIMATES)

# Run every check, then give the misses
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAILED:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Worst setup endpoints of a routed top at SS, top alone with the bank's view, grouped by family
WORST_COUNT ?= 1500
WORST_FOLDER := $(CHECK_BUILD)/worst
.PHONY: top-worst-endpoints
top-worst-endpoints:
	@mkdir -p $(WORST_FOLDER)
	WORST_LIBS="$(SLOW_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BANK_VIEWS)/merge_bank_SS.lib" \
	  WORST_NETLIST=$(CHECK_TOP_NETLIST) WORST_SPEF=$(CHECK_TOP_SPEF_SS) WORST_SDC=constraints/garmisch_wbm_func.sdc \
	  WORST_COUNT=$(WORST_COUNT) WORST_OUT=$(WORST_FOLDER)/endpoints.tsv \
	  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/checks/worst_endpoints.tcl 2>&1 | tee $(WORST_FOLDER)/sta.log
	$(PYTHON) scripts/checks/endpoint_families.py $(WORST_FOLDER)/endpoints.tsv --count 200 | tee $(WORST_FOLDER)/families.txt
