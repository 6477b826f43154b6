# Bank channel clock
# The tree builder stands its middle levels east of the SRAMs and reaches the leaves in the bank channels across
# the macros, on nets of up to 95 um with ten leaf buffers (548 ps of slew in lane-routed-5). Every clock sink in
# a channel is therefore taken off the built tree and fed from a buffer at the channel's open north end, which
# hangs on the tree net north of the SRAMs whose arrival keeps the channel's registers level with the rest.

set leaf_fanout 24
set leaf_span 10.0
set branch_fanout 4
set mouth_offset 1.5
set attach_radius 60.0
set delay_estimate 25.0
set clock_buffer BUFx24_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]

proc ::bank_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc ::bank_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [::bank_um $x] [::bank_um $y]]
}

proc ::bank_is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name] }]
}

proc ::bank_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::bank_arrival { iterm } {
  set pin [get_pins -quiet [::bank_pin_name $iterm]]
  if { $pin eq "" } {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
    return ""
  }
  return $arrival
}

# Nets and sinks of one clock root, through buffers and inverters, stopping at clock gates
proc ::bank_walk { net nets_var sinks_var } {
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
      if { [::bank_is_buffer $inst] } {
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

proc ::bank_buffer { master name x y input output } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $inst
}

proc ::bank_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc ::bank_mean { values } {
  if { [llength $values] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Channels between facing SRAMs
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend srams [list [::bank_um [$box xMin]] [::bank_um [$box yMin]] [::bank_um [$box xMax]] [::bank_um [$box yMax]]]
  }
}
set srams [lsort -real -index 0 $srams]
set channels {}
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  lassign $left left_x0 left_y0 left_x1 left_y1
  lassign $right right_x0 right_y0 right_x1 right_y1
  if { $right_x0 - $left_x1 > 1.0 } {
    lappend channels [list $left_x1 [expr { max($left_y0, $right_y0) }] $right_x0 [expr { min($left_y1, $right_y1) }]]
  }
}
if { [llength $channels] == 0 } {
  utl::error FLW 10 "bank clock: no channel between the SRAMs"
}
set sram_top [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 3 }]]

# Clock roots: the port and every clock gate behind it
estimate_parasitics -placement
set roots [list [[$block findBTerm clk] getNet]]
set groups [dict create]
set root_mean [dict create]
set root_candidates [dict create]
set moved 0
for { set index 0 } { $index < [llength $roots] } { incr index } {
  set root [lindex $roots $index]
  set nets {}
  set sinks {}
  ::bank_walk $root nets sinks

  set outside {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
    lassign [::bank_xy $iterm] x y
    set found -1
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if { $x > $x0 - 0.1 && $x < $x1 + 0.1 && $y < $y1 } {
        set found [lsearch -exact $channels $channel]
      }
    }
    if { $found >= 0 } {
      dict lappend groups [list $index $found] $iterm
    } elseif { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      set arrival [::bank_arrival $iterm]
      if { $arrival ne "" } {
        lappend outside $arrival
      }
    }
  }

  dict set root_mean $index [::bank_mean $outside]

  # Nets north of the SRAMs that a channel's buffer can hang on, with their arrivals on the built tree
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set bterm [lindex [$net getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found x y
      lappend candidates [list [$net getName] 0.0 [::bank_um $x] [::bank_um $y]]
      continue
    }
    lassign [::bank_xy $driver] x y
    set arrival [::bank_arrival $driver]
    if { $arrival ne "" && ($y > $sram_top + 0.5 || $net eq $root) } {
      lappend candidates [list [$net getName] $arrival $x $y]
    }
  }
  dict set root_candidates $index $candidates
}

