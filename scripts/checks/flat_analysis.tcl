# Flat timing of one mode and corner

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_FIGURES)
set paths_file $::env(CHECK_PATHS)
file delete $figures_file
set figures {}
proc figure {args} {
  lappend ::figures [join $args " "]
  puts "flat $::mode $::corner: [join $args " "]"
}

# Read the corner's cells and the netlists of both levels
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)

# Link the levels with every cell resolved
# A bank left as an empty box would drop its paths without a message, so the link must resolve every cell.
if {![link_design -hier -no_black_boxes garmisch_wbm]} {
  error "flat: the netlists name cells that no library holds"
}
figure cells [llength [get_cells -hierarchical *]]
foreach bank $::env(CHECK_BANKS) {
  set inside [llength [get_cells -quiet $bank/*]]
  if {!$inside} {
    error "flat: $bank holds no cells, so its netlist was not linked"
  }
  figure bank $bank $inside
}

# Read the parasitics, each bank's below its instance
read_spef $::env(CHECK_TOP_SPEF)
foreach bank $::env(CHECK_BANKS) {
  read_spef -path $bank $::env(CHECK_BANK_SPEF)
}

# Read the mode's constraints on the built trees
# The port budgets in the SDC count from the registers' mean clock arrival once the tree is marked built.
# Ideal clocks serve only to try the flat paths before the trees exist.
set clocks $::env(CHECK_CLOCKS)
if {$clocks eq "propagated"} {
  set clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} elseif {$clocks eq "ideal"} {
  read_sdc $::env(CHECK_SDC)
} else {
  error "flat: clocks must be propagated or ideal, not $clocks"
}
figure clocks $clocks

# Count the drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat: no count in the parasitic annotation report"
}
set ports 0
set constants 0
set unloaded 0
set others {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] ne ""} {
      incr ports
    } else {
      lappend others $name
    }
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  if {[regexp {^TIE} [get_property [get_property $pin instance] ref_name]]} {
    incr constants
  } elseif {!$loads} {
    incr unloaded
  } else {
    lappend others $name
  }
}
figure unannotated_drivers $unannotated
figure unannotated_ports $ports
figure unannotated_ties $constants
figure unannotated_unloaded $unloaded
figure unannotated_other [llength $others]
foreach name [lrange $others 0 9] {
  puts "flat $mode $corner: no parasitics on $name"
}

# Measure slack and violations, setup then hold
foreach {side check} {max setup min hold} {
  figure ${check}_wns_ps [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  figure ${check}_tns_ps [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  figure ${check}_violations [sta::endpoint_violation_count $side]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $paths_file

# Return 1 if a cell's output reaches a clock pin through buffers and inverters alone
proc drives_clock {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  for {set depth 0} {$depth < 8 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      if {[sta::is_clock $pin]} {
        return 1
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          # Skip the pins of a level's boundary, on which the clock query fails.
          if {[get_property $load is_hierarchical]} {
            continue
          }
          if {[sta::is_clock $load]} {
            return 1
          }
          if {[regexp {^(BUF|INV|HB)} [get_property [get_property $load instance] ref_name]]} {
            lappend next {*}[get_pins -quiet -of_objects [get_property $load instance] -filter "direction == output"]
          }
        }
      }
    }
    set pins $next
  }
  return 0
}

# Measure the clock latency at every register, midway between early and late
# Macros and clock gates are no sinks of a tree, so they stay out. A register that drives a clock (the divider) is
# counted like the rest, since it must be balanced with them, and its count is given apart.
set arrivals_out [open $::env(CHECK_ARRIVALS) w]
set clocked [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set waveform [$clock waveform]
  set levels {top {} bank {}}
  set extremes {}
  set skipped 0
  set drivers 0
  set derived 0
  foreach {edge option index} {^ -rise_clock 0 v -fall_clock 1} {
    set edge_time [lindex $waveform $index]
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        dict set clocked [get_full_name $pin] 1
        incr skipped
        continue
      }
      # Count a register that the clock reaches only through one of its generated clocks apart.
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      set pattern "\\($name [string map {^ \\^} $edge]\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
      if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        incr derived
        continue
      }
      if {$rise_early ne "---"} {
        set time [expr {($rise_early + $rise_late) / 2.0 - $edge_time}]
      } elseif {$fall_early ne "---"} {
        set time [expr {($fall_early + $fall_late) / 2.0 - $edge_time}]
      } else {
        error "flat: $name does not reach [get_full_name $pin]"
      }
      if {[drives_clock $cell]} {
        incr drivers
      }
      set level [expr {[regexp {^u_bank\d+/} [get_full_name $pin]] ? "bank" : "top"}]
      dict lappend levels $level $time
      lappend extremes [list $time [get_full_name $pin]]
      dict set clocked [get_full_name $pin] 1
      puts $arrivals_out "$name [get_full_name $pin] [format %.1f $time]"
    }
  }
  if {![llength $extremes]} {
    continue
  }
  set all [lmap item $extremes { lindex $item 0 }]
  set extremes [lsort -real -index 0 $extremes]
  figure clock $name period_ps [format %.1f [get_property $clock period]]
  foreach level {top bank} {
    set times [dict get $levels $level]
    if {[llength $times]} {
      figure clock $name $level [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
        [format %.1f [tcl::mathfunc::max {*}$times]]
    }
  }
  figure clock $name all [llength $all] [format %.1f [tcl::mathfunc::min {*}$all]] [format %.1f [tcl::mathfunc::max {*}$all]]
  figure clock $name earliest [lindex $extremes 0 1]
  figure clock $name latest [lindex $extremes end 1]
  figure clock $name skipped $skipped
  figure clock $name drivers $drivers
  figure clock $name derived $derived
}

close $arrivals_out

# Count the registers that no clock reaches
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]] && ![get_property [get_property $pin instance] is_macro]} {
    incr unclocked
  }
}
figure registers clocked [dict size $clocked] unclocked $unclocked

# Write the figures last, so that a run that stops early leaves none
set out [open $figures_file.new w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out [join $figures \n]
close $out
file rename -force $figures_file.new $figures_file
