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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts for the deck's via spacing, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross the SRAMs' M4 rails with dense M5 straps
# Each macro draws its whole current at one point of its rails. The core grid's straps, 5.4 um apart,
# left up to 2.7 um of thin M4 rail and a single via between that point and the grid, which gave 8 to
# 24 mV of drop at the macros alone.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_32x46} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Keep the supply pins on M7 alone
# The grid also makes pins of the rail and strap ends at the die edge, which the top must not meet.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$strap
    $bpin setPlacementStatus FIRM
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
