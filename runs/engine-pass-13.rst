Engine pass 13: hclk's tree delayed to clk's, on lane-routed-8's views
======================================================================

From commit f85750e's flow (the flow stages of engine-pass-12, with flow/engine/hclk_latency.tcl in the tree
stage), in build/flow/engine, continuing from engine-pass-12's placement: ``make engine-cts NUM_CORES=8`` and
then ``make engine-route NUM_CORES=14``. The figures are read from the stage logs.

The tree stage
--------------

- The first start stopped at the new hook, whose settings ORFS could not see (it sources hooks inside a
  procedure); they are now global.
- ``hclk_latency``: ``clk``'s mean arrival at the top's registers 626.6 ps, ``hclk``'s 391.6 ps (SS, placement
  estimates). 13 ``BUFx4f_ASAP7_75t_L`` at ``hclk``'s root took it to 621.3 ps.
- Setup repair (flow mode): 299 endpoints, -13.1 ps on 2 left (endpoint TNS -25.6 ps), at the AXI write entry
  gate's enable, as in engine-pass-12.
- Hold repair: 8,216 endpoints, worst -114.2 ps (TNS -80,143 ps), where engine-pass-12 started at -248.4 ps
  (TNS -110,369 ps) on the AHB crossings. It ended after 595 s at -74.1 ps on ``u_axi_write/response_call``
  (TNS -154.1 ps; 0.7% more area), where engine-pass-12 had not finished in 20 minutes. The whole stage took
  23 minutes.

Global route
------------

Global routing (27 minutes on 14 threads): no overflow (M2 28.0%, M3 32.8% of the resources, 662,687 um).
Setup repair read -63.3 ps on 162 endpoints at the staging SRAMs' write data and ended at +0.6 ps; hold repair
found 754 endpoints (worst -95.6 ps at ``u_axi_write/response_call`` from the ``m_axi_b*`` inputs) and ended at
+7.0 ps with 904 buffers, all in the flow mode on global-route estimates.

Each mode at each corner on the global-routed database (flow/common/mode_timing.tcl, placement estimates):

========  ==========  ==========  =========  =========
Mode      Setup SS    Setup FF    Hold SS    Hold FF
========  ==========  ==========  =========  =========
func      -10.6       +160.9      +4.4       -11.6
mbist     -10.6       +160.9      +4.4       -11.6
shift     +183.8      +251.3      +4.4       -11.6
capture   +183.8      +251.3      +4.4       -11.6
========  ==========  ==========  =========  =========

