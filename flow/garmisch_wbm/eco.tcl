# Garmisch-WBM top hold ECO

source flow/garmisch_wbm/late.tcl
read_top_corners
read_db $build/routed.odb
set ::clock_tree_built 1
set_platform_rc
set_cut_resistance
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $route_layers -clock $clock_layers
set feed_nets [feed_nets]
source $::env(FEED_SETTINGS)

# Give each mode whose hold the layout constraints do not time its own scene at the fast corner
# Layout times a scan hop between registers of the core and AXI4-Lite clocks as a crossing, while in shift both
# registers hang on the top group's shift clock and hold binds there. Capture runs the functional clocks with the
# scan enable low, and its worst hold read the same as in layout (10.7 ps at FF on the routed top of
# garmisch_wbm-final-7), so it needs no scene of its own.
set eco_modes {shift}
set_mode layout
foreach mode $eco_modes {
  set_mode $mode
  define_scene ${mode}_FF -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(TOP_FAST_MACROS)]
}
set scenes [concat SS FF [lmap mode $eco_modes {string cat $mode _FF}]]

# Extract the routed wires for the timer
# A scene made after this is timed without wires. The constraints come after it, so that their port budgets
# count from the routed clock arrivals, as in sign-off.
set extract_args [list -ext_model_file $rc_rules]
extract_parasitics {*}$extract_args
write_spef $build/eco.spef
read_spef $build/eco.spef

# Time the layout constraints at both corners and each other mode with the sign-off's constraints as they stand
set_mode layout
read_sdc $flow_sdc
set_max_transition $flow_max_slew [current_design]
set_propagated_clock [all_clocks]
foreach mode $eco_modes {
  set_mode $mode
  read_sdc constraints/garmisch_wbm_$mode.sdc
  set_max_transition $flow_max_slew [current_design]
  set_propagated_clock [all_clocks]
}
set_mode layout

# Return the worst slack of a scene
proc scene_slack {scene delay} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1 -digits 1
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[\d.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "eco: no $delay paths in scene $scene"
  }
  return $worst
}

# Record the slack of every scene, the misses of setup and limits, and hold into bank 3 and at the write port
proc record_timing {database} {
  global scenes summary
  foreach scene $scenes {
    foreach {check delay} {setup max hold min} {
      lappend summary [list $database $scene $check [scene_slack $scene $delay]]
    }
  }
  lappend summary [list $database all setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
  lappend summary [list $database all setup_misses [sta::endpoint_violation_count max]]
  lappend summary [list $database all slew_misses [sta::max_slew_violation_count]]
  lappend summary [list $database all capacitance_misses [sta::max_capacitance_violation_count]]
  set paths [list -path_delay min -scenes FF -format end -group_path_count 5 -digits 1]
  report_checks {*}$paths -to [get_pins u_bank3/req_*] > $::build/reports/$database.bank3.rpt
  report_checks {*}$paths -to [get_ports mcw_*] > $::build/reports/$database.mcw.rpt
}
set summary {}
record_timing eco_routed

# Note each cell and the pins of each signal net before the edits
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# Repair the last setup misses on the routed wires
# The route stage's repair left bank 0's offer into the tracker's valid bits 19.0 ps short at SS in sign-off
# (garmisch_wbm-timing-13 on garmisch_wbm-final-18). The margin covers the difference between this session's
# extraction and the sign-off's, and what the ECO's own routing takes back: with 5 ps, the routed ECO read 3.0 ps
# short at SS and the sign-off 2.3 ps, from ev0_addr[37] to u_ingress0.slot_addr[31] (garmisch_wbm-timing-18).
set eco_setup_margin 10
source $::env(ECO_SETUP_SETTINGS)
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin

# Speed up the input paths that the sign-off reads short
# The sign-off's extraction reads the long wires from the mesh ports slower than this session, and the repair
# leaves these paths once they meet its margin here: ev0_addr[37] to u_ingress0.slot_addr[31] missed by 2.9 ps in
# the sign-off after a repair to 10 ps (garmisch_wbm-timing-19). Each buffer and inverter on an input path under the
# wider margin at SS takes its SLVT twin, which has the same footprint, so no wire moves. Hold is repaired after it.
set eco_port_margin 25
set port_swapped [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -scenes SS -path_delay max -slack_max $eco_port_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $port_swapped $name] || [[$block findInst $name] isDoNotTouch] ||
        ![regexp {^((BUF|INV)\S*_ASAP7_75t)_[RL]$} [get_property $inst ref_name] -> base]} {
      continue
    }
    replace_cell $inst [get_lib_cells */${base}_SL]
    dict set port_swapped $name 1
  }
}
puts "eco: [dict size $port_swapped] cells on input paths under $eco_port_margin ps take their SLVT twin"

