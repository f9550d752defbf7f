# Scan insertion by database edits

# Return the net on a port, making one if the port has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net on an instance pin, making one if the pin is open
proc scan_pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return 1 if an instance name matches one of the patterns
proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every rising-edge flop for its scan twin with SE on the scan enable
# DFFHQNxN becomes SDFHxN of the same Vt. Both store the inverse of D and drive QN, so the function is unchanged.
# Instances that match an exclude pattern keep their cell.
proc scan_swap {scan_enable {exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $block $scan_enable]
  set swapped 0
  set kept 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && [scan_excluded [$inst getName] $exclude]} {
      incr kept
      continue
    }
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![regexp {^DFFHQNx\d_ASAP7_75t_} $master]} {
      if {![string match SDF* $master]} {
        lappend refused "[$inst getName] ($master)"
      }
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
      error "scan: no master SDFHx${drive}_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $refused]} {
    error "scan: [llength $refused] registers have no scan twin: [lrange $refused 0 9]"
  }
  puts "scan: $swapped flops swapped to scan flops, $kept registers left out"
  scan_open_gates $enable $exclude
  return $swapped
}

# Put the test enable of every inferred clock gate that clocks a scan flop on the scan enable
# Synthesis ties SE low, which would stop the flops behind a closed gate from shifting. The scan enable is
# held low outside shift, so the gate still follows its enable in the functional and capture modes. A gate over
# registers left out of the chains keeps SE low: opened, it let the capture controller's state registers load
# their ungated next state on every edge while scan_en was high.
proc scan_open_gates {enable exclude} {
  set ties {}
  set opened 0
  set closed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [scan_excluded [$inst getName] $exclude]} {
      continue
    }
    set scan_loads 0
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          incr scan_loads
        }
      }
    }
    if {!$scan_loads} {
      incr closed
      continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "scan: clock gate [$inst getName] has SE on [$net getName], which no tie cell drives"
      }
      lappend ties [$driver getInst]
      $se disconnect
    }
    $se connect $enable
    incr opened
  }
  set removed [scan_remove_dead [lsort -unique $ties]]
  puts "scan: $opened clock gates opened by the scan enable, $closed over no scan flop left tied low, $removed tie cells removed"
}

# Return the flops whose D input follows one of the named ports through buffers and inverters alone
proc scan_first_stages {ports} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Remove cells that drive nothing, starting from the given ones
proc scan_remove_dead {insts} {
  set removed 0
  while {[llength $insts]} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      $iterm disconnect
      if {[$iterm isOutputSignal] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      } elseif {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend insts [$driver getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

# Stitch the scan flops into chains by location and write the chain definitions
# The flops are taken in a serpentine over bands of the core and cut into equal runs, so each chain stays compact.
# Every SDFH stores the inverse of SI, so a chain inverts once per flop. With an out_gate master (a two-input
# AND), each chain end reaches its scan output through that gate and the scan enable, as the RTL's own
# scan outputs do.
proc scan_stitch {chains band_um scan_enable in_prefix out_prefix avoid_last chain_file {out_gate ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
      }
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key [$inst getName] $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }
  set firsts [scan_first_stages $avoid_last]
  set out [open $chain_file w]
  puts $out "# chain scan_in scan_out length inverting"
  set members {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stop [expr {($chain + 1) * $total / $chains}]
    set run [lmap item [lrange $flops $start [expr {$stop - 1}]] { lindex $item 3 }]
    set start $stop

    # Keep a synchronizer's first stage off the end of the chain
    if {[lindex $run end] in $firsts} {
      set run [concat [lrange $run 0 end-2] [list [lindex $run end] [lindex $run end-1]]]
    }
    if {[lindex $run end] in $firsts} {
      error "scan: chain $chain still ends on [[lindex $run end] getName]"
    }

    # Connect scan_in, the flops in order, then scan_out
    set previous [scan_port_net $block "$in_prefix\[$chain\]"]
    foreach inst $run {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [scan_pin_net $block $inst QN]
    }
    if {$out_gate ne ""} {
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $out_gate] "${out_prefix}_gate_$chain"]
      $gate setLocation {*}[[lindex $run end] getLocation]
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect [scan_port_net $block $scan_enable]
      set previous [odb::dbNet_create $block "${out_prefix}_gated_$chain"]
      [$gate findITerm Y] connect $previous
    }
    set port [$block findBTerm "$out_prefix\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      set name [$old getName]
      scan_remove_dead [lmap iterm [$old getITerms] { $iterm getInst }]
      set old [$block findNet $name]
      if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }

    set length [llength $run]
    puts $out "chain $chain $in_prefix\[$chain\] $out_prefix\[$chain\] $length [expr {$length % 2}]"
    lappend members $run
    puts "scan: chain $chain has $length flops"
  }
  puts $out "# chain position instance"
  set chain 0
  foreach run $members {
    set position 0
    foreach inst $run {
      puts $out "$chain [incr position] [$inst getName]"
    }
    incr chain
  }
  close $out
}
