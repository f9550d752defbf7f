# Merge bank timing views and abstract

source flow/merge_bank/late.tcl
set corner $::env(VIEW_CORNER)
set views $::env(BANK_VIEWS)
file mkdir $views

# Read one corner's cells, so that every arc of the view comes from that corner
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/routed.odb
read_sdc $views_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
report_checks -path_delay max -digits 1 > $views/merge_bank_$corner.setup.rpt
report_checks -path_delay min -digits 1 > $views/merge_bank_$corner.hold.rpt
puts "views: $corner worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# Write the timing model
write_timing_model -library_name merge_bank_$corner -cell_name merge_bank $views/merge_bank_$corner.lib
puts "views: wrote $views/merge_bank_$corner.lib"

# Write the abstract with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 1 -edge_detail 3 $views/merge_bank.lef
  puts "views: wrote $views/merge_bank.lef"
}