# Pad hold in every scene without breaking setup
# The margin holds at FF for TT as well, which is not loaded here. On the routed top of garmisch_wbm-final-7 the
# layout tool's extraction read the worst shift end 4.4 ps better than sign-off at FF (-5.8 against -10.1 ps in
# garmisch_wbm-signoff-3) and 4.8 ps better at TT (4.0 against -0.8 ps), and each shift end under 40 ps at TT had
# at least 3.4 ps more slack there than at FF. A margin of 10 ps then leaves about 5 ps in sign-off at both corners.
set eco_hold_margin 10
set eco_scan_margin 25
set eco_mend_buffer BUFx2_ASAP7_75t_R
set hold_args [list -hold -hold_margin $eco_hold_margin]
source $::env(ECO_HOLD_SETTINGS)
repair_timing {*}$hold_args

# Mend the scan inputs that stay under a wider margin
# The repair can give up on a few ends (RSZ-0064), and with both corners loaded this session reads some scan hops
# better than the sign-off does one corner at a time: on garmisch_wbm-final-10 the hop from the AXI4-Lite reset
# synchronizer into the core's read here over the 10 ps margin and at -0.05 ps in the sign-off. A buffer right at
# a scan input delays no functional path, so every scan input under the wider margin takes one.
set mended 0
foreach mode $eco_modes {
  foreach path [find_timing_paths -scenes ${mode}_FF -path_delay min -slack_max $eco_scan_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![regexp {/SI$} [get_full_name $pin]]} {
      continue
    }
    insert_buffer -buffer_cell $eco_mend_buffer -load_pins $pin -buffer_name eco_mend -net_name eco_mend
    incr mended
  }
}
puts "eco: $mended scan inputs mended"

# Pad hold at the banks' request pins to a wider margin
# This session reads hold into bank 3's request pins at FF about 18 ps better than the sign-off does, one corner at
# a time: 17.0 against -0.6 ps at u_bank3/req_data[382] on garmisch_wbm-final-20 (garmisch_wbm-timing-16), where
# 120 of bank 3's request pins and none of the other banks' were under 10 ps. Bank 3's feed is the longest clock
# path of the die. The request pins take a whole cycle from the request stage's registers, about 400 ps of setup
# slack at SS at bank 3, so each pin under the wider margin whose setup slack allows takes a buffer at the pin.
set eco_bank_margin 30
set eco_bank_setup_floor 100
set bank_mended [dict create]
# The search is held to the request pins, since the 5,000 worst hold ends of the die took in only 17 of them.
foreach path [find_timing_paths -to [get_pins {u_bank*/req_*}] -scenes FF -path_delay min \
    -slack_max $eco_bank_margin -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![regexp {^u_bank\d/req_} $name] || [dict exists $bank_mended $name]} {
    continue
  }
  if {[get_property $pin slack_max] < $eco_bank_setup_floor} {
    continue
  }
  insert_buffer -buffer_cell $eco_mend_buffer -load_pins $pin -buffer_name eco_bank -net_name eco_bank
  dict set bank_mended $name 1
}
puts "eco: [dict size $bank_mended] bank request pins mended"

# Legalize the new and resized cells only
# The other cells are locked meanwhile, since a cell that the legalizer moves loses the wires to its pins.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# List the new buffers and the resized or moved cells
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name]} {
    lappend added $inst
  } elseif {[dict get $cells $name] ne $now} {
    lappend changed $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set out [open $build/reports/eco.buffers.rpt w]
puts $out "# buffer cell x y (um) loads"
foreach inst $added {
  lassign [$inst getLocation] x y
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getName]
    }
  }
  set line [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $loads " "]]
  puts $out $line
  puts "eco: buffer $line"
}
close $out
puts "eco: [llength $added] buffers added, [llength $changed] cells resized or moved"

# Take the wires off every net whose pins changed or moved
set touched {}
foreach inst [concat $added $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets and count what is left, with the layout tool's settings
source $::env(ECO_ROUTE_SETTINGS)
set drc [open $build/reports/eco.drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "eco: $drc_count routing violations"

# Time the new wires
extract_parasitics {*}$extract_args
write_spef $build/eco.spef
read_spef $build/eco.spef
record_timing eco

# Write the slack of each scene before and after, with the counts of the edits
set out [open $build/reports/eco.summary.rpt w]
puts $out "# database scene check value (ps or count)"
foreach line $summary {
  puts $out [join $line " "]
  puts "eco: [join $line " "]"
}
puts $out "buffers [llength $added]"
puts $out "resized_or_moved [llength $changed]"
puts $out "nets_routed [dict size $touched]"
puts $out "routing_violations $drc_count"
close $out

report_clock_groups $build/reports/eco.clocks.rpt
report_top eco
write_db $build/eco.odb
write_def $build/eco.def
