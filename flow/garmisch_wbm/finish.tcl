# Garmisch-WBM top final database

source flow/garmisch_wbm/late.tcl
read_top_corners
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_max_transition $flow_max_slew [current_design]
set_propagated_clock [all_clocks]
set_platform_rc
set_cut_resistance

# Fill the rows and tie the new cells to the supplies
# Each threshold flavor has its own implant layer, so every row needs fillers of all three.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Count what the router left, with the layout tool's settings
# A trial with TOP_ALLOW_CONGESTION extracts a route with shorts, which otherwise stops the stage.
set trial [expr {[info exists ::env(TOP_ALLOW_CONGESTION)] && $::env(TOP_ALLOW_CONGESTION)}]
set extract_args [list -ext_model_file $rc_rules]
source $::env(FINISH_SETTINGS)

# Extract, and bring the wires to the timer through SPEF
# The extraction alone reaches no timing report, and the reports of this stage were timed without wires before.
extract_parasitics {*}$extract_args
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_skew -digits 1
report_clock_groups $build/reports/final.clocks.rpt
report_top final

# Write the worst setup and hold slack of each corner
proc corner_slack {corner delay} {
  with_output_to_variable text {
    report_checks -scene $corner -path_delay $delay -format end -group_path_count 1 -digits 1
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[\d.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "finish: no $delay paths at $corner"
  }
  return $worst
}
set out [open $build/reports/final.corners.rpt w]
foreach corner {SS FF} {
  foreach {check delay} {setup max hold min} {
    set line "$check $corner [corner_slack $corner $delay]"
    puts $out $line
    puts "final: $line"
  }
}
close $out
check_port_names
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tap_master $fillers] $build/final.v
