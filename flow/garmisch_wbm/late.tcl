# Garmisch-WBM top settings after placement

source flow/garmisch_wbm/setup.tcl

# Read the slow and fast corners, each with its own views of the bank
# Setup is judged at SS and hold at both. The queue macros have a typical view only, which serves both corners.
proc read_top_corners {} {
  define_corners SS FF
  foreach lib [concat $::env(SLOW_LIBS) $::env(TOP_SLOW_MACROS)] {
    read_liberty -corner SS $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(TOP_FAST_MACROS)] {
    read_liberty -corner FF $lib
  }
}

# Clock tree cells and aims
# The tree is built at SS, where a 45 ps slew at the register pins keeps the typical corner well inside its limit.
set clock_root BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew 50
set clock_slew 45
set clock_layers M4-M7

# Core gate and divider
# The builder balances the core gate against the divider, which put about 250 ps of tree in front of the gate.
# The gate takes the port's net instead. The divider's flop stands at the east edge with the AXI4-Lite registers,
# and takes the port's net through a feed of its own, which is then delayed until the flop arrives early in the
# core registers' window, divider_lead before their mean. Its clock-to-output, the gate, the mux and the
# AXI4-Lite tree add about 160 ps at SS (garmisch_wbm-route-14), and the AXI4-Lite clock must stay within 700 ps.
set divider_step 110.0
set divider_buffer BUFx16f_ASAP7_75t_L
set divider_lead 50.0
set divider_sinks {^u_clock_reset_test\.u_divider\.divided_clk}

# Capture controller's clock
# The controller and the divider's phase register hang on a root of their own, which takes the port's net
# through delay buffers until their registers arrive with the rest of the core clock's.
set control_root u_clock_reset_test.u_control_root.u_cell
set control_sinks {^u_clock_reset_test\.(u_capture\.|u_divider\.phase)}

# Forwarded AXI4-Lite clock
set port_step 70.0
set port_clock_buffer BUFx8_ASAP7_75t_L

# Fast cells for the core gate, the clock muxes and the AXI4-Lite clock's path from the divider
set fast_clock_cells {
  u_clock_reset_test.u_core_gate.u_cell ICGx4_ASAP7_75t_SL
  u_clock_reset_test.u_top_mux.u_cell AO22x2_ASAP7_75t_SL
  u_clock_reset_test.g_bank_mux*.u_cell AO22x2_ASAP7_75t_SL
  u_clock_reset_test.u_axi_gate.u_cell ICGx4_ASAP7_75t_SL
  u_clock_reset_test.u_axi_mux.u_cell AO22x2_ASAP7_75t_SL
}

# Divider's flop with a true output
# Synthesis gives the divider an inverted output and an inverter to the AXI4-Lite gate, 77 ps at SS in SLVT. A
# flop with a true output takes 60 ps and needs no scan twin, since the divider stands in no chain.
set divider_master DFFHQx4_ASAP7_75t_SL

# AXI4-Lite tree
# Its registers and clock gates stand in a region of 20 um, so one buffer drives them all from the mux.
set axi_tree_buffer BUFx16f_ASAP7_75t_SL

# Bank feeds
# Each feed runs north along the west edge at feed_x and east at feed_y to its bank's clock pin, with a buffer
# every feed_step microns, on the upper layers at double width and spacing. The buffers' own delay dominates a
# stage, so the feeds take few large ones: with a BUFx12f every 70 um the far feed reached its pin at 533 ps
# against a target of 359 ps (garmisch_wbm-cts-7). With LVT buffers every 140 um it still reached it at
# 475 ps after routing, 110 ps after the nearest bank (garmisch_wbm-timing-2), so the feeds take SLVT.
set feed_x 8.0
set feed_y 150.0
set feed_step 140.0
set feed_buffer BUFx16f_ASAP7_75t_SL
set feed_last BUFx24_ASAP7_75t_SL
set feed_delay BUFx4_ASAP7_75t_L
set feed_tolerance 10.0
set feed_layers M6-M7
set feed_rule clock_feed

# Routed feed wires
# A 139 um stage of the far feed extracted at 14.0 ohm and 0.245 fF per um (garmisch_wbm-timing-2), where
# the clock estimate on M5 takes 19.3 ohm and 0.172 fF. With that estimate the two far feeds reached their
# pins 55 ps later after routing than at the tree, so the feeds are balanced with the routed figures.
set feed_resistance 0.0140
set feed_capacitance 0.245

