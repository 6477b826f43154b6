Lane routed 8: a leaf for each SRAM clock pin, through sign-off
================================================================

lane-routed-8 is lane-routed-7's placement with the bank clock hook of commit 8709b03, which gives each SRAM
clock pin a leaf of its own: the tree stage and global routing ran again on lane-routed-7's placed database in
build/flow/lane, and detailed routing, the final stage, the GDS and the three timing views (one corner a session)
followed in a copy of that folder on 6 threads. The folder then became build/flow/lane; its stamps are those of
the files it was built from (the hook's hash equals that of commit 8709b03's files), and the abstract's stamp
was written from the new database as the flow writes it. lane-routed-7's folder is kept aside.

====================================================  ====================  ====================
                                                      lane-routed-7         lane-routed-8
====================================================  ====================  ====================
clock connections across an SRAM at the tree          1 (a dummy load)      0
setup at global route (flow mode)                     -19.0 ps              -15.7 ps
router markers                                        0                     0 (16,668 after the first pass)
detailed routing                                      n/a                   92 minutes, 20.7 GB
wire                                                  n/a                   345,571 um
====================================================  ====================  ====================

Sign-off
--------

``signoff run signoff/lane.toml -j 6 --record`` on the routed lane (29 minutes): SIGNOFF FAIL, 26 checks pass,
two fail.

- clocks: every item passes. The worst clock slew at TT is 33.7 ps (lane-routed-7: 68.0 ps on 8 pins of the leaf
  that drove both SRAMs of a bank), port skew 41.7 ps at SS against 45.45 ps. The check fails only because the
  pending row lane:clocks no longer has anything under it, so the row goes.
- electrical: slew over the 320 ps limit on 4 pins at SS in every mode (``u_banks/_5351_/A`` and
  ``u_banks/_5068_/A`` at 345.2 ps, two more at 320.8 ps) and on 19 pins at FF (scan enable pins of
  ``u_fetch``'s intensity queue and record registers, worst 329.7 ps). lane-routed-7 passed this check; the
  routing differs from it after the tree was rebuilt.

Slack passes in every mode and corner: setup +7.9 ps at SS (func and mbist, ``control_abort`` into
``u_fetch/fetch_ready``), hold +0.2 ps at FF (a scan path in the third bank's collar). Utilization 57.18%,
static drop 0.35% on VDD and 0.34% on VSS, power 56.3 mW at TT on the workload, clock arrival at the port
registers 378.0 ps at SS, drc, lvs, equiv, rtl and gatesim pass.

ECO rounds
----------

A first round on 6 threads (flow/common/eco.tcl with ECO_SETUP=0, ECO_HOLD_MARGIN=0 and incremental routing) read
setup -1.7 ps and hold -0.9 ps on its own extraction, found 107 slew misses against its 25% margin, resized 13
cells and added 65 buffers on 94 nets and 2 hold buffers, and handed 189 changed nets to incremental global
routing. The router's first pass then read 645,557 markers at 30%, as in lane-routed-2's incremental round, with
only 81,207 M2 shapes loaded where the routed lane has far more: it routed every net again from the new guides
over the old wires. It was stopped after six minutes. The round that the flow names (``make lane-eco``: setup
repaired 20 ps inside the limit, hold 10 ps, every net's wires removed and routed again from a new global
route) followed on 4 threads.
That round (107 slew misses against its 25% margin: 13 cells resized and 65 buffers on 94 nets; 19 cells resized
for setup; 164 hold buffers on 163 endpoints; 541 nets changed) removed the wires of all 57,451 routed nets, routed them globally anew and then in detail on 4 threads
(1 h 53 min), and read setup -93.4 ps and hold +5.3 ps on its own extraction: the new global route had made
setup worse, as in lane-routed-2 (-209.0 ps). It was stopped before its final report.

The round was then changed to keep the flow's own guides: incremental global routing gives the touched nets new
ones, every net's wires are removed, and the detailed router routes every net again from the guides
(flow/common/eco.tcl), as the tool's notes describe an ECO whose slack stayed within 7 ps. ``make lane-eco`` on
14 threads made the same repairs, and the router went from 16,683 markers after its first pass to none after its
sixth (about 50 minutes). On its own extraction, though, the round read setup -102.6 ps and hold +8.3 ps, and its
final report (flow mode) setup -101.25 ps (TNS -10,389 ps) and 12 pins over the slew limit, the worst 498 ps on
the banks' nets, where the base database had 23 pins at up to 345 ps in sign-off. Routing every net again in a
session of its own, from the flow's guides or from new ones, gives a worse lane than the flow's own routing;
why was not found in this pass (the clock input's two BUFx12f wire buffers, first suspected, are in the base
database too). The lane's final database therefore stays the base flow's, and electrical stays open on it.

Cause, found afterwards. The router's layer totals after the round (M2 83,594 um, M3 110,937, M4 72,673, M5
31,356, M6 44,900, none on M1 or M7) match the base route's within 3%, so the routing was not it. A report of
the round's database (6_1_fill.odb, flow mode, eco_after.spef, SS) gives the cause: the three worst paths,
-107.9 ps and -99.4 ps, all run from ``scan_en`` through ``hold8495``, a 205 ps ``HB4xp67`` delay cell that the
round's hold repair put on the scan enable trunk (``input331`` to ``clone8493``), into the datapath's SE pins.
The flow mode times ``scan_en`` at 909 ps, and the repair judged its new nets without parasitics (EST-0027:
the SPEF holds only the nets that were there before the edits). The base lane's hold passed sign-off, so the
round needs no hold repair: flow/common/eco.tcl now takes ECO_HOLD, and the lane's round repairs slew and load
alone (LANE_ECO_TIMING = 0 in flow/flow.mk). That round has not been run.


Slew-only round
---------------

``make lane-eco NUM_CORES=14`` from commit a214c56's flow (ECO_SETUP = 0, ECO_HOLD = 0, every net routed again
from the flow's guides): the repair found the same 107 slew misses against its margin, resized 13 cells and
added 65 buffers on 94 nets (185 nets changed); the router went from 16,664 markers after its first pass to 1,989,
then to none after its sixth (33 minutes, 25.1 GB at its peak). On its own extraction the round read setup
-3.1 ps and hold +2.1 ps in the flow mode (the hold-repairing rounds: -93.4 and -102.6 ps), so the setup loss
was the hold repair's, as found above.

``signoff run`` with ``--only slack,electrical`` on the round's database (a copy of signoff/lane.toml naming
the eco variant's 6_final.odb and GDS, -j 14): slack passes in every mode at every corner (72 of 72 items);
electrical fails on 7 pins at SS over the 320 ps slew limit, worst ``u_banks/place4597/A`` at 458.3 ps and
``u_banks/_5640_/A`` at 455.9 ps, and on one output at 23.17 fF against 23.04 fF (``u_banks/wire8453/Y``); the
19 scan enable pins at FF pass. The base database had 4 pins at SS (345.2 ps) and 19 at FF. Routing every net
again moved the banks' nets, and the new misses lie on nets that the round's repair, judged before the new
routes, did not see. The round's database is not the lane's final one; the other checks were not run on it.


Second slew-only round, and the rounds' layouts
-----------------------------------------------

The same round on the first round's database (``make lane-eco2``, flow variant eco2, 8 threads; commit
861b549 put it in flow/flow.mk with the parameters it ran with): against the first round's extraction the
repair found 43 slew misses within its 25% margin, resized 4 cells and added 12 buffers on 42 nets (28 nets
changed); every net was routed again, the router going from 16,618 markers after its first pass to none
(54 minutes, 22.6 GB at its peak).

