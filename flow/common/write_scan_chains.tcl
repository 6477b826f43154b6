# Scan chain definitions of the engine, traced on the routed databases and written as a DEF SCANCHAINS section

source [file join [file dirname [info script]] scan_clock.tcl]

# Gate of a scan_out port
# The walk goes back from the port through buffers to the gate that holds scan_out at 0 outside scan_mode. Its
# other input must come from scan_mode. Returns the gate and the inversions from its output to the port.
proc scan_end_gate {block port} {
  set net [[$block findBTerm $port] getNet]
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 831 "write_scan_chains: $port of [$block getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  if {![regexp {^N?AND2} $master]} {
    utl::error FLW 832 "write_scan_chains: $port of [$block getName] is driven by [$driver getName] ($master)"
  }
  set modes 0
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [lindex [scan_clock_root $iterm] 0] eq "scan_mode"} {
      incr modes
    }
  }
  if {$modes != 1} {
    utl::error FLW 833 "write_scan_chains: the gate [$driver getName] of $port is not enabled by scan_mode"
  }
  list $driver [expr {$inverted ^ [string match NAND* $master]}]
}

# Chain walk
# From a net the walk passes buffers and inverters to the one scan load of the net: an SI pin, a lockup latch, a
# partition's scan_in pin or the gate of the chain's scan_out. Functional loads of the same nets are passed over.
# Each element is {kind instance in out inverted}, where inverted is 1 after an odd number of inverters.
proc scan_walk {block net gate chain} {
  set elements {}
  while 1 {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending entry]
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending [list $output [expr {$inverted ^ [string match INV* $master]}]]
          }
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst SI QN $inverted]
        } elseif {[string match DLL* $master] && $pin eq "D" && [string match scan_lockup* [$inst getName]]} {
          lappend found [list latch $inst D Q $inverted]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
          set output [string map {scan_in scan_out} $pin]
          lappend found [list partition $inst $pin $output $inverted]
        } elseif {$inst eq $gate} {
          lappend found [list end $inst [[$iterm getMTerm] getName] Y $inverted]
        }
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 834 "write_scan_chains: $chain of [$block getName] has [llength $found] scan loads on\
        [$net getName] after [llength $elements] elements"
    }
    set element [lindex $found 0]
    lassign $element kind inst input output
    if {$kind eq "end"} {
      return [list $elements [lindex $element 4]]
    }
    lappend elements $element
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 835 "write_scan_chains: $chain of [$block getName] stops at the open $output of [$inst getName]"
    }
    if {[llength $elements] > 100000} {
      utl::error FLW 836 "write_scan_chains: $chain of [$block getName] does not end"
    }
  }
}

# Scan enable and clock of an element
# The walk goes back from the pin through buffers to a port of the element's level.
proc scan_root {inst pin} {
  lassign [scan_clock_root [$inst findITerm $pin]] port inverted
  if {$port eq ""} {
    utl::error FLW 837 "write_scan_chains: $pin of [$inst getName] does not come from a port"
  }
  list $port $inverted
}

# Lane segments
set lane_path $::env(SCAN_LANE_DB)
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_path
set lane_block [[$lane_db getChip] getBlock]
foreach bterm [$lane_block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> segment]} {
    continue
  }
  lassign [scan_end_gate $lane_block "scan_out\[$segment\]"] gate tail
  lassign [scan_walk $lane_block [$bterm getNet] $gate "segment $segment"] elements inverted
  set cells {}
  foreach element $elements {
    lassign $element kind inst input output before
    if {$kind eq "partition"} {
      utl::error FLW 838 "write_scan_chains: the lane holds a partition [$inst getName]"
    }
    set clock [scan_root $inst CLK]
    if {$kind eq "flop" && [scan_root $inst SE] ne {scan_en 0}} {
      utl::error FLW 839 "write_scan_chains: SE of [$inst getName] in the lane is not driven by scan_en"
    }
    lappend cells [list $kind [$inst getName] $input $output $before $clock]
  }
  set lane_segment($segment) [list $cells [expr {$inverted ^ $tail}]]
}
utl::info FLW 840 "write_scan_chains: [array size lane_segment] segments in [$lane_block getName] from $lane_path"

# Engine chains
set engine_path $::env(SCAN_ENGINE_DB)
read_db $engine_path
set block [ord::get_db_block]
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]

foreach chain $chains {
  lassign [scan_end_gate $block "scan_out\[$chain\]"] gate tail
  lassign [scan_walk $block [[$block findBTerm "scan_in\[$chain\]"] getNet] $gate "chain $chain"] elements inverted
  set cells {}
  set segments {}
  set carried 0
  foreach element $elements {
    lassign $element kind inst input output before
    set before [expr {$before ^ $carried}]
    set carried 0
    if {$kind ne "partition"} {
      set clock [scan_root $inst CLK]
      if {$kind eq "flop" && [scan_root $inst SE] ne {scan_en 0}} {
        utl::error FLW 841 "write_scan_chains: SE of [$inst getName] is not driven by scan_en"
      }
      lappend cells [list $kind [$inst getName] $input $output $before $clock]
      continue
    }

    # Partition segment, named through the partition's instance
    set name [$inst getName]
    regexp {\[(\d+)\]} $input -> segment
    if {![info exists lane_segment($segment)]} {
      utl::error FLW 842 "write_scan_chains: $name/$input has no segment in $lane_path"
    }
    lassign $lane_segment($segment) inner inner_inverted
    foreach port {scan_en scan_mode} {
      if {[scan_root $inst $port] ne [list $port 0]} {
        utl::error FLW 843 "write_scan_chains: $port of $name is not driven by the port $port"
      }
    }
    set enter [llength $cells]
    set carried $before
    foreach cell $inner {
      lassign $cell kind cell_name cell_input cell_output cell_before cell_clock
      lassign $cell_clock port clock_inverted
      lassign [scan_root $inst $port] top_port top_inverted
      lappend cells [list $kind "$name/$cell_name" $cell_input $cell_output [expr {$cell_before ^ $carried}] \
        [list $top_port [expr {$clock_inverted ^ $top_inverted}]]]
      set carried 0
    }
    lappend segments [list $enter [llength $cells] $name $segment]
    set carried [expr {$carried ^ $inner_inverted}]
  }
  set chain_cells($chain) $cells
  set chain_segments($chain) $segments
  set chain_inverted($chain) [expr {$inverted ^ $tail ^ $carried}]
}