# Hold margin at every repair after the tree
set hold_margin 10

# Extraction rules
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Give the cut layers the platform's via resistance before extracting
# The technology LEF gives the cuts none, so extraction took every via as a short. The routed top's clock then
# arrived 30 to 55 ps earlier than at sign-off (garmisch_wbm-final-3 against garmisch_wbm-timing-2).
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set count 0
  foreach line [split [exec cat $::env(PLATFORM_DIR)/setRC.tcl] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  if {!$count} {
    error "set_cut_resistance: no via resistance in the platform's setRC.tcl"
  }
}

# Detailed route time limit in seconds
set route_time_limit 2700

# Return the rising clock arrival at each pin in one corner, in ps, midway between early and late
proc clock_arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text {
      report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Return min, mean and max of a dict of arrivals
proc arrival_spread {arrivals} {
  set values [dict values $arrivals]
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set sum [tcl::mathop::+ {*}$values]
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Return the clock pins of the rising-edge registers of a clock, macros and clock cells left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Write the clock arrivals of each group at SS and FF
proc report_clock_groups {file} {
  set out [open $file w]
  puts $out "# group corner pins min mean max (ps)"
  set groups [dict create \
    core [register_clock_pins core_clk] \
    axi [register_clock_pins axi_clk] \
    divider [get_pins -of_objects [get_cells u_clock_reset_test.u_divider.divided_clk*] -filter "name == CLK"] \
    control [get_pins -of_objects [get_cells {u_clock_reset_test.u_capture.* u_clock_reset_test.u_divider.phase*}] -filter "name == CLK"] \
    banks [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]]
  foreach corner {SS FF} {
    dict for {group pins} $groups {
      set arrivals [clock_arrivals $pins $corner]
      lassign [arrival_spread $arrivals] count low mean high
      set line [format "%s %s %d %.1f %.1f %.1f" $group $corner $count $low $mean $high]
      puts $out $line
      puts "clocks: $line"
      if {$group eq "banks"} {
        dict for {pin time} $arrivals {
          puts $out [format "  %s %s %.1f" $pin $corner $time]
        }
      }
    }
  }
  close $out
}

# Return the nets of each bank's feed, from the bank's clock pin back through the tree's buffers to its mux,
# and those of the divider's feed, from its flop back to the clock port's net
proc feed_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set net [[[divider_flop] findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    lappend nets [$net getName]
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set net [[[$block findInst $bank] findITerm clk] getNet]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $nets
}

# Return the clock tree delay inside the bank at its clock pin in a Liberty view, in ps
proc bank_insertion {liberty {feed_slew 40.0}} {
  set text [exec cat $liberty]
  set at [string first {pin("clk")} $text]
  if {$at < 0} {
    error "bank_insertion: no clk pin in $liberty"
  }
  set rest [string range $text $at end]
  # Take the rising edge's delay at the slew nearest to that of a feed's last buffer
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([-\d.,]+)"\)} $rest -> template values]} {
    error "bank_insertion: no max_clock_tree_path rise table at clk in $liberty"
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\("([-\d.,]+)"\)} [string range $text $at [expr {$at + 400}]] -> slews]} {
    error "bank_insertion: no template $template in $liberty"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  set best 0
  for {set index 0} {$index < [llength $slews]} {incr index} {
    if {abs([lindex $slews $index] - $feed_slew) < abs([lindex $slews $best] - $feed_slew)} {
      set best $index
    }
  }
  return [lindex $values $best]
}

# Put a chain of buffers in front of a bank's clock pin, from the pin back towards the feed's mux
proc build_feed {bank} {
  global feed_x feed_y feed_step feed_buffer feed_last
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst $bank] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$driver getLocation] mux_x mux_y
  set mux_x [expr {double($mux_x) / $dbu}]
  set mux_y [expr {double($mux_y) / $dbu}]

  # Walk the L-shaped route back from the pin
  set east [expr {$pin_x - $feed_x}]
  set north [expr {$feed_y - $mux_y}]
  set length [expr {$east + $north + ($pin_y - $feed_y) + abs($mux_x - $feed_x)}]
  set stages [expr {max(1, int(ceil($length / $feed_step)))}]
  set load [get_pins $bank/clk]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $feed_step + 2.0}]
    if {$along < $pin_y - $feed_y} {
      set location [list $pin_x [expr {$pin_y - $along}]]
    } elseif {$along < $pin_y - $feed_y + $east} {
      set location [list [expr {$pin_x - ($along - ($pin_y - $feed_y))}] $feed_y]
    } else {
      set location [list $feed_x [expr {max($mux_y, $feed_y - ($along - ($pin_y - $feed_y) - $east))}]]
    }
    set cell [expr {$stage == 0 ? $feed_last : $feed_buffer}]
    set inst [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
      -buffer_name ${bank}_feed_$stage -net_name ${bank}_feed_$stage]
    if {[catch {get_full_name $inst} name]} {
      set name [$inst getName]
    }
    set load [get_pins $name/A]
  }

  # Drive the feed from a buffer beside the mux, whose AO22 gave it a 118 ps slew over the first stage
  set inst [insert_buffer -buffer_cell $feed_buffer -load_pins $load -location [list $mux_x $mux_y] \
    -buffer_name ${bank}_feed_mux -net_name ${bank}_feed_mux]
  if {[catch {get_full_name $inst} name]} {
    set name [$inst getName]
  }
  set load [get_pins $name/A]
  puts [format "feed: %s %d buffers over %.0f um" $bank [expr {$stages + 1}] $length]
  return $load
}

