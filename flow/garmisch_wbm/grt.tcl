# Garmisch-WBM top global route

source flow/garmisch_wbm/late.tcl
read_top_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_max_transition $flow_max_slew [current_design]
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $route_layers -clock $clock_layers
set feed_nets [feed_nets]
source $::env(FEED_SETTINGS)

# Route on the gcell grid
# Overflow stops the stage. TOP_ALLOW_CONGESTION lets a trial go on to the later stages regardless.
set trial [expr {[info exists ::env(TOP_ALLOW_CONGESTION)] && $::env(TOP_ALLOW_CONGESTION)}]
set congestion [expr {$trial ? "-allow_congestion" : ""}]
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route {*}$congestion -congestion_report_file $build/reports/grt.congestion.rpt
estimate_parasitics -global_routing
report_clock_groups $build/reports/grt_routed.clocks.rpt
report_top grt_routed

# Repair setup, then hold at both corners, on the global routes
# Design repair is left out here. On the global routes it buffered 10,271 nets, most of them into or over the
# banks, and setup fell from -204 to -266 ps (garmisch_wbm-grt-8).
global_route -start_incremental
if {[info exists ::env(REPAIR_SETTINGS)] && [file exists $::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_groups $build/reports/grt.clocks.rpt
report_top grt
write_db $build/grt.odb
write_def $build/grt.def
