# GDS merge

CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Stream a DEF with the cells' layouts: $(call stream,TOP,DEF,GDS,LEFS,ALLOW_EMPTY[,BLOCK_GDS])
# Cells without a layout are allowed only where ALLOW_EMPTY matches them, such as the kit's SRAMs, which ship none.
define stream
GDS_DESIGN=$(1) GDS_DEF=$(2) GDS_OUT=$(3) GDS_TECH=$(KLAYOUT_TECH) GDS_LEFS="$(4)" GDS_CELLS="$(CELL_GDS)" \
  GDS_BLOCKS="$(6)" GDS_ALLOW_EMPTY='$(5)' QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/gds.py 2>&1 | tee $(3).log && \
  test -s $(3)
endef
