# Estimated parasitics for development

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Estimate from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
report_parasitic_annotation

# Write the netlist that the parasitics name
write_verilog $::env(CHECK_NETLIST)
puts "estimate: wrote $::env(CHECK_SPEF) and $::env(CHECK_NETLIST)"
