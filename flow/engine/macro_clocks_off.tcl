# Lanes and SRAMs off the clock before the tree
# With the lanes and SRAMs on the clock, the tree builder puts them and every clock gate on a macro tree that
# leaves the register tree at the clock port, so gated and free registers shared almost none of their clock path
# (engine pass 5). Their clock pins are taken off here and put back on the built tree by macro_clocks_on.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "macro clocks: [llength $::macro_clock_pins] lane and SRAM clock pins taken off the clock"

# Clock gates' clock nets, so that a gate that the tree builder leaves without a clock can be put back
# In engine-pass-13, u_collector/g_call_byte[3].g_slot[6].u_byte_gate was on the clock port's net here and on no
# net after the tree builder's step, which left its eight registers unclocked in the routed engine.
set ::gate_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net ne "NULL" } {
    dict set ::gate_clock_nets [$inst getName] [$net getName]
  }
}
puts "macro clocks: [dict size $::gate_clock_nets] clock gates' clock nets noted"
