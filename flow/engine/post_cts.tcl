# Engine's step after the clock tree
set engine_hooks [file dirname [file normalize [info script]]]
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
