# Merge bank floorplan and scan check

set def $::env(CHECK_DEF)
set chain_file $::env(CHECK_CHAINS)
set settings_file flow/merge_bank/setup.tcl
set limits_file signoff/merge_bank.limits.toml

# Specification targets
set target_utilization 53.0
set utilization_band 2.0
set allowed_layers {M1 M2 M3 M4 M5 M6}
set vertical_layers {M1 M3 M5}
set supply_layer M7
set chains_required 8
set chain_spread 0.10
set slvt_share 0.32

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check: $name passed ($detail)"
  } else {
    incr ::failed
    puts "check: $name FAILED ($detail)"
  }
}

# Read the flow's settings as written
set settings [dict create]
set handle [open $settings_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^set (\w+) (\S+)$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
foreach name {utilization route_layers keepout_x keepout_y scan_chains} {
  if {![dict exists $settings $name]} {
    error "check: $settings_file sets no $name"
  }
}

# Read the placed layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Hold the settings to the targets
verdict settings_utilization [expr {abs([dict get $settings utilization] * 100 - $target_utilization) < 0.01}] \
  "setting [dict get $settings utilization], target $target_utilization%"
lassign [split [dict get $settings route_layers] -] low high
verdict settings_layers [expr {$low in $allowed_layers && $high in $allowed_layers}] "signal layers $low to $high"
set handle [open $limits_file]
set limits [read $handle]
close $handle
verdict limits_layer [regexp {top_layer = "M6"} $limits] "top_layer of the locked limits"
verdict settings_chains [expr {[dict get $settings scan_chains] == $chains_required}] \
  "[dict get $settings scan_chains] chains set"

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set vt_count [dict create]
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
      incr logic
    }
  }
}

# Utilization of cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "%.2f%% placed, %.1f +- %.1f wanted" $utilization $target_utilization $utilization_band]

# SLVT share of the logic cells
set slvt [expr {[dict exists $vt_count SL] ? [dict get $vt_count SL] : 0}]
verdict slvt_share [expr {$logic > 0 && double($slvt) / $logic <= $slvt_share}] \
  [format "%d of %d cells, %.1f%%" $slvt $logic [expr {$logic ? 100.0 * $slvt / $logic : 0}]]

# Macros inside the die, apart, on the grids, and with their pins facing the middle
# The bank's core is its die, but a DEF gives the core as the rows' extent, which stops short of the south
# edge once the edge row is removed.
set die [$block getDieArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set site_width [[lindex [$block getRows] 0] getSite]
set site_dx [$site_width getWidth]
set row_dy [$site_width getHeight]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "$name outside the die"
  }
  if {([$box xMin] - [$core xMin]) % $site_dx || ([$box yMin] - [$core yMin]) % $row_dy} {
    lappend bad "$name off the placement grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] &&
        [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr sum $x
        incr count
      }
    }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {!$count} {
    lappend bad "$name has no connected pins"
  } elseif {($sum / $count - $centre) * ($middle - $centre) <= 0} {
    lappend bad "$name has its pins away from the middle ([$inst getOrient])"
  }
  if {$centre < $middle && [$inst getOrient] ne "MY"} {
    lappend bad "$name in the west half is [$inst getOrient], not MY"
  }
}
verdict macros [expr {[llength $macros] == 14 && ![llength $bad]}] \
  "[llength $macros] macros[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {; }]" : ""}]"

# Keep-outs: no cell closer to a macro than the row cut
set keep_x [expr {round([dict get $settings keepout_x] * $dbu)}]
set keep_y [expr {round([dict get $settings keepout_y] * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $keep_x && [$box xMax] > [$mbox xMin] - $keep_x &&
        [$box yMin] < [$mbox yMax] + $keep_y && [$box yMax] > [$mbox yMin] - $keep_y} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  "[llength $intruders] cells inside a keep-out[expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}]"

# Pins: signals on the south edge on vertical layers of M1 to M6, supplies on M7
set off_side {}
set signals 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          lappend off_side "[$bterm getName] on $layer"
        }
      } elseif {[$box yMin] != [$die yMin] || $layer ni $vertical_layers || $layer ni $allowed_layers} {
        lappend off_side "[$bterm getName] on $layer at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
  if {!$supply} {
    incr signals
  }
}
verdict pins [expr {$signals > 0 && ![llength $off_side]}] \
  "$signals signal pins[expr {[llength $off_side] ? ", off side: [lrange $off_side 0 4]" : ", all on the south edge"}]"

