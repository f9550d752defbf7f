# Garmisch-WBM top clock tree

source flow/garmisch_wbm/late.tcl
read_top_corners
read_db $build/placed.odb
read_sdc $flow_sdc
set_max_transition $flow_max_slew [current_design]
set_platform_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $route_layers -clock $clock_layers

# Price clock wires on M5
# The platform's estimate for clock wires assumes far more resistance than the upper layers have, which would
# over-buffer the long bank feeds.
set_wire_rc -clock -layer M5

# Give the stages that every core clock path shares fast cells
# The core gate and the clock muxes are RVT cells of the least drive in the RTL, and took 96 ps at SS ahead of
# every tree (garmisch_wbm-timing-5). The far bank's registers came to 608 ps, over the 600 ps limit.
set block [ord::get_db_block]
foreach {pattern master} $fast_clock_cells {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "cts: [$inst getName] cannot take $master"
      }
      $inst setDoNotTouch $held
      incr found
    }
  }
  if {!$found} {
    error "cts: no cell matches $pattern"
  }
  puts "cts: $found cells of $pattern as $master"
}
fast_divider

# Take the bank clock pins and the forwarded clock off the tree
# The builder would balance the whole top against the banks' clock pins, which it reaches last, and would
# leave the forwarded clock's port on the root net of the AXI4-Lite tree with a slew of over 1 ns.
set block [ord::get_db_block]
set bank_nets {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set iterm [[$block findInst $bank] findITerm clk]
  dict set bank_nets $bank [$iterm getNet]
  $iterm disconnect
}
set forwarded [$block findBTerm axi_clk_out]
$forwarded disconnect

# Build the trees with the layout tool's settings
source $::env(CLOCK_SETTINGS)

# Rebuild the raw core clock ahead of the core gate, the capture controller's root beside it and the divider's feed
rebuild_raw_clock
rebuild_control_clock
build_divider_feed
direct_bank_muxes
rebuild_axi_tree

# Drive the forwarded clock's port through buffers of its own, from the AXI4-Lite tree's buffer
# Taken from the mux, the port's feed added 35 um of wire to the mux's load.
build_port_feed axi_clk_out [$block findNet axi_tree]

# Reconnect the banks and buffer their feeds
set feed_firsts {}
dict for {bank net} $bank_nets {
  [[$block findInst $bank] findITerm clk] connect $net
  dict set feed_firsts $bank [build_feed $bank]
}

# Take the port budgets from the built tree
# The SDC places the outside clock at the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_max_transition $flow_max_slew [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Compare the top's registers with the latest bank
set inside [bank_insertion [lindex [lsearch -all -inline $::env(TOP_SLOW_MACROS) *merge_bank*] 0]]
set core_mean [lindex [arrival_spread [clock_arrivals [register_clock_pins core_clk] SS]] 2]
set latest [lindex [arrival_spread [feed_arrivals $feed_firsts]] 3]
puts [format "cts: core registers at %.1f ps, bank tree %.1f ps, latest bank pin %.1f ps" $core_mean $inside $latest]

# Hold the top's tree back to the latest bank
# The far bank's feed is the longest clock path of the die. Where even that bank's registers would come after
# the top's, the core clock's input to the top's mux takes delay buffers, so that both levels stay balanced.
# The shift clock's input is left as it is, and with it the stagger.
set load [get_pins u_clock_reset_test.u_top_mux.u_cell/A1]
set top_delays 0
while {$core_mean - $inside < $latest - $feed_tolerance && $top_delays < 10} {
  set load [delay_top_tree $load]
  estimate_parasitics -placement
  set core_mean [lindex [arrival_spread [clock_arrivals [register_clock_pins core_clk] SS]] 2]
  incr top_delays
}
puts [format "cts: %d delay buffers ahead of the top's tree, core registers at %.1f ps" $top_delays $core_mean]

# Bring the capture controller's registers to the same arrival, at SS and FF together
# The controller reads the divider's phase from a register on its own root, so it may arrive with the rest.
set core_mean_ff [lindex [arrival_spread [clock_arrivals [register_clock_pins core_clk] FF]] 2]
puts "cts: [balance_control_root $core_mean $core_mean_ff] delay buffers ahead of the capture controller's root"

# Delay the nearer feeds to the arrival that the top's registers have, less the bank's own tree
set target [expr {$core_mean - $inside}]
puts [format "cts: feed target %.1f ps" $target]
set_wire_rc -clock -resistance $feed_resistance -capacitance $feed_capacitance
puts "cts: [balance_feeds $feed_firsts $target] delay buffers on the feeds"
set_wire_rc -clock -layer M5

# Give the bank feeds and the divider's feed double width and spacing on the upper layers
set feed_nets [feed_nets]
create_ndr -name $feed_rule -width *2 -spacing *2
foreach net $feed_nets {
  assign_ndr -ndr $feed_rule -net $net
}
source $::env(FEED_SETTINGS)

# Bring the divider's flop early into the same window
# The divider's feed is balanced on its rule and layers. Priced so, its flop came 7 ps before its routed arrival,
# and priced as a plain clock wire, 40 ps after it (garmisch_wbm-route-13).
puts "cts: [balance_divider [expr {$core_mean - $divider_lead}]] delay buffers on the divider's feed"

# Hold the feeds, with the divider's delay buffers
set feed_nets [feed_nets]
foreach net $feed_nets {
  if {[[$block findNet $net] getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr $feed_rule -net $net
  }
}
source $::env(FEED_SETTINGS)
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets $feed_nets] -filter "direction == output"]]
set_dont_touch [get_nets $feed_nets]
puts "cts: [llength $feed_nets] feed nets on $feed_layers"

# Re-read the budgets after the feeds are balanced
read_sdc $flow_sdc
set_max_transition $flow_max_slew [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $build/reports/cts_built.clocks.rpt
report_top cts_built

# Repair setup, then hold at both corners
if {[info exists ::env(REPAIR_SETTINGS)] && [file exists $::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_groups $build/reports/cts.clocks.rpt
report_top cts
check_port_names
write_db $build/cts.odb
write_def $build/cts.def
