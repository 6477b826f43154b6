Lane: third routed pass, pins clear of the wide straps
=====================================================

The lane was placed and routed again (run lane-routed-3) with ``make lane-final NUM_CORES=14`` from commit
a674917, whose pin keep-outs at the M6 straps use the spacing that the technology's spacing table asks beside a
wide strap (0.072 um) instead of the layer's 0.032 um. Synthesis and the floorplan are lane-routed-2's: the
synthesised netlist is byte for byte the same (``cmp``). Only placement and what follows it were run again.

On the new pin placement the smallest gap between a signal pin and an M6 strap is 0.095 um
(``fetch_data[63]``), against 0.049 um in lane-routed-2.

From the flow's own reports (flow mode of the constraints, SS for setup, SS and FF for hold, with the flow's
estimates up to global routing and its extraction after it):

=====================  ================  ================
Stage                  lane-routed-2     lane-routed-3
=====================  ================  ================
Global route overflow  0                 0
Setup at global route  -34.6 ps          -38.4 ps
Hold at global route   -19.4 ps          -13.9 ps
Router markers         0 (86 minutes)    0 (62 minutes)
Setup, final report    -16.7 ps          -23.8 ps
Hold, final report     -22.8 ps          +0.5 ps
Utilization            57.61%            57.63%
=====================  ================  ================

The router went from 16,732 markers after its first pass to 2,185, 1,538, 66, 7, 5 and then 0; its peak
memory was 23 GB. The flow-mode setup figures include the scan enable's paths at 909 ps, which sign-off
times at the shift period.

The lane's timing models and abstract were written from this database (``make lane-abstract``), each corner
in a session of its own. The abstract is the same file as the one written from the lane's clock tree stage
(see runs/engine-pass-7.rst); the mean clock arrival at the port registers, which the models give as the
lane's insertion delay, is 328.6 ps at SS, 258.5 ps at TT and 219.4 ps at FF (rise).

.. image:: lane_final.png

Sign-off
--------

``signoff run signoff/lane.toml -j 3 --record`` on this database (signoff 1.6d, about 130 minutes beside the
engine's detailed routing) passed 24 checks; the figures went to runs/signoff.csv::

    SIGNOFF FAIL lane (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ==============================================================================================
Check          Result (lane-routed-3)
=============  ==============================================================================================
slack          setup -2.1 ps at SS in func and mbist, 2 endpoints (TNS -2.6 ps), ``rst_n`` into
               ``u_control/admit_timer[0]``; hold met (+0.3 ps). lane-routed-2 read -4.3 ps and -22.7 ps.
electrical     53 pins over the 320 ps slew limit at SS, worst 475 ps at ``u_banks/_4628_/A2``, 16 at TT
               and 4 at FF; lane-routed-2 had 68, worst 397 ps.
clocks         port skew 46.4 ps against 45.45 ps on 20 of 718 port registers at SS
               (``u_datapath/valid_line[44]``), 45.6 ps on 6 at TT; clock slew 270 ps at TT against 60 ps on
               51 of 7,683 clock pins (``u_banks/writeback_data[39]``). lane-routed-2 read 56.5 ps on 64
               port registers and 352.5 ps of clock slew.
rtl            4 of 6 items: ports, outputs (180 of 180), clocks and resets pass; registers and macros fail.
               8 registers of the final netlist found no partner in the RTL (``u_drain._2413_`` to
               ``_2416_`` and ``u_fetch._4708_`` to ``_4711_``) and 48 of the RTL none in the netlist
               (``result_call[7]``, the top bits of ``u_datapath.half*``), and 228 registers and 512 SRAM
               inputs whose next states come through them are reported as different; 35 points are
               undecided. See below.
=============  ==============================================================================================

Passed: lock, design, size, structure, equiv, lvs, placement, crossings, routing, grid, power, coverage,
macros, bench, parasitics, corners, ir, gatesim (20 of 20), drc, mutants, exceptions, constrained, sdc, goals
(utilization 57.63%). Not applicable: rebuilt, frozen, antenna, levels, faults, record.

The rtl failure
^^^^^^^^^^^^^^^

The synthesised netlist is the same file as lane-routed-2's, on which rtl passed with the same configuration,
the same RTL and the same signoff version, and equiv proves this pass's final netlist equal to that synthesised
netlist register by register (6 of 6 items). The unpartnered registers are unnamed flip-flops that synthesis
made (``u_drain._2413_`` is a ``DFFHQNx1`` in both final netlists).

The check was then run alone, ``signoff run --only rtl`` with one core, on both databases:

==========================  ==========================================================================
Database                    rtl, run alone
==========================  ==========================================================================
lane-routed-2               passes, 7 of 7 items (342 s), from a copy of the lane's configuration that names
                            that database; 29 of 24,043 points rest on random cycles
lane-routed-3 (this one)    passes every comparison (317 s); 31 points rest on random cycles; the run
                            fails only on the pending row, under which nothing then fails
==========================  ==========================================================================

So on this database rtl passes when it runs alone and failed inside the full run, which ran with three
cores beside the engine's detailed routing on 14 threads. The full run's verdict stands as recorded. The
difference between the two runs of the same check on the same files is taken as the tool's (a pending row
starting 'tool:'); the next full run of the lane decides whether the row goes.

The full run was repeated on the same database with ``signoff run signoff/lane.toml -j 2 --record`` in a folder
of its own, again beside the engine's detailed routing (engine-pass-8). Its verdict::

    SIGNOFF OPEN lane (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every check and figure came out as in the first full run, rtl with the same 8 unpartnered registers. In both
full runs the rtl folder holds a second read of the RTL (``read_slang-optimised``, read through
``synth -run coarse:fine``) and ABC runs at a conflict limit of 100; the standalone runs read the RTL once
and ran ABC at 3000. The row stays.

Power and drop at the two loads
-------------------------------

From the full run above (the bench's workload, TT) and from ``signoff run signoff/lane_bist.toml -j 2 --only
power,ir`` (the BIST run of the bench between the figures it prints), on the same database:

==============  ==========  ============  ============
Load            Power       Drop on VDD   Drop on VSS
==============  ==========  ============  ============
workload        56.3 mW     0.253%        0.252%
BIST            51.5 mW     0.266%        0.256%
==============  ==========  ============  ============

Both pass the lane's 0.4% (lane-routed-2: 0.324% and 0.342% on VDD). The worst points are clock buffers and a
wire buffer beside the SRAMs' edge at x = 88 to 91 um (``clkbuf_leaf_12_clk_regs``,
``u_banks/u_sram0/wire8443``).
