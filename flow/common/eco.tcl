# ECO round on a routed database: ECO_INPUT in, ECO_OUTPUT out, timed with ECO_SDC
# Cells that were there before keep their places, so only new and resized cells are legalized, and only the nets
# whose pins changed or moved are routed again.

#
# With ECO_MODES (for example "func shift capture mbist"), each mode's constraints
# (CONSTRAINTS_DIR/DESIGN_NICKNAME_MODE.sdc) are read as a mode of their own and timed at the slow and the fast
# corner as one scene each, so that the repair sees every mode's paths at once and keeps each mode's setup while
# it repairs another's hold. The flow mode, with the scan controls free, never times the shift and capture
# modes' synchronous clk and hclk, which left -213 ps of hold on the AHB report crossing in engine-pass-8.
# Without ECO_MODES the round times ECO_SDC alone.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set eco_modes [expr { [info exists ::env(ECO_MODES)] ? $::env(ECO_MODES) : {} }]
if { $eco_modes eq {} } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
} else {
  foreach corner {SLOW FAST} {
    foreach library $::env(${corner}_LIB_FILES) {
      read_liberty $library
    }
  }
}
read_db $::env(ECO_INPUT)
# Port budgets follow the built tree
set ::clock_tree_built 1
if { $eco_modes eq {} } {
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
} else {
  foreach mode $eco_modes {
    read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NICKNAME)_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set eco_scenes {}
  foreach corner {slow fast} {
    foreach mode $eco_modes {
      define_scene ${corner}_$mode -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
      lappend eco_scenes ${corner}_$mode
    }
  }
}
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

# Parasitics
# extract_parasitics drops the wires' patches (the router's min-area and similar shapes) from the database. The
# lane's rounds extracted before writing it, and their layouts failed sign-off's lvs (M2 shapes missing from the
# GDS), routing (14,179 min-area misses on M2) and the deck (V1.M2.EN.2 on 15,546 shapes), although their router
# had left none; sign-off noted that no wire had a patch (runs/lane-routed-8.rst). So the round reads the input
# database's own SPEF, which the final stage wrote from the same extraction rules, and extracts only after the
# output database is written.
define_process_corner -ext_model_index 0 X
proc eco_extract { tag } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_${tag}.spef
  write_spef $spef
  read_spef $spef
}
proc eco_read_input_spef {} {
  set spef [file rootname $::env(ECO_INPUT)].spef
  if { ![file exists $spef] } {
    error "eco: $spef, the input database's parasitics, is missing"
  }
  read_spef $spef
}

proc eco_report { tag } {
  puts "eco $tag: setup WNS [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]] ps, hold WNS [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]] ps"
  report_tns
  report_tns -min
  if { [info exists ::eco_scenes] } {
    foreach scene $::eco_scenes {
      set delay [expr { [string match slow_* $scene] ? "max" : "min" }]
      puts "eco $tag: scene $scene, worst $delay paths"
      report_checks -path_delay $delay -scenes $scene -group_path_count 3 -format end
    }
  }
}

# Each net's pins and their cells' places, to find afterwards the nets that the repair touched
proc eco_net_signatures { block } {
  set sig [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set sig [$net getName] [lsort $pins]
  }
  return $sig
}

