# hclk's insertion delay matched to clk's
# ORFS sources this inside a procedure, so the settings that the procedures read are global
# In shift and capture the tester pulses clk and hclk from one edge, so the paths between them are timed as
# synchronous. The tree builder balances each clock alone: clk's tree is balanced to the lanes' insertion delay and
# reached its top registers at a mean of 655 ps at SS, hclk's at 387 ps (engine-pass-11's tree), which left the
# payload and acknowledges of the AHB crossings 274 ps short of hold at SS in the flow mode and put 8,058 endpoints
# into hold repair (engine-pass-12). A chain of buffers between the hclk port and its tree's root delays the whole
# hclk tree by the difference, so both clocks arrive together. The port budgets of the AHB-Lite side count from
# hclk's mean arrival, so they move with it, and the crossings' bounds ignore clock latency.

set ::hclk_chain_master BUFx4f_ASAP7_75t_L
# Stop within this much of clk's mean arrival: what remains is left to hold repair
set ::hclk_chain_tolerance 8.0
set ::hclk_chain_limit 40

proc ::hclk_mean_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [string match u_lane* [get_full_name $pin]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      continue
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    error "hclk_latency: no timed register of $clock"
  }
  return [expr { $total / $count }]
}

# One buffer between the hclk port and everything that it drives
proc ::hclk_chain_insert { index } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm hclk]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    error "hclk_latency: the hclk port drives nothing"
  }
  set first [[lindex $loads 0] getInst]
  set location [$first getLocation]
  set name hclk_latency_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::hclk_chain_master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set clk_mean [::hclk_mean_arrival clk]
set hclk_mean [::hclk_mean_arrival hclk]
puts "hclk_latency: mean arrival clk [format %.1f $clk_mean] ps, hclk [format %.1f $hclk_mean] ps"
set inserted 0
if { $clk_mean - $hclk_mean > $::hclk_chain_tolerance } {
  # One buffer first, to read its delay
  ::hclk_chain_insert $inserted
  incr inserted
  estimate_parasitics -placement
  set step [expr { [::hclk_mean_arrival hclk] - $hclk_mean }]
  if { $step <= 1.0 } {
    error "hclk_latency: a chain buffer added [format %.1f $step] ps"
  }
  set wanted [expr { int(floor(($clk_mean - $hclk_mean) / $step + 0.5)) }]
  if { $wanted > $::hclk_chain_limit } {
    error "hclk_latency: $wanted buffers wanted, over the limit of $::hclk_chain_limit"
  }
  while { $inserted < $wanted } {
    ::hclk_chain_insert $inserted
    incr inserted
  }
  estimate_parasitics -placement
  set hclk_mean [::hclk_mean_arrival hclk]
  # Last buffers one at a time, without passing clk
  while { $clk_mean - $hclk_mean > $step && $inserted < $::hclk_chain_limit } {
    ::hclk_chain_insert $inserted
    incr inserted
    estimate_parasitics -placement
    set hclk_mean [::hclk_mean_arrival hclk]
  }
}
puts "hclk_latency: $inserted buffers of $::hclk_chain_master, mean arrival clk [format %.1f $clk_mean] ps, hclk\
  [format %.1f $hclk_mean] ps"
