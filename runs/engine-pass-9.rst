Engine pass 9: the frozen RTL on engine-trial-9's floorplan, to global route
==============================================================================

The ninth pass synthesised the engine from the frozen RTL with the AXI valid gating (commit 574b35c) and took
it through placement, the tree and global routing on engine-trial-9's floorplan and lane-routed-5's views, in
a build folder of its own on 6 threads. It was stopped at global route: the lane's outline and the scan stitch
have changed since, so its database is not the one to route. It decides the west pins, ``scan_en`` and the
top's skew.

Synthesis
---------

``signoff run signoff/engine.toml --only size`` on its netlist::

    PASS  size         2 of 2 items passed, 44 s
    figures: synth_cells=56195

against the specification's 82,500 (1.5 times the 55,000 planned). The row engine:size is removed.

Timing
------

Flow mode for the flow's own figures, and the mode constraints on the global-route database with placement
estimates (flow/common/mode_timing.tcl), slow corner:

================================  =====================================  ======================================
                                  engine-pass-8                          this pass
================================  =====================================  ======================================
setup after global route          -231.9 ps (AHB inputs)                 -36.0 ps, TNS -67.4 ps
hold at global route (not         n/a                                    -80.8 ps, TNS -7,935 ps
repaired there)
capture and shift, setup          -274 ps on ``scan_en`` (sign-off)      +100.5 ps
capture and shift, hold           -213 ps (sign-off)                     -179.2 ps, TNS -37,212 ps
overflow, wire                    0, 736,934 um                          0, 747,546 um
hold buffers after the tree       about 10,000                           11,296
================================  =====================================  ======================================

With the pins in their band and their buffers beside them, the AHB inputs and ``scan_en`` are no longer among
the misses. Hold in the scan modes is not repaired by the flow, whose mode leaves ``scan_en`` free and keeps
``clk`` and ``hclk`` apart; it is the ECO stage's work on the routed database.

Skew
----

Read from the repaired tree database with placement estimates (arrival at each register's clock pin, slow
corner, scratch script):

- The free registers of ``clk`` (4,305) arrive from 550 to 645 ps. Their level-4 branches differ by 68 ps
  (566.7 ps under ``clkbuf_4_3_0`` to 633.7 ps under ``clkbuf_4_4_0``).
- The gated registers are level with them: the large gates' groups sit at 590 to 613 ps.
- Four of the tree builder's delay buffers stand between the root and the free tree's first buffer,
  about 100 ps that every free register shares.

Before the hold repair, at FF, 3,824 endpoints missed hold (WNS -81.2 ps, TNS -49.3 ns). 3,081 of them are
scan SI pins, 519 functional D pins and the rest SRAM inputs. Most start in the collector (1,276), the AXI read
engine (656) and the AHB registers (421).

A trial that delayed every leaf buffer more than half a buffer ahead of the free registers' upper decile (197
buffers) was run on that database after the gates had been balanced. It made hold worse at FF (3,870 endpoints,
TNS -58.1 ns) and better at SS (1,547, -30.7 ns), and it lifted the ``tck`` leaves by 100 ps. It was not kept.
The hold repair may now use the kit's delay cells instead, which in the lane halved the hold buffers.

Next
----

Engine-pass-10 takes the wider lanes, the new outline and the scan stitch after global placement through the
same steps, with M7 straps of 1.6 um (specification, Power).
