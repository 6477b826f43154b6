# Floorplan and scan targets of one level's placed database and flow settings
# Run from the project's root: LEVEL=lane openroad -exit signoff/check_floorplan.tcl (DB= names another database)
set level $::env(LEVEL)
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/$level/results/asap7/$level/base/3_place.odb"}]
set failures 0

# A miss that tb/pending lists under floorplan_LEVEL_ITEM is printed as open and does not fail the run
set pending {}
if {[file exists tb/pending]} {
  set file [open tb/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(floorplan_\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
proc fail {message {item ""}} {
  global failures pending level
  if {$item ne "" && "floorplan_${level}_$item" in $pending} {
    puts "check_floorplan: OPEN $message (listed as floorplan_${level}_$item)"
    return
  }
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc note {message} {
  puts "check_floorplan: $message"
}

# Flow settings
# A setting in the environment wins over the level's config.mk, as it does in the flow
proc setting {name} {
  global level
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  set file [open flow/$level/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name *\\??= *(.*)$" $text -> value]} {
    error "$name is not set in flow/$level/config.mk"
  }
  return [string trim $value]
}

# Locked limits
set file [open signoff/$level.limits.toml]
set limits [read $file]
close $file
regexp -line {^top_layer = "(\S+)"} $limits -> top_layer
regexp -line {^top_supply_layer = "(\S+)"} $limits -> top_supply_layer

read_db $db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Routing layers
set layer_number [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}
set top_number [dict get $layer_number $top_layer]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the limit is $top_layer"
}
foreach name [concat [setting IO_PLACER_H] [setting IO_PLACER_V]] {
  if {[dict get $layer_number $name] > $top_number} {
    fail "pin layer $name is above $top_layer"
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_number} {
      fail "net [$net getName] is routed above $top_layer"
      break
    }
  }
}
set supply_number [dict get $layer_number $top_supply_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_number} {
        fail "supply [$net getName] has a strap on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}
note "routing layers up to $top_layer, supplies up to $top_supply_layer"

# Pins
# Each pin's side, and its layer
proc side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# Macros and the spine
set macros {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "bce_lane"} {
      lappend lanes $inst
    }
  }
}
set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}

if {$level eq "lane"} {
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if {[side $box] ne "east"} {
          fail "pin [$bterm getName] is on the [side $box] edge, not the east"
        }
      }
    }
  }
  note "$pins pins checked for the east edge"

  # SRAMs: four in facing pairs from the west edge, on the core's south edge
  set srams [lsort -command $by_x $macros]
  if {[llength $srams] != 4} {
    fail "[llength $srams] SRAMs, expected 4"
  }
  set expected {MY R0 MY R0}
  foreach sram $srams orient $expected {
    if {$sram eq ""} {
      break
    }
    if {[$sram getOrient] ne $orient} {
      fail "SRAM [$sram getName] is [$sram getOrient], expected $orient"
    }
    # place_macro puts the pins on track, a few nm off the edge
    if {abs([[$sram getBBox] yMin] - [$core yMin]) > [ord::microns_to_dbu 0.048]} {
      fail "SRAM [$sram getName] is not on the core's south edge"
    }
  }
  if {[llength $srams] && [[[lindex $srams 0] getBBox] xMin] != [$die xMin]} {
    fail "the outer SRAM is not flush with the west edge"
  }
} else {
  # Lanes: R0 on the west, mirrored on the east, two on each side
  set lanes [lsort -command $by_x $lanes]
  if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes, expected 4"
  }
  set west [lrange $lanes 0 1]
  set east [lrange $lanes 2 3]
  foreach lane $west {
    if {[$lane getOrient] ne "R0"} {
      fail "west lane [$lane getName] is [$lane getOrient], expected R0"
    }
    set margin [format %.3f [expr {[um [[$lane getBBox] xMin]] - [um [$die xMin]]}]]
    if {abs($margin - 5.0) > 0.1} {
      fail "west lane [$lane getName] stands $margin um from the west edge, expected 5"
    }
  }
  foreach lane $east {
    if {[$lane getOrient] ne "MY"} {
      fail "east lane [$lane getName] is [$lane getOrient], expected MY"
    }
  }
  foreach pair [list $west $east] {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair] low high
    set gap [format %.3f [expr {[um [[$high getBBox] yMin]] - [um [[$low getBBox] yMax]]}]]
    if {$gap > 10.0 || $gap < 0} {
      fail "channel between [$low getName] and [$high getName] is $gap um, limit 10"
    }
    note "channel between [$low getName] and [$high getName]: $gap um"
  }
  set spine_west [tcl::mathfunc::max {*}[lmap lane $west {[$lane getBBox] xMax}]]
  set spine_east [tcl::mathfunc::min {*}[lmap lane $east {[$lane getBBox] xMin}]]
  note "spine [um [expr {$spine_east - $spine_west}]] um wide"

  # Spine SRAMs: pins facing out from the centre line
  set centre [expr {($spine_west + $spine_east) / 2}]
  foreach sram $macros {
    if {$sram in $lanes} {
      continue
    }
    set box [$sram getBBox]
    if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
      fail "SRAM [$sram getName] lies outside the spine"
    }
    set orient [expr {[$box xMax] <= $centre + [ord::microns_to_dbu 1.0] ? "R0" : "MY"}]
    if {[$sram getOrient] ne $orient} {
      fail "SRAM [$sram getName] is [$sram getOrient], expected $orient to face out"
    }
  }

  # Pins: AXI, clk and rst_n south within the spine, the rest west on M4 or M6
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set south [expr {[string match m_axi_* $name] || $name in {clk rst_n}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        set where [side $box]
        if {$south && ($where ne "south" || [$box xMin] < $spine_west || [$box xMax] > $spine_east)} {
          fail "pin $name is not on the south edge of the spine"
        }
        if {!$south && $where ne "west"} {
          fail "pin $name is on the $where edge, not the west"
        }
        if {!$south && [[$box getTechLayer] getName] ni {M4 M6}} {
          fail "pin $name is on [[$box getTechLayer] getName], not M4 or M6"
        }
      }
    }
  }
  note "$pins pins checked for their edges"
}