# Inversions off the cells
# The file gives inversion by the cells' output pins alone, so an odd inverter count between two cells stops here.
foreach chain $chains {
  foreach cell $chain_cells($chain) {
    if {[lindex $cell 4]} {
      utl::error FLW 844 "write_scan_chains: chain $chain inverts on the wire into [lindex $cell 1]"
    }
  }
  if {$chain_inverted($chain)} {
    utl::error FLW 845 "write_scan_chains: chain $chain inverts on the wire into scan_out\[$chain\]"
  }
}

# Definitions
set path $::env(SCAN_CHAINS_DEF)
set file [open $path w]
puts $file "# Scan chains of [$block getName], written by flow/common/write_scan_chains.tcl from the routed databases"
puts $file "#   engine $engine_path"
puts $file "#   lane   $lane_path"
puts $file "# Shift with scan_mode and scan_en at 1, one rising edge of clk and hclk per bit. Every scan flop's SE"
puts $file "# pin is driven by scan_en. Names inside a lane give the lane's instance first (u_lane0/...)."
puts $file "# Inversion: a scan flop (SDFHx*) has only the output QN, so each flop inverts. A bit shifted in at"
puts $file "# scan_in is stored inverted n - 1 times in the n-th flop, and scan_out gives the last flop's QN."
puts $file "# Lockup latches (DLLx1, output Q, open while their clock is low), the chain's buffers and the"
puts $file "# scan_out gates do not invert. Each chain is a partition of its own, because its order is final."
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN [$block getName] ;"
puts $file "SCANCHAINS [llength $chains] ;"
set lengths {}
foreach chain $chains {
  set cells $chain_cells($chain)
  set flops 0
  set clocks {}
  foreach cell $cells {
    if {[lindex $cell 0] eq "flop"} {
      incr flops
    }
    lappend clocks [join [lindex $cell 5] " "]
  }
  set latches [expr {[llength $cells] - $flops}]
  set clocks [lsort -unique $clocks]
  set clock_names {}
  foreach clock $clocks {
    lassign $clock port inverted
    lappend clock_names [expr {$inverted ? "$port (inverted)" : $port}]
  }
  set inversion [expr {$flops % 2 ? "inverted" : "not inverted"}]
  set latch_words [expr {$latches == 1 ? "lockup latch" : "lockup latches"}]
  lappend lengths $flops

  # Cell ranges and boundary notes
  set ranges {}
  set notes {}
  set first 1
  foreach segment $chain_segments($chain) {
    lassign $segment enter leave name index
    if {$enter >= $first} {
      lappend ranges "$first to $enter in the top"
    }
    lappend ranges "[expr {$enter + 1}] to $leave in $name segment $index"
    lappend notes [list $enter "$name scan_in\[$index\]"] [list $leave "$name scan_out\[$index\]"]
    set first [expr {$leave + 1}]
  }
  if {[llength $cells] >= $first} {
    lappend ranges "$first to [llength $cells] in the top"
  }

  puts $file ""
  puts $file "# chain_$chain: scan_in\[$chain\] to scan_out\[$chain\], length $flops flops and $latches $latch_words,\
    scan enable scan_en, clocks [join $clock_names {, }]"
  puts $file "#   cells [join $ranges {, }]"
  puts $file "#   scan_out\[$chain\] is scan_in\[$chain\] of $flops shifts before, $inversion"
  puts $file "- chain_$chain"
  puts $file "  + PARTITION chain_$chain"
  puts $file "  + START PIN scan_in\[$chain\]"
  puts $file "  + COMMONSCANPINS ( IN SI ) ( OUT QN )"
  puts $file "  + ORDERED"
  set index 0
  foreach cell $cells {
    while {[llength $notes] > 0 && [lindex $notes 0 0] == $index} {
      puts $file "    # [lindex $notes 0 1]"
      set notes [lrange $notes 1 end]
    }
    lassign $cell kind name input output
    if {$kind eq "latch"} {
      set from [lindex $cell 5 0]
      set to [lindex $cells $index+1 5 0]
      set hop [expr {$to eq "" || $to eq $from ? "on $from" : "from $from to $to"}]
      puts $file "    $name ( IN $input ) ( OUT $output ) # lockup latch $hop"
    } else {
      puts $file "    $name ( IN $input ) ( OUT $output )"
    }
    incr index
  }
  foreach note $notes {
    puts $file "    # [lindex $note 1]"
  }
  puts $file "  + STOP PIN scan_out\[$chain\] ;"
  utl::info FLW 846 "write_scan_chains: chain $chain, $flops flops, $latches latches, clocks [join $clock_names {, }]"
}
puts $file ""
puts $file "END SCANCHAINS"
puts $file "END DESIGN"
close $file
utl::info FLW 847 "write_scan_chains: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops in $path"
