# Threshold-voltage swap round on a routed database: ECO_INPUT in, ECO_OUTPUT out, timed with ECO_SDC
# The cells of each path that misses setup by less than ECO_VT_MARGIN at the slow corner go to their SLVT flavour.
# ASAP7's flavours of a cell share their layout but for the threshold layers, so no wire changes and the input
# database's extracted parasitics still hold. A swap that leaves a hold path through the cell under
# vt_hold_margin at the fast corner is taken back.
#
# The engine's ECO round (flow/common/eco.tcl) did not set the flow's dont-use list, so its slew repair put HB1xp67
# cells (hold buffers, 90 to 115 ps at SS) on 14 long nets as repeaters, and the path from the AXI read FIFO
# through two of them into a staging SRAM's write data read -26.0 ps after the round.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set vt_spef [file rootname $::env(ECO_INPUT)].spef
if { ![file exists $vt_spef] } {
  error "eco_vt: $vt_spef, the input database's parasitics, is missing"
}
read_spef $vt_spef

set vt_margin [expr { [info exists ::env(ECO_VT_MARGIN)] ? $::env(ECO_VT_MARGIN) : 10.0 }]
set vt_hold_margin 5.0
set vt_rounds 8

proc vt_report { tag } {
  puts "eco_vt $tag: setup WNS [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]] ps,\
    hold WNS [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]] ps"
}

# The SLVT flavour of a standard cell, if it is loaded
proc vt_faster { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour] } {
    return ""
  }
  set name ${base}_ASAP7_75t_SL
  if { [get_lib_cells -quiet */$name] eq "" } {
    return ""
  }
  return $name
}

proc vt_worst_hold_through { inst_name } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set paths [find_timing_paths -path_delay min -through $pin -sort_by_slack -group_path_count 1]
    if { [llength $paths] > 0 } {
      set slack [get_property [lindex $paths 0] slack]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

vt_report before
set block [ord::get_db_block]
set swapped [dict create]
set refused [dict create]
for { set round 0 } { $round < $vt_rounds } { incr round } {
  # Each search frees the paths of the one before, so the candidates are named first
  set candidates {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $vt_margin -group_path_count 500 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if { $inst eq "" } {
        continue
      }
      set name [get_full_name $inst]
      set dbinst [$block findInst $name]
      if { $dbinst eq "NULL" || [$dbinst isDoNotTouch] || [[$dbinst getMaster] isBlock] } {
        continue
      }
      set master [[$dbinst getMaster] getName]
      if { [string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master] } {
        continue
      }
      if { [dict exists $refused $name] || [vt_faster $master] eq "" } {
        continue
      }
      lappend candidates [list $name $master]
    }
  }
  set candidates [lsort -unique $candidates]
  if { [llength $candidates] == 0 } {
    break
  }
  set changed {}
  foreach candidate $candidates {
    lassign $candidate name master
    replace_cell $name [vt_faster $master]
    dict set swapped $name $master
    lappend changed $candidate
  }
  # Hold through each swapped cell
  set taken_back 0
  foreach candidate $changed {
    lassign $candidate name master
    if { [vt_worst_hold_through $name] < $vt_hold_margin } {
      replace_cell $name $master
      dict unset swapped $name
      dict set refused $name 1
      incr taken_back
    }
  }
  puts "eco_vt round $round: [llength $changed] cells to SLVT, $taken_back taken back for hold"
  vt_report "round $round"
}

# Hold misses that sign-off reads and this session does not: ECO_VT_HOLD_PINS names a file of endpoints, one a
# line, each with the hold it needs in ps over this session's own reading. The cells of the worst hold path to
# each go one at a time, from the endpoint back, to the next slower flavour (SLVT to LVT, LVT to RVT), each kept
# only if every setup path through it keeps vt_margin, until the endpoint has gained what it needs.
proc vt_slower { master } {
  if { [regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } {
    set name ${base}_ASAP7_75t_L
  } elseif { [regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
    set name ${base}_ASAP7_75t_R
  } else {
    return ""
  }
  if { [get_lib_cells -quiet */$name] eq "" } {
    return ""
  }
  return $name
}

proc vt_worst_setup_through { inst_name } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set paths [find_timing_paths -path_delay max -through $pin -sort_by_slack -group_path_count 1]
    if { [llength $paths] > 0 } {
      set slack [get_property [lindex $paths 0] slack]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

proc vt_hold_slack { pin_name } {
  return [get_property [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay min] 0] slack]
}

set slowed [dict create]
if { [info exists ::env(ECO_VT_HOLD_PINS)] && $::env(ECO_VT_HOLD_PINS) ne "" } {
  set handle [open $::env(ECO_VT_HOLD_PINS)]
  set entries {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    lappend entries $line
  }
  close $handle
  foreach entry $entries {
    lassign $entry pin_name gain
    if { [get_pins -quiet $pin_name] eq "" } {
      error "eco_vt: hold pin $pin_name is not in the design"
    }
    set start [vt_hold_slack $pin_name]
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay min] 0] points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if { $inst ne "" } {
        lappend cells [get_full_name $inst]
      }
    }
    set now $start
    foreach name [lreverse $cells] {
      if { $now - $start >= $gain } {
        break
      }
      set dbinst [$block findInst $name]
      if { $dbinst eq "NULL" || [$dbinst isDoNotTouch] || [[$dbinst getMaster] isBlock] } {
        continue
      }
      set master [[$dbinst getMaster] getName]
      if { [string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master] } {
        continue
      }
      set slower [vt_slower $master]
      if { $slower eq "" } {
        continue
      }
      replace_cell $name $slower
      if { [vt_worst_setup_through $name] < $vt_margin } {
        replace_cell $name $master
        continue
      }
      dict set slowed $name $master
      set now [vt_hold_slack $pin_name]
    }
    puts "eco_vt hold: $pin_name from [format %.1f $start] to [format %.1f $now] ps (wanted +$gain ps)"
    if { $now - $start < $gain } {
      puts "eco_vt hold: $pin_name did not gain the [format %.1f $gain] ps it needs"
    }
  }
}

puts "eco_vt: [dict size $swapped] cells swapped to SLVT, [dict size $slowed] to a slower flavour"
dict for {name master} $swapped {
  puts "eco_vt: $name $master -> [[[$block findInst $name] getMaster] getName]"
}
dict for {name master} $slowed {
  puts "eco_vt: $name $master -> [[[$block findInst $name] getMaster] getName] (hold)"
}
vt_report after
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_db $::env(ECO_OUTPUT)
