Lane: the bank channels' clock, trials at the tree
===================================================

lane-routed-5 missed its clock slew (364.6 ps at TT), its slew limit (548 ps at the input of
``clkbuf_leaf_147_clk_regs``) and hold in shift mode, all behind one net: ``clknet_4_1__leaf_clk_regs``, driven
from x = 115 um, east of the SRAMs, to ten leaf buffers in the two bank channels at x = 20 to 65 um. A query of
the tree database (4_1_cts.odb) found 15 clock nets whose driver and a load stand on either side of an SRAM,
both below its top edge, and 625 clock sinks in the channels, 622 of them on the free tree and 3 behind the
datapath's ``phase_clock[6]`` gate.

flow/lane/bank_clock.tcl now rebuilds that part of the tree after the tree builder, before any repair. It finds
the channels as the gaps between facing SRAMs, takes every clock sink in them off the built tree (registers,
clock gates and the SRAMs' own clock pins), and feeds them from a buffer at the channel's open north end,
through branch buffers and leaf buffers of at most 24 sinks within 10 um of height. The mouth hangs on the tree
net north of the SRAMs that is clocked ahead of the channel's share, and a chain of buffers in front of it
makes up the difference to the other registers' mean arrival. A gate's weak output drives only a buffer beside
the gate, which takes the wire to its mouth. Tree buffers left standing in a channel move beside their loads.

The trials ran on lane-routed-5's placement in build folders of their own, with the tree stage's hook replaced
(commit 574b35c plus the working files).

============================================  ================  ================  ===================
Tree before repair, slow corner               lane-routed-5     first hook        with the gate's tap
============================================  ================  ================  ===================
clock connections across an SRAM              15 nets           0                 0
channel sinks moved                           n/a               622               622
channel 0 / channel 1 mean arrival (ps)       n/a               427.3 / 447.8     427.3 / 447.8
free registers elsewhere (ps)                 432.7             432.7             432.7
``phase_clock[6]`` channel sinks (ps)         n/a               542.9             422.3
hold WNS before repair                        -66.0 ps          -164.4 ps         -68.5 ps
============================================  ================  ================  ===================

The first hook hung the gated group's mouth straight on the clock gate's output. The long wire gave 281 ps of
slew at the gate and delayed all 294 registers behind it by 130 ps, which the hold WNS showed at once
(``u_datapath/u_reciprocal/exponent[4]`` SI). The buffer beside the gate cured it. The first mouths on the
port's net had 530 ps of input slew, which the arrivals of the tree nets read before the hook now avoid.

With the slew limits of the tree stage no pin was over its limit after the hook.

Hold buffers and area
---------------------

The same placement then ran the stage's repair in two ways (stdcell area of the repaired tree database):

=====================================================  ==============  ==============  ==============
After the tree stage                                   hold buffers    stdcell area    setup WNS
=====================================================  ==============  ==============  ==============
lane-routed-5 (stock hook)                             3,706           7,786.9 um2     n/a
bank hook, stock list of cells (run cut at global      4,024           7,814.5 um2     n/a
route)
bank hook, balanced gates, delay cells (HB*) allowed   2,233           7,747.5 um2     -19.3 ps
=====================================================  ==============  ==============  ==============

balance_gates.tcl, already used at the top, added two buffers ahead of ``phase_clock[1]``, whose 144
registers were 57 ps early, and took hold WNS before repair from -68.5 to -55.1 ps. The delay cells halved the
hold buffers. Both are in the lane's hook since this trial.

What was not enough
-------------------

lane-routed-5 routed at 58.70%. Its stdcell area grew from 7,787 um2 after the tree to 8,246 um2 at the end,
mostly in the slew repair at global route (732 buffers on 343 nets). The 67 um2 that the trial saved is 0.3 of
a point, so the core was made 2.6% wider (3,695 sites) for about 57% once routed, and the engine's outline
follows it (specification, Floorplan).

What stays open
---------------

In lane-routed-6's own tree (the wider core) one connection still crosses an SRAM: ``clknet_4_1_0_clk_regs``
to the tree builder's dummy load ``clkload1``, which the hook leaves alone. It carries no clock pin.
