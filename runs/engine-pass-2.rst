Engine: second pass, from synthesis to GDS
==========================================

The engine with the RTL of commit 400db4e (unchanged through commit 7e4fa92) and the flow settings of commit
f6772dd was built from synthesis with every repair on, against lane views written from the lane's clock tree
stage (``LANE_ABSTRACT_SOURCE=4_cts``, lane-resized-3), and taken to GDS (run engine-pass-2). The lane views
were written again from the routed lane before the engine's final report.

Placement
---------

Timing-driven global placement ran to the end this time (the RSZ-2008 stop of top-timing-2 did not recur), and
the top's own logic met 909 ps after placement, where the last placed run of this RTL with timing-driven
placement off had read -482.5 ps. From the flow's metrics and the project's own report on 3_4_place_resized.odb
(func, SS, placement parasitics, ideal clocks)::

    "globalplace__timing__setup__ws": -1.84869,
    "detailedplace__timing__setup__ws": 19.9346,
    u_collector   1 endpoints, worst -1.8 ps  drain_ready[0] <- calls_left[4]

60,999 cells after placement, 88% of the die with the lanes and SRAMs.

Clock tree and global routing
-----------------------------

After the tree, with the port budgets following it, the setup repair ended at -55.2 ps (TNS -4.9 ns, 33
endpoints, the worst at the AXI write engine's entry clock gate) and the hold repair at -54.3 ps after 9,216
hold buffers; 8,226 endpoints had started at -123 ps, most of them scan inputs of registers on different
branches of the gated trees. Global routing had no overflow (731,082 um). The repair after it met hold with
its margin (+10.0 ps) after 4,100 more buffers; setup read -403.2 ps in the flow mode of the constraints, on
the BIST result shift register and ``scan_out`` ports, which the flow mode times at 909 ps::

    Total          3784181       1062141           28.07%             0 /  0 /  0
    final |       0 |    4100 |            0 |    +0.3% |  10.001 |   0.000 | u_collector/beat_valid[0]$_SDFF_PN0_/SI

Hold repair at the two stages took 16 and about 110 minutes; at global route it made no progress for over 600
iterations on endpoints that it could not fix, before it met the margin.

Detailed routing
----------------

Detailed routing converged from 18,586 violations after its first iteration to 2,170, 1,325, 108 and 60 after
the fifth (about three hours on 8 threads, shared with the lane's sign-off and CI). The last 60 did not move
through twelve more iterations of guide tiles and optimization, each of up to 12 minutes, and the router was
stopped in its 17th optimization iteration, so this pass left the engine with no routed database, GDS or
sign-off run::

    [INFO DRT-0199]   Number of violations = 60.
    Viol/Layer          M6
    Metal Spacing       43
    Short               17

All 60 lie on M6 at x = 303.48 um, the pin edge of the mirrored lanes u_lane2 and u_lane3 that faces the spine,
at y = 16.8 to 17.5, 65.7 to 66.2 and 143.7 to 144.5 um, where the lane's own port pins touch or come within
7 nm of its M6 straps (lane-routed-1). The top router cannot move them; the fix is in the lane's pin placement.
No marker was reported at the pin edges of the two lanes in R0.
