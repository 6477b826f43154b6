# Clock gate mapping, run after the RTL is read

# The RTL's latch and AND stand for the kit's ICG, which the flow never infers
if {[llength [tee -q -s result.string select -list-mod =bce_clock_gate]] > 0} {
  read_verilog -overwrite $::env(CLOCK_GATE_MAP)
  hierarchy -check -top $::env(DESIGN_NAME)
}
