# Engine top-level constraints, sourced by one small file for each mode

# Mode
# The flow mode is what placement, the tree and repair see: the functional clocks with every test control free, so
# that scan_en and the scan paths get buffered and hold-repaired, and both sides of each collar are timed.
set clk_period [dict get {func 909 shift 5000 capture 5000 mbist 909 flow 909} $mode]
set clk_setup_uncertainty [dict get {func 27.3 shift 150 capture 150 mbist 27.3 flow 27.3} $mode]
set hclk_period [dict get {func 2500 shift 5000 capture 5000 mbist 2500 flow 2500} $mode]
set hclk_setup_uncertainty [dict get {func 75 shift 150 capture 150 mbist 75 flow 75} $mode]
set tck_period 20000
set tck_setup_uncertainty 600

# Main clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test clock
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $tck_setup_uncertainty [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Clock crossings
# clk, hclk and tck are asynchronous, and they meet only at four-phase handshakes through two-flop synchronisers
# whose payload stays still from the request until the destination has seen it drop. Each crossing is bounded by the
# faster clock's period, so that the payload settles within one receiving cycle, and has no hold check.
# The flow mode keeps the bounds but times hold across the crossings as the scan modes do, where the tester pulses
# clk and hclk from one edge, so that the flow's hold repair covers those paths too: engine-pass-11 read -187.3 ps
# of hold at FF in shift and capture at global route, where the flow mode read -13.0 ps.
if {$mode in {func mbist flow}} {
  # Commands into clk, and the status crossing's acknowledge, up flag and returned request, synchronised
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  # Status back to hclk, and the command crossing's acknowledge, up flag and returned request, synchronised
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
}
if {$mode in {func mbist}} {
  # Asynchronous, bounded above
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
  # Asynchronous, bounded above
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}

# In the scan modes the tester pulses clk and hclk from one edge, so the paths between them, lockup latches among
# them, are timed as synchronous. tck stays asynchronous to both.

# BIST start from the TAP into clk, and the result crossing's acknowledge, up flag and returned request, synchronised
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Asynchronous, bounded above
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST results captured by the TAP, held while it reads them, and the start crossing's acknowledge, up flag and
# returned request
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous, bounded above
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Test control
# Each mode holds the scan controls that the tester keeps static in it. scan_en is left free in shift as well as in
# capture: OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every register
# behind a clock gate untimed in shift. Timing both legs of each scan mux at 5 ns covers the shift paths.
if {$mode in {func mbist}} {
  # Scan logic idle outside test
  set_case_analysis 0 [get_ports scan_mode]
  # No shift outside test
  set_case_analysis 0 [get_ports scan_en]
  # Scan inputs held low outside test, which also ends the first flops' SI checks
  set_case_analysis 0 [get_ports scan_in*]
}
if {$mode in {shift capture}} {
  # Tester holds test mode
  set_case_analysis 1 [get_ports scan_mode]
}

# BIST select
# The March controllers' active registers steer the collars of the four top SRAMs. They are held off in func, so
# that only the functional paths into the SRAMs are timed there, and on in mbist, where only the March paths run.
# The kit's flops have only an inverted output, so a QN pin takes the opposite value.
foreach pin [get_pins -of_objects [get_cells -hierarchical *march/active*] -filter "direction == output"] {
  set inverted [string match */QN [get_full_name $pin]]
  if {$mode eq "func"} {
    # Collars pass the functional side
    set_case_analysis $inverted $pin
  }
  if {$mode eq "mbist"} {
    # Collars pass the March side
    set_case_analysis [expr {!$inverted}] $pin
  }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# AXI4 master
set outside [at_mean_arrival clk]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 410 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 410 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Scan
if {$mode in {shift capture}} {
  set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  set_input_delay {*}$outside -max 2500 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# In the flow mode the scan ports are timed only so that scan_en gets a buffer tree and the chain ends get hold
# repair. Their real budgets are met at 5 ns in shift and capture, so scan_en is given that period here too,
# because at 909 ps its tree to every scan flop and clock gate fails by far and repair would chase it. scan_out
# gets the 2.5 ns that shift leaves it after the launching edge, because at 909 ps the gate and the wire to the
# west edge failed by 400 ps and setup repair spent over an hour on them after global routing.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_in* scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
  set_max_delay 5000 -from [get_ports scan_en]
  set_output_delay {*}$outside -max 0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  set_max_delay 2500 -ignore_clock_latency -to [get_ports scan_out*]
}

# In the scan modes rst_n bypasses its synchroniser and the tester drives it like scan_en
if {$mode in {shift capture}} {
  set_input_delay {*}$outside -max 2500 [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}
# The flow mode times its hold as the scan modes do, with no input delay for setup, which stays bounded below as
# in func (with both, the bound counted from the clock's mean arrival, 649 ps too late, in a trial)
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}

# AHB-Lite slave and interrupt
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$outside -max 1100 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

if {$mode in {shift capture}} {
  set_input_delay {*}$outside -max 2500 [get_ports hresetn]
  set_input_delay {*}$outside -min 0 [get_ports hresetn]
}
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min 0 [get_ports hresetn]
}

# Test access port
# jtag_tdo changes on the falling edge of tck, so it has the half cycle left by the 9 ns budget
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 9000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$outside -max 9000 [get_ports jtag_tdo]
set_output_delay {*}$outside -min 0 [get_ports jtag_tdo]

# Asynchronous resets
# rst_n and hresetn reach only their synchronisers' asynchronous pins outside the scan modes, and trst_n clears the
# TAP's registers directly in every mode. Each is bounded by its clock's period and has no removal check. In the
# flow mode the same bound also takes in the scan bypass to every register, and hold is timed from the input
# delays above, as in the scan modes.
if {$mode in {func mbist flow}} {
  # Asynchronous assertion into the clk synchroniser
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  # Asynchronous assertion into the hclk synchroniser
  set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
}
if {$mode in {func mbist}} {
  # Released through two synchroniser stages
  set_false_path -hold -from [get_ports rst_n]
  # Released through two synchroniser stages
  set_false_path -hold -from [get_ports hresetn]
}
# Asynchronous clear of the TAP, which must work with tck stopped
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# The TAP leaves reset only on tck edges after trst_n rises, while TMS holds it in Test-Logic-Reset
set_false_path -hold -from [get_ports trst_n]
