# Scan chain stitch in placement order, run after global placement once the pins are placed

source [file join [file dirname [info script]] scan_clock.tcl]

# Path through points
# Nearest neighbour from the start, then 2-opt with both ends held. Points are {name x y}; the result is the
# list of names in chain order.
proc scan_distance {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc scan_path {start end points} {
  set count [llength $points]
  if {$count <= 1} {
    return [lmap point $points {lindex $point 0}]
  }

  set order {}
  lassign $start x y
  set left $points
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $left {
      set distance [scan_distance $x $y [lindex $point 1] [lindex $point 2]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $left $best]
    lappend order $point
    set left [lreplace $left $best $best]
    lassign [lrange $point 1 2] x y
  }

  set path [concat [list [list start {*}$start]] $order [list [list end {*}$end]]]
  set xs [lmap point $path {lindex $point 1}]
  set ys [lmap point $path {lindex $point 2}]
  set last [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 1} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [scan_distance $ax $ay $bx $by]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set path [lreplace $path $i+1 $j {*}[lreverse [lrange $path $i+1 $j]]]
          set xs [lreplace $xs $i+1 $j {*}[lreverse [lrange $xs $i+1 $j]]]
          set ys [lreplace $ys $i+1 $j {*}[lreverse [lrange $ys $i+1 $j]]]
          set bx [lindex $xs $i+1]
          set by [lindex $ys $i+1]
          set ab [scan_distance $ax $ay $bx $by]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap point [lrange $path 1 end-1] {lindex $point 0}]
}

# Split of the flops between chains
# Flops {name x y} and chains {chain x y size} are cut together, along the longer side of the flops' box or
# always across y, so that each chain gets a compact group of exactly its size next to its own anchor.
proc scan_split {flops chains across} {
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0 0] [lmap flop $flops {lindex $flop 0}]]
  }
  set axis 2
  if {$across ne "y" && [llength $flops] > 0} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > $height} {
      set axis 1
    }
  }
  set chains [lsort -integer -index $axis $chains]
  set half [expr {[llength $chains] / 2}]
  set low [lrange $chains 0 $half-1]
  set high [lrange $chains $half end]
  set count 0
  foreach chain $low {
    incr count [lindex $chain 3]
  }
  set flops [lsort -integer -index $axis $flops]
  concat [scan_split [lrange $flops 0 $count-1] $low $across] [scan_split [lrange $flops $count end] $high $across]
}

# Loads behind a net
# Buffers are walked through; each load is returned with the buffers passed on the way.
proc scan_loads {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

# An unstitched SI holds its own QN, possibly behind buffers that timing-driven placement put on the QN net
proc scan_own_output {inst} {
  set net [[$inst findITerm SI] getNet]
  set own [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $own} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Buffers left with no load once an SI leaves their net
proc scan_drop_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    odb::dbNet_destroy [$driver getNet]
    odb::dbInst_destroy $buffer
  }
}

proc scan_location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_pin_placed {bterm} {
  expr {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}}
}

proc scan_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![scan_own_output $inst]} {
    utl::error FLW 811 "scan_stitch: [$inst getName] is already stitched"
  }
  if {![$inst isPlaced]} {
    utl::error FLW 812 "scan_stitch: [$inst getName] is not placed"
  }
  set name [$inst getName]
  set scan_inst($name) $inst
  set scan_domain($name) [lindex [scan_clock_root [$inst findITerm CLK]] 0]
  lappend flops [list $name {*}[scan_location $inst]]
}

# Chains and their partition segments
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend ports [list $chain $bterm]
  }
}
set ports [lsort -integer -index 0 $ports]
set chain_count [llength $ports]
if {$chain_count == 0} {
  utl::error FLW 813 "scan_stitch: the design has no scan_in ports"
}
set partitioned 0
foreach entry $ports {
  lassign $entry chain bterm
  lassign [scan_loads [$bterm getNet]] loads buffers
  set chain_gates($chain) {}
  set chain_partition($chain) {}
  foreach load $loads {
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^scan_in\[(\d+)\]$} [[$load getMTerm] getName] -> segment
      set chain_partition($chain) [list $inst $segment]
      set partitioned 1
    } else {
      lappend chain_gates($chain) $load
    }
  }
  set chain_buffers($chain) $buffers
  if {[llength $chain_gates($chain)] == 0} {
    utl::error FLW 814 "scan_stitch: scan_in\[$chain\] reaches no gate of scan_out\[$chain\]"
  }
}

# Partition segment lengths
# The partition's own definitions give each segment's flops, so that the top's segments even out whole chains
array set segment_flops {}
if {$partitioned && [info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set file [open $::env(SCAN_PARTITION_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+)} $line -> segment length]} {
      set segment_flops($segment) $length
    }
  }
  close $file
} elseif {$partitioned} {
  utl::warn FLW 819 "scan_stitch: SCAN_PARTITION_CHAINS is not set, so only this level's segments are even"
}

