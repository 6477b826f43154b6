# Clock nets that reach far from their driver, a step on the tree stage's database (4_cts.odb)
# engine-pass-13's sign-off read clock slew over the 60 ps limit (TT) on 55 pins, all at the far end of long clock
# wires that the tree builder and the later steps left: leaves behind the landing clock gates whose registers run
# 155 um along the spine, a fourth-level hclk net with six registers 146 um from its driver, and the clock taps
# (clock_taps.tcl), whose buffer stands beside the tree net's driver and drives up to 100 um of wire to its gate.
# Each clock net's loads farther than spread_reach from its driver are gathered into groups of at most
# spread_diameter, and each group gets a buffer at its centre; where that buffer is still far from the driver, more
# buffers stand along the way, at most spread_hop apart. The loads near the driver stay where they are, and so do
# the tree's own buffers, so that its levels keep their balance.
# It runs in a session of its own after the tree stage, and global route's repair sees its buffers: in the tree
# stage's session, buffers added by insert_buffer or in the database were timed at 0 ps (run alone on
# engine-pass-13's 4_cts.odb, phase_word[9] kept its 169 ps of clock slew there, and read again the database had no
# clock pin over 60 ps on the placement estimate), and sta::network_changed, which mends that, crashed the stage
# (signal 11 in Graph::pinVertices) or stopped its later read_sdc (engine-pass-14's first tree stages).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::spread_cell BUFx12f_ASAP7_75t_L
set ::spread_reach 40.0
set ::spread_diameter 30.0
set ::spread_hop 60.0

proc ::spread_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# Clock nets reached from the clock ports through buffers, inverters and clock gates
proc ::spread_nets {} {
  set block [ord::get_db_block]
  set result {}
  set seen [dict create]
  set pending {}
  foreach port {clk hclk tck} {
    set bterm [$block findBTerm $port]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend pending [$bterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend result $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name] } {
        set outputs [list]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend outputs $output
          }
        }
      } elseif { [string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK" } {
        set outputs [list [$inst findITerm GCLK]]
      } else {
        continue
      }
      foreach output $outputs {
        if { [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $result
}

# A buffer at x, y (um) between net and the loads
proc ::spread_buffer { net loads x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clock_spread_$::spread_buffers
  incr ::spread_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::spread_cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc ::spread_net { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return 0
  }
  lassign [::spread_xy $driver] driver_x driver_y
  # Far loads, farthest first
  set far {}
  set sinks {}
  set trunk 0
  set xs [list $driver_x]
  set ys [list $driver_y]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    # Only the tree's sinks: its own buffers stay, so that its levels keep their balance
    set name [[[$iterm getInst] getMaster] getName]
    lassign [::spread_xy $iterm] x y
    lappend xs $x
    lappend ys $y
    if { [string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name] } {
      set trunk 1
      continue
    }
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    lappend sinks [list $iterm $x $y $distance]
    if { $distance > $::spread_reach } {
      lappend far [list $iterm $x $y $distance]
    }
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  # A sink on a net that also feeds the tree's next level hangs on that level's whole wire: it gets a buffer of its
  # own wherever it stands, once the net spans more than spread_reach
  if { $trunk && $span > $::spread_reach } {
    set far $sinks
  }
  set far [lsort -real -decreasing -index 3 $far]
  set groups 0
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $::spread_diameter } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry iterm x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    # The group's buffer, then buffers back towards the driver while the wire is longer than a hop
    set loads {}
    foreach entry $group {
      lappend loads [lindex $entry 0]
    }
    while { 1 } {
      set buffer [::spread_buffer $net $loads $x $y]
      set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
      if { $distance <= $::spread_hop } {
        break
      }
      set step [expr { $::spread_hop / $distance }]
      set x [expr { $x + ($driver_x - $x) * $step }]
      set y [expr { $y + ($driver_y - $y) * $step }]
      set loads [list [$buffer findITerm A]]
    }
    incr groups
  }
  return $groups
}

set ::spread_buffers 0
set ::spread_groups 0
set ::spread_count 0
foreach net [::spread_nets] {
  set groups [::spread_net $net]
  if { $groups > 0 } {
    incr ::spread_count
    incr ::spread_groups $groups
  }
}
puts "clock spread: $::spread_groups groups of far loads on $::spread_count clock nets, $::spread_buffers buffers"
global_connect
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
