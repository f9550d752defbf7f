# Garmisch-WBM top stages

TOP_BUILD ?= build/garmisch_wbm

include tools/top.mk
include flow/platform.mk

BANK_VIEWS ?= build/merge_bank/views
TOP_RTL := rtl/wbm_pkg.sv $(filter-out rtl/wbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Synthesis reads the functional SDC, and layout its own, which leaves the scan enable free; both source the
# common and mission files
TOP_SDC := $(addprefix constraints/garmisch_wbm_,func.sdc common.sdc mission.sdc)
TOP_LAYOUT_SDC := $(addprefix constraints/garmisch_wbm_,layout.sdc common.sdc mission.sdc)
TOP_SETUP := flow/garmisch_wbm/setup.tcl flow/lib/platform.tcl flow/lib/scan.tcl flow/lib/reports.tcl flow/platform.mk tools/tools.mk tools/top.mk \
  tools/repair.tcl

# Queue macros at the top, and the bank's abstract and slow view
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK_VIEWS)/merge_bank.lef
TOP_LAYOUT_LIBS := $(TOP_MACRO_LIBS) $(BANK_VIEWS)/merge_bank_SS.lib

TOP_NETLIST := $(TOP_BUILD)/synth/garmisch_wbm.v
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan.odb
TOP_PDN := $(TOP_BUILD)/pdn.odb
TOP_PLACED := $(TOP_BUILD)/placed.odb

export TOP_BUILD

.PHONY: garmisch_wbm-synth garmisch_wbm-congestion garmisch_wbm-floorplan garmisch_wbm-pdn garmisch_wbm-place garmisch_wbm-cts garmisch_wbm-grt \
  garmisch_wbm-route garmisch_wbm-eco garmisch_wbm-final garmisch_wbm-gds garmisch_wbm-routed-picture garmisch_wbm-paths garmisch_wbm-picture garmisch_wbm-early \
  garmisch_wbm-early-synth garmisch_wbm-early-placed FORCE
FORCE:

# Record a digest of each stage's inputs; the file's date moves only when their content does
# $(call top_digest,NAME,FILES,SETTINGS)
define top_digest
$(TOP_BUILD)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Commit of the working tree that a stage ran in, marked where tracked files differ from it
stage_commit ?= { git rev-parse --short=7 HEAD; git diff --quiet HEAD -- || echo with uncommitted changes; } | paste -sd ' '

# Time a stage and keep the figure and the commit beside its reports
# $(call top_timed,NAME,COMMAND)
define top_timed
@mkdir -p $(TOP_BUILD)/reports
@start=$$(date +%s); $(2) && \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/reports/$(1).time && \
  $(stage_commit) > $(TOP_BUILD)/reports/$(1).commit
endef

$(eval $(call top_digest,synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/synth_top.tcl flow/platform.mk tools/tools.mk tools/top.mk,$(SLOW_LIBS) $(TOP_MACRO_LIBS) $(SYNTH_DONT_USE)))
$(TOP_NETLIST): MACRO_LIBS := $(TOP_MACRO_LIBS)
$(TOP_NETLIST): $(TOP_BUILD)/digest/synth
	$(call top_timed,synth,$(call synthesize_top,$(TOP_RTL),constraints/garmisch_wbm_func.sdc,$(TOP_BUILD)/synth))

# Pin the top's layout stages to eight threads, since their results repeat only at a fixed thread count
TOP_THREADS := 8
$(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_PLACED) $(TOP_BUILD)/cts.odb $(TOP_BUILD)/grt.odb $(TOP_BUILD)/routed.odb $(TOP_BUILD)/eco.odb \
  $(TOP_BUILD)/final.def: THREADS := $(TOP_THREADS)

$(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_PLACED): MACRO_LIBS := $(TOP_LAYOUT_LIBS)
$(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_PLACED): MACRO_LEFS := $(TOP_MACRO_LEFS)

