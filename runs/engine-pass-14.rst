Engine pass 14: M7 straps within the deck, far clock loads buffered, long wires buffered before global route
============================================================================================================

From synthesis, in build/flow/engine, by ``make engine-final NUM_CORES=14`` with commit 32a3041's flow (the tree
stage from commit 78ee349's, the same for that stage), on lane-routed-8's views (the base lane). What changed from
engine-pass-13, each against a miss of that run's sign-off:

- Grid (flow/engine/pdn.tcl): M7 straps of 0.544 um every 3.6 um for each net, where engine-pass-13's 1.6 um
  straps broke the deck's M7.W.2 (vertical M7 at most 0.64 um) on 80 shapes. The resistive model
  (flow/engine/grid_model.py) gives 1.45% at the worst M7 point, against 1.49% for the wide straps (see the
  specification, Power grid). The pdn.tcl comment quotes 1.54%, the model's figure with the first strap centre at
  2.94 um, before its default was set to where the straps stand (1.272 um).
- Far clock loads (flow/engine/clock_spread.tcl, a step of its own on the tree stage's database): engine-pass-13
  missed clock slew on 55 pins (worst 195.95 ps at TT on ``u_ahb_regs/phase_word[9]``), all at the far end of
  long clock wires: a fourth-level ``hclk`` net with six registers 146 um from its driver, leaves behind the
  landing clock gates whose registers run 155 um along the spine, and the clock taps, whose buffer beside the
  tree net's driver drives up to 100 um to its gate. Loads more than 40 um from their driver get a buffer for
  each group of 30 um, with buffers every 60 um back towards the driver. Run alone on engine-pass-13's
  4_cts.odb: 96 groups on 76 nets, 136 buffers, and no clock pin over 60 ps on the placement estimate at the
  slow corner, against 79 before.
- Long wires and wide nets (flow/engine/pre_grt.tcl, before global route): engine-pass-13's 57 slew misses
  lay at the far end of two 200 um wires from the west pins (up to 420 ps at SS) and on one net of 121 loads in
  ``u_staging/u_record_even`` (381 ps at FF); every net over 120 um or 40 loads now gets buffers on placement
  estimates, and global route's repair sees them.
- Margins (flow/engine/config.mk): setup 20 ps (engine-pass-13 missed setup by 21.5 ps at sign-off, on a flow
  margin of 0), slew and load 20% in every stage's repair.

Starts that stopped
-------------------

- The first tree stage stopped at clock_spread.tcl, whose settings were local to the procedure in which ORFS
  sources its hooks; they are global now.
- In the tree stage's own session, buffers added by ``insert_buffer`` or in the database were timed at 0 ps
  (run alone on engine-pass-13's 4_cts.odb, ``phase_word[9]`` kept its 169 ps of clock slew, where the database
  read again had no clock pin over 60 ps). ``sta::network_changed`` mends that, but the next arrival read
  crashed OpenROAD (signal 11 in ``Graph::pinVertices``), and with a timing update after it the stage's later
  ``read_sdc`` stopped (an input delay with a reference pin that OpenSTA cannot replace). The step therefore
  runs in a session of its own after the tree stage.
- A first version of the long-wire repair ran after global route, on its parasitics: each new repeater had
  the router find pin access and route again (``updateDirtyRoutes`` under ``makeRepeater``), and it had not
  finished after 13 minutes at 59,000 of 70,000 nets; it was stopped and moved before global route.
- A start on the second slew-only ECO round's lane views (commit 861b549) was stopped in its global route when
  that lane's layout failed lvs (runs/lane-routed-8.rst); the lane's views went back to the base lane's.

The tree stage
--------------

Synthesis, floorplan and placement as in engine-pass-13 but for the grid (global placement 7 minutes, detailed
placement 3 minutes, 84% of the core's free area at detailed placement by the flow's count, lanes included).

- Clock taps: 134 gates and SRAMs moved to the register tree; 693 buffers ahead of clock gates (engine-pass-13:
  588); the lanes' clock pins between 13.2 ps early and 8.5 ps late against their targets (SS, placement estimates).
- ``hclk_latency``: ``clk``'s mean arrival 653.9 ps, ``hclk``'s 388.8 ps; 14 buffers took it to 636.1 ps.
- Setup repair (flow mode): 198 endpoints, ended at -15.5 ps on 6 endpoints (engine-pass-13: -13.1 ps on 2).
- Hold repair: 8,137 endpoints, worst -111.6 ps (TNS -90,290 ps); it ended at -13.2 ps (TNS -41.6 ps) with
  6,038 buffers (0.7% of area), where engine-pass-13 ended at -74.1 ps. The stage took 21 minutes.
- clock_spread.tcl: 100 groups of far loads on 76 clock nets, 129 buffers, legalised with at most 14.4 um of
  displacement.

Global route
------------

The step before global route found 143 slew misses, 246 nets over 40 loads and 348 wires over 120 um, and added
1,142 buffers on 600 nets (49 s).

Global routing (14 threads): no overflow (22.66% of the resources, 674,520 um; engine-pass-13 22.37%, 665,663 um).
Setup repair (flow mode, global-route estimates, margin 20 ps) started at -259.3 ps on 1,230 endpoints and
ended at -4.5 ps on 9; hold repair started at -111.7 ps on 1,134 endpoints (TNS -10,278 ps) and stopped at
-85.3 ps (TNS -1,433 ps) with 199 buffers, unable to go further (RSZ-0064), on ``u_axi_write/out_count[1]``
from ``m_axi_wready``; the stage's repair took 30 minutes. The slew round after it added 87 buffers on 44 nets.

The hold miss is the capture clock's: on global-route estimates at FF, ``clknet_4_7_0_clk_regs``, a fourth-level
net of ``clk``'s register tree from (238, 77) um to nine leaf buffers 50 to 70 um east of it, is routed over
251.9 um with 43.5 fF of wire, and its leaves' inputs see 391 to 433 ps of slew and arrive 130 to 144 ps after
its driver's output (report_net and the arrivals on 5_1_grt.odb); its guides run 151 um on M4 and 108 um on M5,
about twice the distance, and it has no non-default rule. On the tree stage's placement estimates (clock
wires on M5) the same leaves were balanced. engine-pass-13's global route had trunk slews up to 222 ps
(``u_dealer/send_clk``'s leaves) and 46 clock buffer inputs over 100 ps; engine-pass-14 has 54, the worst the
nine above. clock_spread.tcl moves sinks only, not the tree's own levels.

Each mode at each corner on the global-routed database (flow/common/mode_timing.tcl, placement estimates, as in
engine-pass-13's record):

========  ==========  ==========  =========  =========
Mode      Setup SS    Setup FF    Hold SS    Hold FF
========  ==========  ==========  =========  =========
func      -56.5       +174.4      -1.3       -0.1
mbist     -56.5       +174.4      -1.3       -0.1
shift     +224.2      +296.9      -1.3       -0.1
capture   +224.2      +296.9      -1.3       -0.1
========  ==========  ==========  =========  =========

On placement estimates the same endpoint misses setup instead (-56.5 ps, TNS -629 ps in func): the hold repair's
104 ps delay cell (``hold17779``) stays on the ``m_axi_wready`` path while the capture clock, estimated on M5, no
longer comes late through that trunk net. Which of the two estimates extraction follows decides the endpoint;
detailed routing was started on this database.

Detailed routing (14 threads) read 17,877 violations after its first pass (engine-pass-13: 17,496), 50 minutes
in; it was still running when this record was written.
What it leaves for the next run
-------------------------------

- The tree stage estimates clock wires on M5 and straight; global route then took ``clknet_4_7_0_clk_regs``
  twice as far, and hold repair at global route cannot make up 130 ps of late capture clock. The tree needs its
  levels judged on wires as routed (or a fourth-level buffer placed with its leaves), before global route.
- The engine's ECO round (flow/common/eco.tcl), whose layout now keeps the router's patches, is the scripted
  stage for the last misses on the routed database; it has not been run on either level since that change.
