# Merge bank stages

include tools/tools.mk
include flow/platform.mk
include flow/lib/gds.mk

BANK_BUILD ?= build/merge_bank
BANK_RTL ?= rtl/wbm_pkg.sv rtl/merge_bank.sv $(sort $(wildcard rtl/bank_*.sv)) rtl/sram_128x64.sv rtl/sram_32x46.sv
BANK_SDC := constraints/merge_bank_func.sdc constraints/merge_bank_capture.sdc constraints/merge_bank_shift.sdc \
  constraints/merge_bank_ports.sdc
BANK_SETUP := flow/merge_bank/setup.tcl flow/lib/platform.tcl flow/lib/scan.tcl flow/lib/reports.tcl \
  flow/platform.mk tools/tools.mk

BANK_NETLIST := $(BANK_BUILD)/synth/merge_bank.v
BANK_FLOORPLAN := $(BANK_BUILD)/floorplan.odb
BANK_PDN := $(BANK_BUILD)/pdn.odb
BANK_PLACED := $(BANK_BUILD)/placed.odb
BANK_CTS := $(BANK_BUILD)/cts.odb
BANK_ROUTED := $(BANK_BUILD)/routed.odb
BANK_FINAL := $(BANK_BUILD)/final.def
BANK_GDS := $(BANK_BUILD)/final.gds
BANK_VIEWS ?= $(BANK_BUILD)/views
BANK_VIEW_FILES := $(BANK_VIEWS)/merge_bank.lef $(foreach corner,$(CORNERS),$(BANK_VIEWS)/merge_bank_$(corner).lib)

export BANK_BUILD BANK_VIEWS

# Hold the bank's thread count on its stages, which the top's targets reach through the views and would
# otherwise hand their own eight threads down to
BANK_THREADS := $(THREADS)
$(BANK_NETLIST) $(BANK_FLOORPLAN) $(BANK_PDN) $(BANK_PLACED) $(BANK_CTS) $(BANK_ROUTED) $(BANK_FINAL) $(BANK_VIEW_FILES): THREADS := $(BANK_THREADS)

# Hold the bank's own macros on its stages, which the top's targets reach through the views and would
# otherwise hand their own macro lists down to
BANK_MACRO_LIBS := $(MACRO_LIBS)
BANK_MACRO_LEFS := $(MACRO_LEFS)
$(BANK_NETLIST) $(BANK_FLOORPLAN) $(BANK_PDN) $(BANK_PLACED) $(BANK_CTS) $(BANK_ROUTED) $(BANK_FINAL) $(BANK_VIEW_FILES): MACRO_LIBS := $(BANK_MACRO_LIBS)
$(BANK_NETLIST) $(BANK_FLOORPLAN) $(BANK_PDN) $(BANK_PLACED) $(BANK_CTS) $(BANK_ROUTED) $(BANK_FINAL) $(BANK_VIEW_FILES): MACRO_LEFS := $(BANK_MACRO_LEFS)

.PHONY: merge_bank-handoff merge_bank-synth merge_bank-stages merge_bank-floorplan merge_bank-pdn merge_bank-place merge_bank-cts merge_bank-route merge_bank-final merge_bank-gds merge_bank-views merge_bank-picture \
  merge_bank-equiv merge_bank-check merge_bank-early merge_bank-ci FORCE
FORCE:

# Record a digest of each stage's inputs
# The digest file's date moves only when the content of an input does, so make redoes a stage on content alone.
# $(call bank_digest,NAME,FILES,SETTINGS)
define bank_digest
$(BANK_BUILD)/digest/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Commit of the working tree that a stage ran in, marked where tracked files differ from it
stage_commit ?= { git rev-parse --short=7 HEAD; git diff --quiet HEAD -- || echo with uncommitted changes; } | paste -sd ' '

# Time a stage's command and keep the figure and the commit beside its reports
# $(call bank_timed,NAME,COMMAND)
define bank_timed
@mkdir -p $(BANK_BUILD)/reports
@start=$$(date +%s); $(2) && \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BANK_BUILD)/reports/$(1).time && \
  $(stage_commit) > $(BANK_BUILD)/reports/$(1).commit
endef

$(eval $(call bank_digest,synth,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl flow/platform.mk tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE)))
$(BANK_NETLIST): $(BANK_BUILD)/digest/synth
	$(call bank_timed,synth,$(call synthesize,merge_bank,$(BANK_RTL),constraints/merge_bank_func.sdc,$(BANK_BUILD)/synth))

$(eval $(call bank_digest,floorplan,$(BANK_NETLIST) $(BANK_SDC) $(BANK_SETUP) flow/merge_bank/floorplan.tcl,$(THREADS)))
$(BANK_FLOORPLAN): $(BANK_BUILD)/digest/floorplan
	$(call bank_timed,floorplan,$(call layout,flow/merge_bank/floorplan.tcl,$(BANK_BUILD)/logs/floorplan.log))

$(eval $(call bank_digest,pdn,$(BANK_FLOORPLAN) $(BANK_SETUP) flow/merge_bank/pdn.tcl,$(THREADS)))
$(BANK_PDN): $(BANK_BUILD)/digest/pdn
	$(call bank_timed,pdn,$(call layout,flow/merge_bank/pdn.tcl,$(BANK_BUILD)/logs/pdn.log))

$(eval $(call bank_digest,place,$(BANK_PDN) $(BANK_SDC) $(BANK_SETUP) flow/merge_bank/place.tcl,$(THREADS)))
$(BANK_PLACED): $(BANK_BUILD)/digest/place
	$(call bank_timed,place,$(call layout,flow/merge_bank/place.tcl,$(BANK_BUILD)/logs/place.log))

