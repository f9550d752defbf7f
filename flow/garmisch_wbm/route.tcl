# Garmisch-WBM top detailed route

source flow/garmisch_wbm/late.tcl
read_top_corners
read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_max_transition $flow_max_slew [current_design]
set_propagated_clock [all_clocks]
set_platform_rc
set_cut_resistance
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $route_layers -clock $clock_layers
set feed_nets [feed_nets]
source $::env(FEED_SETTINGS)

# Make the guides again from the saved placement
# A trial with TOP_ALLOW_CONGESTION accepts overflow here, and its later extractions read a route with shorts,
# which otherwise stop the stage.
set trial [expr {[info exists ::env(TOP_ALLOW_CONGESTION)] && $::env(TOP_ALLOW_CONGESTION)}]
set congestion [expr {$trial ? "-allow_congestion" : ""}]
global_route {*}$congestion -guide_file $build/route.guide

# Route on the tracks, repair on extracted wires and close the route with the layout tool's settings
if {[info exists ::env(TOP_ROUTE_TIME_LIMIT)]} {
  set route_time_limit $::env(TOP_ROUTE_TIME_LIMIT)
}
set extract_args [list -ext_model_file $rc_rules]
source $::env(ROUTE_SETTINGS)

# Extract, and bring the wires to the timer through SPEF
# The extraction alone reaches no timing report, and the reports of this stage were timed without wires before.
extract_parasitics {*}$extract_args
write_spef $build/route.spef
read_spef $build/route.spef
report_clock_groups $build/reports/route.clocks.rpt
report_top route
write_db $build/routed.odb
write_def $build/routed.def
