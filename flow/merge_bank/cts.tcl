# Merge bank clock tree

source flow/merge_bank/late.tcl
read_corners
read_db $build/placed.odb
read_sdc $func_sdc
set_platform_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $route_layers -clock M4-M6

# Price clock wires on M5, where the tree is routed
# The platform's estimate for clock wires assumes far more resistance than M5 has, which would over-buffer the tree.
set_wire_rc -clock -layer M5

# Build the tree from low-Vt buffers
source $::env(CLOCK_SETTINGS)

# Take the port budgets from the built tree
# The SDC places the outside clock at the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_max_transition $flow_max_slew [current_design]
estimate_parasitics -placement
report_clock_skew
report_stage cts_built

# Repair setup, then hold at both corners
if {[info exists ::env(REPAIR_SETTINGS)] && [file exists $::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage cts
write_db $build/cts.odb
write_def $build/cts.def
