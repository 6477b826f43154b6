# Engine top level for its timing models
# The functional clocks with every test control free, as in the flow mode, so that one model holds the arcs of
# every mode and the chip's constraints of each mode choose among them. There is no uncertainty, derate, driving
# cell or port budget: the chip applies those, and a driving cell would go into every arc of the models.

# Main clock
create_clock -name clk -period 909 [get_ports clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]

# Test clock
# jtag_tdo is launched on the falling edge, so its arcs start from the edge at half this period
create_clock -name tck -period 20000 [get_ports tck]