# Return the rising arrival at each bank's clock pin at SS, with the feeds priced as routed
proc feed_arrivals {firsts} {
  global feed_resistance feed_capacitance
  set_wire_rc -clock -resistance $feed_resistance -capacitance $feed_capacitance
  estimate_parasitics -placement
  set arrivals {}
  foreach bank [dict keys $firsts] {
    dict set arrivals $bank [dict get [clock_arrivals [get_pins $bank/clk] SS] $bank/clk]
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return $arrivals
}

# Put a delay buffer in front of a load of the top's tree, hold it, and return its input pin
proc delay_top_tree {load} {
  global feed_delay
  # Lift the hold on the mux or on the last delay buffer while the new one goes in ahead of it
  set owner [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
  $owner setDoNotTouch 0
  set inst [insert_buffer -buffer_cell $feed_delay -load_pins $load -buffer_name top_tree_delay -net_name top_tree_delay]
  $owner setDoNotTouch 1
  if {[catch {get_full_name $inst} name]} {
    set name [$inst getName]
  }
  set_dont_touch [get_cells $name]
  return [get_pins $name/A]
}

# Delay the nearer feeds until each bank's registers meet the target arrival
# Buffers go in at the mux end of the feed, where they leave the long wire as it is.
proc balance_feeds {firsts target} {
  global feed_delay feed_tolerance
  set added 0
  dict for {bank load} $firsts {
    for {set round 0} {$round < 40} {incr round} {
      set arrival [dict get [clock_arrivals [get_pins $bank/clk] SS] $bank/clk]
      if {$arrival >= $target - $feed_tolerance} {
        break
      }
      set inst [insert_buffer -buffer_cell $feed_delay -load_pins $load -buffer_name ${bank}_feed_delay \
        -net_name ${bank}_feed_delay]
      if {[catch {get_full_name $inst} name]} {
        set name [$inst getName]
      }
      set load [get_pins $name/A]
      estimate_parasitics -placement
      incr added
    }
    puts [format "feed: %s arrives at %.1f ps against %.1f ps" $bank $arrival $target]
  }
  return $added
}

# Return the database location of a placed instance in microns
proc inst_xy {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Make a placed buffer that drives a net from another, and return its input net
proc chain_buffer {master name location output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $output
  set input [odb::dbNet_create $block ${name}_in]
  [$inst findITerm A] connect $input
  return $input
}

# Return the divider's flop
proc divider_flop {} {
  global divider_sinks
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $divider_sinks [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "divider_flop: [llength $found] cells match $divider_sinks"
  }
  return [lindex $found 0]
}

# Give the divider's flop a true output to the AXI4-Lite gate in place of its inverted output and inverter
proc fast_divider {} {
  global divider_master
  set block [ord::get_db_block]
  set flop [divider_flop]
  set gate_clock [[[$block findInst u_clock_reset_test.u_axi_gate.u_cell] findITerm CLK] getNet]
  set inverter [[$gate_clock getFirstOutput] getInst]
  set inverted [[$inverter findITerm A] getNet]
  if {![string match INV* [[$inverter getMaster] getName]] || [$inverted getFirstOutput] ne [$flop findITerm QN] ||
      [llength [$inverted getITerms]] != 2} {
    error "cts: the AXI4-Lite gate's clock does not come from the divider's flop through an inverter alone"
  }
  set name [$flop getName]
  set location [$flop getLocation]
  set group [$flop getGroup]
  set nets [dict create CLK [[$flop findITerm CLK] getNet] D [[$flop findITerm D] getNet]]
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $inverted
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $divider_master] $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm Q] connect $gate_clock

  # Keep the new flop in its region and where it stands
  # Setup repair moved it 60 um towards the phase register, which drives its data, and its output wire to the gate
  # then cost 18 ps.
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  $flop setDoNotTouch 1
  puts "cts: divider's flop as $divider_master, its inverter removed"
}

# Drive every sink of the AXI4-Lite mux from one buffer in place of the builder's tree
proc rebuild_axi_tree {} {
  global axi_tree_buffer
  set block [ord::get_db_block]
  set mux_net [[[$block findInst u_clock_reset_test.u_axi_mux.u_cell] findITerm Y] getNet]
  set sinks {}
  set old {}
  set nets [list $mux_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend old $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set root [odb::dbNet_create $block axi_tree]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [inst_xy $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $root
    $inst setDoNotTouch $held
  }
  foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $mux_net} {
      odb::dbNet_destroy $output
    }
  }
  set count [llength $sinks]
  set input [chain_buffer $axi_tree_buffer axi_tree_root [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $root]
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $mux_net
  }
  odb::dbNet_destroy $input
  puts "cts: AXI4-Lite mux drives $count sinks through one buffer, [llength $old] tree cells removed"
}