The setup miss in func and mbist (TNS -21.2 ps) is a lane's scan output into the top's next scan flop
(``u_lane3/scan_out[7]`` through its repeater to ``u_gain_filter``'s multiplier register), launched on the
falling edge by the lane's lockup latch: the repeater drives 23.9 fF with 126 ps of slew at the far end. The
hold miss at FF is one endpoint in ``u_axi_write`` (``count[3]`` to ``record_left[3]``), whose capture clock
arrives 87 ps after its launch clock. engine-pass-11 read -53.9 ps of setup in func and -187.3 ps of hold in
shift and capture at the same stage.

Detailed route
--------------

Detailed routing on 14 threads took 2 h 29 min (21.5 GB at its peak): 17,496 violations after the first pass,
then 1,864, 1,104, 27, 5, 5 and none after the seventh. engine-pass-11's routing on 9 threads had 60 left after
its fourth pass at 3 h 50 min.

Sign-off of the routed engine
-----------------------------

``make handoff NUM_CORES=14`` then ran the final stage (fill, final report, the GDS with the lanes merged) and
the engine's abstract, and stopped at the scan chain file: ``write_scan_chains`` found that the CLK pin of
``u_collector/g_call_byte[3].g_slot[6].u_byte_gate/gate`` is on no net. The gate was on the clock port's net
after placement and without a net in the tree stage's database (4_1_cts.odb), and none of the tree stage's
scripts (clock taps, gate balancing, SRAM and lane clocks, hclk chain) names it in its log, so it was lost in
the tree builder's own step; its eight registers (``u_collector/call_byte[216]`` to ``[223]``) have no clock.
No release run was started on that database.

``signoff run signoff/engine.toml -j 8 --out build/signoff/engine-p13`` on the routed database as it stands
(6_final.odb from the final stage, with the floating gate) gave:

- pass: lock, design, size, placement, bench, coverage, grid, parasitics, corners, lvs, routing, sdc,
  exceptions;
- slack (82 of 90 items): setup -21.5 ps at SS in func (31 of 23,686 endpoints, from ``u_axi_read``'s read
  FIFO into the write data of the staging SRAM ``u_staging/u_third``) and -6.7 ps in mbist (4 endpoints, into
  ``u_axi_write``'s write data registers); hold -9.1 ps at FF in every mode on one endpoint
  (``u_axi_write/count[3]`` to ``record_left[3]``) and -4.3 ps at SS in shift and capture on one endpoint
  (the AHB command crossing's ``destination_up`` into its synchroniser). engine-pass-8 read -158.2 ps of setup
  and -213 ps of hold;
- electrical: 57 pins over the 320 ps slew limit at SS (51 at TT, 59 at FF), worst ``u_ahb_regs/place8860/A``
  at 420.2 ps; no load misses (engine-pass-8: 201 pins, worst 2.10 ns, and 6 input ports over the load limit);
- clocks (40 of 44 items): clock slew 195.95 ps at TT against 60 ps on 55 of 11,308 clock pins, worst
  ``u_ahb_regs/phase_word[9]``; port skew passes (engine-pass-8: 76.3 ps at the AXI registers);
- macros: passes but for its pending row (the lanes now lie inside the die), which is removed;
- crossings: seven scan chains end on ``hclk`` registers of ``u_ahb_regs`` whose ``scan_out`` is strobed against
  ``clk``, now listed in signoff/engine.toml for shift and capture with their reason (a run of the check alone
  then passed those items);
- structure, crossings (clocked), constrained, equiv and gatesim fail on the floating gate alone: one undriven
  pin, 8 registers with no clock, 22 to 31 unconstrained endpoints, 8 registers whose clocks differ from the
  synthesised netlist, and every gate-level test, whose call beats carry a wrong byte; power and ir stop on the
  same workload failure, so the new grid's drop is still unmeasured.

The project's own checks
------------------------

``bash signoff/final_targets.sh`` on engine-pass-13's final database and lane-routed-8's: channels 9.86 um
between the lanes of each side (limit 10 um); SLVT share 17.48% (51,787 of 296,274 cells over the engine and
four lanes; limit 28%); chain balance 1,298 to 1,299 flops in all 32 chains, 0.08% (limit 2%), none broken;
scan wire share 5.43% of signal wire (limit 8%; engine-pass-8 read 8.46%): 44.0 mm of scan wire in the top
(31.6 mm of it carrying scan alone) against 549.3 mm of signal wire, and 15.2 mm in each lane (5.6 mm scan
alone) against 345.6 mm. The stitch after global placement and the repeaters at the lanes' scan outputs are
where this pass differs from engine-pass-8's. The other own checks (scan shift, four-state, flat timing, BIST
on the netlists) need the hand-off, which stopped at the scan chain file, and were not run on this pass.

The full run ended SIGNOFF FAIL (80 minutes on 8 threads): besides the items above, drc fails M7.W.2 on 80
shapes, the grid's M7 straps (1.6 um wide against the deck's 0.64 um for vertical M7; flow/engine/pdn.tcl
widened them from 0.544 um against the drop inside the lanes, before any sign-off of that grid), every other
rule passing as on stock blocks; mutants (86.7% and 95%) and coverage pass; rtl proves all 300 outputs equal to
the RTL and fails the 8 unclocked registers' clocks, with 76 registers undecided behind them; levels fails on
the lane's own FAIL; record fails, since runs/signoff.csv still holds engine-pass-8's figures (this run was not
recorded).

``bash signoff/flat_timing.sh`` (both final netlists and SPEFs, 2 sessions at a time): func setup -21.5 ps at SS,
hold +3.4 ps at SS and -9.9 ps at FF; shift and capture setup +171.8 ps, hold -4.3 ps at SS and -9.9 ps at FF;
mbist setup -18.6 ps at SS. FLAT TIMING FAIL.

What the pass decided: the hclk chain removed the scan modes' cross-domain hold misses (engine-pass-8:
-213 ps); the AXI write entry gates no longer miss setup (row top_setup removed); port skew passes at every
corner; the scan wire share passes. The grid's M7 width and the lost clock gate each need a new engine: the
tree stage now notes each gate's clock net before the tree and puts back any gate left without one
(flow/engine/macro_clocks_off.tcl and post_cts.tcl), and flow/engine/clock_pin_fix.tcl does the same on a
routed database.

The clock pin stage on this database
------------------------------------

flow/engine/clock_pin_fix.tcl put the gate on the clock of its neighbour ``g_slot[2]``'s gate, 2.1 um away,
and routed again. Its first start (12 threads, beside the sign-off run) was killed by the kernel for memory in
the router's first pass; the second (8 threads) read 281 markers at 20% and 2,302 at 80% of the first pass:
the router routes many nets again around the one touched net, as the lane's incremental ECO did.
It was stopped there, 57 minutes in, to free the machine for the lane's slew-only ECO round, with the database
as it was (the stage writes only at its end). Since the next engine is built from a new floorplan (the M7
straps) and its tree stage now keeps every gate's clock, this stage was not run to its end.