$(eval $(call top_digest,floorplan,$(TOP_NETLIST) $(TOP_LAYOUT_SDC) $(TOP_SETUP) $(TOP_MACRO_LEFS) $(TOP_LAYOUT_LIBS) flow/garmisch_wbm/floorplan.tcl,$(TOP_THREADS)))
$(TOP_FLOORPLAN): $(TOP_BUILD)/digest/floorplan
	$(call top_timed,floorplan,$(call layout,flow/garmisch_wbm/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log))

$(eval $(call top_digest,pdn,$(TOP_FLOORPLAN) $(TOP_SETUP) flow/garmisch_wbm/pdn.tcl,$(TOP_THREADS)))
$(TOP_PDN): $(TOP_BUILD)/digest/pdn
	$(call top_timed,pdn,$(call layout,flow/garmisch_wbm/pdn.tcl,$(TOP_BUILD)/logs/pdn.log))

$(eval $(call top_digest,place,$(TOP_PDN) $(TOP_LAYOUT_SDC) $(TOP_SETUP) $(TOP_LAYOUT_LIBS) flow/garmisch_wbm/place.tcl,$(TOP_THREADS)))
$(TOP_PLACED): $(TOP_BUILD)/digest/place
	$(call top_timed,place,$(call layout,flow/garmisch_wbm/place.tcl,$(TOP_BUILD)/logs/place.log))

# Worst paths of the placed top by clock group and by unit, with logic levels and wire share
$(TOP_BUILD)/reports/placed.paths.rpt: MACRO_LIBS := $(TOP_LAYOUT_LIBS)
$(TOP_BUILD)/reports/placed.paths.rpt: MACRO_LEFS := $(TOP_MACRO_LEFS)
$(TOP_BUILD)/reports/placed.paths.rpt: $(TOP_PLACED) flow/garmisch_wbm/paths.tcl
	$(call layout,flow/garmisch_wbm/paths.tcl,$(TOP_BUILD)/logs/paths.log)

# Stages after placement read both corners, each with its own bank view, and the layout tool's settings
TOP_CTS := $(TOP_BUILD)/cts.odb
TOP_GRT := $(TOP_BUILD)/grt.odb
TOP_ROUTED := $(TOP_BUILD)/routed.odb
TOP_ECO := $(TOP_BUILD)/eco.odb
TOP_FINAL := $(TOP_BUILD)/final.def
TOP_GDS := $(TOP_BUILD)/final.gds
TOP_LATE_SETUP := $(TOP_SETUP) flow/garmisch_wbm/late.tcl
TOP_SLOW_MACROS := $(TOP_MACRO_LIBS) $(BANK_VIEWS)/merge_bank_SS.lib
TOP_FAST_MACROS := $(TOP_MACRO_LIBS) $(BANK_VIEWS)/merge_bank_FF.lib
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): MACRO_LIBS := $(TOP_LAYOUT_LIBS)
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): MACRO_LEFS := $(TOP_MACRO_LEFS)
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): export TOP_SLOW_MACROS := $(TOP_SLOW_MACROS)
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): export TOP_FAST_MACROS := $(TOP_FAST_MACROS)
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): export FAST_LIBS := $(call corner_libs,FF)
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): export CLOCK_SETTINGS := $(TOP_CLOCK_SETTINGS)
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): export ROUTE_SETTINGS := $(TOP_ROUTE_SETTINGS)
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): export FEED_SETTINGS := $(TOP_FEED_SETTINGS)
$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_ECO) $(TOP_FINAL): export FINISH_SETTINGS := $(TOP_FINISH_SETTINGS)

