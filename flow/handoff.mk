# Hand-off folders

HANDOFF ?= build/handoff
BANK_HANDOFF ?= $(HANDOFF)/merge_bank
TOP_HANDOFF ?= $(HANDOFF)/garmisch_wbm
PYTHON ?= python3

# Layouts and sign-off runs that are handed off
# By default the flow's own builds, whose rules then bring the layouts up to date. Pointed at another build, the
# hand-off takes that build's files as they are.
HANDOFF_BANK_BUILD ?= $(BANK_BUILD)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_BANK_SIGNOFF ?= build/signoff/merge_bank
HANDOFF_TOP_SIGNOFF ?= build/signoff/garmisch_wbm

# Names of the layout and sign-off runs in runs/runs.csv, and the layouts' commits, which each stage records as it runs
HANDOFF_BANK_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_BANK_SIGNOFF_RUN ?=
HANDOFF_TOP_SIGNOFF_RUN ?=
HANDOFF_BANK_COMMIT ?= $(HANDOFF_BANK_BUILD)/reports/route.commit
HANDOFF_TOP_COMMIT ?= $(HANDOFF_TOP_BUILD)/reports/final.commit

HANDOFF_BANK_VIEWS := $(HANDOFF_BANK_BUILD)/views
HANDOFF_MODES := func capture shift
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_STA ?= sta

# Clock roots of the shift groups
# At the top each root is a clock mux that passes a stagger tap in shift, named by the shift SDC's clock at that
# tap, and the AXI4-Lite mux passes tap 0 too. In the bank the root is the clock port.
BANK_SHIFT_ROOTS := clk=bank:shift_bank
TOP_SHIFT_ROOTS := u_clock_reset_test.u_top_mux.u_cell=top:shift_top u_clock_reset_test.u_axi_mux.u_cell=top:shift_top \
  $(foreach bank,0 1 2 3,u_clock_reset_test.g_bank_mux[$(bank)].u_bank_mux.u_cell=bank$(bank):shift_bank$(bank))

.PHONY: handoff merge_bank-handoff garmisch_wbm-handoff FORCE
FORCE:

# Resolved SDCs
# The sign-off writes each mode's and corner's constraints as the timer holds them, every budget a number against
# the register clock pin that it chose, but in ns, while the Liberty is in ps. Restate them in ps and check each in
# the timer with the netlist, the corner's SPEF and Liberty.
# $(call resolved_sdc,DESIGN,SIGNOFF,RUN,NETLIST,LIBERTY,MODE,CORNER)
define resolved_sdc
$(HANDOFF_REPORTS)/sdc/$(1)_$(6)_$(7).sdc: $(2)/timing/$(6)/$(7)/effective.sdc flow/lib/resolve_sdc.py flow/lib/sdc_words.py
	$$(PYTHON) -B flow/lib/resolve_sdc.py $$< --design $(1) --mode $(6) --corner $(7) --run "$(3)" \
	  --reasons constraints/$(1)_$(6).sdc --out $$@

$(HANDOFF_REPORTS)/sdc/$(1)_$(6)_$(7).check: $(HANDOFF_REPORTS)/sdc/$(1)_$(6)_$(7).sdc $(4) $(2)/parasitics/$(7).spef $(5) \
  flow/lib/check_sdc.py flow/lib/check_sdc.tcl flow/lib/sdc_words.py
	$$(PYTHON) -B flow/lib/check_sdc.py $$< --design $(1) --netlist $(4) --spef $(2)/parasitics/$(7).spef \
	  --liberty $$(call corner_libs,$(7)) $(5) --modes constraints/$(1)_$(6).sdc \
	  --effective $(2)/timing/$(6)/$(7)/effective.sdc $$(HANDOFF_UNCONSTRAINED_$(1)_$(6)) \
	  --sta $$(HANDOFF_STA) --work $(HANDOFF_REPORTS)/sdc/$(1)_$(6)_$(7) --report $$@
endef

# Collect a level's SDC checks, every mode and corner
# $(call sdc_checks,DESIGN)
sdc_checks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_REPORTS)/sdc/$(1)_$(mode)_$(corner).check))
sdc_copies = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  --copy resolved:$(1)_$(mode)_$(corner).sdc=$(HANDOFF_REPORTS)/sdc/$(1)_$(mode)_$(corner).sdc))

# Ports that a mode leaves without any constraint, and why
# Outside shift the group clock muxes select the core clock, because they pass the stagger taps only where
# test_mode and scan_en are both 1, so the shift clock reaches no register.
HANDOFF_UNCONSTRAINED_garmisch_wbm_func := --unconstrained 'scan_clk=the shift clock, which reaches no register while test_mode is 0'
HANDOFF_UNCONSTRAINED_garmisch_wbm_capture := --unconstrained 'scan_clk=the shift clock, which reaches no register while scan_en is 0'

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call resolved_sdc,merge_bank,$(HANDOFF_BANK_SIGNOFF),\
  $(HANDOFF_BANK_SIGNOFF_RUN),$(HANDOFF_BANK_SIGNOFF)/layout/final.v,$(BANK_MACRO_LIBS),$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call resolved_sdc,garmisch_wbm,$(HANDOFF_TOP_SIGNOFF),\
  $(HANDOFF_TOP_SIGNOFF_RUN),$(HANDOFF_TOP_SIGNOFF)/layout/final.v,\
  $(TOP_MACRO_LIBS) $(HANDOFF_BANK_VIEWS)/merge_bank_$(corner).lib,$(mode),$(corner)))))

