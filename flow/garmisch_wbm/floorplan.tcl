# Garmisch-WBM top floorplan

source flow/garmisch_wbm/setup.tcl
read_physical
read_timing
read_verilog $build/synth/garmisch_wbm.v
link_design $design
read_sdc $flow_sdc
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

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF for $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Find the banks and queue macros
set banks {}
set queue {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_master { lappend banks [list [$inst getName] $inst] } \
    $queue_master { lappend queue [list [$inst getName] $inst] }
}
set banks [lmap item [lsort -dictionary -index 0 $banks] { lindex $item 1 }]
set queue [lmap item [lsort -dictionary -index 0 $queue] { lindex $item 1 }]
if {[llength $banks] != $bank_count || [llength $queue] != 6} {
  error "floorplan: expected $bank_count banks and 6 queue macros, found [llength $banks] and [llength $queue]"
}
set bank_names [lmap inst $banks { $inst getName }]
if {$bank_names ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  error "floorplan: banks are named $bank_names"
}

# Add up the top's cells as they will be after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the outline from the bank row and check the south half
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $queue_master] queue_width queue_height
set width [expr {$bank_count * $bank_width + ($bank_count - 1) * $bank_channel + 2 * $edge_margin}]
set width [snap [expr {$width + 0.432 - 1e-6}] 0.432]
set height [snap [expr {$width / $aspect}] $row_height]
set south_height [expr {$height - $bank_height - $north_margin - $core_space}]
set south_area [expr {($width - 2 * $core_space) * $south_height}]
set queue_area [expr {6 * $queue_width * $queue_height}]
set south_fill [expr {($cell_area + $queue_area) / $south_area}]
puts [format "floorplan: top cells %.1f um2, queue macros %.1f um2, bank %.3f x %.3f um" \
  $cell_area $queue_area $bank_width $bank_height]
puts [format "floorplan: outline %.3f x %.3f um, south half %.1f um tall at %.1f%% utilization" \
  $width $height $south_height [expr {100 * $south_fill}]]
if {$south_fill > $south_utilization} {
  error [format "floorplan: the south half would be %.1f%% full, over %.0f%%" [expr {100 * $south_fill}] [expr {100 * $south_utilization}]]
}

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_space $core_space [expr {$width - $core_space}] [expr {$height - $core_space}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the banks in a row across the north half, pins facing south
# Each x is a multiple of 0.432 um, the common step of the sites and the M5 tracks that carry the bank pins.
set bank_y [snap [expr {$height - $core_space - $north_margin - $bank_height}] $row_height]
set pitch [snap [expr {$bank_width + $bank_channel}] 0.432]
if {$pitch - $bank_width > $bank_channel + 1e-6} {
  set pitch [expr {$pitch - 0.432}]
}
set x [snap [expr {($width - ($bank_count - 1) * $pitch - $bank_width) / 2}] 0.432]
foreach inst $banks {
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0
  puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $x $bank_y]
  set x [expr {$x + $pitch}]
}
puts [format "floorplan: bank channels %.3f um" [expr {$pitch - $bank_width}]]

# Keep cells out of the strips around the banks and out of a band under their pins
# The banks block every routing layer, so a cell in a strip beside or above them can reach the rest only
# along the strip. Placement put arbiter logic in the channels between banks, whose nets then overflowed
# the channel's vertical tracks. The band under the pins leaves the router room to reach them. Rows that lie
# wholly in a blocked strip are removed after the taps, with their taps.
set blocked {}
proc block_placement {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
  lappend ::blocked [list $x0 $y0 $x1 $y1]
}
proc blocked {box} {
  foreach area $::blocked {
    if {[$box xMin] >= [lindex $area 0] && [$box yMin] >= [lindex $area 1] && [$box xMax] <= [lindex $area 2] &&
        [$box yMax] <= [lindex $area 3]} {
      return 1
    }
  }
  return 0
}
set core_top [expr {$height - $core_space}]
set strip_west $core_space
foreach inst $banks {
  set bank_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  block_placement [list $strip_west $bank_y $bank_x $core_top]
  set strip_west [expr {$bank_x + $bank_width}]
}
block_placement [list $strip_west $bank_y [expr {$width - $core_space}] $core_top]
block_placement [list $core_space [expr {$bank_y + $bank_height}] [expr {$width - $core_space}] $core_top]
block_placement [list $core_space [expr {$bank_y - $pin_band}] [expr {$width - $core_space}] $bank_y]

