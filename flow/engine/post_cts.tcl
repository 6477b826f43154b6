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
source [file join $engine_hooks .. common clock_taps.tcl]
source [file join $engine_hooks macro_clocks_on.tcl]
repair_clock_nets
estimate_parasitics -placement
source [file join $engine_hooks .. common balance_gates.tcl]
::macro_clocks_final
source [file join $engine_hooks hclk_latency.tcl]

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