# Group sizes
set total [llength $flops]
set partition_total 0
foreach entry $ports {
  set chain [lindex $entry 0]
  set inner($chain) 0
  if {$chain_partition($chain) ne "" && [info exists segment_flops([lindex $chain_partition($chain) 1])]} {
    set inner($chain) $segment_flops([lindex $chain_partition($chain) 1])
  }
  incr partition_total $inner($chain)
}
set length [expr {($total + $partition_total) / $chain_count}]
set longer [expr {($total + $partition_total) % $chain_count}]
set by_inner [lsort -integer -index 1 [lmap entry $ports {list [lindex $entry 0] $inner([lindex $entry 0])}]]
set rank 0
foreach entry $by_inner {
  lassign $entry chain length_inside
  set group_size($chain) [expr {$length + ($rank < $longer) - $length_inside}]
  if {$group_size($chain) < 0} {
    utl::error FLW 815 "scan_stitch: partition segments are too uneven for chain $chain"
  }
  incr rank
}

# Anchors
# A lane's chain leaves and returns on its east edge, midway between its scan_in and scan_out pins, and unplaced
# pins are taken to stand on that edge in chain order. At the top, a chain starts at its partition's scan_out pin.
set anchors {}
foreach entry $ports {
  lassign $entry chain port
  if {$chain_partition($chain) ne ""} {
    lassign $chain_partition($chain) inst segment
    set pin [$inst findITerm "scan_out\[$segment\]"]
    lappend anchors [list $chain {*}[scan_location $pin] $group_size($chain)]
  } elseif {[scan_pin_placed $port]} {
    set middle [expr {([lindex [scan_location $port] 1] + [lindex [scan_location [$block findBTerm "scan_out\[$chain\]"]] 1]) / 2}]
    lappend anchors [list $chain [$die xMax] $middle $group_size($chain)]
  } else {
    lappend anchors [list $chain [$die xMax] $chain $group_size($chain)]
  }
}
array set terminal {}
if {$partitioned} {
  # Chain ends
  # At the top the westmost flops end the chains, one each, so that scan_out is launched by a rising edge close
  # to its port. They go to the groups in the order of their heights.
  set flops [lsort -integer -index 1 $flops]
  set terminals [lsort -integer -index 2 [lrange $flops 0 $chain_count-1]]
  set flops [lrange $flops $chain_count end]
  set anchors [lmap anchor $anchors {lreplace $anchor 3 3 [expr {[lindex $anchor 3] - 1}]}]
  set groups [scan_split $flops $anchors longer]
  set heights {}
  foreach {chain members} $groups {
    set height [lindex [lsearch -inline -exact -index 0 $anchors $chain] 2]
    if {[llength $members] > 0} {
      set height [expr {[::tcl::mathop::+ {*}[lmap name $members {lindex [lsearch -inline -exact -index 0 $flops $name] 2}]] / [llength $members]}]
    }
    lappend heights [list $chain $height]
  }
  foreach entry [lsort -integer -index 1 $heights] point $terminals {
    set terminal([lindex $entry 0]) $point
  }
} else {
  set groups [scan_split $flops $anchors y]
}