# Place the queue macros in a row of three facing pairs along the south edge
set macro_step 2.16
set pair_gap 5.0
set row_first [snap $queue_south $macro_step]
set column_orient {MY R0}
set queue_end 0
foreach inst $queue {
  if {![regexp {g_set\\?\[(\d)\\?\]\.g_macro\\?\[(\d)\\?\]} [$inst getName] -> column row]} {
    error "floorplan: queue macro [$inst getName] has no set and place"
  }
  set x [snap [expr {$queue_west + $row * (2 * $queue_width + $queue_channel + $pair_gap) + $column * ($queue_width + $queue_channel)}] $site_width]
  set y $row_first
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $column_orient $column]
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y [lindex $column_orient $column]]
  set queue_end [expr {max($queue_end, $x + $queue_width)}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $keepout_x -halo_width_y $keepout_y

# Remove the rows and taps of the blocked strips
set removed_rows 0
foreach row [$block getRows] {
  if {[blocked [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [blocked [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
puts "floorplan: $removed_rows rows and $removed_taps taps removed from the blocked strips"

# Place the pins by interface
proc ports {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  lsort -dictionary [lmap name $names { expr {[string match $pattern $name] ? $name : [continue]} }]
}
proc spread {names side span layers} {
  lassign $span first last
  set offsets {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set step [expr {[llength $names] > 1 ? ($last - $first) / ([llength $names] - 1) : 0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $offsets $layer] offset pitch
    set along [expr {$first + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $::width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Mesh channels on the south edge east of the queue, channel 0 west of channel 1
set mesh_first [expr {$queue_end + $pin_margin}]
set mesh_last [expr {$width - $pin_margin}]
set mesh_middle [expr {($mesh_first + $mesh_last) / 2}]
set channel0 [concat [ports ev0_valid] [ports ev0_ready] [ports ev0_addr*] [ports ev0_mask*] [ports ev0_data*]]
set channel1 [concat [ports ev1_valid] [ports ev1_ready] [ports ev1_addr*] [ports ev1_mask*] [ports ev1_data*]]
spread $channel0 south [list $mesh_first [expr {$mesh_middle - 2}]] $south_layers
spread $channel1 south [list [expr {$mesh_middle + 2}] $mesh_last] $south_layers

# Clocks and resets at the south end of the west edge, then the memory controller
set corner {clk scan_clk rst_n axi_aresetn}
set memory [concat [ports mcd_*] [ports mcr_*] [ports mcw_*]]
set west_first 2.0
set west_last [expr {$bank_y - $pin_margin}]
spread $corner west [list $west_first [expr {$west_first + 1.5}]] M4
spread $memory west [list [expr {$west_first + 3}] $west_last] $side_layers

# AXI4-Lite, its clock and the test ports on the east edge
set east [concat {test_mode scan_en} [ports scan_in*] [ports scan_out*] {axi_clk_out} [ports s_axi_*]]
spread $east east [list $pin_margin [expr {$bank_y - $pin_margin}]] $side_layers

set placed [concat $channel0 $channel1 $corner $memory $east]
set missing [lmap name [ports *] { expr {$name ni $placed ? $name : [continue]} }]
if {[llength $missing]} {
  error "floorplan: pins without a place: $missing"
}

# Keep the clock unit where the clocks enter
# The core and shift clocks enter at the south-west corner, so the stagger line, the core gate and the group
# muxes stay there, and the capture controller, its clock root and the divider's phase register stand beside
# them. The root is delayed in the tree stage to the core clock's mean arrival. The reset logic is left to the
# placer, since its outputs reach every part of the top. The placer would otherwise pull these cells to the
# middle, since ideal clock nets weigh nothing.
proc guide_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: [llength $insts] cells in $name"
}
set control_insts {}
set corner_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_reset_test\.(u_capture\.|u_control_root\.|u_divider\.phase)} $name]} {
    lappend control_insts $inst
  } elseif {[regexp {^u_clock_reset_test\.(u_stagger|u_core_gate|u_top_mux|g_bank_mux)} $name]} {
    lappend corner_insts $inst
  }
}
set control_x [expr {$core_space + $corner_width + 1.0}]
guide_region control_clock [list $control_x $core_space [expr {$control_x + $control_width}] \
  [expr {$core_space + $control_height}]] $control_insts
guide_region clock_corner [list $core_space $core_space [expr {$core_space + $corner_width}] \
  [expr {$core_space + $corner_height}]] $corner_insts

# Swap in the scan flops
scan_swap scan_en $scan_exclude

# Keep the AXI4-Lite clock's divider, gate, mux and registers together beside the AXI4-Lite pins
# The divider's flop takes the balanced core clock, so the AXI4-Lite clock starts at the core registers' arrival
# and only a short tree fits in its insertion limit. The region holds the divider and its output inverter, the
# gate and the mux, every register and clock gate on the mux's output and the registers behind those gates.
# With the sinks spread from the corner to the east edge, the tree took about 530 ps after the divider's flop
# (garmisch_wbm-cts-19). The region is made after the scan swap, which makes each flop anew.
set axi_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset_test\.(u_divider\.divided_clk|u_axi_gate\.|u_axi_mux\.)} [$inst getName]]} {
    lappend axi_insts $inst
  }
}
set gate_clock [[[$block findInst u_clock_reset_test.u_axi_gate.u_cell] findITerm CLK] getNet]
lappend axi_insts [[$gate_clock getFirstOutput] getInst]
set axi_net [[[$block findInst u_clock_reset_test.u_axi_mux.u_cell] findITerm Y] getNet]
foreach iterm [$axi_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lappend axi_insts $inst
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend axi_insts [$load getInst]
      }
    }
  }
}
set axi_pins_y {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend axi_pins_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  }
}
set axi_clock_y [expr {[tcl::mathop::+ {*}$axi_pins_y] / [llength $axi_pins_y] - $axi_clock_height / 2}]
set axi_clock_x [expr {$width - $core_space - $axi_clock_width}]
guide_region axi_clock [list $axi_clock_x $axi_clock_y [expr {$axi_clock_x + $axi_clock_width}] \
  [expr {$axi_clock_y + $axi_clock_height}]] [lsort -unique $axi_insts]