# Stages after placement read the fast corner too, and the tool's clock and route settings
BANK_LATE_SETUP := $(BANK_SETUP) flow/merge_bank/late.tcl flow/lib/corners.tcl tools/clock.tcl tools/route.tcl tools/repair.tcl
$(BANK_CTS) $(BANK_ROUTED) $(BANK_FINAL): export FAST_LIBS := $(call corner_libs,FF)
$(BANK_CTS) $(BANK_ROUTED) $(BANK_FINAL): export CLOCK_SETTINGS := tools/clock.tcl
$(BANK_CTS) $(BANK_ROUTED) $(BANK_FINAL): export ROUTE_SETTINGS := tools/route.tcl

$(eval $(call bank_digest,cts,$(BANK_PLACED) $(BANK_SDC) $(BANK_LATE_SETUP) flow/merge_bank/cts.tcl,$(THREADS)))
$(BANK_CTS): $(BANK_BUILD)/digest/cts
	$(call bank_timed,cts,$(call layout,flow/merge_bank/cts.tcl,$(BANK_BUILD)/logs/cts.log))

$(eval $(call bank_digest,route,$(BANK_CTS) $(BANK_SDC) $(BANK_LATE_SETUP) flow/merge_bank/route.tcl,$(THREADS)))
$(BANK_ROUTED) $(BANK_FINAL) &: $(BANK_BUILD)/digest/route
	$(call bank_timed,route,$(call layout,flow/merge_bank/route.tcl,$(BANK_BUILD)/logs/route.log))

# Stream out the layout with the cells' own layouts
# The SRAMs have no layout in the kit, so their cells stay empty.
$(BANK_GDS): $(BANK_FINAL) flow/lib/gds.mk flow/lib/gds.py
	$(call bank_timed,gds,$(call stream,merge_bank,$(BANK_FINAL),$@,$(TECH_LEF) $(CELL_LEFS) $(BANK_MACRO_LEFS),^fakeram.*$$))

merge_bank-gds: $(BANK_GDS)

merge_bank-cts: $(BANK_CTS)
merge_bank-route: $(BANK_ROUTED)

# Abstract and timing views for the top, one tool run for each corner
$(eval $(call bank_digest,views,$(BANK_ROUTED) constraints/merge_bank_views.sdc $(BANK_LATE_SETUP) flow/merge_bank/views.tcl,$(CORNERS) $(MACRO_LIBS)))
$(BANK_VIEW_FILES) &: $(BANK_BUILD)/digest/views
	$(call bank_timed,views,$(foreach corner,$(CORNERS),\
	  (export VIEW_CORNER=$(corner) VIEW_LIBS="$(call corner_libs,$(corner))"; \
	  $(call layout,flow/merge_bank/views.tcl,$(BANK_BUILD)/logs/views_$(corner).log)) &&) true)

merge_bank-synth: $(BANK_NETLIST)

# Time the tag read, lookup and tag write stages on the synthesized bank at SS, with ideal clocks and no wires
merge_bank-stages: $(BANK_NETLIST)
	@export STAGE_NETLIST=$(BANK_NETLIST); \
	{ { $(call layout,scripts/bank_stage_timing.tcl,$(BANK_BUILD)/logs/stages.log) ; } | grep '^stage' ; }

merge_bank-floorplan: $(BANK_FLOORPLAN)
merge_bank-pdn: $(BANK_PDN)
merge_bank-place: $(BANK_PLACED)
merge_bank-views: $(BANK_VIEW_FILES)

# Picture of the placed bank, cut to a small palette for the repository
runs/merge_bank_placed.png: $(BANK_PLACED) flow/lib/picture.tcl
	DEF=$(BANK_BUILD)/placed.def IMAGE=$(BANK_BUILD)/placed.png RESOLUTION=0.2 LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl
	convert $(BANK_BUILD)/placed.png -colors 16 PNG8:$@
runs/merge_bank_routed.png: $(BANK_FINAL) flow/lib/picture.tcl
	DEF=$(BANK_FINAL) IMAGE=$(BANK_BUILD)/routed.png RESOLUTION=0.2 LEFS="$(TECH_LEF) $(CELL_LEFS) $(BANK_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl
	convert $(BANK_BUILD)/routed.png -colors 16 PNG8:$@
merge_bank-picture: runs/merge_bank_placed.png runs/merge_bank_routed.png

# Equivalence of the placed, scan-stitched netlist with the RTL
$(BANK_BUILD)/equiv/passed: $(BANK_PLACED)
	$(call bank_timed,equiv,$(call prove,merge_bank,$(BANK_RTL),$(BANK_BUILD)/placed_equiv.v,$(BANK_BUILD)/synth/stages,$(BANK_BUILD)/equiv))
	@touch $@
merge_bank-equiv: $(BANK_BUILD)/equiv/passed

# Floorplan and scan targets held to the placed bank
merge_bank-check: $(BANK_PLACED)
	CHECK_DEF=$(BANK_BUILD)/placed.def CHECK_CHAINS=$(BANK_BUILD)/scan_chains.txt LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $(BANK_BUILD)/logs/check.log

# Early sign-off of the constraints and taps on the placed DEF
merge_bank-early: $(BANK_PLACED)
	signoff run signoff/merge_bank.toml --early $(BANK_BUILD)/placed.def --out $(BANK_BUILD)/early

merge_bank-ci: merge_bank-place merge_bank-check merge_bank-equiv merge_bank-early
