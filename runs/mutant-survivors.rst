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

Each survivor seen in these runs, and what was done about it:

======================================================= ==============================================================
Mutant                                                  Outcome
======================================================= ==============================================================
staging_march.issuing stuck at 0                        killed by the stuck bit in the odd record staging SRAM
lane banks, writeback macro equals drain macro          killed by the workload run (it hangs)
u_axi_read.intensity_written[13] inverted               killed by the late-intensity run
lane drain, idle term of call_available                 equivalent: ``idle`` is read only where ``calls_reserved``
                                                        is also zero, and the call queue never holds more than
                                                        ``calls_reserved``
mbist result up-synchronizer stuck at 1                 equivalent at the specified clocks: after ``trst_n`` the
                                                        first snapshot reaches ``tck`` at the 7th edge instead of
                                                        the 4th, and the first BIST_RESULT capture is at the 13th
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
                                                        found no cycle in which the bit changes ``drain_ready``
                                                        (see below)
======================================================= ==============================================================

The equivalence arguments were worked through by reading the RTL against the specification; they were not
proved by a formal tool. The collector mutant is kept as an open weakness of the bench.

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

Table read command
------------------

The mutant run after the tap_bist change drew a survivor that the earlier draws did not hold: ``table_high_hit``
stuck at 1 in ``command_table_read``, so that every legal AHB read also sends a table read of the entry that
TABLE_INDEX names. The read itself gets no wait state, and every run of the bench, as it stood before, passed on
a copy of the RTL with that change. The registers run now writes TABLE_INDEX, reads ID, and then reads entry 80,
which must return its own value. On the same copy the run fails::

    BENCH FAIL: table entry 80 reads 45d2fb66edf2cbfb after an ID read, expected 23948a052766e59e

The same run on the RTL passes.
