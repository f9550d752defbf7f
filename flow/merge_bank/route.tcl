# Merge bank routing

source flow/merge_bank/late.tcl
read_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_max_transition $flow_max_slew [current_design]
set_platform_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $route_layers -clock M4-M6

# Route globally, keeping a quarter of each layer for the detailed router
set_global_routing_layer_adjustment $route_layers 0.25
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_routed

# Repair on the global routes, then route the changes again
if {[info exists ::env(REPAIR_SETTINGS)] && [file exists $::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}

# Repair the scan enable's tree with the rest
# Under the func mode's case analysis its nets read no slew here, although the sign-off reads them in every mode:
# repair_timing's buffers left 82 scan enable pins at up to 0.40 ns against 0.32 (merge_bank-signoff-8).
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_repaired
write_db $build/global_routed.odb

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64

# Repair on extracted wires, with the tool's own rounds of repair and routing
source $::env(ROUTE_SETTINGS)

# Fill the rows
filler_placement $fillers
check_placement

# Write the layout before extraction, which drops the router's patches
write_db $build/routed.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract, and bring the wires to the timer through SPEF
# The extraction alone reaches no timing report, so the routed figures were timed without wires before.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_skew
report_stage routed