# Put the core gate on the clock port's net
proc rebuild_raw_clock {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set gate_inst [$block findInst u_clock_reset_test.u_core_gate.u_cell]
  set gate [$gate_inst findITerm CLK]
  set old [[[$gate getNet] getFirstOutput] getInst]
  $gate_inst setDoNotTouch 0
  $gate disconnect
  $gate connect $port_net
  $gate_inst setDoNotTouch 1
  set removed [scan_remove_dead [list $old]]
  puts "cts: core gate on the clock port, $removed tree cells removed"
}

# Drive the divider's flop from the clock port's net through a feed of its own
# The feed runs south from the flop, then west along the south edge to the port.
proc build_divider_feed {} {
  global divider_step divider_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set flop [divider_flop]
  set iterm [$flop findITerm CLK]
  set old [$iterm getNet]
  set held [$flop isDoNotTouch]
  $flop setDoNotTouch 0
  $iterm disconnect
  set net [odb::dbNet_create $block divider_feed]
  $iterm connect $net
  $flop setDoNotTouch $held
  set removed 0
  if {$old ne "NULL" && [$old getFirstOutput] ne "NULL"} {
    set removed [scan_remove_dead [list [[$old getFirstOutput] getInst]]]
  }

  lassign [inst_xy $flop] end_x end_y
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set low_y [expr {double([$core yMin]) / $dbu + 2.0}]
  set low_x [expr {double([$core xMin]) / $dbu + 2.0}]
  set length [expr {($end_y - $low_y) + ($end_x - $low_x)}]
  set stages [expr {max(1, int(ceil($length / $divider_step)))}]
  # Step the buffers from the port, so that the port's own net stays short
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {($stages - 1 - $stage) * $divider_step}]
    if {$along < $end_x - $low_x} {
      set location [list [expr {$low_x + $along}] $low_y]
    } else {
      set location [list $end_x [expr {$low_y + $along - ($end_x - $low_x)}]]
    }
    set net [chain_buffer $divider_buffer divider_feed_$stage $location $net]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $net

  # Mark the feed's nets as clock nets
  # As signal nets they were priced at the signal wires' resistance, and the flop seemed 175 ps later than after
  # global routing.
  set net [[$flop findITerm CLK] getNet]
  while {$net ne $port_net} {
    $net setSigType CLOCK
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  puts [format "cts: divider's flop on a feed of %d buffers over %.0f um, %d tree cells removed" $stages $length $removed]
}

