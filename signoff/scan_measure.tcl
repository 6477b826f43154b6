# Scan chain lengths and scan wire share of one level's database

set database $::env(SCAN_DB)
set report_path $::env(SCAN_REPORT)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Limits from the specification
set balance_limit 0.02
set share_limit 0.08

proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

proc location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wire of a net
# Routed length where the net is routed, else its half perimeter, so that a placed database can be read too
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last ""
    while 1 {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last ""
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    return $length
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [location $bterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Partition segments
# The partition's own report gives each segment's flops, latches and inversions, and its wire
set partition_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm "scan_out\[0\]"] ne "NULL"} {
    lappend partition_instances $inst
  }
}
array set segment {}
set partition_scan 0.0
set partition_signal 0.0
if {[llength $partition_instances] > 0} {
  if {![info exists ::env(SCAN_PARTITION_REPORT)]} {
    puts "scan_measure: the design holds partitions, and SCAN_PARTITION_REPORT is not set"
    exit 1
  }
  set file [open $::env(SCAN_PARTITION_REPORT)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) flops (\d+) latches (\d+) inversions (\d+)} $line -> index flops latches inversions]} {
      set segment($index) [list $flops $latches $inversions]
    }
    regexp {^wire scan_um (\S+) .* signal_um (\S+)} $line -> partition_scan partition_signal
  }
  close $file
}

# Gates that drive the scan_out ports
array set end_gate {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [buffer_kind $driver] eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set end_gate($chain) $driver
}

# Chain walk
# From each scan_in port the walk follows the one scan load of each net: an SI pin, a lockup latch, a partition's
# scan_in pin or the gate of the chain's scan_out. Functional loads of the same nets are passed over.
set chains {}
set failures {}
set scan_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set from [location [$block findBTerm "scan_in\[$chain\]"]]
  set flops 0
  set latches 0
  set inversions 0
  set status open
  for {set step 0} {$step < 100000 && $status eq "open"} {incr step} {
    set pending [list [list $net 0]]
    set found {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending entry]
      lassign $entry current inverted
      lappend scan_nets $current
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        set kind [buffer_kind $inst]
        if {$kind ne ""} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending [list $output [expr {$inverted ^ ($kind eq "inverter")}]]
          }
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $iterm $inverted]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list latch $iterm $inverted]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend found [list partition $iterm $inverted $index]
        } elseif {[info exists end_gate($chain)] && $inst eq $end_gate($chain)} {
          lappend found [list end $iterm $inverted]
        }
      }
    }
    if {[llength $found] != 1} {
      set status "broken after $flops flops ([llength $found] scan loads on [$net getName])"
      break
    }
    lassign [lindex $found 0] kind iterm inverted index
    set inst [$iterm getInst]
    incr inversions $inverted
    switch $kind {
      flop {
        incr flops
        incr inversions
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      partition {
        if {![info exists segment($index)]} {
          set status "partition segment $index is not in the partition's report"
          break
        }
        lassign $segment($index) inner_flops inner_latches inner_inversions
        incr flops $inner_flops
        incr latches $inner_latches
        incr inversions $inner_inversions
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
      end {
        set status closed
      }
    }
    if {$status eq "open" && $net eq "NULL"} {
      set status "broken after $flops flops (open output of [$inst getName])"
    }
  }
  set result($chain) [list $flops $latches [expr {$inversions % 2}]]
  if {$status ne "closed"} {
    lappend failures "chain $chain: $status"
  }
}

# Scan wire
# A net that carries only scan loads, or buffers of such nets, counts whole. A net that also feeds logic counts
# with the distance from its driver to each SI pin, at most its own length.
proc scan_load {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  expr {[string match SDF* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D" ||
        [[$inst getMaster] isBlock] && [string match scan_in* $pin] || [info exists ::scan_gate($inst)]}
}

proc scan_only {net} {
  if {[info exists ::scan_only_net($net)]} {
    return $::scan_only_net($net)
  }
  set only 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_kind $inst] ne ""} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![scan_only $output]} {
        set only 0
      }
    } elseif {![scan_load $iterm]} {
      set only 0
    }
  }
  set ::scan_only_net($net) $only
}

foreach {chain gate} [array get end_gate] {
  set ::scan_gate($gate) 1
}
set scan_only 0
set scan_shared 0
set signal 0
array set is_scan {}
foreach net [lsort -unique $scan_nets] {
  set is_scan($net) 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set length [net_length $net]
  incr signal $length
  if {![info exists is_scan($net)]} {
    continue
  }
  if {[scan_only $net]} {
    incr scan_only $length
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [location $driver] ax ay
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [scan_load $iterm]} {
      lassign [location $iterm] bx by
      incr scan_shared [expr {min(abs($ax - $bx) + abs($ay - $by), $length)}]
    }
  }
}
set scan_um [expr {double($scan_only + $scan_shared) / $micron}]
set signal_um [expr {double($signal) / $micron}]

# Report
set file [open $report_path w]
puts $file "design [$block getName]"
foreach chain $chains {
  lassign $result($chain) flops latches parity
  puts $file "chain $chain flops $flops latches $latches inversions $parity"
}
set lengths [lmap chain $chains {lindex $result($chain) 0}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
puts $file [format "wire scan_um %.1f scan_only_um %.1f signal_um %.1f" $scan_um [expr {double($scan_only) / $micron}] $signal_um]
set instances [llength $partition_instances]
set share [expr {($scan_um + $instances * $partition_scan) / ($signal_um + $instances * $partition_signal)}]
puts $file [format "balance longest %d shortest %d excess %.2f%% limit %.0f%%" $longest $shortest [expr {100 * $balance}] [expr {100 * $balance_limit}]]
puts $file [format "share %.2f%% limit %.0f%% (%d partition instances)" [expr {100 * $share}] [expr {100 * $share_limit}] $instances]
foreach failure $failures {
  puts $file "broken $failure"
}
set passed [expr {[llength $failures] == 0 && $balance <= $balance_limit && $share < $share_limit}]
puts $file [expr {$passed ? "SCAN MEASURE PASS" : "SCAN MEASURE FAIL"}]
close $file

set file [open $report_path]
puts [read $file]
close $file
exit [expr {!$passed}]