# Order, lockup latches and connections
set definitions {}
set def_chains {}
foreach {chain members} $groups {
  set points [lmap name $members {list $name {*}[lrange [lindex $flops [lsearch -exact -index 0 $flops $name]] 1 2]}]
  if {[llength $points] == 0 && ![info exists terminal($chain)]} {
    utl::error FLW 818 "scan_stitch: chain $chain has no flop of this level"
  }
  set ys [lmap point $points {lindex $point 2}]
  set port [lindex [lsearch -inline -exact -index 0 $ports $chain] 1]
  set output_name "scan_out\[$chain\]"
  if {$chain_partition($chain) ne ""} {
    lassign $chain_partition($chain) partition segment
    set start [lrange [lsearch -inline -exact -index 0 $anchors $chain] 1 2]
    set end [lrange $terminal($chain) 1 2]
  } elseif {[scan_pin_placed $port]} {
    set start [scan_location $port]
    set end [scan_location [$block findBTerm $output_name]]
  } else {
    set low [expr {[llength $ys] ? [tcl::mathfunc::min {*}$ys] : [$die yMin]}]
    set high [expr {[llength $ys] ? [tcl::mathfunc::max {*}$ys] : [$die yMax]}]
    set start [list [$die xMax] [expr {$low + ($high - $low) / 4}]]
    set end [list [$die xMax] [expr {$high - ($high - $low) / 4}]]
  }

  # Clock domains in turn, the one of the chain's end last
  array unset part
  foreach point $points {
    lappend part($scan_domain([lindex $point 0])) $point
  }
  if {[info exists terminal($chain)]} {
    set last $scan_domain([lindex $terminal($chain) 0])
  } else {
    set last $scan_domain([lindex $points end 0])
    set best -1
    foreach point $points {
      set distance [scan_distance {*}$end {*}[lrange $point 1 2]]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set last $scan_domain([lindex $point 0])
      }
    }
  }
  set domains [concat [lsort [lsearch -all -inline -not -exact [array names part] $last]] [list $last]]
  set order {}
  set from $start
  foreach domain $domains next [lrange $domains 1 end] {
    set to $end
    if {$next ne "" && [info exists part($next)]} {
      set xs [lmap point $part($next) {lindex $point 1}]
      set nys [lmap point $part($next) {lindex $point 2}]
      set to [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$nys] / [llength $nys]}]]
    }
    if {[info exists part($domain)]} {
      set names [scan_path $from $to $part($domain)]
      lappend order {*}$names
      set from [lrange [lsearch -inline -exact -index 0 $points [lindex $names end]] 1 2]
    }
    if {$next ne "" && [llength $order] > 0} {
      lappend order latch
    }
  }
  if {[info exists terminal($chain)]} {
    set name [lindex $terminal($chain) 0]
    lappend order $name
    lappend points $terminal($chain)
  }
  if {!$partitioned} {
    lappend order latch
  }

  # Head of the segment
  if {$chain_partition($chain) ne ""} {
    set pin [$partition findITerm "scan_out\[$segment\]"]
    set net [scan_output_net $block $pin "scan_partition_$chain"]
    if {[llength [$net getITerms]] > 1} {
      utl::error FLW 816 "scan_stitch: [$partition getName]/scan_out\[$segment\] already drives a load"
    }
  } else {
    set net [$port getNet]
  }
  foreach gate $chain_gates($chain) {
    $gate disconnect
  }

  # Elements
  set lines {}
  set def_items {}
  set latches 0
  set previous ""
  set flop_count 0
  foreach name $order {
    if {$name eq "latch"} {
      set latch_name "scan_lockup_$chain"
      if {$partitioned} {
        set latch_name "scan_lockup_${chain}_$latches"
      }
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr latches
      lappend lines "  latch $latch_name D Q $scan_domain([$previous getName])"
      lappend def_items "$latch_name ( IN D ) ( OUT Q )"
      continue
    }
    set inst $scan_inst($name)
    set input [$inst findITerm SI]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    scan_drop_idle_buffers $old_net
    set net [scan_output_net $block [$inst findITerm QN] "scan_net_${chain}_$flop_count"]
    set previous $inst
    incr flop_count
    lappend lines "  flop $name SI QN $scan_domain($name)"
    lappend def_items "$name ( IN SI ) ( OUT QN )"
  }

  # Tail into the scan_out gates
  foreach gate $chain_gates($chain) {
    $gate connect $net
  }
  foreach buffer [lreverse $chain_buffers($chain)] {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }

  # Definitions
  if {$chain_partition($chain) ne ""} {
    set inside $inner($chain)
    set header "chain $chain [$port getName] $output_name flops [expr {$flop_count + $inside}] latches $latches"
    set lines [linsert $lines 0 "  partition [$partition getName] $segment flops $inside"]
    set def_start "[$partition getName] scan_out\[$segment\]"
  } else {
    set header "chain $chain [$port getName] $output_name flops $flop_count latches $latches"
    set def_start "PIN [$port getName]"
  }
  lappend definitions [list $chain [join [concat [list $header] $lines [list end]] \n]]
  lappend def_chains [list $chain "- chain_$chain\n  + START $def_start\n  + COMMONSCANPINS ( IN SI ) ( OUT QN )\n  + ORDERED\n    [join $def_items "\n    "]\n  + STOP PIN $output_name ;"]
  utl::info FLW 817 "scan_stitch: chain $chain, [expr {$flop_count + $inner($chain)}] flops ($flop_count here), $latches latches"
}

global_connect

# Chain definitions
set directory [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set file [open [file join $directory scan_chains.txt] w]
puts $file "design [$block getName]"
puts $file "chains $chain_count"
foreach entry [lsort -integer -index 0 $definitions] {
  puts $file [lindex $entry 1]
}
close $file
set file [open [file join $directory scan_chains.def] w]
puts $file "SCANCHAINS $chain_count ;"
foreach entry [lsort -integer -index 0 $def_chains] {
  puts $file [lindex $entry 1]
}
puts $file "END SCANCHAINS"
close $file