# Gather each level's checks into one report
$(HANDOFF_REPORTS)/merge_bank_sdc_check.txt: $(call sdc_checks,merge_bank)
	cat $^ > $@

$(HANDOFF_REPORTS)/garmisch_wbm_sdc_check.txt: $(call sdc_checks,garmisch_wbm)
	cat $^ > $@

# How to load the resolved SDCs, for both manifests
sdc_note = Time each mode and corner with $(1)_MODE_CORNER.sdc. Read the corner's Liberty, the netlist and the corner's SPEF, then the SDC with read_sdc, and time with on-chip variation and with recovery and removal checks on, as the sign-off does. Each file holds the sign-off's effective constraints of its mode and corner, restated in ps. Its port budgets refer to the clock arrival at the register clock pin that -reference_pin names, which $(1)_sdc_check.txt lists for each file with the results of flow/lib/check_sdc.py.

# Trace the bank's chains in its routed DEF
$(BANK_HANDOFF)/merge_bank_chains.txt: $(HANDOFF_BANK_BUILD)/final.def flow/lib/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) -B flow/lib/scan_chains.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(BANK_MACRO_LEFS) --design merge_bank \
	  --chains 8 $(addprefix --root ,$(BANK_SHIFT_ROOTS)) --out $@

# Hand off the bank
# The Liberty views must come from an SDC without set_driving_cell, or every arc carries the driving cell's delay.
$(BANK_HANDOFF)/manifest.txt: $(BANK_HANDOFF)/merge_bank_chains.txt $(HANDOFF_BANK_VIEWS)/merge_bank.lef \
  $(foreach corner,$(CORNERS),$(HANDOFF_BANK_VIEWS)/merge_bank_$(corner).lib) $(HANDOFF_BANK_BUILD)/final.gds \
  constraints/merge_bank_views.sdc $(HANDOFF_REPORTS)/merge_bank_sdc_check.txt flow/lib/manifest.py flow/lib/gds_cells.py FORCE
	@! grep -n '^[^#]*set_driving_cell' constraints/merge_bank_views.sdc || \
	  { echo "handoff merge_bank: constraints/merge_bank_views.sdc sets a driving cell"; exit 1; }
	@mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) -B flow/lib/gds_cells.py $(HANDOFF_BANK_BUILD)/final.gds --top merge_bank --out $(HANDOFF_REPORTS)/merge_bank_gds_cells.txt
	$(PYTHON) -B flow/lib/manifest.py --design merge_bank --folder $(BANK_HANDOFF) \
	  --layout $(HANDOFF_BANK_BUILD)/final.def --layout-gds $(HANDOFF_BANK_BUILD)/final.gds \
	  --layout-run "$(HANDOFF_BANK_RUN)" --layout-commit "$(HANDOFF_BANK_COMMIT)" --signoff $(HANDOFF_BANK_SIGNOFF) \
	  --signoff-run "$(HANDOFF_BANK_SIGNOFF_RUN)" --gds-cells $(HANDOFF_REPORTS)/merge_bank_gds_cells.txt \
	  --copy layout:merge_bank.gds=$(HANDOFF_BANK_BUILD)/final.gds \
	  --copy views:merge_bank.lef=$(HANDOFF_BANK_VIEWS)/merge_bank.lef \
	  $(foreach corner,$(CORNERS),--copy views:merge_bank_$(corner).lib=$(HANDOFF_BANK_VIEWS)/merge_bank_$(corner).lib) \
	  --copy signoff:merge_bank.v=$(HANDOFF_BANK_SIGNOFF)/layout/final.v \
	  $(foreach corner,$(CORNERS),--copy signoff:merge_bank_$(corner).spef=$(HANDOFF_BANK_SIGNOFF)/parasitics/$(corner).spef) \
	  $(call sdc_copies,merge_bank) --sdc-check $(HANDOFF_REPORTS)/merge_bank_sdc_check.txt \
	  $(foreach sdc,$(HANDOFF_MODES) ports,--copy repository:constraints/merge_bank_$(sdc).sdc=constraints/merge_bank_$(sdc).sdc) \
	  --copy generated:merge_bank_chains.txt=$(BANK_HANDOFF)/merge_bank_chains.txt \
	  --note "The netlist and SPEF are the sign-off run's, written from the routed DEF without fill, tap and decap cells." \
	  --note "Each Liberty view was written in a session with its corner alone loaded, from constraints/merge_bank_views.sdc, which sets no driving cell, and timed from that session's extraction read back as SPEF." \
	  --note "$(call sdc_note,merge_bank)" \
	  --note "The files under constraints/ are the repository's own mode SDCs, which give the reason for every exception and how each budget is derived. They source the sign-off command's sdc.tcl, which is not handed off, so time the block with the resolved files instead." \
	  --note "The chain definitions are traced from the routed DEF; their format is described in doc/integration.rst."

