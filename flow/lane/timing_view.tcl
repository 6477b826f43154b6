# Lane timing model and abstract, one corner a session, run by ORFS's 'make run'
# With several corners loaded, the fast model took the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set results $::env(RESULTS_DIR)

# Design at one corner
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typical $::env(TYPICAL_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $results/$source.odb
read_sdc $::env(CONSTRAINTS_DIR)/lane_view.sdc

# Parasitics
# The routed lane has its extracted SPEF at the matching corner; the clock tree stage has placement estimates only
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $results/$source.spef]} {
  read_spef $results/$source.spef
} else {
  estimate_parasitics -placement
}

# Models
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bce_lane_$corner $results/bce_lane_$corner.lib

# Clock tree latency for the top's tree
# The model gives the top's tree builder the latency to the lane's latest register (max_clock_tree_path), and the
# top balanced its own registers to that: in engine pass 4 they were clocked about 125 ps after the lane's port
# registers at FF, and the lane's outputs missed hold at the top by up to 81 ps. Only the port registers talk to
# the top, so both latencies are set to the mean clock arrival at the registers that the functional ports reach.
proc ::view_port_registers {} {
  set block [ord::get_db_block]
  set functional {fetch_* drain_* gain_* cycle_* control_* bist_* innovation_*}
  set registers [dict create]
  set visited [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $functional {
      if { [string match $pattern $name] } {
        set match 1
      }
    }
    if { !$match || [$bterm getNet] eq "NULL" } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  # From the inputs through logic to the first registers
  while { [llength $forward] > 0 } {
    set net [lindex $forward end]
    set forward [lreplace $forward end end]
    if { [dict exists $visited f[$net getId]] } {
      continue
    }
    dict set visited f[$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        dict set registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend forward [$output getNet]
        }
      }
    }
  }
  # From the outputs back through logic to the last registers
  while { [llength $backward] > 0 } {
    set net [lindex $backward end]
    set backward [lreplace $backward end end]
    if { [dict exists $visited b[$net getId]] } {
      continue
    }
    dict set visited b[$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        dict set registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend backward [$input getNet]
        }
      }
    }
  }
  set clock_pins {}
  puts "timing view: [dict size $registers] registers at the functional ports"
  foreach name [dict keys $registers] {
    # The database keeps bus bits escaped in a name, as the timer reads them
    set pin [get_pins -quiet "$name/CLK"]
    if { $pin ne "" } {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

proc ::view_mean_arrival { pins property } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      continue
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    error "timing view: no clock arrival at the port registers"
  }
  return [list [expr { $total / $count }] $count]
}

set port_clock_pins [::view_port_registers]
lassign [::view_mean_arrival $port_clock_pins arrival_max_rise] mean_rise count
lassign [::view_mean_arrival $port_clock_pins arrival_max_fall] mean_fall count
# The falling edge's arrival counts from the clock's falling edge, at half a period in the SDC's default waveform
set mean_fall [expr { $mean_fall - [get_property [get_clocks clk] period] / 2.0 }]
puts "timing view: $count port registers, mean clock arrival [format %.1f $mean_rise] ps rise, [format %.1f $mean_fall] ps fall"
set handle [open $results/bce_lane_$corner.lib]
set text [read $handle]
close $handle
set replaced 0
foreach kind {min_clock_tree_path max_clock_tree_path} {
  # The group's cell_rise value comes first and its cell_fall value second
  set at [string first "timing_type : $kind;" $text]
  if { $at < 0 } {
    continue
  }
  foreach value [list $mean_rise $mean_fall] {
    set open [string first "values(\"" $text $at]
    set close [string first "\")" $text $open]
    set text [string replace $text [expr { $open + 8 }] [expr { $close - 1 }] [format %.5f $value]]
    set at $close
  }
  incr replaced
}
if { $replaced != 2 } {
  error "timing view: found $replaced of the 2 clock tree path groups in bce_lane_$corner.lib"
}
set handle [open $results/bce_lane_$corner.lib w]
puts -nonewline $handle $text
close $handle
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/bce_lane.lef
  # Each occupied layer's obstruction is the bounding box of its shapes, so it moved with the routing and the fill
  # (0.031 um off the lane's south edge when routed, 0.247 um when placed). Set to the lane's outline, the abstract
  # depends on the pins alone, and a top placed against the clock tree stage's abstract keeps the routed lane's.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set outline [format "RECT  %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr { double($value) / $dbu }
  }]]
  set handle [open $results/bce_lane.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set in_obs 0
  set rects 0
  set rewritten {}
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^(\s*)RECT\s} $line -> indent] } {
      set line "$indent$outline"
      incr rects
    }
    lappend rewritten $line
  }
  if { $rects == 0 } {
    error "timing view: no obstruction in bce_lane.lef"
  }
  set handle [open $results/bce_lane.lef w]
  puts -nonewline $handle [join $rewritten "\n"]
  close $handle
  puts "timing view: $rects obstructions set to the outline $outline"
}
