Engine: fourth pass, stopped at global routing
==============================================

The engine was built from synthesis with ``make engine-final NUM_CORES=12`` (run engine-pass-4, RTL of commit
e1e5e1d) on the views of lane-routed-2 written from its routed database, with the top's pins kept off its
straps and the lanes' edges (commits 34c9442 and 596e6e0) and the clock gate balancing after the tree (commit
ba0181f). It was stopped by hand in the repair after global routing, once the cause below was found.

Results
-------

From the flow's logs (flow mode of the constraints):

============================  ======================================================================
Stage                         Result
============================  ======================================================================
Synthesis                     55,364 cells in the top
Pins                          south pins within 201.42 to 301.48 um; 92 strap spans kept free on
                              the west edge
Placement                     setup -132.0 ps after global and -72.7 ps after detailed placement
                              (engine-pass-3: +20.7 ps)
Clock tree                    15 BUFx24 ahead of the register tree (engine-pass-3: 9); 74 balancing
                              buffers at 61 clock gates, 32 of which had been less than 14 ps early
Repair after the tree         setup -100.5 ps at ``u_axi_write/g_out[0].u_entry_gate/gate/ENA``
                              (TNS -4.9 ns); hold -80.8 ps at ``innovation_data[165]$_DFF_P_/D``
                              (TNS -22.0 ns) after 8,231 hold buffers (engine-pass-3: 1,686);
                              9,507 endpoints had missed hold
Global routing                754,680 um; the repair after it stood at setup -358.7 ps
                              (``u_lane3/scan_in[6]``, a shift path in the flow mode) when stopped
============================  ======================================================================

Cause
-----

OpenSTA on the tree's database (4_cts.odb, flow mode, FF, placement parasitics) shows the lane's outputs
arriving at the top's registers before those registers' clock::

    Startpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: innovation_data[184]$_DFF_P_
                39.9   11.2  173.1 ^ u_lane2/clk (bce_lane)
     1    1.1    5.4  259.1  432.1 v u_lane2/innovation_data[40] (bce_lane)
                15.5    1.3  528.7 ^ innovation_data[184]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -69.1   slack (VIOLATED)

The lane's view gives the tree builder the latency to its latest register, 444.6 ps (rise, SS), as
``max_clock_tree_path``; the registers at its functional ports have a mean of 329.2 ps. The top balanced its
register tree to the former, so its registers were clocked about 125 ps after the lane's port registers at FF,
and every path out of a lane missed hold. The lane's views now give the port registers' mean (commit 3f56ae0),
and the next pass starts again from the tree with them.
