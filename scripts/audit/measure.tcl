# Audit measurement aid, not a check: stored paths and search times of the routed top

set out $::env(MEASURE_OUT)
file mkdir $out
set figures_file [open $out/figures.txt w]
set session_start [clock milliseconds]

# Record a figure in the log and the figures file
proc figure {args} {
  puts $::figures_file [join $args " "]
  flush $::figures_file
  puts "measure: [join $args " "]"
}

# Read the process's own memory (kB) and processor time (s), since the timer's count leaves out the Tcl heap
proc memory_kb {field} {
  set handle [open /proc/self/status]
  set text [read $handle]
  close $handle
  if {![regexp "$field:\\s+(\\d+)" $text -> value]} {
    error "measure: no $field in /proc/self/status"
  }
  return $value
}
proc processor_seconds {} {
  set handle [open /proc/self/stat]
  set text [read $handle]
  close $handle
  set fields [string range $text [expr {[string last ")" $text] + 2}] end]
  return [expr {([lindex $fields 11] + [lindex $fields 12]) / double($::ticks)}]
}
set ticks [exec getconf CLK_TCK]

# Record a step's end with the memory so far
proc step_done {name} {
  figure step $name [format %.1f [expr {([clock milliseconds] - $::session_start) / 1000.0}]] s \
    rss [memory_kb VmRSS] kB peak [memory_kb VmHWM] kB
}

# Read the corner's cells, the queue macros and the bank views, in the flow's order
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
step_done liberty

# Read the routed netlist and its extraction
read_verilog $::env(MEASURE_NETLIST)
if {![link_design garmisch_wbm]} {
  error "measure: the netlist does not link"
}
step_done link
read_spef $::env(MEASURE_SPEF)
step_done parasitics

# Read the mode's constraints on the built trees
set clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
step_done constraints

# Cut the arcs that an RTL change would remove
set cuts 0
if {$::env(MEASURE_CUTS) ne ""} {
  foreach file $::env(MEASURE_CUTS) {
    source $file
  }
  figure cuts $cuts
}

# Time the design once
sta::set_thread_count $::env(MEASURE_THREADS)
figure setup_wns_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure endpoints [sta::endpoint_count]
figure tags [sta::tag_count] tag_groups [sta::tag_group_count] clock_infos [sta::clk_info_count] paths [sta::path_count]
step_done timed

# Count the startpoints of a few endpoints with the timer's own fan-in search, to set beside the graph walk
set check_file [open $out/fanin_check.tsv w]
puts $check_file "endpoint\tstartpoints\tclock_pins\tports"
foreach pattern $::env(MEASURE_FANIN_ENDPOINTS) {
  set pin [get_pins $pattern]
  if {[llength $pin] != 1} {
    error "measure: $pattern names [llength $pin] pins, not one"
  }
  set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs timing]
  set clock_pins 0
  set ports 0
  foreach startpoint $starts {
    if {[sta::Pin_is_top_level_port $startpoint]} {
      incr ports
    } elseif {[sta::is_clock $startpoint]} {
      incr clock_pins
    }
  }
  puts $check_file "[get_full_name $pin]\t[llength $starts]\t$clock_pins\t$ports"
}
close $check_file

# Time the search from each sample port
# Each port is searched twice, and the second call is the one that counts: a call first drops the arrivals that
# the last call's filter left, so the first of a pair pays for the port before it.
set ports_file [open $::env(MEASURE_PORTS)]
set samples {}
foreach line [split [read $ports_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lappend samples $line
}
close $ports_file
set search_file [open $out/search.tsv w]
puts $search_file "threads\tinterface\tport\tdirection\tfirst_s\tsecond_s\tsecond_cpu_s\trss_kB"
foreach threads $::env(MEASURE_SEARCH_THREADS) {
  sta::set_thread_count $threads
  foreach sample $samples {
    lassign $sample interface name direction
    set port [get_ports $name]
    if {$port eq ""} {
      error "measure: no port $name"
    }
    if {$direction eq "from"} {
      set command [list report_checks -from $port -path_delay min_max -format end]
    } elseif {$direction eq "to"} {
      set command [list report_checks -to $port -path_delay min_max -format end]
    } elseif {$direction eq "through"} {
      set command [list report_checks -through $port -path_delay min_max -format end]
    } elseif {$direction eq "fanout"} {
      # Limit the search to the port's own endpoints, to see what the endpoints outside its fan-out cost
      set ends [get_fanout -from $port -flat -endpoints_only]
      set command [list report_checks -from $port -to $ends -path_delay min_max -format end]
    } else {
      error "measure: direction $direction of $name is not from, to, through or fanout"
    }
    set times {}
    foreach call {1 2} {
      set wall [clock microseconds]
      set processor [processor_seconds]
      with_output_to_variable report $command
      lappend times [expr {([clock microseconds] - $wall) / 1e6}] [expr {[processor_seconds] - $processor}]
    }
    lassign $times first first_cpu second second_cpu
    puts $search_file "$threads\t$interface\t$name\t$direction\t[format %.3f $first]\t[format %.3f $second]\t[format %.2f $second_cpu]\t[memory_kb VmRSS]"
    flush $search_file
    puts "measure: search $threads threads $name [format %.3f $second] s"
  }
}
close $search_file
sta::set_thread_count $::env(MEASURE_THREADS)
step_done searched

# Write every tag group with its tags
sta::redirect_file_begin $out/tag_groups.txt
sta::report_tag_groups
sta::redirect_file_end
step_done tag_groups

# Write the graph: each vertex with its tag group, each edge with its role and what disables it
# Every object that the timer hands to Tcl becomes a command of its own, so each is renamed away after use.
set graph [open $out/graph.tsv w]
set ids [dict create]
set count 0
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set vertex [$vertices next]
  dict set ids $vertex $count
  set pin [$vertex pin]
  set name [get_full_name $pin]
  if {[$vertex is_bidirect_driver]} {
    append name " driver"
  }
  puts $graph "V\t$count\t$name\t[get_property $pin direction]\t[$vertex tag_group_index]"
  rename $pin {}
  rename $vertex {}
  incr count
}
$vertices finish
figure vertices $count
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set vertex [$vertices next]
  set from [dict get $ids $vertex]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set flags [expr {[$edge is_disabled_constant] ? "C" : ""}][expr {[$edge is_disabled_loop] ? "L" : ""}][expr {[$edge is_disabled_constraint] ? "D" : ""}]
    set to [$edge to]
    puts $graph "E\t$from\t[dict get $ids $to]\t[$edge role]\t$flags"
    if {$to ne $vertex} {
      rename $to {}
    }
    rename $edge {}
  }
  $edges finish
  rename $vertex {}
}
$vertices finish
close $graph
set endpoints_file [open $out/endpoints.txt w]
foreach pin [sta::endpoints] {
  puts $endpoints_file [get_full_name $pin]
}
close $endpoints_file
step_done graph
close $figures_file
