# Garmisch-WBM top power grid

source flow/garmisch_wbm/setup.tcl
read_timing
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Tie every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the bump array on the outline
set bump_pitch 50.0
set columns [expr {int(floor($width / $bump_pitch - 0.5)) + 1}]
set rows [expr {int(floor($height / $bump_pitch - 0.5)) + 1}]
set first_column [expr {($width - $bump_pitch * ($columns - 1)) / 2}]
set first_row [expr {($height - $bump_pitch * ($rows - 1)) / 2}]

# Put a VSS and a VDD M9 strap under each bump column
# Their centres lie 3.8 um west and 2.2 um east of the bump's centre, so that a bump of either net lands on
# its own strap. A bump feeds that strap alone, at two points 4 um north and south of its centre, and most of
# the drop in the top metals lay within a few microns of those points. The straps are therefore 1.8 um wide,
# near the 2.0 um limit of M9, and three more pairs run between the columns, a pair every 12.5 um.
set m9_pitch [expr {$bump_pitch / 4}]
set m9_width 1.8
set m9_gap [expr {6.0 - $m9_width}]
set m9_offset [expr {$first_column - 3.8 - $core_x}]
set m9_offset [expr {$m9_offset - $m9_pitch * floor($m9_offset / $m9_pitch)}]

# Run a fine M8 mesh under the whole die, its pairs through the middles of the banks' supply pins
# A bank draws its current at the middle of each M7 pin. With M8 pairs at 25 um, the VDD feed points sat
# 5.6 um of M9 away from an M8 strap of their net, and the bank pins up to 20 um of M7 away from one. A pair
# every 5 um keeps every feed point within 1.8 um of its net on M8, and the bank cuts its straps into pins
# on the same pitch, VDD and VSS middles 2.5 um apart, so the pairs follow the first VDD pin of the first
# bank and every pin middle gets a via. The straps are 1.4 um wide to keep the 1.0 um that M8 wants between
# wide wires.
set m8_pitch [expr {$bump_pitch / 10}]
set m8_width 1.4
set m8_gap [expr {$m8_pitch / 2 - $m8_width}]
set bank_master [[ord::get_db] findMaster merge_bank]
set bank_pins {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "pdn: [$inst getName] stands in [$inst getOrient], and its pins are read for R0 alone"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach name {VDD VSS} {
    foreach mpin [[$bank_master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend bank_pins [list $name [$inst getName] [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}] \
          [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
if {![llength $bank_pins]} {
  error "pdn: the banks have no supply pins"
}
set first_vdd [lsearch -inline -index 0 $bank_pins VDD]
set m8_vdd [expr {double([lindex $first_vdd 3]) / $dbu}]
set m8_offset [expr {$m8_vdd - $m8_pitch / 2 - $core_y}]
set m8_offset [expr {$m8_offset - $m8_pitch * floor($m8_offset / $m8_pitch)}]
puts [format "pdn: %d x %d bumps from %.3f %.3f at %.0f um, M8 pairs every %.1f um from %.3f, M9 pairs every %.1f um from %.3f" \
  $columns $rows $first_column $first_row $bump_pitch $m8_pitch $m8_offset $m9_pitch $m9_offset]

# Rails on M1 and M2, straps on M5 to M7, the bump mesh on M8 and M9
# The M9 straps are the supply pins, where the bumps land. M5 runs every 2.7 um, because with straps every 5.4 um
# a clock buffer 2.7 um of M1 and M2 rail away from the nearest via read 10.6 mV, 2.7 mV of it in the rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_gap -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the upper cuts for the deck, which the default via arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M7 supply straps to every M8 strap that crosses them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells merge_bank -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid bank -layers {M7 M8}

# Cross the queue macros with dense straps on M5 to M7
# A macro draws its current at the middle of each M4 rail, about 12 mA along one line over its height. Under
# the core grid's M5 every 5.4 um and M7 every 10.8 um it reached 11.8 mV, about 3 mV more than the cells beside
# it. A halo of 0.5 um cut the core grid's M5 short of the rails of the row below, which then had no via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# Check that every bank pin has an M8 via at its middle
set vias {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
        dict set vias "$name [$box getViaXY]" 1
      }
    }
  }
}
set missing 0
foreach pin $bank_pins {
  lassign $pin name inst x y
  if {![dict exists $vias "$name $x $y"]} {
    if {[incr missing] <= 10} {
      puts [format "pdn: %s pin of %s at %.3f %.3f has no M8 via at its middle" $name $inst \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
if {$missing} {
  error "pdn: $missing of [llength $bank_pins] bank supply pins have no M8 via at their middle"
}
puts "pdn: each of the [llength $bank_pins] bank supply pins has an M8 via at its middle"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
