Design review
=============

Before any design work the plan was given, with the requirements alone, to engineers who had no part in it.
They worked concrete cases through it (ordinary operation, limits, errors and mode changes, and the budgets)
and reported only faults they could show. Each finding was checked against the kit and the arithmetic, and
the plan was fixed before the specification was written. Rows 12 to 16 come from the same review of later
changes to the architecture.

In the last column, test=NAME is a run of the engine bench (``tb/bce_engine_tb.sv``), scripts are named by
their path, and a check of ``signoff`` by its check name. "Not run yet" marks a covering run still to come.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - One staging SRAM for records takes half a write and half a read a cycle, so it is 100% busy. A shared
       outgoing buffer needs 34 accesses in 32 cycles, which caps the engine at 471 clusters per 1,000
       cycles.
     - high
     - Records go through two staging SRAMs striped by beat parity (50% busy each). Updated records pass from
       the lanes' drain ports to W through a register FIFO. The third SRAM holds intensities and calls (31%).
     - test=workload (clusters_per_kcycle at least 500 with about 200 cycles of memory latency), dealer
       assertions dealer_never_waits_record and dealer_never_waits_intensity
   * - 2
     - Intensities sent with the records a batch early need 512 x 32 bits of flops in each lane, about
       6,000 um2, more than the lane's whole logic.
     - high
     - Intensities are fetched just ahead of the batch in work. Calls leave as they are produced and the
       collector packs them. Lane fetch and drain ports are 64 bits, three beats a cluster each way.
     - test=workload (every call and record against the reference model)
   * - 3
     - Counted from the first to the last batch boundary, the first period writes nothing back, so a design
       with no bubble prints 437 clusters per 1,000 cycles.
     - high
     - The figure counts clusters entering the lanes over whole batch periods in steady state. No stall is
       budgeted, the lanes are dealt in lockstep and every feeder has headroom.
     - test=workload (four full lane batches and a partial fifth, goal of at least 500)
   * - 4
     - Six or seven multipliers give 364 or 400 clusters per 1,000 cycles. Ten give 7 cycles a cluster, so
       sixteen innovations arrive every 28 cycles while the gain filter was allowed 32.
     - medium
     - ``MULTIPLIERS`` is 8. The first synthesis leaves no room for 10: the lane has 53,934 cells against
       23,000 estimated, and each multiplier would add about 2,300. Nine idles a multiplier and is not used.
       The estimates are corrected to the first synthesis, not met by padding or cutting.
     - cell counts of the first synthesis (flow run), ``signoff`` size, the datapath's assertion on
       ``MULTIPLIERS``, recurrence_check in the gain update (test=gains)
   * - 5
     - A 12 um south strip has only M2, M4 and M6 running east-west, about 440 usable tracks against about
       1,200 wires from two lanes and the west pins. The drawing also overran the die height.
     - high
     - A vertical spine down the middle with two lanes on each side, pins on the edge facing the spine, the
       east pair mirrored, and the west lanes 5 um in from the west edge for the west pins.
     - signoff/check_floorplan.tcl (floorplan, pin sides, channels, orientation, layers); zero global-route
       overflow at the engine: not run yet
   * - 6
     - With 16 read bursts and half a write burst outstanding, a reset of the master alone leaves the slave
       owing 8 W beats and up to 256 R beats, which the next run takes as its own.
     - high
     - ``rst_n`` is the AXI interface's ARESETn, shared with the slave. An abort register ends a run without a
       reset and takes every owed R and B beat first.
     - test=resets (``rst_n`` mid-burst with the slave reset alongside, then a run that must pass),
       test=abort
   * - 7
     - A boundary register on ``scan_en`` delays it, so the lane shifts on the capture pulse, and case analysis
       stops at that register.
     - high
     - The scan ports and the reset are not registered at the lane boundary. ``scan_en`` is buffered through
       and timed in capture.
     - signoff/scan_shift.sh (on the final netlist: not run yet), ``signoff`` sdc and slack in capture at
       both levels
   * - 8
     - A chain that ends on a ``DLLx1`` lockup latch launches 2.5 ns into the 5 ns shift cycle and reaches
       ``scan_out`` at 2.6 to 2.8 ns against a required 2.35 ns.
     - high
     - Each chain runs lane segment, lockup latch, then top segment, so it ends on a rising-edge top flop near
       the west edge.
     - ``signoff`` slack in shift (output timing), signoff/check_floorplan.tcl (chains),
       signoff/scan_measure.tcl (chain balance and scan wire share), signoff/scan_shift.sh
   * - 9
     - With ``tck`` stopped and ``trst_n`` low, a TAP with a synchronous reset never resets. A BIST start
       during a run switches the collars, and the write engine writes March data over records.
     - high
     - The TAP's registers are cleared directly by ``trst_n``. BIST is granted only with no run active and AXI
       idle, else it is refused. A run start during BIST is refused.
     - signoff/four_state.sh (four-state simulation with ``tck`` stopped), ``signoff`` crossings,
       test=mode_changes
   * - 10
     - An extra 30-cycle read gap shifts one lane by about four clusters, so those clusters use another gain
       set and the calls differ between two runs of the same data.
     - medium
     - Gain batch ``b`` is clusters ``16b`` to ``16b+15`` and applies from cluster ``16(b+D)``, with ``D``
       fixed in the specification and the dealer stalling if the set is late. The lanes are dealt in
       lockstep, and the final partial batch is defined.
     - test=gains, seeds 1 and 2 (random read latency and back-pressure, calls must match the model
       exactly), recurrence_check (27 cycles against 32) and delivery_check (38 cycles against 40)
   * - 11
     - At about 170 mW (2.1 W/mm2) with one bump per rail per 5,000 um2, the kit's measured case scales to 2%
       to 3.4% at the engine against the 1.8% left for it, while a lane needs only about 0.2%.
     - medium
     - The limit is shared as 2.0% for the engine and 0.4% for a lane (2.4% = 3% / 1.25). The M8 and M9
       straps are sized by hand for that current, with source points under each bump.
     - ``signoff`` ir at both levels: not run yet; the power and drop run at the BIST load: not run yet
   * - 12
     - A run had no defined starting gains, so the first ``16 D`` clusters used whatever the filter last held
       and two runs of the same data could call differently.
     - high
     - The GAIN registers are loaded into the filter at run start (identity after reset) and receive the
       final gains at run end.
     - test=gains (starts from the reset gains), test=workload (starts from other gains), test=registers
       (gains read back after a run)
   * - 13
     - After a memory stall several gain sets complete before the first of them is due. A lane with one
       pending place would drop a set or apply it early.
     - high
     - The filter queues the sets (at most ``D``) and hands one to the lanes only when their pending place is
       free. Each lane switches at exactly slot ``4(b+D)``.
     - test=gains (random read latency), queue_overflow in the gain filter, lane control assertion that a
       pending set never names a slot already admitted
   * - 14
     - A reset of ``hclk`` alone while a command crossed into ``clk`` cleared the payload register under the
       receiver's capture, so a run could start with mixed parameters.
     - high
     - Crossing payload registers have no reset and hold their value until the receiver has seen the request
       return to idle, so a command arrives whole or not at all.
     - test=resets (``hresetn`` in each cycle of a crossing), ``signoff`` crossings
   * - 15
     - An abort that stopped the lanes after an AW had been issued left W beats owed indefinitely, and the slave
       waited for WLAST.
     - high
     - The lanes, the drain and the collector keep running until every issued write burst has sent WLAST.
     - test=abort (write bursts outstanding), test=axi_errors
   * - 16
     - A run start and a BIST start in the same cycle each saw the engine idle, so the BIST collars could take
       the SRAMs during a run.
     - high
     - One arbiter in ``clk`` owns the engine. The run wins and BIST is refused.
     - test=mode_changes, test=tap_bist

Found sound in the same review: the AXI channel loads (63% and 53%) and the bursts in flight, the lanes'
SRAM port use, the SRAM read and write paths with collar muxes at 909 ps, the AXI, AHB-Lite and TAP
budgets, the lane area at 56%, chain balance, and the BIST time (about 7,500 cycles with TAP shifts,
against 50,000).

The lane area was sound on the estimate of 23,000 cells. The first synthesis gives 53,934, which puts the
current lane outline at 76.8%, a listed miss (specification, Sizes and margins, Lane area).
