# Engine's step after the clock tree: the clock gates' branches are first balanced against the free register
# tree, and timing is then repaired as at the lane
set engine_hooks [file dirname [file normalize [info script]]]
source [file join $engine_hooks .. common balance_gates.tcl]
source [file join $engine_hooks .. common post_cts.tcl]
