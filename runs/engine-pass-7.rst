Engine: seventh pass
====================

The seventh pass built the engine again from its floorplan with ``make engine-final LANE_ABSTRACT_SOURCE=4_cts
NUM_CORES=14`` (commit bfa85c3), on pass 4's synthesis, with the pin keep-outs of commit a674917 at both levels.
It started while the lane of lane-routed-3 was still being routed, from that lane's views of its clock tree
stage: the abstract, whose obstructions now cover the lane's whole outline (commit bfa85c3), and the three
timing models with placement estimates. The abstract written again from the routed lane is byte for byte the
same (``cmp``). The floorplan, though, did not read that abstract: it kept the lane master of the top's
synthesis (see the last section), so this pass stands on lane-routed-2's pins and is void. The timing models
differ between the two stages; see the lane's clock latency below.

Placement and clock tree
------------------------

Detailed placement ended with 61,326 instances at 87.1% of the die (the lanes and SRAMs included) and setup
-24.7 ps in the flow mode. From the tree stage's log::

    macro clocks: 8 lane and SRAM clock pins taken off the clock
    taps: clk has 4305 free registers at 509.9 ps, 307 register tree nets and 122 gates and SRAMs elsewhere
    taps: 134 gates and SRAMs moved to the register tree, 84 idle clock buffers removed
    balance: clk has 4313 free registers at 570.1 ps and 122 gates
    balance: 324 buffers ahead of clock gates
    macro clocks: u_lane0/clk 320.3 ps against 314.4 ps after 1 more buffers
    macro clocks: u_lane3/clk 300.3 ps against 312.8 ps after 1 more buffers
    [INFO RSZ-0046] Found 6144 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10434 hold buffers.

The lanes' clock pins were hooked between 300.3 and 324.2 ps against targets of 312.8 and 314.4 ps, that is
the free registers' mean less the clock tree stage's lane latency of 256.0 ps. The repair after the tree met
its hold margin with 10,434 buffers and ended at setup -30.6 ps on two endpoints, the enable of the AXI write
engine's entry clock gate (``u_axi_write/g_out[0].u_entry_gate/gate/ENA``), as in engine-pass-6 (-56.2 ps).

Global route
------------

Global routing needed 19 extra iterations and reported no overflow on 743,114 um of wire (engine-pass-6:
752,085 um). Its slew repair inserted 447 buffers on 119 nets, and its setup repair ended at -43.4 ps on 10
endpoints (end TNS -134.8 ps), the worst at the enable of the AHB command crossing's payload clock gate
(``u_ahb_regs/u_crossing/u_command/g_payload_gated.u_payload_gate/gate/ENA``, 291 registers); the stage's
report after it reads -29.8 ps. Both misses are enables of clock gates with large branches, which the tree
clocks well ahead of their registers. Hold is not repaired at this stage (HOLD_SLACK_MARGIN = -1000 for the
route stage, see engine-pass-6).

The lane's clock latency: estimates against extraction
------------------------------------------------------

The lane's timing models give the mean clock arrival at its port registers as the lane's insertion delay
(``max_clock_tree_path``, slow corner). On the same lane database the estimates read much less than the
extraction. Read by the timing view's own procedure in sessions of their own (slow corner, rise):

=====================================  ================  ================
Parasitics                             lane-routed-2     lane-routed-3
=====================================  ================  ================
Placement estimates, clock tree stage  255.9 ps          256.0 ps
Global-route estimates                 262.3 ps          not read
Extracted, routed lane                 329.2 ps          328.6 ps
=====================================  ================  ================

So the flow's clock wire estimate (``set_wire_rc -clock`` on M5) reads about 22% short of the extraction on the
lane's tree. The top's tree is estimated the same way, so this pass balanced an estimated top against an
estimated lane, where engine-pass-6 had balanced its estimated top against the extracted lane. How the two
trees' errors compare after routing is read from the routed engine's extraction.

Detailed routing, and why the pass is void
------------------------------------------

The router (14 threads, the first two hours beside the lane's sign-off) went from 20,365 markers after its
first pass to 2,285, 1,278, 33, 19 and then 18, where it stayed for two iterations, in about 3 h 20 min::

    violation type: Metal Spacing
        srcs: net:drain_data\[104\] net:VDD
        bbox = (199.3530, 139.0230) - (199.4220, 139.0720) on Layer M6

Sixteen of the 18 are the same M6 spacings between lane pins and the lane's VDD straps, at the same places, as
in engine-pass-6, although the lane's abstract has ``drain_data[40]`` at y = 12.288 to 12.320 um and no longer
at 12.160 to 12.192 um. The engine's floorplan database held the old pin: read back, the ``bce_lane`` master in
this pass's ``2_1_floorplan.odb`` had ``drain_data[40]`` at y = 12.160 um. The floorplan step starts from
``1_synth.odb``, which holds the LEF library as it was read when synthesis last ran (pass 4's, on the lane
views of lane-routed-2), and the flow ran the floorplan step again without writing that database again. So
this pass was placed and routed on lane-routed-2's pins, which no longer match lane-routed-3's layout at every
moved pin, and it was stopped in its stubborn-tile iterations. It has no routed database, no GDS and no
sign-off.

The engine's floorplan rule now writes ``1_synth.odb`` again from the same netlist before the floorplan
(``do-1_synth`` in flow/flow.mk). Read back after that, the next pass's ``2_1_floorplan.odb`` has
``drain_data[40]`` at y = 12.288 um. engine-pass-6, and possibly engine-pass-3, whose markers stood at lane
pins that its views no longer had, were built the same way.
