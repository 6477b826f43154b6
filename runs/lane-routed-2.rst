Lane: second routed pass with the revised RTL, pins and grid
=============================================================

The lane was built from synthesis to GDS (run lane-routed-2) with the RTL of commit e1e5e1d, the pin keep-outs
of commit 8fcb885 and the flow settings of commit f1c1d43, on 8 threads. Against lane-routed-1 it changes four
things: each collar compares the SRAM's registered output, the east-edge pins keep out of the M6 straps, the M5
straps stand every 2.7 um instead of 5.4 um, and repair works 20% inside the slew and load limits with leaf
clusters of the tree held within 30 um.

From the flow's own reports (flow mode of the constraints, SS for setup, SS and FF for hold, with the flow's
estimates up to global routing and its extraction after it):

=====================  ================  ================
Stage                  lane-routed-1     lane-routed-2
=====================  ================  ================
Global route overflow  0                 0
Setup at global route  -18.2 ps          -34.6 ps
Hold at global route   -35.6 ps          -19.4 ps
Router markers         0                 0 (86 minutes)
Setup, final report    not kept          -16.7 ps
Hold, final report     not kept          -22.8 ps
Utilization            58.16%            57.61%
=====================  ================  ================

The router finished with no marker::

    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/lane.toml -j 3 --record`` on this database (signoff 1.6d, 79 minutes) passed 24 checks
and failed four; the figures went to runs/signoff.csv::

    SIGNOFF FAIL lane (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical

=============  ==============================================================================================
Check          Result (lane-routed-2)
=============  ==============================================================================================
ir             passes its limits; it failed only because its pending row from lane-routed-1 still stood
               ("nothing fails under the pending row lane:ir"), which is now removed. The M5 straps at
               2.7 um cured the 1.05% drop of lane-routed-1.
slack          setup -3.7 ps at SS in func (15 endpoints, TNS -28 ps) and -4.3 ps in mbist (19, -37 ps),
               all from ``rst_n`` into ``u_march/fail_addr``; hold -22.7 ps at FF on 3 scan paths between
               the collars' ``expect_pending[111]`` registers. lane-routed-1 read -47.7 ps and -32.0 ps.
electrical     68 pins over the 320 ps slew limit at SS (worst 397 ps, ``u_banks/_4524_/A2``), 52 at TT and
               47 at FF, on long nets behind the placer's BUFx2 buffers (``u_banks/place3266`` drives
               ``record[83]`` to four loads); lane-routed-1 had 101, worst 505 ps.
clocks         port skew 56.5 ps against 45.5 ps on 64 of 718 port registers at SS
               (``u_datapath/valid_line[5]``), and 352.5 ps of clock slew at TT on 50 clock pins, the read
               registers of ``u_banks/u_sram3`` behind ``clkbuf_leaf_126_clk_regs`` (30 loads).
=============  ==============================================================================================

Passed: lock, design, size, structure, lvs (the four shorted pins of lane-routed-1 are gone), equiv, grid,
crossings, macros, placement, power, bench, coverage, parasitics, corners, routing, rtl (the call unit's
register is now matched), gatesim (20 of 20), drc (the deck's five markers are gone), exceptions, constrained,
sdc, mutants, goals (utilization 57.61%). Not applicable: rebuilt, frozen, antenna, levels, faults, record.

The lane's views for the engine were written again from this database (``make lane-abstract``), each corner
in a session of its own.

Power and drop at the two loads
-------------------------------

From the full run above (the bench's workload, TT) and from ``signoff run signoff/lane_bist.toml -j 3 --only
power,ir`` (the BIST run of the bench between the figures it prints), on the same database:

==============  ==========  ============  ============
Load            Power       Drop on VDD   Drop on VSS
==============  ==========  ============  ============
workload        56.3 mW     0.324%        0.279%
BIST            51.5 mW     0.342%        0.285%
==============  ==========  ============  ============

Both pass the lane's 0.4%. The worst points are clock leaf buffers and hold buffers beside the SRAMs' edges
(``clkbuf_leaf_126_clk_regs`` and ``clkbuf_leaf_127_clk_regs`` at x = 88.83 um, ``u_banks/u_sram2/hold6003``),
where lane-routed-1 read 1.05% and 1.09%.

ECO rounds
----------

An ECO round on this database (``flow/common/eco.tcl`` with the flow mode of the constraints, setup margin
20 ps, hold margin 15 ps, incremental routing of the touched nets, 3 threads) read setup -7.3 ps and hold
-22.8 ps before repair, as sign-off did, then inserted 98 buffers for slew, resized 10 cells for setup and
inserted 1,830 hold buffers (2,812 endpoints inside the margin), which left 5,554 nets to route again. The
router's first pass read 647,239 markers at 30% and held 22 GB, and the round was stopped. It gave no database.
The stage now can route every signal net again from a new global route (``ECO_REROUTE_ALL``), which the lane's
round uses with a hold margin of 10 ps.

The round that routes every signal net again (``ECO_REROUTE_ALL=1``, hold margin 10 ps, 6 threads) inserted
98 buffers for slew, resized 10 cells for setup and inserted 161 hold buffers (1,147 nets changed). A new
global route of all 59,229 nets (457,431 um, after extra iterations against overflow) and the router, which
went from 15,887 markers after its first pass to 2,084 and then 0, gave a routed database and GDS. On its own
extraction, though, the round ended at setup -209.0 ps and hold -44.5 ps, against -7.3 ps and -22.8 ps before
it, so the new global route made the timing worse than the flow's own and the round is not used: sign-off,
the views and the engine keep the lane's base database. ``signoff run --only slack,electrical,clocks`` on that
database (a copy of the lane's configuration naming it) agreed: setup -209.0 ps at SS on 32 endpoints
(``u_fetch/_4708_/QN`` into ``u_banks/u_sram1/u_macro/wd_in[16]``), hold -48.4 ps at FF on 24, and 170 pins
over the slew limit at SS with the worst at 1.0 ns, on the banks' write data. The new route stretched the nets
into the SRAMs; why was not found in this pass.
