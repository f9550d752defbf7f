# Top ECO routing settings of the layout tool

# Route the nets that lost their wires, with the route stage's time limit
detailed_route -output_drc $build/reports/eco_route.drc.rpt -droute_time_limit $route_time_limit

# Mend the markers that routing left, then report the violations and opens of the wiring
puts "eco: [finish_route] markers left"
detailed_route -check_only -output_drc $build/reports/eco.drc.rpt
puts "eco: [check_wiring] wiring faults"
