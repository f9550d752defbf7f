# Bank stage timing at SS

# Read the slow corner, the netlist and the functional constraints
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(STAGE_NETLIST)
link_design merge_bank
read_sdc constraints/merge_bank_func.sdc
puts "stage timing: $::env(STAGE_NETLIST), ideal clocks, no wires"

# Report the worst path of one group with its count of cells
# A group whose cells are missing or that has no path is reported and fails the run at the end.
set missing 0
proc worst {name from to} {
  global missing
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts [format "stage %-26s no such cells" $name]
    incr missing
    return
  }
  set paths [find_timing_paths -from $from -to $to -group_path_count 1 -path_delay max]
  if {[llength $paths] == 0} {
    puts [format "stage %-26s no path" $name]
    incr missing
    return
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set levels [expr {([llength $points] - 2) / 2}]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set arrival [get_property [lindex $points end] arrival]
  puts [format "stage %-26s slack %7.1f ps  arrival %6.1f ps  %2d cells  %s -> %s" $name \
    [get_property $path slack] $arrival $levels $start [get_full_name [get_property $path endpoint]]]
}

# Group the registers and macros by stage
set tag_macros [get_cells -quiet {u_tags.g_way*u_macro}]
set line_macros [get_cells -quiet {u_lines.*u_macro}]
set flags [concat [get_cells -quiet {u_tags.tag_corrected*}] [get_cells -quiet {u_tags.tag_uncorrectable*}]]
set walk_kept [get_cells -quiet {u_tags.walk_kept*}]
set lookup [get_cells -quiet {u_lookup.lookup_*}]
set stage5 [concat $lookup [get_cells -quiet {u_tags.tag_*}] $walk_kept [get_cells -quiet {u_state.valid*}] \
  [get_cells -quiet {u_state.pointer*}]]
set stage6 [get_cells -quiet {u_lookup.line_read_*}]

# Report each stage
worst "4 to the tags" $tag_macros [get_cells -quiet {u_tags.tag_value*}]
worst "4 to the flags" $tag_macros $flags
worst "4 to the walk flag" $tag_macros $walk_kept
worst "5 to the line read" $stage5 $line_macros
worst "5, tags to the line read" [concat [get_cells -quiet {u_tags.tag_*}] $walk_kept] $line_macros
worst "5 to stage 6" $stage5 $stage6
worst "5 to the valid bits" $lookup [get_cells -quiet {u_state.valid*}]
worst "5 to the dead step" $stage5 [get_cells -quiet {u_control.tag_read_dead*}]
worst "6 to the tag write" $stage6 $tag_macros
worst "all, whole bank" [all_registers -clock_pins] [all_registers -data_pins]

if {$missing > 0} {
  puts "stage timing: $missing groups without a path"
  exit 1
}
