# Placed utilization of one level

set figures_file $::env(CHECK_FIGURES)
file delete $figures_file

# Read the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Sum cells and macros, fill apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    error "utilization: [$inst getName] is not placed"
  }
  set excluded 0
  foreach pattern $::env(CHECK_EXCLUDED) {
    if {[string match $pattern [$master getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr fill
  } elseif {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "utilization: the layout has no core area"
}

# Write the figures
set out [open $figures_file.new w]
puts $out "design [$block getName]"
puts $out "cells $cells [format %.2f $cell_area]"
puts $out "macros $macros [format %.2f $macro_area]"
puts $out "fill $fill"
puts $out "core_um2 [format %.2f $core_area]"
puts $out "utilization_pct [format %.3f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $out
file rename -force $figures_file.new $figures_file
puts "utilization: [$block getName] measured"
