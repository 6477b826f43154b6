Mutants: survivors and the tests they got
=========================================

``signoff run signoff/engine.toml --only mutants`` draws 30 mutants, 20 of them in control logic. The run of
the bench after its stronger checks (reset lengths at the specification's minimums, runs of 1 to 3 clusters,
late intensities, paused TAP scans, stuck bits in a staging, a lane and the table SRAM) gave::

    mutants PASS: 27 of 30 (90%) all, 19 of 20 (95%) control

The last run after the top's timing changes (commit 513b9db) gave 86.7% and 95.0%. After the table tests below
were added, ``signoff run signoff/engine.toml --only lock,design,bench`` and ``--only mutants`` on the working
tree gave::

    PASS  bench        16 of 16 items passed, 63 s
    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

After the reset changes in the register file and the handshake and the faster call bursts (commit fbbeef2),
``signoff run signoff/engine.toml -j 2 --only lock,design,bench,mutants,coverage`` gave::

    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 136 s
    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Its seven survivors are the lane drain, mbist result, gain update, cycle table and collector mutants below,
the lane banks mutant, which the workload run no longer kills, and a new one in the register file's late
address phase. Neither of the last two changes a behaviour that the interface specifies, so no bench check
was added for them. The lane drain, gain update, cycle table and collector are unchanged since the earlier
runs.

Each survivor seen in these runs, and what was done about it:

======================================================= ==============================================================
Mutant                                                  Outcome
======================================================= ==============================================================
staging_march.issuing stuck at 0                        killed by the stuck bit in the odd record staging SRAM
lane banks, writeback macro equals drain macro          killed by the earlier workload run (it hung); survives the
                                                        present one, since it only delays lane 2's drain reads,
                                                        which shows in W timing and the time of done alone (see
                                                        below)
u_axi_read.intensity_written[13] inverted               killed by the late-intensity run
lane drain, idle term of call_available                 equivalent: ``idle`` is read only where ``calls_reserved``
                                                        is also zero, and the call queue never holds more than
                                                        ``calls_reserved``
mbist result up-synchronizer stuck at 1                 equivalent after the power-on reset: the ``tck`` side now
                                                        leaves reset with acknowledge high, so the ``clk`` side
                                                        never sees the link down without acknowledge, which
                                                        already holds the payload and drops the request; the
                                                        earlier delay to the 7th ``tck`` edge is gone (see below)
gain update, ``rst_n`` term of busy stuck               equivalent for resets of 28 cycles or more (the minimum is
                                                        100): a pass in flight finishes or stops inside the reset
cycle table, request_seen stuck at 0                    not killed: the tap_bist run now times a table read held
                                                        during BIST and reads the entry back after BIST, and the
                                                        mutant passes it; the mutant shows at the ports only in a
                                                        table write that meets a BIST start, whose outcome the
                                                        interface does not give (see below)
register file, table_high_hit stuck at 1 in the         killed by the registers run: a TABLE_DATA_HI read after an
table read command                                      ID read must answer for its own entry (see below)
collector, bit 10 of call_slot in beat_after_next       not killed: a 4,361-cluster run with write back-pressure
                                                        and a stopped write channel passed on both copies with the
                                                        same cycle counts; 44 more runs of 4,101 to 8,189 clusters
                                                        found no cycle in which the bit changes ``drain_ready``;
                                                        on the present RTL lane 0's room was the same on both in
                                                        every cycle of the workload run (see below)
register file, ``!hresetn`` term of phase_late stuck    equivalent for any AHB-Lite connection after a power-on
at 1                                                    reset: the extra late flag is read only while the
                                                        synchronised reset is low, when HREADY is high; proved
                                                        on the address-phase logic (see below)
======================================================= ==============================================================

The equivalence arguments were worked through by reading the RTL against the specification. Only the register
file's was proved by a formal tool. The collector and lane banks mutants are kept as open weaknesses of the
bench.

Cycle table request edge
------------------------

The tap_bist run starts BIST through the TAP, writes table entry 0x21 once STATUS.bist_active reads 1, and
reads the entry at once and again after BIST. The read during BIST must return no sooner than 1,280 ``clk``
cycles after the BIST_START Update-DR, the length of the table's own March C- (10 operations on each of 128
words), and both reads must return the value written. The bench was built with the sign-off Verilator command
line against the RTL and against a copy with ``request_seen <= 1'b0``. Both copies print the same lines::

    bench +verilator+seed+1 +test=tap_bist +period_ns=0.909
    table write during BIST took 25 cycles; the read after it returned 1318 cycles after Update-DR, with BIST still active
    BENCH PASS

