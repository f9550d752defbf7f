# Tool command lines

ifndef TOOLS_MK
TOOLS_MK := 1

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
REPAIR_SETTINGS ?= tools/repair.tcl
EQUIV_EXE ?= eqcheck

# Synthesis: $(call synthesize,TOP,RTL,SDC,FOLDER)
# FOLDER gets TOP.v, the stages for the equivalence check, reports and the log.
define synthesize
mkdir -p $(4)/stages $(4)/reports && \
rm -rf $(4)/stages/* && \
SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4)/$(1).v \
  SYNTH_STAGES=$(4)/stages SYNTH_REPORTS=$(4)/reports \
  SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) THREADS=$(THREADS) \
  $(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(4)/synth.log
endef

# Layout step: $(call layout,SCRIPT,LOG)
define layout
mkdir -p $(dir $(2)) && \
PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
  REPAIR_SETTINGS=$(REPAIR_SETTINGS) $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)
endef

# Equivalence of a netlist with its RTL: $(call prove,TOP,RTL,NETLIST,STAGES,FOLDER)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# the inputs one level below. Scan outputs are not in the RTL, so both sides drop them, and the scan
# enable is held off. The reference's findings name an x (reads past the end of the six-entry request
# queue), so an x of the RTL may take any value.
define prove
rm -rf $(5) && mkdir -p $(5)/in && \
cp $(3) $(5)/in/net.v && \
cp -r $(4) $(5)/in/stages && \
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { cat $(5)/ref.log; exit 1; }; \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(5)/job.yaml && \
(cd $$(realpath $(5)) && $(EQUIV_EXE) --config job.yaml)
endef

space := $(subst ,, )
comma := ,

endif
