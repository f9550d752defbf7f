# Audit measurement aids, not checks: stored paths and search times of the routed top

AUDIT_BUILD ?= build/audit
AUDIT_SIGNOFF ?= $(SIGNOFF_TOP)
AUDIT_BANK_VIEWS ?= $(BANK_VIEWS)
AUDIT_CORNER ?= SS
AUDIT_MODE ?= func
AUDIT_THREADS := 3
AUDIT_STA ?= sta

AUDIT_LIBS = $(call corner_libs,$(AUDIT_CORNER)) $(TOP_MACRO_LIBS) $(AUDIT_BANK_VIEWS)/merge_bank_$(AUDIT_CORNER).lib
AUDIT_INPUTS = $(AUDIT_SIGNOFF)/layout/final.v $(AUDIT_SIGNOFF)/parasitics/$(AUDIT_CORNER).spef \
  $(AUDIT_BANK_VIEWS)/merge_bank_$(AUDIT_CORNER).lib constraints/garmisch_wbm_$(AUDIT_MODE).sdc \
  constraints/garmisch_wbm_common.sdc constraints/garmisch_wbm_mission.sdc scripts/audit/measure.tcl scripts/audit/sample_ports.txt

# Endpoints whose startpoints the timer's own fan-in search counts as well
AUDIT_FANIN_ENDPOINTS := u_ingress0.head_data[100]$$*/D u_bank0/req_data[5] u_tracker.g_lookup[0].match_q[3]$$*/D \
  u_rmw.s1_data[7]$$*/D u_queue.wait_entry[2][11]$$*/D u_arbiter.op_data[9]$$*/D

# Variants, each the arcs that one RTL change removes, cut in the base netlist
AUDIT_VARIANTS := payload compare select payload_compare all
AUDIT_CUTS_payload := payload
AUDIT_CUTS_compare := compare
AUDIT_CUTS_select := select
AUDIT_CUTS_payload_compare := payload compare
AUDIT_CUTS_all := payload compare select

.PHONY: audit-measure

# Run one session of the timer: $(call audit_session,FOLDER,CUT FILES,SEARCH THREADS)
define audit_session
@mkdir -p $(1)
@echo "audit measure: $(1)"
@MEASURE_OUT=$(1) MEASURE_LIBS="$(AUDIT_LIBS)" MEASURE_NETLIST=$(AUDIT_SIGNOFF)/layout/final.v \
  MEASURE_SPEF=$(AUDIT_SIGNOFF)/parasitics/$(AUDIT_CORNER).spef MEASURE_SDC=constraints/garmisch_wbm_$(AUDIT_MODE).sdc \
  MEASURE_CUTS="$(2)" MEASURE_PORTS=scripts/audit/sample_ports.txt MEASURE_THREADS=$(AUDIT_THREADS) \
  MEASURE_SEARCH_THREADS="$(3)" MEASURE_FANIN_ENDPOINTS='$(AUDIT_FANIN_ENDPOINTS)' \
  $(AUDIT_STA) -no_init -no_splash -threads $(AUDIT_THREADS) -exit scripts/audit/measure.tcl > $(1)/measure.log 2>&1 || \
  { tail -n 5 $(1)/measure.log; exit 1; }
@grep '^measure: step' $(1)/measure.log
endef

# Base netlist, searched at one thread and at three
$(AUDIT_BUILD)/base/graph.tsv: $(AUDIT_INPUTS)
	$(call audit_session,$(@D),,1 $(AUDIT_THREADS))

$(AUDIT_BUILD)/cuts/%.tcl: $(AUDIT_BUILD)/base/cones.json scripts/audit/cuts.py scripts/audit/timing_graph.py
	@mkdir -p $(@D)
	@$(PYTHON) -B scripts/audit/cuts.py $(AUDIT_BUILD)/base $* $@

# Each variant, searched at one thread
define audit_variant
$(AUDIT_BUILD)/$(1)/graph.tsv: $(AUDIT_INPUTS) $(foreach cut,$(AUDIT_CUTS_$(1)),$(AUDIT_BUILD)/cuts/$(cut).tcl)
	$$(call audit_session,$$(@D),$(foreach cut,$(AUDIT_CUTS_$(1)),$(AUDIT_BUILD)/cuts/$(cut).tcl),1)
endef
$(foreach variant,$(AUDIT_VARIANTS),$(eval $(call audit_variant,$(variant))))

$(AUDIT_BUILD)/%/cones.json: $(AUDIT_BUILD)/%/graph.tsv scripts/audit/cones.py scripts/audit/timing_graph.py
	@$(PYTHON) -B scripts/audit/cones.py $(@D)

audit-measure: $(foreach run,base $(AUDIT_VARIANTS),$(AUDIT_BUILD)/$(run)/cones.json) scripts/audit/summary.py
	@$(PYTHON) -B scripts/audit/summary.py $(AUDIT_BUILD) base $(AUDIT_VARIANTS) | tee $(AUDIT_BUILD)/summary.txt
