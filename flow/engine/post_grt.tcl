# Engine's step after global route: hold buffers that setup can no longer afford come out
# (flow/engine/hold_trim.tcl), then the common round of slew and load repair (flow/common/post_grt.tcl). Long
# wires and wide nets are buffered before global route (flow/engine/pre_grt.tcl, given by flow/flow.mk).
set engine_flow_dir [file dirname [file normalize [info script]]]
source [file join $engine_flow_dir hold_trim.tcl]
source [file join $engine_flow_dir .. common post_grt.tcl]