# Keep-outs
# No cell within a macro's halo
set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
note "keep-outs of [um $halo_x] by [um $halo_y] um: $intruders cells inside"

# Utilization
# Cells, taps and macros over the core. The tree, hold repair and the repair at global route add about two and a
# half points before the routed figure, which must land within 56 to 58% (lane-routed-6: 53.4% placed, 55.7% at
# global route), so placement is held to 53.5 to 56%.
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
note [format "utilization %.1f%% of %.0f um2" $utilization [expr {$core_area / [$block getDbUnitsPerMicron] ** 2}]]
if {$level eq "lane" && ($utilization < 53.5 || $utilization > 56.0)} {
  fail [format "lane utilization %.1f%% is outside 53.5 to 56%%" $utilization] utilization
}

# Scan chains
# Each scan flop's SI, and each lane's scan input, is traced back through buffers and lockup latches to what
# drives it: a port, a scan flop or a lane's scan output. The chains are then walked from each scan_in pin. A lane's
# segments count with their lengths from the lane's own scan_chains.txt.
proc scan_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return "flop [$inst getName]"
    }
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> bit
      return "lane [$inst getName] $bit"
    }
    if {![regexp {^(BUF|INV|HB|DLL)} $master]} {
      return ""
    }
    set iterm [expr {[string match DLL* $master] ? [$inst findITerm D] : [$inst findITerm A]}]
  }
}

set scan_flops 0
set next [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
    dict set next [scan_source [$inst findITerm SI]] "flop [$inst getName]"
  }
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        dict set next [scan_source $iterm] "lane [$inst getName] $bit"
      }
    }
  }
}
set segments [dict create]
if {$level eq "engine" && $scan_flops > 0} {
  set name "$build/lane/results/asap7/lane/base/scan_chains.txt"
  if {[info exists ::env(LANE_CHAINS)]} {
    set name $::env(LANE_CHAINS)
  }
  set file [open $name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) .* flops (\d+)} $line -> bit count]} {
      dict set segments $bit $count
    }
  }
  close $file
}

if {$scan_flops == 0} {
  note "no scan flops yet, so no chains to measure"
} else {
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set key "port [$bterm getName]"
    set length 0
    while {[dict exists $next $key] && $length <= $scan_flops} {
      set key [dict get $next $key]
      if {[lindex $key 0] eq "flop"} {
        incr length
      } else {
        incr length [dict get $segments [lindex $key 2]]
      }
    }
    dict set lengths [$bterm getName] $length
  }
  set counts [dict values $lengths]
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  note "[dict size $lengths] chains of $shortest to $longest flops, $scan_flops scan flops at this level"

  # A lane's segments are balanced to one flop, and the engine's whole chains to 2%
  if {$level eq "lane" && ($shortest == 0 || $longest > $shortest + 1)} {
    fail "lane segments hold $shortest to $longest flops, more than one apart"
  }
  if {$level eq "engine" && ($shortest == 0 || $longest > 1.02 * $shortest)} {
    fail "chains of $shortest to $longest flops are more than 2% apart"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $level FAIL ($failures)"
  exit 1
}
puts "check_floorplan: $level PASS"
