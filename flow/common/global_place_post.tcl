# After global placement: scan chains in placement order, then supplies
# The chains used to be stitched after the first global placement, before the pins were placed, and the placement
# that followed moved the flops far enough that the lane's chain order was twice as long as a fresh one
# (lane-routed-5: 20.5 mm between neighbours against 10.4 mm reordered on the same places).
set common_hooks [file dirname [file normalize [info script]]]
source [file join $common_hooks scan_stitch.tcl]
source [file join $common_hooks connect_supplies.tcl]
