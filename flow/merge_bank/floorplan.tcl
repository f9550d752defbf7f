# Merge bank floorplan

source flow/merge_bank/setup.tcl
read_physical
read_timing
read_verilog $build/synth/merge_bank.v
link_design $design
read_sdc $func_sdc
set_platform_rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Add up the cells as they will be after the scan swap, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a square core for the target utilization, taps included
# A tap stands every tap_distance along each row and at both row ends.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set taps [expr {($side / $row_height) * ($side / $tap_distance + 2)}]
set side [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $utilization)}]
# Macro pins sit on M4 tracks only where the macro's y is a multiple of 2.16 um (eight rows and 45 tracks),
# so the core height is rounded to that step to let the columns stand flush with the north edge.
set macro_step 2.16
set steps [expr {int(ceil($side / $macro_step))}]

# Hold the outline within the specification's goal of 18,800 um2
# With the tag check bits the cells alone size the core to 138.24 um square, 19,110 um2 (merge_bank-signoff-9),
# so the bank is held at the largest square within the goal, a little over 53% utilization.
set die_area_goal 18800.0
set steps_max [expr {int(floor(sqrt($die_area_goal) / $macro_step))}]
if {$steps > $steps_max} {
  puts "floorplan: core held at $steps_max steps of $macro_step um for the outline goal, not $steps"
  set steps $steps_max
}
set rows [expr {$steps * int(round($macro_step / $row_height))}]
set sites [expr {int(ceil($rows * $row_height / $site_width))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 0
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Remove the row on the south edge
# Its ground rail lies on the die edge, where the power grid can place no via, so its cells would draw
# their current along the rail alone.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, about %.0f taps, core %.3f x %.3f um" \
  $cell_area $macro_area $taps $width $height]

# Find the macros by master and path
# Each line macro holds one data word, the check bytes or the byte mask. Check and mask rows serve every
# word, so they sit in the middle of their columns.
set west {}
set east {}
set tags {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 {
      if {[regexp {g_word\\?\[(\d+)\\?\]} $name -> word]} {
        if {$word < 4} {
          lappend west [list [expr {$word < 2 ? $word : $word + 1}] $inst]
        } else {
          lappend east [list [expr {$word < 6 ? $word - 4 : $word - 3}] $inst]
        }
      } elseif {[string match *u_check* $name]} {
        lappend west [list 2 $inst]
      } elseif {[string match *u_mask* $name]} {
        lappend east [list 2 $inst]
      } else {
        error "floorplan: line macro $name has no place"
      }
    }
    fakeram_32x46 {
      lappend tags [list $name $inst]
    }
  }
}
if {[llength $west] != 5 || [llength $east] != 5 || [llength $tags] != 4} {
  error "floorplan: expected 5 + 5 line macros and 4 tag macros, found [llength $west] + [llength $east] and [llength $tags]"
}

# Stand the line macros in two columns flush with the north edge, the west one mirrored so all pins face the middle
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
set line_master [$db findMaster fakeram7_128x64]
set line_width [expr {double([$line_master getWidth]) / $dbu}]
set line_height [expr {double([$line_master getHeight]) / $dbu}]
# Leave one macro step between stacked macros
# Abutted, a wire into the lowest pin of one macro meets the obstruction of the macro below on M4.
set macro_gap $macro_step
set macro_pitch [expr {$line_height + $macro_gap}]
set column_bottom [snap [expr {$height - 5 * $line_height - 4 * $macro_gap}] $macro_step]
set east_x [snap [expr {$width - $line_width}] $site_width]
foreach item [lsort -integer -index 0 $west] {
  lassign $item slot inst
  place_macro -macro_name [$inst getName] -location [list 0 [expr {$column_bottom + $slot * $macro_pitch}]] -orientation MY
}
foreach item [lsort -integer -index 0 $east] {
  lassign $item slot inst
  place_macro -macro_name [$inst getName] -location [list $east_x [expr {$column_bottom + $slot * $macro_pitch}]] -orientation R0
}

# Set the tag macros in a row at the south end of the west column, mirrored, with pins facing east
set tag_master [$db findMaster fakeram_32x46]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
if {$tag_height + 2 * $keepout_y > $column_bottom} {
  error "floorplan: no room for the tag row under the west column"
}
set x 0.0
foreach item [lsort -dictionary -index 0 $tags] {
  place_macro -macro_name [lindex $item 0] -location [list $x 0] -orientation MY
  set x [snap [expr {$x + $tag_width + $tag_gap + $site_width - 1e-6}] $site_width]
}
set tag_row_end [expr {$x - $tag_gap}]

