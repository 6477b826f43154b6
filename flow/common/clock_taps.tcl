# Clock gates and SRAMs onto the register tree
# The tree builder hangs every clock gate and SRAM on its macro tree, next to the lanes, so a gated register and a
# free one share only the clock port and its first buffers. In engine pass 5 that left about 650 ps of clock path
# outside the common part, and the 5% derate then cost up to 65 ps on each of 5,200 hold checks between them at FF.
# Each gate is moved to the register tree net whose driver is clocked its branch's latency ahead of the free
# registers, and each SRAM to a leaf net near its clock pin, so that both share most of the register tree's path.
# balance_gates.tcl then makes up what is left.

set tap_radius 60.0
set tap_slack 3.0
set tap_fanout_limit 12
# A tap buffer drives the wire from the tree net to its gate. BUFx4 gave 100 ps of slew at the AXI write entry
# gates over 21 fF, which raised the gates' setup time to 85 ps and made them the worst setup paths (engine-pass-9).
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_delay 30.0

# Nets, registers, gates and SRAMs reached from a clock net through buffers and inverters
proc ::tap_walk { net nets_var sinks_var } {
  upvar 1 $nets_var nets
  upvar 1 $sinks_var sinks
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if { [string match BUF* $name] || [string match INV* $name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
}

proc ::tap_arrival { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
    return ""
  }
  return $arrival
}

proc ::tap_mean { pin_names } {
  set total 0.0
  set count 0
  foreach name $pin_names {
    set arrival [::tap_arrival $name]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $total / $count }]
}

proc ::tap_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins behind a gate, through nested gates
proc ::tap_gate_registers { gate } {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set nets {}
    set sinks {}
    ::tap_walk $net nets sinks
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set gclk [[$inst findITerm GCLK] getNet]
        if { $gclk ne "NULL" } {
          lappend pending $gclk
        }
      } elseif { [[$inst getMaster] isSequential] } {
        lappend registers [::tap_pin_name $iterm]
      }
    }
  }
  return $registers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set moved 0
set taps {}
foreach clock_port {clk hclk tck} {
  set bterm [$block findBTerm $clock_port]
  if { $bterm eq "NULL" } {
    continue
  }

  # Register tree nets, and the gates and SRAMs on the rest
  set nets {}
  set sinks {}
  ::tap_walk [$bterm getNet] nets sinks
  # The register tree's nets and the trunk above them up to the port
  set register_nets {}
  set seen [dict create]
  foreach net $nets {
    if { ![string match "*${clock_port}_regs" [$net getName]] } {
      continue
    }
    while { $net ne "NULL" && ![dict exists $seen [$net getName]] } {
      dict set seen [$net getName] 1
      lappend register_nets $net
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set net "NULL"
      foreach input [[$driver getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          set net [$input getNet]
        }
      }
    }
  }
  set registers {}
  set movers {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set on_register_tree [string match "*${clock_port}_regs" [[$iterm getNet] getName]]
    set gate_or_memory [expr { [string match ICG* [$master getName]] || [string match fakeram* [$master getName]] }]
    if { $gate_or_memory } {
      if { !$on_register_tree } {
        lappend movers $iterm
      }
    } elseif { [$master isSequential] && ![$master isBlock] && $on_register_tree } {
      lappend registers [::tap_pin_name $iterm]
    }
  }
  if { [llength $register_nets] == 0 || [llength $movers] == 0 } {
    continue
  }
  set free_mean [::tap_mean $registers]
  puts "taps: $clock_port has [llength $registers] free registers at [format %.1f $free_mean] ps,\
    [llength $register_nets] register tree nets and [llength $movers] gates and SRAMs elsewhere"

  # Driver arrival and place of each register tree net
  set candidates {}
  foreach net $register_nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set arrival [::tap_arrival [::tap_pin_name $driver]]
    if { $arrival eq "" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $arrival [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  set fanout [dict create]

  foreach iterm $movers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      set behind [::tap_gate_registers $inst]
      set latency [expr { [::tap_mean $behind] - [::tap_arrival [::tap_pin_name $iterm]] }]
    } else {
      set latency 0.0
    }
    set target [expr { $free_mean - $latency - $tap_slack - $tap_delay }]
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]

    # Latest net clocked before the target within reach, widening the reach until one is found
    set best ""
    set radius $tap_radius
    while { $best eq "" && $radius < 1000 } {
      set best_arrival -1e9
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
        if { $distance > $radius || $arrival > $target || $arrival <= $best_arrival } {
          continue
        }
        if { [dict exists $fanout [$net getName]] && [dict get $fanout [$net getName]] >= $tap_fanout_limit } {
          continue
        }
        set best $net
        set best_arrival $arrival
      }
      set radius [expr { $radius * 2 }]
    }
    if { $best eq "" } {
      puts "taps: no register tree net ahead of [::tap_pin_name $iterm] (target [format %.1f $target] ps), left in place"
      continue
    }
    dict incr fanout [$best getName]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    lappend taps [list [::tap_pin_name $iterm] [[$best getFirstOutput] getInst]]
    incr moved
    puts "taps: [::tap_pin_name $iterm] from [$old getName] to [$best getName] at [format %.1f $best_arrival] ps\
      (branch [format %.1f $latency] ps, target [format %.1f $target] ps)"
  }
}

# Buffers left without loads
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { !([string match BUF* $name] || [string match INV* $name]) } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "" || $output eq "NULL" } {
      continue
    }
    if { [$output getSigType] ne "CLOCK" } {
      continue
    }
    if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
estimate_parasitics -placement

# A buffer beside the net's driver takes each moved pin, so that the tree's upper nets carry no long wires
foreach tap $taps {
  lassign $tap pin_name driver
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -buffer_name clock_tap -net_name clock_tap
}
puts "taps: $moved gates and SRAMs moved to the register tree, $removed idle clock buffers removed"
estimate_parasitics -placement
