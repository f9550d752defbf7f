# Scan shift simulation

include tools/tools.mk
include tools/sim.mk
ifndef PLATFORM_DIR
include flow/platform.mk
endif

# Inputs, by default the hand-off folders' netlists, chain definitions and bank views
# The flow's BANK_NETLIST and TOP_NETLIST are the synthesized netlists, with synthesis rules behind them, so
# the netlists under test have names of their own. The layout's and the hand-off's outputs are never
# prerequisites here, because their rules would start placement or need a sign-off run. Every run therefore
# rereads them.
SCAN_BUILD ?= build/scanB
SCAN_HANDOFF ?= build/handoff
SCAN_BANK_NETLIST ?= $(SCAN_HANDOFF)/merge_bank/merge_bank.v
SCAN_TOP_NETLIST ?= $(SCAN_HANDOFF)/garmisch_wbm/garmisch_wbm.v
SCAN_BANK_CHAINS ?= $(SCAN_HANDOFF)/merge_bank/merge_bank_chains.txt
SCAN_TOP_CHAINS ?= $(SCAN_HANDOFF)/garmisch_wbm/garmisch_wbm_chains.txt
SCAN_TOP_LAYOUT ?= build/garmisch_wbm/final.odb
SCAN_BANK_VIEWS ?= $(SCAN_HANDOFF)/merge_bank
SCAN_CORNERS := SS FF

# Shift clocks of the groups, from the first stagger tap to the last, as the shift SDC names them
SCAN_STAGGER := shift_top shift_bank0 shift_bank1 shift_bank2 shift_bank3
SCAN_CLOCK_TO_Q_NS := 0.02

SCAN_INPUTS := $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BANK_CHAINS) $(SCAN_TOP_CHAINS) $(SCAN_TOP_LAYOUT) \
  $(foreach corner,$(SCAN_CORNERS),$(SCAN_BANK_VIEWS)/merge_bank_$(corner).lib)
SCAN_MACROS := macros/sram_fault_pkg.sv $(filter-out macros/sram_fault_pkg.sv,$(sort $(wildcard macros/*.sv)))
SCAN_BENCH_TOP := scripts/scan_shift/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-inputs scan-shift-chains scan-shift-files $(SCAN_CORNERS:%=scan-shift-taps-%) $(SCAN_CORNERS:%=scan-shift-%)
.NOTPARALLEL: scan-shift

# Check that every input is there
scan-shift-inputs:
	@for file in $(SCAN_INPUTS); do \
	  test -f $$file || { echo "scan shift: missing input $$file"; exit 1; }; \
	done
	@echo "scan shift: inputs $(SCAN_BANK_NETLIST), $(SCAN_TOP_NETLIST), $(SCAN_BANK_CHAINS), $(SCAN_TOP_CHAINS)"

# Write the cell models for every threshold voltage
$(SCAN_BUILD)/cells/done: scripts/scan_shift/cells.py
	@echo "scan shift: writing cell models"
	python3 scripts/scan_shift/cells.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --clock-to-q $(SCAN_CLOCK_TO_Q_NS) --skip HB4xp67_ASAP7_75t_SL --out $(SCAN_BUILD)/cells
	@touch $@

# Write the chain tables from the chain definitions, checked against both netlists
scan-shift-chains: scan-shift-inputs
	@mkdir -p $(SCAN_BUILD)
	@echo "scan shift: writing chain tables"
	python3 scripts/scan_shift/chains.py --bank-chains $(SCAN_BANK_CHAINS) --top-chains $(SCAN_TOP_CHAINS) \
	  --bank-netlist $(SCAN_BANK_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) --stagger $(SCAN_STAGGER) \
	  --out $(SCAN_BUILD)/chains.svh

# Time the stagger delay line at a corner
$(SCAN_CORNERS:%=scan-shift-taps-%): THREADS := 2
$(SCAN_CORNERS:%=scan-shift-taps-%): scan-shift-taps-%: scan-shift-inputs
	@mkdir -p $(SCAN_BUILD)
	@echo "scan shift: timing the delay line at $*"
	export TAP_LIBS="$(call corner_libs,$*) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(SCAN_BANK_VIEWS)/merge_bank_$*.lib" \
	  TAP_CORNER=$* TAP_DESIGN=$(SCAN_TOP_LAYOUT) TAP_REPORT=$(SCAN_BUILD)/taps_$*.txt; \
	$(call layout,scripts/scan_shift/tap_delays.tcl,$(SCAN_BUILD)/taps_$*.log)

# List the sources of the bench
scan-shift-files: $(SCAN_BUILD)/cells/done
	@{ echo $(SCAN_BANK_NETLIST); echo $(SCAN_TOP_NETLIST); printf '%s\n' $(SCAN_MACROS); \
	  printf -- '-v %s\n' $(sort $(wildcard $(SCAN_BUILD)/cells/*.v)) scripts/scan_shift/cells/HB4xp67_ASAP7_75t_SL.v; \
	  echo +incdir+$(SCAN_BUILD); echo $(SCAN_BENCH_TOP); } > $(SCAN_BUILD)/files.f

# Shift, capture and unload with the corner's cell delay in the delay line
$(SCAN_CORNERS:%=scan-shift-%): scan-shift-%: scan-shift-files scan-shift-chains scan-shift-taps-%
	@delay=$$(awk '$$2 == 4 { printf "%.3f", $$4 / $$3 }' $(SCAN_BUILD)/taps_$*.txt); \
	  test -n "$$delay" || { echo "scan shift: no tap 4 in $(SCAN_BUILD)/taps_$*.txt"; exit 1; }; \
	  echo "scan shift: $* run, $$delay ps per delay cell"; \
	  start=$$SECONDS; \
	  $(call scan_shift_sim,$(SCAN_BUILD)/files.f,+stagger_cell_ps=$$delay +capture_file=$(SCAN_BUILD)/capture_$*.txt,$(SCAN_BUILD)/scan_shift_$*.log) \
	  || { echo "scan shift: $* FAILED, see $(SCAN_BUILD)/scan_shift_$*.log"; exit 1; }; \
	  echo "scan shift: $* passed in $$((SECONDS - start)) s"

# Run both corners and compare what the capture left in the chains
scan-shift: $(SCAN_CORNERS:%=scan-shift-%)
	@cmp -s $(SCAN_BUILD)/capture_SS.txt $(SCAN_BUILD)/capture_FF.txt || \
	  { echo "scan shift: captured state differs between SS and FF"; exit 1; }
	@echo "scan shift: captured state equal at SS and FF, scan shift passed"
