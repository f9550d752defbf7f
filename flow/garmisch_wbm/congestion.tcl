# Garmisch-WBM top congestion probe

source flow/garmisch_wbm/setup.tcl
read_timing
read_db $build/placed.odb
set_routing_layers -signal $route_layers -clock M4-M7

# Route the placed top on the gcell grid with the detailed router's share held back
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $build/reports/placed.congestion.rpt

# Sum the overflow in bins under the bank row
set bin 50.0
set counts [dict create]
set total 0
set file [open $build/reports/placed.congestion.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x y]} {
    set key [format "%03d %03d" [expr {int($x / $bin) * 50}] [expr {int($y / 25.0) * 25}]]
    dict incr counts $key
    incr total
  }
}
close $file
puts "congestion: $total markers"
foreach key [lsort [dict keys $counts]] {
  puts "congestion: bin $key [dict get $counts $key]"
}
