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
  $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/cells/HB4xp67_ASAP7_75t_SL.v

.PHONY: xcheck

# Four-state reset run: no control output may be unknown once the resets have acted
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@{ printf '%s\n' $(XCHECK_RTL); printf -- '-v %s\n' $(XCHECK_CELLS); echo tb/xcheck_tb.sv; } > $(XCHECK_BUILD)/files.f
	$(SIM_EXE) sim -f $(XCHECK_BUILD)/files.f --top xcheck_tb -nospecify --threads $(SIM_THREADS) +period_ns=0.909 $(XCHECK_ARGS) \
	  2>&1 | tee $(XCHECK_BUILD)/xcheck.log
	@tail -n 1 $(XCHECK_BUILD)/xcheck.log | grep -qx 'BENCH PASS'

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
