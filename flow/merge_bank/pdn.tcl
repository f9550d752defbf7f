# Merge bank power grid

source flow/merge_bank/setup.tcl
read_timing
read_db $build/floorplan.odb

# Tie every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M7 straps for the top's M8 to meet
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts for the deck's via spacing, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross the SRAMs' M4 rails with dense M5 straps
# Each macro draws its current at the middle of each of its rails. The core grid's straps, 5.4 um apart,
# left up to 2.7 um of thin M4 rail and a single via between that point and the grid, which gave 8 to
# 24 mV of drop at the macros alone.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_32x46} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Trim the M7 straps to the die
# The grid runs them 9 nm past the die edge, which the router's check marks where they are no longer pins.
set trimmed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 [$box getWireShapeType] \
          [$box getDirection]
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
}
puts "pdn: $trimmed M7 straps trimmed to the die"

# Cut the M7 straps into short supply pins, each centred where an M8 strap of the top crosses it
# The top's drop analysis draws the bank's current at the middle of every pin shape. At the middle of a
# whole strap it crossed 0.76 um of M7 to the first M8 via, about 12 mV at the top. The top lays its M8
# pairs through the middles below, so that each middle sits on a via, and a pin must be at least as long as
# those straps are wide. VDD middles start 4.465 um above the origin, which keeps the top's M8 VDD straps
# on its bump rows at the present outline. The grid's own pins at the rail and strap ends on the die edge
# are dropped, since the top must not meet them.
set pin_pitch 5.0
set pin_length 4.8
set pin_shortest 1.4
set pin_middles {VDD 4.465 VSS 1.965}
set pitch [expr {round($pin_pitch * $dbu)}]
set reach [expr {round($pin_length * $dbu / 2)}]
set least [expr {round($pin_shortest * $dbu / 2)}]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] \
          [expr {min([$box yMax], [$die yMax])}]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set pins 0
  foreach strap $straps {
    lassign $strap layer x0 y0 x1 y1
    for {set middle [expr {round([dict get $pin_middles $name] * $dbu)}]} {$middle < $y1} {incr middle $pitch} {
      # Shorten a pin at a strap end on both sides, so that its middle stays on the crossing
      set half [expr {min($reach, $middle - $y0, $y1 - $middle)}]
      if {$half < $least} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 [expr {$middle - $half}] $x1 [expr {$middle + $half}]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts [format "pdn: %s has %d pins on %d M7 straps, middles every %.1f um from %.3f um" \
    $name $pins [llength $straps] $pin_pitch [dict get $pin_middles $name]]
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
