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
# Each bump column gets a VDD and a VSS M9 strap 3 um either side of its centre, and each bump row the same
# pair on M8, so that a bump of either net lands on its own strap. Pairs repeat at half the bump pitch.
set bump_pitch 50.0
set mesh_pitch [expr {$bump_pitch / 2}]
set mesh_width 1.6
set mesh_gap [expr {6.0 - $mesh_width}]
set columns [expr {int(floor($width / $bump_pitch - 0.5)) + 1}]
set rows [expr {int(floor($height / $bump_pitch - 0.5)) + 1}]
set first_column [expr {($width - $bump_pitch * ($columns - 1)) / 2}]
set first_row [expr {($height - $bump_pitch * ($rows - 1)) / 2}]
set m9_offset [expr {$first_column - 3.0 - $mesh_width / 2 - $core_x}]
set m9_offset [expr {$m9_offset - $mesh_pitch * floor($m9_offset / $mesh_pitch)}]
set m8_offset [expr {$first_row - 3.0 - $mesh_width / 2 - $core_y}]
set m8_offset [expr {$m8_offset - $mesh_pitch * floor($m8_offset / $mesh_pitch)}]
puts [format "pdn: %d x %d bumps from %.3f %.3f at %.0f um, mesh offsets M8 %.3f M9 %.3f" \
  $columns $rows $first_column $first_row $bump_pitch $m8_offset $m9_offset]

# Rails on M1 and M2, straps on M5 to M7, the bump mesh on M8 and M9
# The M9 straps are the supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the upper cuts for the deck, which the default via arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M7 supply straps to the M8 mesh that crosses them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells merge_bank -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid bank -layers {M7 M8}

# Join the queue macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
