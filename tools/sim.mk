# Simulator command lines

ifndef SIM_MK
SIM_MK := 1

SIM_EXE ?= poppy
SIM_THREADS ?= 4
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_BUILD := build/xcheck
XCHECK_MACROS := macros/sram_fault_pkg.sv $(filter-out macros/sram_fault_pkg.sv,$(sort $(wildcard macros/*.sv)))
XCHECK_RTL := rtl/wbm_pkg.sv $(filter-out rtl/wbm_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(XCHECK_MACROS)
XCHECK_CELLS := $(STDCELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(STDCELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(STDCELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/cells/HB4xp67_ASAP7_75t_SL.v

.PHONY: xcheck bench-four-state

# Four-state reset run: no control output may be unknown once the resets have acted
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@{ printf '%s\n' $(XCHECK_RTL); printf -- '-v %s\n' $(XCHECK_CELLS); echo tb/xcheck_tb.sv; } > $(XCHECK_BUILD)/files.f
	$(SIM_EXE) sim -f $(XCHECK_BUILD)/files.f --top xcheck_tb -nospecify --threads $(SIM_THREADS) +period_ns=0.909 $(XCHECK_ARGS) \
	  2>&1 | tee $(XCHECK_BUILD)/xcheck.log
	@tail -n 1 $(XCHECK_BUILD)/xcheck.log | grep -qx 'BENCH PASS'

# Bench runs in four states: every flop starts unknown and nothing is deposited
FOUR_STATE_BUILD := build/four_state
FOUR_STATE_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/garmisch_wbm.json'))['bench']['files']))")
FOUR_STATE_TESTS := $(shell python3 -c "import json; print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('designs/garmisch_wbm.json'))['bench']['plusargs']))")
FOUR_STATE_LOGS := $(addprefix $(FOUR_STATE_BUILD)/,$(addsuffix .log,$(FOUR_STATE_TESTS)))

bench-four-state: $(FOUR_STATE_LOGS)
	@echo "bench-four-state: $(words $(FOUR_STATE_LOGS)) runs passed"

$(FOUR_STATE_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(XCHECK_RTL) $(FOUR_STATE_BENCH); printf -- '-v %s\n' $(XCHECK_CELLS); } > $@

# One run a test; the log is kept only when the run passes
$(FOUR_STATE_BUILD)/%.log: $(FOUR_STATE_BUILD)/files.f FORCE
	@echo "bench-four-state: $* ..."
	@$(SIM_EXE) sim -f $< --top garmisch_wbm_tb -nospecify --threads 1 +test=$* +period_ns=0.909 > $@.run 2>&1 || \
	  { tail -n 20 $@.run; echo "bench-four-state: $* FAILED"; exit 1; }
	@tail -n 1 $@.run | grep -qx 'BENCH PASS' || { tail -n 20 $@.run; echo "bench-four-state: $* FAILED"; exit 1; }
	@mv $@.run $@
	@echo "bench-four-state: $* passed"

endif

ifndef SCAN_SIM_MK
SCAN_SIM_MK := 1

SCAN_SIM_THREADS ?= 2

# Scan shift run: $(call scan_shift_sim,FILE_LIST,PLUSARGS,LOG)
define scan_shift_sim
$(SIM_EXE) sim -f $(1) --top scan_shift_tb -nospecify --threads $(SCAN_SIM_THREADS) $(2) 2>&1 | tee $(3) && \
  grep -qx 'BENCH PASS' $(3)
endef

endif
