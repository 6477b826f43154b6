# Engine's step after the clock tree
set engine_hooks [file dirname [file normalize [info script]]]

# Clock gates that the tree builder left without a clock go back on the net that they had before it
# (macro_clocks_off.tcl), where the clock taps below find them and move them onto the register tree
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL" } {
    continue
  }
  if { ![dict exists $::gate_clock_nets [$inst getName]] } {
    error "post_cts: [$inst getName] has no clock and had none before the tree"
  }
  set net [[ord::get_db_block] findNet [dict get $::gate_clock_nets [$inst getName]]]
  if { $net eq "NULL" } {
    error "post_cts: [$inst getName]'s clock net [dict get $::gate_clock_nets [$inst getName]] is gone"
  }
  [$inst findITerm CLK] connect $net
  puts "post_cts: [$inst getName]/CLK put back on [$net getName]"
  incr restored
}
puts "post_cts: $restored clock gates put back on their clock"
# Buffers that insert_buffer adds are timed with no delay in the same session until the timer is told that the
# network changed. Run alone on engine-pass-13's 4_cts.odb, clock_spread.tcl's new buffers read 0 ps and
# phase_word[9] kept its 169 ps of clock slew (slow corner, placement estimate); the same database read again
# had no clock pin over 60 ps, and with the refresh below phase_word[9] read 7.9 ps in the same session. Each step
# below that adds clock buffers is followed by sta::network_changed, so that the next step's arrivals include
# them, and by a timing update, since reading a pin's arrival before the timer has rebuilt its graph crashes
# OpenROAD (signal 11 in Graph::pinVertices, engine-pass-14's first tree stage).
proc ::timer_refresh {} {
  sta::network_changed
  report_wns
}
source [file join $engine_hooks .. common clock_taps.tcl]
::timer_refresh
source [file join $engine_hooks macro_clocks_on.tcl]
repair_clock_nets
::timer_refresh
estimate_parasitics -placement
source [file join $engine_hooks clock_spread.tcl]
::timer_refresh
source [file join $engine_hooks .. common balance_gates.tcl]
::timer_refresh
::macro_clocks_final
::timer_refresh
source [file join $engine_hooks hclk_latency.tcl]
::timer_refresh
estimate_parasitics -placement

# Timing repair
# Port budgets count from the built tree's mean arrival, so the constraints are read again first. The SRAMs' write
# ports and the scan paths into the lanes' neighbours need thousands of hold buffers, more than the stock limit of
# a fifth of the cells allows (RSZ-0060 in engine pass 5).
# Hold repair may use the kit's delay cells, which the platform's list of unused cells bars with every other xp67
# cell. Most hold misses at the tree are scan paths (3,081 of 3,824 endpoints at FF in engine-pass-9).
unset_dont_use [get_lib_cells */HB*]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