The run with a stuck bit in the table SRAM passes on both copies as well. The new checks fail on a copy whose
table does not wait for BIST (``!bist_select`` left out of ``request_issue``)::

    BENCH FAIL: table read during BIST returned 116 cycles after Update-DR, before the table's March C- of 1280
    BENCH FAIL: table entry written during BIST reads 0000000000000000, expected 35294d14053c191b

With ``request_seen`` stuck at 0 the table repeats an access for as long as the request level is high, and it
keeps the request pending if the March takes the SRAM in one of those cycles. A held access is therefore
performed once when the table's March ends, on both copies, and then repeated with the same address and data.
The SRAM differs only when a write is performed in the last cycle before the March takes it: the design's
write is then erased by the March, and the mutant's is written again after it. A sweep in a scratch copy of
the bench (kept out of the repository) wrote TABLE_DATA_HI 0 to 60 ns after Update-DR in 1 ns steps. The entry
after BIST was the same on both copies at every offset in a single pass. At 25 ns, repeated 25 times while
``clk`` drifted against ``hclk`` and ``tck``, it read 0 in 14 trials on the design and in none on the mutant.
In a repeat with a monitor on the crossing, each of the five erased writes had its command reach ``clk`` in the
first cycle after run control granted BIST, a cycle in which a run start is already refused as a start during
BIST.

So the mutant keeps a write that the design loses at that boundary. The interface's table of requests that
meet said that a table access during BIST is held and then performed, which is what the mutant does, and it gave
no outcome for a table write that meets a BIST start. That case is now stated as order free (the write is either
cleared by the March or performed after it), which both copies satisfy, so no check at the ports can tell them
apart and the mutant stays listed.

The same run shows that a held access is released when the table's own March C- ends, not when BIST ends. The
read returned 1,318 cycles after Update-DR with STATUS.bist_active still 1, about 1,300 cycles before the other
macros finish. The interface said that such an access is held until BIST ends. It now says that the access is
held until the table's own March ends, which is what the RTL does, and the bench checks the table's March as a
lower bound.

Collector call window
---------------------

The mutant clears bit 10 of lane 0's call slot in ``beat_after_next``, so for slots 1,024 to 2,047 lane 0's
window test can let in a call for a beat that is not yet free. Because ``drain_ready`` needs all four rooms
(apart from the head lane at the end of a run), this matters only if lane 0's window closes while the other
lanes' windows stay open. Runs of a prefix of the workload case were made in a scratch copy of the bench:
4,101 to 4,107, 5,001, 6,145 and 8,185 to 8,189 clusters, so that lane 0 ends in or beyond the bit-10 range with
zero to three clusters more than the others. They ran with the default memory, with random latency and
ready or valid at random rates down to 5%, and with only AWREADY or only WREADY at 15%.

A monitor bound to the collector computed the mutant's ``drain_ready`` beside the design's in every cycle of
44 such runs and found no cycle in which they differ. Lane 0's window closed in up to 138 cycles a run, but
never while the other three lanes had room, since the lanes are dealt in lockstep and their call slots are equal.
At the end of a run lane 0 took beats alone in up to 6,089 cycles, but a call arrived from it in at most one of
those cycles a run, with its window open. Eight of the runs, among them those with the most back-pressure,
were repeated on a copy of the RTL with the mutation made by hand. All passed, and the five compared with the
design ended in the same microsecond. No case visible at the ports was found, so the mutant stays listed.

