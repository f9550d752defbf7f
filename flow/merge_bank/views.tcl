# Merge bank timing views and abstract

source flow/merge_bank/late.tcl
set corner $::env(VIEW_CORNER)
set views $::env(BANK_VIEWS)
file mkdir $views

# Read one corner's cells, so that every arc of the view comes from that corner
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/routed.odb
read_sdc $views_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules

# Time the view from the extraction read back as SPEF
# Timed straight after extraction, the bank's clock tree read 96 to 137 ps. Read back from the same extraction's
# SPEF it reads 142 to 193 ps, as the sign-off's extraction does (144 to 194 ps), and the top balances its own
# tree to the view.
write_spef $views/merge_bank_$corner.spef
read_spef $views/merge_bank_$corner.spef
report_checks -path_delay max -digits 1 > $views/merge_bank_$corner.setup.rpt
report_checks -path_delay min -digits 1 > $views/merge_bank_$corner.hold.rpt
puts "views: $corner worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# Write the timing model
write_timing_model -library_name merge_bank_$corner -cell_name merge_bank $views/merge_bank_$corner.lib
puts "views: wrote $views/merge_bank_$corner.lib"

# Write the abstract with the slow corner
# Block every routing layer over the bank, apart from the sliver of its pins at the south edge
# Only the pins' own vertical layers are lifted, so that no horizontal track runs along the edge.
# Blocked from the edge, the pins had no access point at the top (2,556 of them, garmisch_wbm-route-1).
# With the edge drawn in detail instead, the top's global router took the bank's edge band for a channel and
# overflowed there 26 times over (garmisch_wbm-grt-3).
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/merge_bank.lef.full
  set pin_top 0.1
  set pin_layers {M3 M5}
  set in [open $views/merge_bank.lef.full]
  set out [open $views/merge_bank.lef w]
  set obstruction 0
  set layer ""
  set lifted 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$obstruction && $layer in $pin_layers && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      if {$y0 < $pin_top && $y1 > $pin_top} {
        set line "$head$x0 $pin_top $x1 $y1$tail"
        incr lifted
      }
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $views/merge_bank.lef.full
  if {!$lifted} {
    error "views: no obstruction reached the south edge, so the abstract is not as expected"
  }
  puts "views: wrote $views/merge_bank.lef, $lifted obstructions lifted clear of the pins"
}
