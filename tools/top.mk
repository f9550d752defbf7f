# Top-level tool command lines

include tools/tools.mk

# Keep the merge bank as an instance at the top, where its hardened view stands in for it
TOP_SYNTH_BOXES := -blackbox merge_bank

# The RMW engine's slot array holds 8,192 bits, over the default limit of 4,096
TOP_SYNTH_MEMORY_BITS := 16384

# Synthesis of the top: $(call synthesize_top,RTL,SDC,FOLDER)
define synthesize_top
mkdir -p $(3)/stages $(3)/reports && \
rm -rf $(3)/stages/* && \
SYNTH_TOP=garmisch_wbm SYNTH_RTL="$(TOP_SYNTH_BOXES) $(1)" SYNTH_SDC=$(2) SYNTH_OUT=$(3)/garmisch_wbm.v \
  SYNTH_STAGES=$(3)/stages SYNTH_REPORTS=$(3)/reports SYNTH_MEMORY_BITS=$(TOP_SYNTH_MEMORY_BITS) \
  SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) THREADS=$(THREADS) \
  $(SYNTH_EXE) tools/synth_top.tcl 2>&1 | tee $(3)/synth.log
endef

# Layout tool settings of the top's stages after placement
TOP_CLOCK_SETTINGS := tools/top_clock.tcl
TOP_FEED_SETTINGS := tools/top_feeds.tcl
TOP_ROUTE_SETTINGS := tools/top_route.tcl
TOP_FINISH_SETTINGS := tools/top_finish.tcl