# Keep the placer out of the gaps between stacked macros, which hold only their row ends
for {set slot 1} {$slot < 5} {incr slot} {
  set gap_top [expr {$column_bottom + $slot * $macro_pitch}]
  set gap_bottom [expr {$gap_top - $macro_gap}]
  create_blockage -region [list 0 $gap_bottom [expr {$line_width + $keepout_x}] $gap_top] -soft
  create_blockage -region [list [expr {$east_x - $keepout_x}] $gap_bottom $width $gap_top] -soft
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $keepout_x -halo_width_y $keepout_y

# Keep a half-density band beside each macro's pins for hold buffers
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set band [list [expr {$x1 + $keepout_x}] $y0 [expr {$x1 + $keepout_x + $hold_band}] $y1]
  } else {
    set band [list [expr {$x0 - $keepout_x - $hold_band}] $y0 [expr {$x0 - $keepout_x}] $y1]
  }
  set clear 1
  foreach other $macros {
    set obox [$other getBBox]
    if {[lindex $band 0] * $dbu < [$obox xMax] && [lindex $band 2] * $dbu > [$obox xMin] &&
        [lindex $band 1] * $dbu < [$obox yMax] && [lindex $band 3] * $dbu > [$obox yMin]} {
      set clear 0
    }
  }
  if {$clear} {
    create_blockage -region $band -max_density $hold_band_density
  }
}

# Order the pins along the south edge by data flow
# Addresses sit at the west end beside the tag row. Each data word follows with its request bytes, its
# operation bytes, their masks and its poison flag, so that a lane's wires stay short. Controls and scan
# sit between the two halves of the line.
proc bits {name first last} {
  set list {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend list "$name\[$bit\]"
  }
  return $list
}
proc word_pins {word} {
  concat [bits req_data [expr {64 * $word}] [expr {64 * $word + 63}]] \
    [bits req_mask [expr {8 * $word}] [expr {8 * $word + 7}]] \
    [bits mop_data [expr {64 * $word}] [expr {64 * $word + 63}]] \
    [bits mop_mask [expr {8 * $word}] [expr {8 * $word + 7}]] \
    [list "mop_poison\[$word\]"]
}
set order [concat [bits req_addr 0 39] [bits mop_addr 0 39] {req_valid req_credit mop_valid mop_grant}]
foreach word {0 1 2 3} {
  set order [concat $order [word_pins $word]]
}
set order [concat $order {ctl_flush sts_flush_busy sts_hit sts_alloc sts_full_write sts_victim} \
  [bits sts_corrected 0 3] [bits sts_uncorrectable 0 3] [bits sts_tag_corrected 0 2] [bits sts_tag_lost 0 2] \
  {rst_n test_mode scan_en} \
  [bits scan_in 0 7] [bits scan_out 0 7]]
foreach word {4 5 6 7} {
  set order [concat $order [word_pins $word]]
}
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set missing [lmap name $ports { expr {$name ni $order && $name ne "clk" ? $name : [continue]} }]
set unknown [lmap name $order { expr {$name ni $ports ? $name : [continue]} }]
if {[llength $missing] || [llength $unknown]} {
  error "floorplan: pins without a place: $missing; places without a pin: $unknown"
}

# Spread the pins evenly east of the tag row, alternating the vertical layers, with the clock at the middle
set first_x [expr {$tag_row_end + 2.0}]
set last_x [expr {$width - 1.0}]
set middle [expr {int(round([llength $order] * ($width / 2 - $first_x) / ($last_x - $first_x)))}]
set order [linsert $order $middle clk]
set step [expr {($last_x - $first_x) / ([llength $order] - 1)}]
set offsets {M3 {0.009 0.036} M5 {0.012 0.048}}
set index 0
foreach name $order {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  if {$name eq "clk"} {
    set layer M5
  }
  lassign [dict get $offsets $layer] offset pitch
  set x [expr {$first_x + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# Swap in the scan flops
scan_swap scan_en

report_stage floorplan $build
write_db $build/floorplan.odb
