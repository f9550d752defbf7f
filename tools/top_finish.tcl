# Top finishing checks of the layout tool

# Count the rule violations and opens of the final wiring
detailed_route -check_only -output_drc $build/reports/final.drc.rpt
puts "finish: [check_wiring] wiring faults"

# Keep the extraction of a trial's route with shorts
if {$trial} {
  lappend extract_args -allow_connection_faults
}