# Local trees: mouth buffer, branch buffers and leaf buffers down the channel
set serial 0
set mouths {}
dict for {key iterms} $groups {
  lassign $key index channel_index
  lassign [lindex $channels $channel_index] x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2.0 }]
  set root [lindex $roots $index]
  set iterms [lsort -command {apply {{a b} {
    expr { [lindex [::bank_xy $a] 1] < [lindex [::bank_xy $b] 1] ? 1 : -1 } }}} $iterms]

  # Sinks in clusters along the channel, north first. Each SRAM's clock pin (25 fF) has a leaf of its own: two
  # of them on one leaf with 22 registers gave 68 ps of clock slew at TT (lane-routed-7).
  set leaves {}
  set leaf {}
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend leaves [list $iterm]
      continue
    }
    set y [lindex [::bank_xy $iterm] 1]
    if { [llength $leaf] == $leaf_fanout || ([llength $leaf] > 0 && $leaf_top - $y > $leaf_span) } {
      lappend leaves $leaf
      set leaf {}
    }
    if { [llength $leaf] == 0 } {
      set leaf_top $y
    }
    lappend leaf $iterm
  }
  if { [llength $leaf] > 0 } {
    lappend leaves $leaf
  }
  set mouth_net [::bank_net "bank_clock_${serial}_mouth"]
  set mouth [::bank_buffer $buffer_master "bank_clock_${serial}_mouth" $x [expr { $y1 + $mouth_offset }] $root $mouth_net]
  set leaf_count 0

  # A few sinks hang on the mouth alone
  if { [llength $iterms] <= $leaf_fanout } {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $mouth_net
      incr moved
    }
    lappend mouths [list $mouth $index $iterms]
    puts "bank clock: [llength $iterms] sinks of [$root getName] in channel $channel_index on the mouth buffer"
    incr serial
    continue
  }
  for { set branch_start 0 } { $branch_start < [llength $leaves] } { incr branch_start $branch_fanout } {
    set branch_leaves [lrange $leaves $branch_start [expr { $branch_start + $branch_fanout - 1 }]]
    set ys {}
    foreach leaf $branch_leaves {
      foreach iterm $leaf {
        lappend ys [lindex [::bank_xy $iterm] 1]
      }
    }
    set branch_net [::bank_net "bank_clock_${serial}_branch_$branch_start"]
    ::bank_buffer $buffer_master "bank_clock_${serial}_branch_$branch_start" $x [::bank_mean $ys] $mouth_net $branch_net
    foreach leaf $branch_leaves {
      set ys {}
      foreach iterm $leaf {
        lappend ys [lindex [::bank_xy $iterm] 1]
      }
      set leaf_net [::bank_net "bank_clock_${serial}_leaf_$leaf_count"]
      ::bank_buffer $buffer_master "bank_clock_${serial}_leaf_$leaf_count" $x [::bank_mean $ys] $branch_net $leaf_net
      foreach iterm $leaf {
        $iterm disconnect
        $iterm connect $leaf_net
        incr moved
      }
      incr leaf_count
    }
  }
  lappend mouths [list $mouth $index $iterms]
  puts "bank clock: [llength $iterms] sinks of [$root getName] in channel $channel_index on $leaf_count leaves"
  incr serial
}

# Buffers left without loads, with the tree builder's dummy loads on their nets
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![::bank_is_buffer $inst] || [string match clkload* [$inst getName]] } {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]] > 0 } {
      continue
    }
    set loads {}
    set dummies {}
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [string match clkload* [[$iterm getInst] getName]] } {
        lappend dummies [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}

# Buffers of the built tree that still stand in a channel go beside their loads, and north of the SRAMs if those
# loads lie across the SRAM block
set block_x0 [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 0 }]]
set block_x1 [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 2 }]]
set relocated 0
foreach inst [$block getInsts] {
  if { ![::bank_is_buffer $inst] || [string match bank_clock_* [$inst getName]] || [string match clkload* [$inst getName]] } {
    continue
  }
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
    continue
  }
  lassign [$inst getLocation] x y
  set x [::bank_um $x]
  set y [::bank_um $y]
  set inside 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if { $x > $x0 - 1.0 && $x < $x1 + 1.0 && $y < $y1 } {
      set inside 1
    }
  }
  if { !$inside } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]] } {
      lassign [::bank_xy $iterm] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
  }
  set x [::bank_mean $xs]
  set y [::bank_mean $ys]
  if { $x > $block_x0 && $x < $block_x1 } {
    set y [expr { max($y, $sram_top + $mouth_offset) }]
  }
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  incr relocated
}
puts "bank clock: $relocated tree buffers moved out of the channels"

# The tree builder's dummy loads in a channel go beside their driver, or their wire crosses the SRAMs
set dummies 0
foreach inst [$block getInsts] {
  if { ![string match clkload* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set inside 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if { [::bank_um $x] > $x0 - 1.0 && [::bank_um $x] < $x1 + 1.0 && [::bank_um $y] < $y1 } {
      set inside 1
    }
  }
  set input "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    }
  }
  if { !$inside || $input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL" } {
    continue
  }
  $inst setLocation {*}[[[[$input getNet] getFirstOutput] getInst] getLocation]
  incr dummies
}
puts "bank clock: $dummies dummy loads moved out of the channels"
global_connect
estimate_parasitics -placement