# Pins off the supply straps
# The pin placer can leave a pin touching a strap of its own layer at the strap's edge, which shorts it to the
# supply. Such a pin moves along its edge to the nearest free track that keeps the layer's spacing to every strap.
proc eco_pins_off_straps { block } {
  set moved {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        # The spacing beside a wide strap, not the layer's narrow figure
        set clear [$layer findV55Spacing [$layer getMaxWidth] [$layer getMaxWidth]]
        set shapes [eco_supply_shapes $block $layer]
        if { ![eco_overlaps $shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clear] } {
          continue
        }
        set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
        set grid [$block findTrackGrid $layer]
        set pitch [expr { $horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0] }]
        set pitch [lindex $pitch 2]
        set taken [eco_pin_boxes $block $layer]
        foreach step [eco_steps 400] {
          set d [expr { $step * $pitch }]
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          if { $horizontal } {
            set y0 [expr { $y0 + $d }]
            set y1 [expr { $y1 + $d }]
          } else {
            set x0 [expr { $x0 + $d }]
            set x1 [expr { $x1 + $d }]
          }
          if { [eco_overlaps $shapes $x0 $y0 $x1 $y1 $clear] || [eco_overlaps $taken $x0 $y0 $x1 $y1 $clear] } {
            continue
          }
          set status [$bpin getPlacementStatus]
          odb::dbBPin_destroy $bpin
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
          $bpin setPlacementStatus $status
          puts "eco: pin [$bterm getName] moved by [expr { $d / 1000.0 }] um off a supply strap"
          lappend moved [[$bterm getNet] getName]
          break
        }
        break
      }
    }
  }
  return $moved
}

proc eco_supply_shapes { block layer } {
  set shapes {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $layer } {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc eco_pin_boxes { block layer } {
  set boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] eq $layer } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc eco_overlaps { shapes x0 y0 x1 y1 clear } {
  foreach shape $shapes {
    lassign $shape a0 b0 a1 b1
    if { $x1 + $clear > $a0 && $x0 - $clear < $a1 && $y1 + $clear > $b0 && $y0 - $clear < $b1 } {
      return 1
    }
  }
  return 0
}

# 1, -1, 2, -2 and so on
proc eco_steps { count } {
  set steps {}
  for { set i 1 } { $i <= $count } { incr i } {
    lappend steps $i [expr { -$i }]
  }
  return $steps
}

eco_read_input_spef
eco_report before

set before [eco_net_signatures $block]

remove_fillers
set moved_pins [eco_pins_off_straps $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ECO_REROUTE_ALL has the detailed router route every signal net again: the old wires go, and the guides are the
# flow's own, with new ones for the touched nets from incremental global routing. With the touched nets' wires
# alone removed, the router routed every net again from the guides over the old wires (lane-routed-2, and 645,557
# markers at 30% of the first pass in lane-routed-8); and a new global route of every net, which this round used
# to run, gave the routed lane setup of -209.0 ps (lane-routed-2) and -93.4 ps (lane-routed-8) against -1.7 ps
# before the round. Routed again from the flow's guides, lane-routed-8 read -102.6 ps as well, and 12 pins over the
# slew limit, so neither level's flow uses the round's database.
set reroute_all [expr { [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) }]
global_route -start_incremental
set margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15 }]
# The lane's first round read 4 setup misses and 29 slew misses where sign-off, on the same extraction, read 79
# and 101, so the repair works with margins
repair_design -slew_margin 25 -cap_margin 20 -verbose
if { [info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) } {
  set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 60 }]
  repair_timing -setup -setup_margin $setup_margin -verbose
}
# ECO_SKEW clocks later the capture registers of the setup misses that the repair leaves, where their own paths
# afford it (flow/common/eco_skew.tcl)
if { [info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW) } {
  source [file join [file dirname [info script]] eco_skew.tcl]
  eco_skew_setup 5.0 10.0
}
# ECO_HOLD = 0 leaves hold alone. In lane-routed-8's round, whose sign-off hold had passed, the hold repair put a
# 205 ps delay cell (HB4xp67) on the scan_en trunk, which the flow mode times at 909 ps, and that path alone read
# -107.9 ps of setup after the round: the repair judged the new nets without parasitics (EST-0027), as the SPEF
# holds only the nets that were there before.
if { ![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) } {
  repair_timing -hold -hold_margin $margin -verbose
}

# Only cells that the repair added or resized may move: the rest are locked while they are legalized
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}

set after [eco_net_signatures $block]
set touched 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $moved_pins } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
if { $reroute_all } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $touched nets changed, the wires of all $destroyed routed nets removed"
} else {
  puts "eco: $touched nets rerouted"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
detailed_route {*}$drt_args
if { $eco_modes eq {} } {
  set_propagated_clock [all_clocks]
} else {
  foreach mode $eco_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT)

eco_extract after
eco_report after