# Keep each bank's offer copies, with their address buffers, and the last gate of its grant under its offer pins
# The grant returns to the bank in the cycle of its offer, so the compare of the offer with the bank's copy of
# the tracker entries must stand beside the bank. Left free, the placer put all four copies beside the tracker,
# up to 380 um from their banks (garmisch_wbm-route-11). The regions are made after the scan swap, which
# makes each flop anew outside any group.
set copy_insts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(?:u_tracker\.g_offer|u_arbiter\.g_grant)\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    dict lappend copy_insts $index $inst
  }
}
foreach inst $banks {
  regexp {(\d+)$} [$inst getName] -> index
  if {![dict exists $copy_insts $index]} {
    error "floorplan: no offer copy cells for [$inst getName]"
  }
  set pin [[$inst findITerm mop_grant] getBBox]
  set center [expr {double([$pin xCenter]) / $dbu}]
  set top [expr {double([$pin yMin]) / $dbu - 1.0}]
  guide_region offer_copy$index [list [expr {$center - $copy_width / 2}] [expr {$top - $copy_height}] \
    [expr {$center + $copy_width / 2}] $top] [dict get $copy_insts $index]
}

# Give each offer copy region clock gates of its own
# Synthesis gives one clock gate to each write enable, and the four copies of an entry share the enable, so one
# gated net ran to all four regions and the outer copies' registers came up to 60 ps after the rest of the top
# (garmisch_wbm-final-8). Each region's registers move to a clone of their gate, placed in the same region.
set cloned 0
set shared_gates {}
foreach index [dict keys $copy_insts] {
  set group [$block findGroup offer_copy$index]
  set clones [dict create]
  foreach inst [dict get $copy_insts $index] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set gate_inst [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate_inst getMaster] getName]]} {
      continue
    }
    set gate [$gate_inst getName]
    if {![dict exists $clones $gate]} {
      set clone [odb::dbInst_create $block [$gate_inst getMaster] offer_copy${index}_gate_$cloned]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate_inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block offer_copy${index}_gclk_$cloned]
      [$clone findITerm GCLK] connect $net
      $group addInst $clone
      dict set clones $gate $net
      if {$gate ni $shared_gates} {
        lappend shared_gates $gate
      }
      incr cloned
    }
    $clock_pin disconnect
    $clock_pin connect [dict get $clones $gate]
  }
}

# Remove the gates that drive nothing now
set removed 0
foreach gate $shared_gates {
  set gate_inst [$block findInst $gate]
  set net [[$gate_inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $gate_inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "floorplan: $cloned clock gates cloned into the offer copy regions, $removed shared gates removed"

report_top floorplan
write_db $build/floorplan.odb
