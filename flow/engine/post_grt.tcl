# Engine's step after global route: the common round of slew and load repair (flow/common/post_grt.tcl). Long
# wires and wide nets are buffered before global route (flow/engine/pre_grt.tcl, given by flow/flow.mk), and hold
# buffers that setup cannot afford come out after it, in a session of their own (flow/engine/hold_trim.tcl).
source [file join [file dirname [file normalize [info script]]] .. common post_grt.tcl]