``signoff run`` with ``--only slack,electrical,clocks`` on it (a copy of signoff/lane.toml naming the eco2
variant's 6_final.odb and GDS): slack passes in every mode at every corner (72 of 72 items; setup +5.7 ps, hold
+4.9 ps), clocks passes (20 of 20), and electrical fails on 2 pins at SS only, ``u_banks/u_sram0/_1085_/A`` at
396.8 ps and ``u_banks/u_sram0/wire8500/Y`` at 378.3 ps against 320 ps; the load miss is gone.

The full ``signoff run signoff/lane.toml`` on that database then failed three checks that the base database
passes: lvs (gds/wires: 10 M2 shapes of the database, at pins of scan flops such as
``u_datapath/g_unit[5].u_unit/u_multiplier/rows_q[93]``, missing from the GDS), routing (min-area and
corner-spacing violations on M2 to M6, 14,179 min-area ones on M2 alone) and drc (the deck's V1.M2.EN.2 on
15,546 shapes, M3.S.6 on 1,224, M2.S.6 on 120 and more), with 25 checks passing and electrical open. The router of
the round had reported no violation. The first round shows the same lvs miss (``--only lvs``: 9 shapes, several at
the same places). Both rounds' databases are therefore not used: the lane's final database stays the base flow's,
whose electrical miss (23 pins) stands.

Cause of the rounds' layout misses. ``signoff run --only routing`` on the second round's 6_1_fill.odb (the
database as the round wrote it) read the same misses and noted that no wire has a patch: extract_parasitics
drops the wires' patches from the database, and flow/common/eco.tcl extracted before writing it (and extracted
the input before its repair). The script now reads the input database's own SPEF before the repair and
extracts only after writing its output; the rounds have not been run again with it.
