# Garmisch-WBM worst paths by clock and by unit

source flow/garmisch_wbm/setup.tcl
read_timing
read_db $build/placed.odb
read_sdc $func_sdc
set_platform_rc
estimate_parasitics -placement
set out [open $build/reports/placed.paths.rpt w]

# Return the figures of one path: slack, start, end, logic levels and the share of wire delay
# An output pin's delay on the path is the cell or block that drives it, an input pin's the wire into it.
# Ports count as neither.
proc path_figures {path_end} {
  with_output_to_variable text {
    report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
      -fields {input_pins} -digits 1
  }
  set cells 0.0
  set wires 0.0
  set levels 0
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {![regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      continue
    }
    if {$cell in {in out}} {
      continue
    }
    if {[get_property [get_pins $pin] direction] eq "output"} {
      set cells [expr {$cells + $delay}]
      incr levels
    } else {
      set wires [expr {$wires + $delay}]
    }
  }
  set total [expr {$cells + $wires}]
  set share [expr {$total > 0 ? 100.0 * $wires / $total : 0.0}]
  list [format %.1f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] $levels [format %.0f $share]
}

# Return the path with the least slack
proc worst_of {paths} {
  set worst [lindex $paths 0]
  foreach path_end $paths {
    if {[get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Report the worst path of each group
puts $out "# group slack start end levels wire_pct"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
  set figures [path_figures $path_end]
  puts $out "[get_property [get_property $path_end endpoint_clock] full_name] $figures"
  puts "paths: [get_property [get_property $path_end endpoint_clock] full_name] $figures"
}

# Report the worst path into each unit, the banks' pins included
puts $out "# unit slack start end levels wire_pct"
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_[a-z0-9_]+)} [$inst getName] -> unit]} {
    dict set units $unit 1
  }
}
foreach unit [lsort [dict keys $units]] {
  set cells [get_cells -quiet "$unit $unit.*"]
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input"]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -to $pins]
  if {![llength $paths]} {
    puts $out "$unit none"
    continue
  }
  set figures [path_figures [worst_of $paths]]
  puts $out "$unit $figures"
  puts "paths: $unit $figures"
}

# Report the grant path into each bank
puts $out "# grant slack start end levels wire_pct"
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -to [get_pins $bank/mop_grant]]
  set figures [path_figures [worst_of $paths]]
  puts $out "$bank/mop_grant $figures"
  puts "paths: $bank/mop_grant $figures"
}
close $out
