# Engine's step before global route: long wires and wide nets
# engine-pass-13's sign-off read slew up to 420 ps at SS (320 ps allowed) at the far end of nets that the flow's
# estimates had passed under a 20% margin: two wires of about 200 um from the west pins to u_ahb_regs (up to
# 420 ps), and one net of 121 loads in u_staging/u_record_even (up to 381 ps at FF). Every signal net longer than
# engine_max_wire, or with more loads than engine_max_fanout, gets buffers here, on placement estimates, so that
# global route's own repair of slew, setup and hold sees them. After global route, on its parasitics, the same
# repair had the router find pin access and route again for each new repeater, and had not finished after
# 13 minutes (engine-pass-14's first route stage); run there alone on engine-pass-13's global route, on placement
# estimates, it found 127 slew misses, 260 nets over the fanout and 420 long wires, and added 1,248 buffers on
# 703 nets in 3 minutes, after that stage's timing repair.
set engine_max_wire 120
set engine_max_fanout 40
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set_max_fanout $engine_max_fanout [current_design]
repair_design -max_wire_length $engine_max_wire -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
check_placement -verbose
global_connect
