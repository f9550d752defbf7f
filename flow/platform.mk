# ASAP7 platform files

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS := L R SL

# Liberty of a corner (SS, TT or FF), low Vt first so that it gives the registers and clock buffers
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
CORNERS := SS TT FF

# Physical views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAM macros, typical views only
MACRO_NAMES := fakeram7_128x64 fakeram_32x46
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

# Clock gate for the registers' enables, test enable tied low
CLOCK_GATE := ICGx1_ASAP7_75t_R

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the lower metals. Scan flops come in by the swap.
DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) SDF*