# Delay the divider's feed at the port until its flop arrives at the target, and return the count
# The estimate prices the feed's wires as clock wires before their rule is set, which put the bank feeds within
# 13 ps of their routed arrivals (garmisch_wbm-final-11).
proc balance_divider {target} {
  global feed_delay feed_tolerance
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set flop [divider_flop]
  set net [[$flop findITerm CLK] getNet]
  while {[set input [[[$net getFirstOutput] getInst] findITerm A]] ne "NULL" && [$input getNet] ne $port_net} {
    set net [$input getNet]
  }
  set load [get_pins [[$input getInst] getName]/A]
  set pin [get_pins [$flop getName]/CLK]
  estimate_parasitics -placement
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    set arrival [lindex [dict values [clock_arrivals $pin SS]] 0]
    if {$arrival >= $target - $feed_tolerance} {
      break
    }
    set inst [insert_buffer -buffer_cell $feed_delay -load_pins $load -buffer_name divider_delay -net_name divider_delay]
    if {[catch {get_full_name $inst} name]} {
      set name [$inst getName]
    }
    set load [get_pins $name/A]
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: divider's flop at %.1f ps against %.1f ps" $arrival $target]
  return $added
}

# Drive the capture controller's registers straight from their root, and the root from the clock port's net
# The builder reads the root as a buffer of the port's net and balances its registers against the core gate
# and the divider. The registers and their clock gates take the root's own net instead, and the delay comes ahead
# of the root.
proc rebuild_control_clock {} {
  global control_root control_sinks
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set root [$block findInst $control_root]
  if {$root eq "NULL"} {
    error "cts: no capture controller root $control_root"
  }
  set root_out [[$root findITerm Y] getNet]
  set old {}

  # Take the root's input from the port
  set root_in [$root findITerm A]
  set net [$root_in getNet]
  if {$net ne $port_net} {
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend old [[[$net getFirstOutput] getInst] getName]
    }
    $root setDoNotTouch 0
    $root_in disconnect
    $root_in connect $port_net
  }

  # Gather the controller's and the phase register's clock pins on the root's net
  # A register behind a clock gate stays behind it, and the gate's own clock pin moves to the root instead.
  # Synthesis puts the state register's enable into such a gate, so taking the register past the gate would load
  # its next state on every edge.
  set count 0
  set gated 0
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp $control_sinks [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    incr count
    set gate [clock_gate_of $iterm]
    if {$gate ne "NULL"} {
      incr gated
      if {[lsearch -exact $gates $gate] < 0} {
        lappend gates $gate
      }
      continue
    }
    lappend old {*}[move_clock_pin $iterm $root_out]
  }
  if {!$count} {
    error "cts: no register on the capture controller's root"
  }
  foreach gate $gates {
    lappend old {*}[move_clock_pin [$gate findITerm CLK] $root_out]
  }
  set removed 0
  foreach name [lsort -unique $old] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $name ne $control_root} {
      incr removed [scan_remove_dead [list $inst]]
    }
  }
  $root setDoNotTouch 1
  puts [format "cts: capture controller root on the clock port with %d registers, %d of them behind %d clock gates, %d tree cells removed" \
    $count $gated [llength $gates] $removed]
}

