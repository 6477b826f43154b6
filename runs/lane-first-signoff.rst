Lane: first routed database and first full sign-off
===================================================

The lane of lane-resized-3 (flow settings of commit b35770f, lane RTL unchanged since commit 92c7cf1) was
routed from its global-route database, finished, streamed to GDS and put through a full
``signoff run signoff/lane.toml`` (run lane-routed-1). Detailed routing took 76 minutes on 8 threads, shared
with the engine's run, and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:32:01, elapsed time = 01:16:13, memory = 17970.86 (MB), peak = 21620.68 (MB)

The flow's own final report, in the flow mode of the constraints, read a setup WNS of -57.5 ps (TNS -7.9 ns),
all of it on ``scan_en`` into scan flops at 909 ps, which sign-off times at 5 ns in the scan modes.

Sign-off
--------

Verdict ``SIGNOFF FAIL``: 16 checks passed, 13 failed. Figures from report.json: 53,877 cells after synthesis,
60,194 placed, 58.16% utilization, 383,741 um of signal wire, 58.7 mW on the engine bench's workload (32.4 mW of
it the four SRAMs' stated 5 mW each plus Liberty), setup -47.7 ps and hold -32.0 ps.

============  ==========================================================================================
Check         Finding
============  ==========================================================================================
slack         setup -47.7 ps at SS in func and mbist, 79 endpoints (TNS -0.71 ns), all from an SRAM's
              ``rd_out`` through the collar's 128-bit compare into ``bist_mismatch``; hold -32.0 ps at FF
              on scan paths between two collars' ``expect_pending`` registers, 13 endpoints
electrical    101 pins over the 320 ps slew limit at SS, worst 505 ps, in ``u_banks``
clocks        port skew 76 ps against 45.5 ps (89 of 717 port registers); clock slew 307 ps at TT at six
              collar registers behind one leaf, whose wire to them is 117 ps long
lvs, routing  four port pins on M6 overlap the lane's M6 straps at their edge: ``control_count[16]``,
              ``fetch_data[8]`` (VDD) and ``control_count[17]``, ``fetch_data[5]`` (VSS)
drc           the same pins: M6.AUX.3 once and M6.S.1 four times, at four more pins 7 nm from a strap
ir            1.05% on VDD and 1.02% on VSS against the lane's 0.4%, worst at clock buffers
structure     the eight lockup latches were not listed under ``[[allow]]``
rtl           23 of 7,847 registers not proved: the call unit's ``second`` register is encoded with
              other bits in the netlist, and ``gap_q`` behind it is left unmatched
gatesim       every run stops from a random or all-ones start on the gain filter's ``recurrence_check``
              assertion, in the top's RTL that surrounds the lane in the bench
mutants       83.3% (25 of 30) against 85%; control 70% (14 of 20) passes
goals         utilization 58.16% against the plan's 56 to 58
record        runs/signoff.csv has no row yet
============  ==========================================================================================

Passed: lock, design, placement, bench (12 runs, the lane tested where it stands), size, grid, coverage
(99.7% lines, 98.5% branches), equiv, macros, crossings, parasitics, corners, exceptions, constrained, sdc and
power.

Diagnosis and what followed
---------------------------

- The pin shorts come from the pin placer, which left four pins overlapping, and four more within 7 nm of,
  an M6 strap's edge on the east side.
- The slew and setup misses are in the collars. Each collar compares the SRAM's output with the expected word
  in the same cycle, and the expected word and the write data are one bit copied to 128 loads in each of four
  collars.
- An ECO stage (flow/common/eco.tcl, ``make lane-eco``) was written for the pins, slew, setup and hold on the
  routed database. On this lane its timing agreed with sign-off's (setup -47.7 ps, hold -29.3 ps before
  repair); it moved the eight pins, inserted 76 buffers for slew, resized 222 cells for setup and inserted 81
  hold buffers at a 15 ps margin, which left 6,167 nets to route again. Detailed routing then stopped after its
  first iteration with ``Error: checkConnectivity break`` on 113 nets, among them ``bist_addr[7]``, which the
  repair had not touched, and a segmentation fault. The ECO round is therefore not part of this pass: sign-off,
  the views and the engine use the lane's base database above.
- Clock slew, port skew and the IR drop need the tree and the grid again: the leaf that drives the six
  registers is far from them, and the grid's M5 straps are 0.12 um wide at a 5.4 um pitch. The rtl, gatesim and
  mutant misses call for RTL and bench changes. These wait for the lane's next full run.

Power and drop at the BIST load
-------------------------------

``signoff run signoff/lane_bist.toml --only power,ir`` took the activity of the bench's BIST run between the
figures it prints (20,181 to 25,331 ns, while the March runs) on the same lane. The lane drew 54.1 mW there
against 58.7 mW on the workload, and its static drop was 1.07% on VDD and 1.09% on VSS against 1.05% and 1.02%
on the workload, so at the lane the two loads are within a few percent of each other. Both miss the lane's
0.4%.
