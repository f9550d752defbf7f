# Garmisch-WBM top placement

source flow/garmisch_wbm/setup.tcl
read_timing
read_db $build/pdn.odb
read_sdc $flow_sdc
set_max_transition $flow_max_slew [current_design]
set_platform_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $route_layers -clock M4-M7

# Keep the clock structure as built
# Repair counts the stagger line's delay cells as spare buffers and removes them, which takes the shift
# stagger away. The delay line and the wires between its cells are held, and so are the clock gates, the
# muxes and the capture controller's root, whose output nets stay free for the tree.
set delay_cells [get_cells u_clock_reset_test.u_stagger.*]
set clock_cells [get_cells [list u_clock_reset_test.u_*_gate.u_cell u_clock_reset_test.u_*_mux.u_* \
  u_clock_reset_test.g_bank_mux* u_clock_reset_test.u_control_root.u_cell]]
set_dont_touch [concat $delay_cells $clock_cells]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $delay_cells -filter "direction == output"]]
puts "place: [llength $delay_cells] delay cells and [llength $clock_cells] clock cells held"

# Place once to give the scan chains their order
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the top's chains by location, each end gated by the scan enable
# The reset synchronizers' first stages must not end a chain.
scan_stitch $scan_chains $scan_band scan_en scan_in scan_out {rst_n axi_aresetn} $build/scan_chains.txt \
  $scan_out_gate

# Buffer the ports
# buffer_ports passes over inputs under case analysis, so the test mode port gets its buffer by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net test_mode -buffer_name test_mode_port -net_name test_mode_port

# Hold the port buffers
# Setup repair took the buffers off 49 ports and joined logic to the ports (garmisch_wbm-timing-1). A held
# buffer stays on its port, and repair can still add buffers on either side of it. Holding the port nets
# instead kept repair from buffering a port wire that placement had stretched over 250 um.
set port_buffers {}
foreach port [get_ports *] {
  if {[get_name $port] in {clk scan_clk axi_clk_out VDD VSS}} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers held"
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Repair slew, load and fanout, then setup, with the layout tool's own repair settings where it has any
estimate_parasitics -placement

# Repair the test mode's nets with the rest
# Under the layout's case analysis they read no slew, although the sign-off reads them in every mode: the test mode
# port's buffer drove the capture controller's synchronizer and the four banks' pins at 3.3 ns, and the clock
# muxes' selects at 1.35 ns (garmisch_wbm-timing-11).
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(REPAIR_SETTINGS)] && [file exists $::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_top placed
write_db $build/placed.odb
write_def $build/placed.def
write_verilog -remove_cells $tap_master $build/placed.v