merge_bank-handoff: $(BANK_HANDOFF)/manifest.txt

# Trace the top's chains, through the bank's own chains, in the top's routed DEF
$(TOP_HANDOFF)/garmisch_wbm_chains.txt: $(HANDOFF_TOP_BUILD)/final.def $(BANK_HANDOFF)/manifest.txt flow/lib/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) -B flow/lib/scan_chains.py --def $< \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK_HANDOFF)/merge_bank.lef \
	  --design garmisch_wbm --chains 40 $(addprefix --root ,$(TOP_SHIFT_ROOTS)) \
	  --register 'u_scan_ports.*' --lockup 'u_scan_ports.*_lockup.u_cell' \
	  --block merge_bank=$(BANK_HANDOFF)/merge_bank_chains.txt --out $@

# Hand off the top
# The top's layout stages must have read the bank's handed-off abstract, slow and fast views and GDS, and its sign-off
# every view of the bank.
$(TOP_HANDOFF)/manifest.txt: $(TOP_HANDOFF)/garmisch_wbm_chains.txt $(HANDOFF_TOP_BUILD)/final.gds \
  $(HANDOFF_REPORTS)/garmisch_wbm_sdc_check.txt flow/lib/manifest.py flow/lib/gds_cells.py FORCE
	@mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) -B flow/lib/gds_cells.py $(HANDOFF_TOP_BUILD)/final.gds --top garmisch_wbm \
	  --out $(HANDOFF_REPORTS)/garmisch_wbm_gds_cells.txt
	$(PYTHON) -B flow/lib/manifest.py --design garmisch_wbm --folder $(TOP_HANDOFF) \
	  --layout $(HANDOFF_TOP_BUILD)/final.def --layout-gds $(HANDOFF_TOP_BUILD)/final.gds \
	  --layout-run "$(HANDOFF_TOP_RUN)" --layout-commit "$(HANDOFF_TOP_COMMIT)" --signoff $(HANDOFF_TOP_SIGNOFF) \
	  --signoff-run "$(HANDOFF_TOP_SIGNOFF_RUN)" --gds-cells $(HANDOFF_REPORTS)/garmisch_wbm_gds_cells.txt \
	  --digests $(HANDOFF_TOP_BUILD)/digest \
	  --layout-read $(addprefix $(BANK_HANDOFF)/,merge_bank.lef merge_bank_SS.lib merge_bank_FF.lib merge_bank.gds) \
	  --signoff-read $(addprefix $(BANK_HANDOFF)/,merge_bank.lef merge_bank_SS.lib merge_bank_TT.lib merge_bank_FF.lib merge_bank.gds) \
	  --copy layout:garmisch_wbm.gds=$(HANDOFF_TOP_BUILD)/final.gds \
	  --copy signoff:garmisch_wbm.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	  $(foreach corner,$(CORNERS),--copy signoff:garmisch_wbm_$(corner).spef=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
	  $(call sdc_copies,garmisch_wbm) --sdc-check $(HANDOFF_REPORTS)/garmisch_wbm_sdc_check.txt \
	  $(foreach sdc,$(HANDOFF_MODES) common mission,--copy repository:constraints/garmisch_wbm_$(sdc).sdc=constraints/garmisch_wbm_$(sdc).sdc) \
	  --copy generated:garmisch_wbm_chains.txt=$(TOP_HANDOFF)/garmisch_wbm_chains.txt \
	  --note "The netlist and SPEF are the sign-off run's, written from the routed DEF without fill, tap and decap cells. The netlist holds u_bank0 to u_bank3 as instances of the cell merge_bank, whose views, netlist and SPEF are in ../merge_bank; read a bank's SPEF with read_spef -path at its instance." \
	  --note "$(call sdc_note,garmisch_wbm) The sign-off timed the top with each bank as its cell in ../merge_bank/merge_bank_CORNER.lib, and so does the check." \
	  --note "The files under constraints/ are the repository's own mode SDCs, which give the reason for every exception and how each budget is derived. The mode files source garmisch_wbm_common.sdc and garmisch_wbm_mission.sdc beside them, and the common file sources the sign-off command's sdc.tcl, which is not handed off, so time the block with the resolved files instead." \
	  --note "The chain definitions are traced from the routed DEF and run through the bank's own chain definitions; their format is described in doc/integration.rst."

garmisch_wbm-handoff: $(TOP_HANDOFF)/manifest.txt

handoff: merge_bank-handoff garmisch_wbm-handoff