$(eval $(call top_digest,cts,$(TOP_PLACED) $(TOP_LAYOUT_SDC) $(TOP_LATE_SETUP) $(TOP_CLOCK_SETTINGS) $(TOP_FEED_SETTINGS) $(TOP_SLOW_MACROS) $(TOP_FAST_MACROS) flow/garmisch_wbm/cts.tcl,$(TOP_THREADS)))
$(TOP_CTS): $(TOP_BUILD)/digest/cts
	$(call top_timed,cts,$(call layout,flow/garmisch_wbm/cts.tcl,$(TOP_BUILD)/logs/cts.log))

$(eval $(call top_digest,grt,$(TOP_CTS) $(TOP_LAYOUT_SDC) $(TOP_LATE_SETUP) $(TOP_FEED_SETTINGS) flow/garmisch_wbm/grt.tcl,$(TOP_THREADS)))
$(TOP_GRT): $(TOP_BUILD)/digest/grt
	$(call top_timed,grt,$(call layout,flow/garmisch_wbm/grt.tcl,$(TOP_BUILD)/logs/grt.log))

$(eval $(call top_digest,route,$(TOP_GRT) $(TOP_LAYOUT_SDC) $(TOP_LATE_SETUP) $(TOP_FEED_SETTINGS) $(TOP_ROUTE_SETTINGS) flow/garmisch_wbm/route.tcl,$(TOP_THREADS)))
$(TOP_ROUTED): $(TOP_BUILD)/digest/route
	$(call top_timed,route,$(call layout,flow/garmisch_wbm/route.tcl,$(TOP_BUILD)/logs/route.log))

# Setup and hold ECO on the routed top, hold also for the modes whose hold the layout constraints do not time
# Its settings files are named here and not in tools/top.mk, which every layout stage's digest reads, so that adding
# them redoes no earlier stage.
TOP_ECO_SDC := constraints/garmisch_wbm_shift.sdc
TOP_ECO_HOLD_SETTINGS := tools/top_eco_hold.tcl
TOP_ECO_ROUTE_SETTINGS := tools/top_eco_route.tcl
TOP_ECO_SETUP_SETTINGS := tools/top_eco_setup.tcl
TOP_ECO_SETTINGS := $(TOP_ECO_SETUP_SETTINGS) $(TOP_ECO_HOLD_SETTINGS) $(TOP_ECO_ROUTE_SETTINGS)
$(TOP_ECO): export ECO_SETUP_SETTINGS := $(TOP_ECO_SETUP_SETTINGS)
$(TOP_ECO): export ECO_HOLD_SETTINGS := $(TOP_ECO_HOLD_SETTINGS)
$(TOP_ECO): export ECO_ROUTE_SETTINGS := $(TOP_ECO_ROUTE_SETTINGS)
$(eval $(call top_digest,eco,$(TOP_ROUTED) $(TOP_LAYOUT_SDC) $(TOP_ECO_SDC) $(TOP_LATE_SETUP) $(TOP_SLOW_MACROS) $(TOP_FAST_MACROS) $(TOP_FEED_SETTINGS) $(TOP_ECO_SETTINGS) flow/garmisch_wbm/eco.tcl,$(TOP_THREADS)))
$(TOP_ECO): $(TOP_BUILD)/digest/eco
	$(call top_timed,eco,$(call layout,flow/garmisch_wbm/eco.tcl,$(TOP_BUILD)/logs/eco.log))

$(eval $(call top_digest,final,$(TOP_ECO) $(TOP_LAYOUT_SDC) $(TOP_LATE_SETUP) $(TOP_FINISH_SETTINGS) flow/garmisch_wbm/finish.tcl,$(TOP_THREADS)))
$(TOP_FINAL): $(TOP_BUILD)/digest/final
	$(call top_timed,final,$(call layout,flow/garmisch_wbm/finish.tcl,$(TOP_BUILD)/logs/final.log))

