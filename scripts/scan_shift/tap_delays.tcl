# Stagger tap delays

# Read the corner's cells, the SRAM and bank views, and the top layout or netlist
# A placed or routed database gives wire loads from placement. A netlist gives pin loads alone.
foreach lib $::env(TAP_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $::env(TAP_DESIGN)]} {
  read_db $::env(TAP_DESIGN)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set loads "pins and placement wires"
} else {
  read_verilog $::env(TAP_DESIGN)
  link_design garmisch_wbm
  set loads "pins alone"
}

# Put the group clock muxes in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_transition 20 [get_ports scan_clk]

# Take the rising arrival at the last cell of each tap
# The line's end is made an endpoint by a loose max delay, since no clock is defined on this path.
set cells_per_tap 42
set last [get_pins u_clock_reset_test.u_stagger.g_cell\[[expr {4 * $cells_per_tap - 1}]\].u_delay.u_cell/Y]
set_max_delay 100000 -from [get_ports scan_clk] -to $last
set path [find_timing_paths -rise_from [get_ports scan_clk] -to $last -path_delay max]
set arrivals {}
foreach point [get_property $path points] {
  set name [get_full_name [get_property $point pin]]
  if {[regexp {g_cell\[(\d+)\]\.u_delay\.u_cell/Y$} $name -> cell]} {
    dict set arrivals $cell [get_property $point arrival]
  }
}

# Write one line per tap
set out [open $::env(TAP_REPORT) w]
puts $out "# corner tap cells arrival_ps, loads from $loads, $::env(TAP_DESIGN)"
foreach tap {1 2 3 4} {
  set cell [expr {$tap * $cells_per_tap - 1}]
  if {![dict exists $arrivals $cell]} {
    error "tap delays: no arrival at cell $cell"
  }
  set arrival [dict get $arrivals $cell]
  puts $out "$::env(TAP_CORNER) $tap [expr {$cell + 1}] [format %.1f $arrival]"
  puts "tap delays: $::env(TAP_CORNER) tap $tap after [expr {$cell + 1}] cells at [format %.1f $arrival] ps, loads from $loads"
}
close $out