The write engine now reads a call burst at one beat a cycle, so W timing has changed under the collector. A
monitor in a scratch build on the present RTL computed lane 0's room with the bit cleared beside the design's.
It was the same in every cycle of the workload run (8,192 cycles with bit 10 of lane 0's call slot set) and of
a repeat from the case's unaligned bases with read latencies of 100 to 300 cycles and WREADY at 60%.

Table read command
------------------

The mutant run after the tap_bist change drew a survivor that the earlier draws did not hold: ``table_high_hit``
stuck at 1 in ``command_table_read``, so that every legal AHB read also sends a table read of the entry that
TABLE_INDEX names. The read itself gets no wait state, and every run of the bench, as it stood before, passed on
a copy of the RTL with that change. The registers run now writes TABLE_INDEX, reads ID, and then reads entry 80,
which must return its own value. On the same copy the run fails::

    BENCH FAIL: table entry 80 reads 45d2fb66edf2cbfb after an ID read, expected 23948a052766e59e

The same run on the RTL passes.

Drain read behind a write-back
------------------------------

The lane banks mutant stops lane 2's drain read in every cycle with a write-back, whatever SRAM the write-back
goes to. In the design the two never meet in one SRAM, because a batch is drained only after its last
write-back and the next batch is written back into the other bank. A monitor bound to the banks in a scratch
build of the bench counted the cycles with a drain request beside a write-back over all eleven runs: 1,512 in
the workload run, up to 40 in the others, none in the same SRAM. A write-back comes at most once every 8
cycles, so the mutant delays a drain read by at most one cycle.

The earlier workload run, from the case's unaligned bases with read latencies of 190 to 210 cycles, hung with
this mutant. We built a copy of the RTL with the mutation in lane 2 alone with the sign-off Verilator command
line and set the workload run's fixed latencies by plusargs in a scratch copy of the bench:

============ ============== ========== ========== ============== ==============
Read latency Write response Figure,    Figure,    Cycles to      Cycles to
             latency        design     mutant     done, design   done, mutant
============ ============== ========== ========== ============== ==============
200          40             500        500        23,243         23,276
8            40             500        500        23,078         23,078
24           40             500        500        23,078         23,094
100          40             500        500        23,160         23,160
300          40             500        500        23,358         23,358
390          40             500        500        23,738         23,738
200          0              500        500        23,226         23,226
200          200            500        500        23,424         23,424
200          400            487        500        24,266         23,969
============ ============== ========== ========== ============== ==============

In the workload run lane 2's drain requests waited 305 cycles in all against 2,058 grants, and every lane
batch still entered in 4,096 cycles. At the ports the mutant changes only when W beats leave and when done is
set. The interface leaves the order and timing of bursts to the engine and gives no bound on the time from
the last cluster to done, so no check of specified behaviour tells the two apart, and the mutant stays listed.

The last row lies outside the conditions of the throughput figure. With write responses 400 cycles after the
last beat the design takes 4,199 cycles a lane batch (figure 487) and the mutant 4,096. This was not
followed up.

Late address phase
------------------

The register file mutant sets phase_late for the address phase sampled at the first ``hclk`` edge after the
synchronised hresetn has risen, as well as for one sampled while it is still low. phase_late is read only by
the hold of the address-phase registers and by the late wait of HREADYOUT, and both use it only while the
synchronised reset is low. So the extra flag matters only if hresetn falls again during the data phase of that
first transfer. The late wait then needs the hresetn pin high, which it is not. The hold needs HREADY low at
the first edge of the new reset, but in the engine's own data phase HREADY is its HREADYOUT, which is high
while hresetn is low. Both copies then load the bus and clear the flag.

We proved this with SymbiYosys (k-induction, yices) on a copy of the address-phase logic of bce_ahb_regs,
written out as designed and as mutated side by side behind the design's own reset synchroniser. The proof
assumes hresetn low at power-up and HREADY equal to HREADYOUT in the engine's own data phase. HREADY is free in
every other cycle, the other wait terms are free while the synchronised reset is high, and the reset length and
the power-up state of the phase registers (the same in both copies) are free, down to a reset of one edge.
Without either assumption a difference is found:

* With HREADY free throughout, a bounded check finds one in five cycles. HREADY is held low at the first edge
  of a reset that falls in the first transfer after the previous reset, and the mutant keeps the old address
  phase, which HRDATA decodes, for one cycle inside the reset.
* Without the power-on reset, a power-up state of the synchroniser with its second stage 1 and its first 0
  lets the synchronised reset fall with the pin high, and the mutant holds HREADYOUT low for a cycle.

AHB-Lite does not allow the first, and the documents give the register file's behaviour only from its first
reset, so the mutant is equivalent at the ports under the specified conditions and stays listed. The proof
files were kept out of the repository.

BIST result link
----------------

With the BIST result crossing's up synchroniser stuck at 1, the ``clk`` side loads a snapshot whenever it is
out of reset and sees request, acknowledge and the echoed request low. The ``tck`` side holds acknowledge high
while ``trst_n`` is low and raises its up flag at the first edge after it, no later than acknowledge can fall.
Both flags cross through synchronisers that sample them at the same ``clk`` edges, so once these have sampled
the power-on reset, up_seen is never low while acknowledge_seen is low. The load and the dropped request
therefore follow the same edges on both copies. A bounded check of bce_handshake with a 2-bit payload (two free
clocks, registers without reset from zeros, power-on reset of both sides, 59 steps) found no difference in the
destination's outputs. Induction did not close, so this rests on the argument. The source_ready,
source_link_up and source_link_lost outputs that the mutant also changes are not connected in bce_mbist_top.
