# Top routing settings of the layout tool

# Route on the tracks
# The limit keeps a route that does not close from running past the stage's slot, with its violations reported.
detailed_route -output_drc $build/reports/route.drc.rpt -droute_time_limit $route_time_limit

# Keep the extraction of a trial's route with shorts
if {$trial} {
  lappend extract_args -allow_connection_faults
}

# Repair timing on extracted wires
# Each round routes and extracts again, and a round that loses is taken back. The route's time limit holds for
# all of the repair's routes together.
repair_routed_timing -rounds 2 -hold_margin $hold_margin -extract_args $extract_args \
  -route_args [list -droute_time_limit $route_time_limit]

# Mend the markers that routing left
puts "route: [finish_route] markers left"
