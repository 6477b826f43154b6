# Clock gate balancing after the tree
# The tree builder balances the branches behind clock gates against the free register tree only coarsely: in the
# engine the gated registers were clocked up to 190 ps before the free ones, which made 8,600 hold misses on scan
# paths and cost the gates' enables the same time. Each gate's clock input gets a chain of buffers until its
# registers' mean arrival is within half a buffer of the free registers' mean arrival in the same clock.
# Run alone on the repaired tree database of engine pass 3 (4_cts.odb), it added 75 buffers and took hold WNS
# from -54 to -30 ps and setup WNS from -47.7 to -50.8 ps. In engine pass 4 it added 74 buffers at 61 gates, 32 of them
# less than 14 ps early, which the first buffer then made up to 27 ps late; since then a gate is left alone
# unless it is at least half a buffer early.

set balance_cell [expr { [info exists ::env(BALANCE_BUFFER)] ? $::env(BALANCE_BUFFER) : "BUFx4_ASAP7_75t_L" }]
set balance_limit 16
set balance_step [expr { [info exists ::env(BALANCE_STEP)] ? $::env(BALANCE_STEP) : 28.0 }]

# Registers and gates reached from a clock net through its buffers and inverters
proc ::balance_walk { net registers_var gates_var } {
  upvar 1 $registers_var registers
  upvar 1 $gates_var gates
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if { [string match ICG* $name] } {
        lappend gates $inst
      } elseif { [$master isSequential] } {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif { [string match BUF* $name] || [string match INV* $name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

proc ::balance_mean_arrival { pins } {
  set total 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      continue
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $total / $count }]
}

set block [ord::get_db_block]
estimate_parasitics -placement

# Free registers of each clock
set targets [dict create]
set gate_clock [dict create]
foreach clock_port {clk hclk tck} {
  set bterm [$block findBTerm $clock_port]
  if { $bterm eq "NULL" } {
    continue
  }
  set registers {}
  set gates {}
  ::balance_walk [$bterm getNet] registers gates
  set target [::balance_mean_arrival $registers]
  if { $target eq "" } {
    continue
  }
  dict set targets $clock_port $target
  foreach gate $gates {
    dict set gate_clock [$gate getName] $clock_port
  }
  puts "balance: $clock_port has [llength $registers] free registers at [format %.1f $target] ps and [llength $gates] gates"
}

# Buffers ahead of each early gate
set inserted 0
dict for {gate_name clock_port} $gate_clock {
  set gate [$block findInst $gate_name]
  set registers {}
  set nested {}
  set gclk [$gate findITerm GCLK]
  if { [$gclk getNet] eq "NULL" } {
    continue
  }
  ::balance_walk [$gclk getNet] registers nested
  set before [::balance_mean_arrival $registers]
  if { $before eq "" } {
    continue
  }
  set target [dict get $targets $clock_port]
  set mean $before
  # A buffer and its wire add about 28 ps in the engine's tree, so a gate less than half that early is left alone
  set step $balance_step
  set count 0
  while { $count < $balance_limit } {
    set early [expr { $target - $mean }]
    if { $early < $step / 2.0 } {
      break
    }
    set clock_pin [get_pins "[$gate getName]/CLK"]
    insert_buffer -buffer_cell $balance_cell -load_pins $clock_pin -buffer_name balance_gate -net_name balance_gate
    incr count
    set previous $mean
    set mean [::balance_mean_arrival $registers]
    set step [expr { $mean - $previous }]
    if { $step <= 0 } {
      break
    }
  }
  incr inserted $count
  if { $count > 0 } {
    puts "balance: $gate_name ([llength $registers] registers) [format %.1f $before] -> [format %.1f $mean] ps against [format %.1f $target], $count buffers"
  }
}
puts "balance: $inserted buffers ahead of clock gates"