# Each mouth hangs on the latest net north of the SRAMs that is clocked ahead of the channel's share, and a chain of
# buffers ahead of the mouth makes up the rest, so that the channel's registers stay level with the root's others.
# The local tree's delay is read once the mouth hangs on the tree, since the first reading has the root's slew in it.
proc ::bank_sink_mean { iterms } {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [::bank_arrival $iterm]
    if { [[[$iterm getInst] getMaster] isSequential] && $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  return [::bank_mean $arrivals]
}

proc ::bank_chain { mouth source count master } {
  set block [ord::get_db_block]
  set input [$mouth findITerm A]
  foreach inst [$block getInsts] {
    if { [string match "[$mouth getName]_delay_*" [$inst getName]] } {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  $input disconnect
  lassign [$mouth getLocation] x y
  set net $source
  for { set stage 0 } { $stage < $count } { incr stage } {
    set output [::bank_net "[$mouth getName]_delay_$stage"]
    ::bank_buffer $master "[$mouth getName]_delay_$stage" [::bank_um $x] [::bank_um $y] $net $output
    set net $output
  }
  $input connect $net
}

set attached {}
foreach pass {1 2} {
  set attached {}
  foreach mouth_entry $mouths {
    lassign $mouth_entry mouth index iterms
    set input [$mouth findITerm A]
    set target [dict get $root_mean $index]
    if { $target eq "" } {
      continue
    }
    set local [expr { [::bank_sink_mean $iterms] - [::bank_arrival $input] }]
    lassign [::bank_xy $input] x y
    set best ""
    set radius $attach_radius
    while { $best eq "" && $radius < 1000 } {
      set best_arrival -1e9
      foreach candidate [dict get $root_candidates $index] {
        lassign $candidate name arrival net_x net_y
        set net [$block findNet $name]
        if { $net eq "NULL" } {
          continue
        }
        set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
        if { $distance > $radius || $arrival + $local > $target || $arrival <= $best_arrival } {
          continue
        }
        set best $net
        set best_arrival $arrival
      }
      set radius [expr { $radius * 2 }]
    }
    if { $best eq "" } {
      set best [lindex $roots $index]
      set best_arrival 0.0
    }
    $input disconnect
    $input connect $best
    lappend attached [list $mouth $best $target $iterms $local]
  }
  estimate_parasitics -placement
}

# A clock gate's weak output drives only a buffer beside the gate, which takes the wire to the mouth
set tapped {}
foreach entry $attached {
  lassign $entry mouth best target iterms local
  set driver [$best getFirstOutput]
  if { $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    lassign [[$driver getInst] getLocation] x y
    set tap_net [::bank_net "[$mouth getName]_tap"]
    ::bank_buffer $buffer_master "[$mouth getName]_tap" [::bank_um $x] [::bank_um $y] $best $tap_net
    [$mouth findITerm A] disconnect
    [$mouth findITerm A] connect $tap_net
    set best $tap_net
  }
  lappend tapped [list $mouth $best $target $iterms $local]
}
estimate_parasitics -placement

# Delay chains for what the tree nets leave early, sized once and then corrected from their measured step
set chains {}
foreach entry $tapped {
  lassign $entry mouth best target iterms local
  set early [expr { $target - [::bank_sink_mean $iterms] }]
  set count [expr { max(0, round($early / $delay_estimate)) }]
  ::bank_chain $mouth $best $count $buffer_master
  lappend chains [list {*}$entry $count [expr { $target - $early }]]
}
estimate_parasitics -placement
foreach entry $chains {
  lassign $entry mouth best target iterms local count before
  set after [::bank_sink_mean $iterms]
  if { $count > 0 && $after - $before > 1.0 } {
    set step [expr { ($after - $before) / double($count) }]
    set count [expr { max(0, $count + round(($target - $after) / $step)) }]
    ::bank_chain $mouth $best $count $buffer_master
  }
  puts "bank clock: [$mouth getName] on [$best getName] with $count delay buffers, local tree [format %.1f $local] ps"
}
estimate_parasitics -placement

# Channel sinks against the rest, and clock nets that still cross a macro
foreach mouth_entry $mouths {
  lassign $mouth_entry mouth index iterms
  set arrivals {}
  foreach iterm $iterms {
    set arrival [::bank_arrival $iterm]
    if { [[[$iterm getInst] getMaster] isSequential] && $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  puts "bank clock: [$mouth getName] sinks at [format %.1f [::bank_mean $arrivals]] ps\
    ([format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]]),\
    registers elsewhere at [format %.1f [dict get $root_mean $index]] ps"
}
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [::bank_xy $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [::bank_xy $iterm] x y
    foreach sram $srams {
      lassign $sram sram_x0 sram_y0 sram_x1 sram_y1
      if { min($x, $driver_x) < $sram_x0 && max($x, $driver_x) > $sram_x1 && max($y, $driver_y) < $sram_y1 - 0.5 } {
        puts "bank clock: [$net getName] crosses the SRAM at x = [format %.2f $sram_x0] to [::bank_pin_name $iterm]"
        incr crossing
      }
    }
  }
}
puts "bank clock: $moved sinks moved, $removed idle buffers removed, $crossing clock connections across an SRAM"
