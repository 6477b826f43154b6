# Lane's step after the clock tree
set lane_hooks [file dirname [file normalize [info script]]]
source [file join $lane_hooks bank_clock.tcl]
source [file join $lane_hooks .. common balance_gates.tcl]
detailed_placement

# Hold repair may use the kit's delay cells, which the platform's list of unused cells bars with every other xp67
# cell. In a trial on lane-routed-5's tree they took the hold buffers from 4,024 to 2,233.
unset_dont_use [get_lib_cells */HB*]
source [file join $lane_hooks .. common post_cts.tcl]