# GDS of the routed top, merged from the cells' layouts
# The bank's GDS is merged where it exists and the bank stays an empty cell otherwise. The memory macros of
# the top and the bank have no layout in the kit and stay empty cells.
BANK_GDS_FILE ?= build/merge_bank/final.gds
TOP_GDS_EMPTY := ^(fakeram.*$(if $(wildcard $(BANK_GDS_FILE)),,|merge_bank))$$
$(eval $(call top_digest,gds,$(TOP_FINAL) $(wildcard $(BANK_GDS_FILE)) flow/lib/gds.py,$(BANK_GDS_FILE)))
$(TOP_GDS): $(TOP_BUILD)/digest/gds
	$(call top_timed,gds,GDS_DESIGN=garmisch_wbm GDS_DEF=$(TOP_FINAL) GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" GDS_CELLS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)" \
	  GDS_BLOCKS="$(wildcard $(BANK_GDS_FILE))" GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' \
	  klayout -zz -r flow/lib/gds.py 2>&1 | tee $(TOP_BUILD)/logs/gds.log)

# Picture of the routed top, kept in the build folder
$(TOP_BUILD)/final.png: $(TOP_FINAL) flow/lib/picture.tcl
	DEF=$(TOP_FINAL) IMAGE=$@ RESOLUTION=0.15 LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl

garmisch_wbm-synth: $(TOP_NETLIST)
garmisch_wbm-floorplan: $(TOP_FLOORPLAN)
garmisch_wbm-pdn: $(TOP_PDN)
garmisch_wbm-place: $(TOP_PLACED)
garmisch_wbm-cts: $(TOP_CTS)
garmisch_wbm-grt: $(TOP_GRT)
garmisch_wbm-route: $(TOP_ROUTED)
garmisch_wbm-eco: $(TOP_ECO)
garmisch_wbm-final: $(TOP_FINAL)
garmisch_wbm-gds: $(TOP_GDS)
garmisch_wbm-routed-picture: $(TOP_BUILD)/final.png
garmisch_wbm-paths: $(TOP_BUILD)/reports/placed.paths.rpt

# Picture of the placed top, cut to a small palette for the repository
runs/garmisch_wbm_placed.png: $(TOP_PLACED) flow/lib/picture.tcl
	DEF=$(TOP_BUILD)/placed.def IMAGE=$(TOP_BUILD)/placed.png RESOLUTION=0.15 LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl
	convert $(TOP_BUILD)/placed.png -resize 1600x -colors 16 PNG8:$@
garmisch_wbm-picture: runs/garmisch_wbm_placed.png

# Constraints and taps before routing
# The check on the synthesized netlist, where the bank stays a black box, takes a few minutes and is the one
# that every landing runs. The check on the placed design needs the bank's abstract and takes 12 to 16 minutes.
garmisch_wbm-early-synth: $(TOP_NETLIST)
	signoff run signoff/garmisch_wbm.toml --early $(TOP_NETLIST) --out $(TOP_BUILD)/early-synth

garmisch_wbm-early: garmisch_wbm-early-synth

garmisch_wbm-early-placed: $(TOP_PLACED)
	signoff run signoff/garmisch_wbm.toml -D bank=$(BANK_VIEWS) --early $(TOP_BUILD)/placed.def --out $(TOP_BUILD)/early

# Congestion of the placed top on the gcell grid, to judge a floorplan or placement before the clock tree
$(TOP_BUILD)/reports/placed.congestion.rpt: MACRO_LIBS := $(TOP_LAYOUT_LIBS)
$(TOP_BUILD)/reports/placed.congestion.rpt: MACRO_LEFS := $(TOP_MACRO_LEFS)
$(TOP_BUILD)/reports/placed.congestion.rpt: THREADS := $(TOP_THREADS)
$(TOP_BUILD)/reports/placed.congestion.rpt: $(TOP_PLACED) flow/garmisch_wbm/congestion.tcl
	$(call layout,flow/garmisch_wbm/congestion.tcl,$(TOP_BUILD)/logs/congestion.log)
garmisch_wbm-congestion: $(TOP_BUILD)/reports/placed.congestion.rpt
