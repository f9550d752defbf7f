# Stage reports

# Return the area of the placed cells, macros apart, and the core, in square microns
proc design_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $count $cells $macros $core_area]
}

# Write the stage's figures as name and value pairs, and its worst paths, below the level's build folder
proc report_stage {stage {build ""}} {
  if {$build eq ""} {
    set build $::env(BANK_BUILD)
  }
  set folder $build/reports
  file mkdir $folder
  lassign [design_areas] count cells macros core
  set figures [dict create stage $stage]
  dict set figures cells $count
  dict set figures cell_area_um2 [format %.1f $cells]
  dict set figures macro_area_um2 [format %.1f $macros]
  dict set figures core_area_um2 [format %.1f $core]
  dict set figures utilization_pct [format %.2f [expr {100.0 * ($cells + $macros) / $core}]]
  dict set figures wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  dict set figures tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  dict set figures hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set out [open $folder/$stage.figures w]
  dict for {name value} $figures {
    puts $out "$name $value"
    puts "$stage: $name $value"
  }
  close $out
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $folder/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/$stage.hold.rpt
}
