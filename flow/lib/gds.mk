# GDS merge

CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py

# Stream a DEF with the cells' GDS: $(call stream,TOP,DEF,LYT,GDS,LEFS[,MORE_GDS])
# The technology file names every LEF by its absolute path, since relative ones count from the DEF's folder.
# Cells without a layout are allowed only for the kit's SRAMs, which ship none.
define stream
sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(5),<lef-files>$(abspath $(lef))</lef-files>)|' $(KLAYOUT_TECH) > $(3) && \
GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) -rd in_def=$(2) \
  -rd in_files="$(CELL_GDS) $(6)" -rd seal_file= -rd out_file=$(4) -rd tech_file=$(3) -rd layer_map= \
  -r $(STREAM_SCRIPT) 2>&1 | tee $(4).log; test $${PIPESTATUS[1]} -eq 0 && test -s $(4)
endef
