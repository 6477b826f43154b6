Engine: third pass, stopped in detailed routing
===============================================

The engine with the RTL of commit e1e5e1d and the flow of commit f1c1d43 (the flow mode gives ``scan_out`` its
2.5 ns shift budget) was built from synthesis with ``make engine-final LANE_ABSTRACT_SOURCE=4_cts`` on 8 threads
(run engine-pass-3), and its detailed routing was run again from the global-route database on 12 threads.

Lane views
----------

The lane views were written when the run started, from the lane database then in the build folder, which was
lane-routed-1's tree stage: lane-routed-2 reached its tree only later. The engine's lane master therefore has
the pins of lane-routed-1, from before the keep-outs of commit 8fcb885 (read from the engine's 5_1_grt.odb)::

    drain_data[53] M6 194.331 17.152 194.4 17.184      (lane-routed-2: 194.331 16.512 194.4 16.544)
    VSS            M6 0.0    16.839 194.4 17.127
    VDD            M6 0.0    17.223 194.4 17.511

This pass cannot be matched with the lane-routed-2 GDS, so it gives no GDS for sign-off.

Placement, tree and global routing
----------------------------------

From the flow's logs (flow mode of the constraints; SS for setup, SS and FF for hold):

============================  ======================================================================
Stage                         Result
============================  ======================================================================
Synthesis                     55,364 cells in the top
Detailed placement            setup +20.7 ps
Clock tree and repair         setup -66.0 ps at ``u_axi_write/g_out[0].u_entry_gate/gate/ENA``
                              (TNS -4.9 ns); hold -81.5 ps after 1,686 hold buffers (8,623 endpoints
                              had missed, most of them scan inputs)
Global routing                no overflow, 734,135 um
Repair at global route        hold +10.0 ps with its margin after 2,871 more buffers (70 minutes);
                              setup -378.5 ps on ``scan_in[16]`` into ``u_lane2/scan_in[0]``, the
                              flow mode's input budget on a shift path; ``ahb_hrdata[21]`` -12.6 ps
                              and ``jtag_tdo`` -236.7 ps, output budgets behind the gated trees
============================  ======================================================================

Detailed routing
----------------

On 12 threads the router went from 19,382 markers after its first iteration to 2,162, 1,345, 94, 66 and then
64, where it stalled::

    [INFO DRT-0199]   Number of violations = 64.
    Viol/Layer          M4     M5     M6
    Metal Spacing        1      1     44
    Short                0      0     18

Of the 64, 58 lie on M6 at the lanes' pin edges (x = 199.35 to 199.42 um and 303.48 um), between the old lane
pins and the lane's M6 supply pins beside them; 6 lie at x = 0 on M6, where four of the top's own west pins
(``ahb_hwdata[11]``, ``ahb_hrdata[29]``, ``scan_in[19]``, ``scan_in[24]``) touch the top's M6 straps; 2 lie at
``clk``, whose pin the placer put at the very edge of ``u_lane0`` on the south side (M4 and M5 spacing to
the lane's obstruction). The run was then killed by the kernel for memory in the router's 11th
stubborn-tiles iteration, 2 hours 11 minutes in: it held 27 GB, and a lane ECO round run beside it held 22 GB
of the machine's 47 GB.

What followed
-------------

- The engine's west pins keep out of the top's M6 strap spans, as the lane's do (commit 34c9442), and its
  south pins stand 2 um in from the lanes' edges (commit 596e6e0).
- The engine is built again from synthesis with the views of lane-routed-2 and the clock gate balancing of
  commit ba0181f (run engine-pass-4).
- A big routing job runs alone, or beside jobs whose memory is known.