# Return the clock gate that drives a clock pin through buffers, or NULL where the walk meets the capture
# controller's root or any other cell first
proc clock_gate_of {iterm} {
  global control_root
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {[$inst getName] eq $control_root || ![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Move a clock pin onto a net, and return the name of the cell that drove it before
proc move_clock_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return {}
  }
  set driver {}
  if {$old ne "NULL" && [$old getFirstOutput] ne "NULL"} {
    set driver [[[$old getFirstOutput] getInst] getName]
  }
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  return $driver
}

# Return the clock pins of the registers on the capture controller's root, and of those behind its clock gates
proc control_clock_pins {} {
  global control_root
  set nets [list [get_nets -of_objects [get_pins $control_root/Y]]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input && name == CLK"] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend pins $pin
      }
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input && name == A"] {
      set cell [get_cells -of_objects $pin]
      if {[string match clkbuf_* [get_full_name $cell]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $pins
}

# Delay the capture controller's root until its registers arrive at the core registers' mean, and return the count
# The buffers go in ahead of the root, each held like the top tree's delay buffers. The root's short chain of
# buffers from the port speeds up more from SS to FF than the core tree, with its gate and mux, does. Balanced at
# SS alone, the divider's phase register came 36 ps before the core mean at FF and set the skew over all
# registers at 102.6 ps there (garmisch_wbm-final-19). The chain therefore grows until the two corners' offsets
# from their means sum to no less than the tolerance below zero, which leaves the root a little late at SS and a
# little early at FF.
proc balance_control_root {target_ss target_ff} {
  global control_root feed_delay feed_tolerance
  set load [get_pins $control_root/A]
  set added 0
  for {set round 0} {$round < 40} {incr round} {
    set arrival_ss [lindex [arrival_spread [clock_arrivals [control_clock_pins] SS]] 2]
    set arrival_ff [lindex [arrival_spread [clock_arrivals [control_clock_pins] FF]] 2]
    if {($arrival_ss - $target_ss) + ($arrival_ff - $target_ff) >= -$feed_tolerance} {
      break
    }
    set owner [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
    $owner setDoNotTouch 0
    set inst [insert_buffer -buffer_cell $feed_delay -load_pins $load -buffer_name control_root_delay \
      -net_name control_root_delay]
    $owner setDoNotTouch 1
    if {[catch {get_full_name $inst} name]} {
      set name [$inst getName]
    }
    set_dont_touch [get_cells $name]
    set load [get_pins $name/A]
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: capture controller registers at %.1f ps against %.1f ps at SS, %.1f ps against %.1f ps at FF" \
    $arrival_ss $target_ss $arrival_ff $target_ff]
  return $added
}

# Drive the bank muxes straight from the core gate
# The tree builder takes the muxes' clock inputs for sinks and balanced them against the top's registers with
# nine BUFx4 (240 ps at SS) in front of every feed (garmisch_wbm-cts-8).
proc direct_bank_muxes {} {
  set block [ord::get_db_block]
  set gate_net [[[$block findInst u_clock_reset_test.u_core_gate.u_cell] findITerm GCLK] getNet]
  set old {}
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match {u_clock_reset_test.g_bank_mux*.u_cell} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set chain {}
      while {$net ne "NULL" && $net ne $gate_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
          break
        }
        lappend chain [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net eq $gate_net && [llength $chain]} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $gate_net
        $inst setDoNotTouch $held
        set old [concat $old $chain]
        incr moved
      }
    }
  }
  set removed 0
  foreach name [lsort -unique $old] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      incr removed [scan_remove_dead [list $inst]]
    }
  }
  if {$moved != 4} {
    error "cts: found $moved bank mux inputs behind the tree, expected 4"
  }
  puts "cts: $moved bank muxes on the core gate, $removed tree cells removed"
}

# Drive an output port from a net through a chain of buffers, along its y and then along the net driver's x
proc build_port_feed {port net} {
  global port_step port_clock_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set core [$block getCoreArea]
  set port_x [expr {min(max($port_x, double([$core xMin]) / $dbu + 1.0), double([$core xMax]) / $dbu - 1.0)}]
  lassign [inst_xy [[$net getFirstOutput] getInst]] source_x source_y
  set across [expr {abs($port_x - $source_x)}]
  set length [expr {$across + abs($port_y - $source_y)}]
  set stages [expr {max(1, int(ceil($length / $port_step)))}]
  # Rename the source net, and any other net that still carries the port's name, so that no netlist joins it to
  # the port
  # With the name kept, the sign-off's netlist made one net of the port and the AXI4-Lite clock root, with two
  # drivers and a loop through the chain (garmisch_wbm-signoff-1). Fed from the tree's buffer, the mux's own net
  # kept the name and made the same loop (garmisch_wbm-equiv-2).
  $net rename ${port}_source
  set named [$block findNet $port]
  if {$named ne "NULL"} {
    $named rename ${port}_root
  }
  set output [odb::dbNet_create $block ${port}_port]
  $bterm connect $output
  set direction [expr {$source_x < $port_x ? -1 : 1}]
  set step_y [expr {$source_y < $port_y ? -1 : 1}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $port_step + 1.0}]
    if {$along < $across} {
      set location [list [expr {$port_x + $direction * $along}] $port_y]
    } else {
      set location [list $source_x [expr {$port_y + $step_y * ($along - $across)}]]
    }
    set output [chain_buffer $port_clock_buffer ${port}_feed_$stage $location $output]
  }
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $output
  puts [format "cts: %s driven through %d buffers over %.0f um" $port $stages $length]
}


# Fail where a net carries a port's name but is not that port's net
# A netlist written from DEF joins such a net to the port (garmisch_wbm-equiv-2).
proc check_port_names {} {
  set block [ord::get_db_block]
  set faults 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      puts "check_port_names: net [$net getName] is not the net of port [$bterm getName]"
      incr faults
    }
  }
  if {$faults} {
    error "check_port_names: $faults nets carry the name of a port they are not on"
  }
  puts "check_port_names: every net named like a port is that port's net"
}