# Routing layers: no signal wire above M6
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] ni $allowed_layers} {
        incr high_wires
      }
    }
  }
}
verdict routing_layers [expr {!$high_wires}] "$high_wires signal wires above M6"

# Return the driver of a net, passing through buffers and counting inverters
proc source_of {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      if {[regexp {^INV} $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst $inversions]
  }
}

# Chains: as written, connected as written, and not ending on the reset register
set handle [open $chain_file]
set lines [split [string trim [read $handle]] \n]
close $handle
set heads [dict create]
set members [dict create]
set unread 0
foreach line $lines {
  if {[string match #* $line]} {
    continue
  } elseif {[regexp {^chain (\d+) (\S+) (\S+) (\d+) ([01])$} $line -> chain in out length inverting]} {
    dict set heads $chain [list $in $out $length $inverting]
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend members $chain $name
  } else {
    incr unread
  }
}
set lengths [lmap chain [dict keys $heads] { lindex [dict get $heads $chain] 2 }]
set spread [expr {[llength $lengths] ? (double([tcl::mathfunc::max {*}$lengths]) - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths] : 1.0}]
verdict chain_count [expr {[dict size $heads] == $chains_required && !$unread}] \
  "[dict size $heads] chains, $unread lines not understood"
verdict chain_lengths [expr {$spread <= $chain_spread}] \
  [format "lengths %s, spread %.1f%%" [lsort -unique $lengths] [expr {100 * $spread}]]

set faults {}
set stitched 0
set reset_first {}
set reset_net [[$block findBTerm rst_n] getNet]
dict for {chain head} $heads {
  lassign $head in out length inverting
  set names [expr {[dict exists $members $chain] ? [dict get $members $chain] : {}}]
  if {[llength $names] != $length || $inverting != $length % 2} {
    lappend faults "chain $chain lists [llength $names] flops against $length, inverting $inverting"
    continue
  }
  set previous [list port $in]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend faults "chain $chain: $name is no scan flop"
      break
    }
    lassign [source_of [[$inst findITerm SI] getNet]] kind source inversions
    set found [expr {$kind eq "port" ? [list port $source] : [list inst [expr {$kind eq "inst" ? [$source getName] : ""}]]}]
    if {$found ne $previous || $inversions % 2} {
      lappend faults "chain $chain: SI of $name comes from $found, not $previous"
      break
    }
    set previous [list inst $name]
    incr stitched
  }
  set port_net [[$block findBTerm $out] getNet]
  lassign [source_of $port_net] kind source inversions
  if {$kind ne "inst" || [$source getName] ne [lindex $names end] || $inversions % 2} {
    lappend faults "chain $chain: $out is not driven by [lindex $names end]"
  }
  set last [$block findInst [lindex $names end]]
  lassign [source_of [[$last findITerm D] getNet]] kind source inversions
  if {$kind eq "port" && $source eq "rst_n"} {
    lappend faults "chain $chain ends on the reset pin register [lindex $names end]"
  }
}
set scan_flops [llength [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
verdict chain_wiring [expr {![llength $faults] && $stitched == $scan_flops}] \
  "$stitched of $scan_flops scan flops traced[expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]"

# Scan enable: every SE pin follows scan_en without inversion
set wrong 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [source_of [[$inst findITerm SE] getNet]] kind source inversions
    if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
      incr wrong
    }
  }
}
verdict scan_enable [expr {!$wrong}] "$wrong SE pins not on scan_en"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
