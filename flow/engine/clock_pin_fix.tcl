# Clock gates without a clock, reconnected on the routed engine
# In engine-pass-13 one clock gate (u_collector/g_call_byte[3].g_slot[6].u_byte_gate) left the tree stage with
# its CLK pin on no net: it was on the clock port's net after placement, and the tree stage's scripts never saw
# it, so it was lost in the tree builder's own step. Its eight registers had no clock. Each such gate goes on the
# net that clocks the nearest clock gate of the same cell, whose branch the tree stage has balanced, and only that
# net is routed again. The stage changes nothing when every gate has a clock.
set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set floating {}
set clocked {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] eq "NULL" } {
    lappend floating $inst
  } else {
    lappend clocked $inst
  }
}
puts "clock pins: [llength $floating] of [expr { [llength $floating] + [llength $clocked] }] clock gates without a clock"
if { [llength $floating] == 0 } {
  exit
}

global_route -start_incremental
foreach inst $floating {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach other $clocked {
    if { [[$other getMaster] getName] ne [[$inst getMaster] getName] } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "clock pins: no clocked gate of [[$inst getMaster] getName] beside [$inst getName]"
  }
  set net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "clock pins: [$inst getName]/CLK on [$net getName], the clock of [$best getName]\
    [format %.1f [expr { $best_distance / double($dbu) }]] um away"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_pins_drc.rpt -droute_end_iter 64 -verbose 1
write_db $results/5_route.odb
