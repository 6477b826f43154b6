# Engine's step after global route
# The common round of slew and load repair (flow/common/post_grt.tcl), then long wires. engine-pass-13's sign-off
# read slew up to 420 ps at SS (320 ps allowed) at the far end of nets of 200 um that global route's estimate had
# passed under the 20% margin: two wires of about 200 um from the west pins to u_ahb_regs (up to 420 ps), and one
# net of 121 loads in u_staging/u_record_even (up to 381 ps at FF). Every signal net longer than engine_max_wire,
# or with more loads than engine_max_fanout, gets buffers.
set engine_max_wire 120
set engine_max_fanout 40
source [file join [file dirname [file normalize [info script]]] .. common post_grt.tcl]
# The repair reads placement estimates: on global-route parasitics each new repeater made the router find pin
# access and route again before the next one, and the repair had not finished after 13 minutes at 59,000 of
# 70,000 nets (engine-pass-14's first route stage). The nets it changes are routed once, at the end.
global_route -start_incremental
estimate_parasitics -placement
set_max_fanout $engine_max_fanout [current_design]
repair_design -max_wire_length $engine_max_wire -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
