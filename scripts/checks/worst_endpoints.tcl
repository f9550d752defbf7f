# Worst setup endpoints of the top at SS, with the bank's timing view

set out_file $::env(WORST_OUT)
set count $::env(WORST_COUNT)

# Read the slow corner's cells, the queue macros and the bank's view
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_verilog $::env(WORST_NETLIST)
link_design garmisch_wbm
puts "worst: linked [llength [get_cells *]] cells"

# Read the parasitics and the functional constraints on the built trees
read_spef $::env(WORST_SPEF)
set clock_tree_built 1
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]
puts "worst: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# Write one line per endpoint, its worst path's slack in the user's unit (ps), start and end
set out [open $out_file.new w]
set written 0
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%.1f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr written
}
close $out
file rename -force $out_file.new $out_file
puts "worst: $written endpoints written to $out_file"
