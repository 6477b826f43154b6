# Rosendale-BCE base-call engine

Rosendale-BCE calls bases for one camera swath of a two-channel sequencing-by-synthesis chip. For every cluster
it reads a 128-bit state record and two channel intensities over a 128-bit AXI4 master, runs one step of an
extended Kalman filter in one of four lane partitions, and writes back the updated record and an 8-bit call
(2-bit base, 6-bit quality). A top-level filter tracks the tile's channel gains and crosstalk from batches of
sixteen innovations. Registers sit on AHB-Lite, and an IEEE 1149.1 TAP starts and reads the memory BIST. The
target is ASAP7 at 1.10 GHz with OpenROAD-flow-scripts; the four lanes are one hardened partition placed four
times under the top.

![The engine after placement: four lanes around the spine, the spine's four SRAMs in two columns](runs/engine_placed.png)

The design is not signed off. The lane has been routed, streamed to GDS and put through a full `signoff run`
(run lane-routed-3, commit a674917): 24 checks pass, among them lvs, drc, equiv, gatesim, ir and the
utilization goal; hold is met, and slack (setup -2.1 ps on two endpoints), electrical (53 pins over the slew
limit) and clocks (port skew and clock slew) stay open with their figures in tb/pending. Its rtl check failed inside the full
run and passes when run alone on the same database (row lane:rtl, a 'tool:' row; the standalone run stands in for it).
The engine has no GDS and no sign-off run yet. Its earlier passes are recorded in runs/: the top's clock tree
now takes its clock gates onto the register tree and the lanes back on at their latency
(runs/engine-clock-taps.rst), and the sixth pass stalled in detailed routing on lane pins that stood 0.049 um
from the lane's wide M6 straps (engine-pass-6). The seventh pass (engine-pass-7)
routed globally with no overflow and setup -43.4 ps at a clock gate enable (flow mode), but stalled at the same
16 lane-pin markers: the engine's floorplan had kept the lane master that the top's synthesis read, with
lane-routed-2's pins. The floorplan rule now writes that database again, and the eighth pass is placed on
lane-routed-3's pins. The RTL is frozen (see the specification, RTL freeze).
The top's own logic is 23% over its sign-off cell ceiling.

## Targets and results

Figures name the run that made them; the runs are recorded in runs/ with their commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 500 clusters per 1,000 cycles | 500 | engine bench, test=workload (commit 400db4e) |
| Bench on the RTL | all runs pass | 16 of 16 items pass | `signoff ... --only bench` (commit 4175866) |
| Coverage | 90% of lines and branches | engine 99.7% lines, 99.0% branches (in CI); lane 100%, 99.8% | `make test` (commit 76ead98); lane-routed-1 |
| Mutants | 85% of 30, 70% of 20 in control | engine 86.7%, 95%; lane 93.3%, 75% | `signoff ... --only mutants` (commit 76ead98); lane-routed-1 |
| Lane cells | 23,000 (estimate), ceiling 69,000 | 53,881 after synthesis | lane-resized-2 |
| Top's own cells | 15,000 (estimate), ceiling 45,000 | 55,191 after synthesis (miss) | runs/top-size-and-timing.rst |
| Lane utilization | at least 56%, within two points | 57.63% on the routed lane | lane-routed-3 |
| Outline | 2:1, channels at most 10 um | 497.88 x 248.94 um (0.124 mm2), 4.86 um channels | engine-first-pass |
| Setup, lane, 909 ps | met in every mode, SS to FF | -2.1 ps at SS, 2 endpoints from `rst_n` into `u_control/admit_timer[0]` (miss) | lane-routed-3 |
| Hold, lane | met in every mode | +0.3 ps (met) | lane-routed-3 |
| Setup, engine | met in func and mbist | +20.7 ps after placement (engine-pass-3), -56.0 ps at global route (engine-pass-6), flow mode; sign-off not yet run | engine-pass-3, engine-pass-6 |
| SLVT share | at most 28% | 18.5% over engine and four lanes (placed databases) | own check, not on final databases |
| Scan chains | 32, within 2% | 1,301 to 1,302 flops (0.08%), placed databases | own check, not on final databases |
| Scan wire share | under 8% | 9.6% on placement estimates (miss so far) | own check, not on routed databases |
| Static IR drop | engine 2.0%, lane 0.4% | lane 0.253% (VDD) at the workload, 0.266% at the BIST load; engine not yet run | lane-routed-3 |
| BIST fault simulation | every stuck bit flagged, under 50,000 cycles | 21 of 21 runs pass, 8,527 cycles, RTL top with placed lane netlist | signoff/bist_netlist.sh |
| DRC, LVS, antennas | clean | lane: router and deck clean, lvs passes; engine not yet routed; ASAP7 has no antenna rules | lane-routed-3 |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review and integration notes (reStructuredText) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | engine bench, SRAM models, BIST netlist bench, unit benches in tb/unit |
| model/ | bit-exact Python reference model and the generator of tests/cases |
| constraints/ | one SDC per mode at each level, a flow mode and the lane's view mode |
| flow/ | OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| signoff/ | sign-off configurations, locked limits and the project's own checks |
| runs/ | run table, run records and layout pictures |
| designs/ | design descriptions read by `signoff` |

## Tools

The project needs the tools of this machine image: OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
OpenSTA, Verilator, Icarus Verilog, Python 3, and `signoff`, the sign-off command, which judges every level.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

`make test` is the test command: it checks the reference model against tests/cases, compares the locked
limits, runs the engine bench with coverage and mutants, takes the lane through placement with the CI checks,
and runs `signoff --early` at both levels and the floorplan check. `.ci/run` calls it.

| Target | Does |
|---|---|
| `make unit` | unit benches |
| `make cases` | regenerates tests/cases |
| `make lane-final`, `make engine-final` | a level through GDS (stages: synth, floorplan, global-place, place, cts, route) |
| `make handoff` | GDS, LEF, netlists, SPEF, SDC, the lane's Liberty per corner and scan chain files in build/handoff |
| `make signoff` | the hand-off, `signoff run` at both levels, and the project's own checks with their self-tests |

The project's own checks are signoff/scan_shift.sh, four_state.sh, flat_timing.sh, final_targets.sh (channels,
SLVT share, chain balance, scan wire share) and bist_netlist.sh, each with a self-test on a bad input.

## Open items

Every miss stands in tb/pending with its figure and run. The RTL was frozen at commit e1e5e1d, after the lane's
sign-off matched its netlist to it; the open reasons for a later change are the AXI valid signals in the first
cycle of reset (row axi_reset_valid) and the top's cell count (row engine:size). The lane's slack and slew
misses wait for an ECO round that keeps its timing: the incremental round (`make lane-eco`) read 647,239 router
markers, and the round that routes every net again routed clean but ended 209 ps short of setup on its own
extraction, so neither is used (runs/lane-routed-2.rst); its clock tree misses need the tree again. The
engine's GDS, sign-off, flat timing and the project's own checks on its final databases wait for a routed
engine: engine-pass-8, the first on lane-routed-3's pins, had not reached routing (row routing_incomplete). Its route stage repairs no hold at global route, so the routed
engine's hold is left to the ECO stage (`make engine-eco`). The four-state check's self-test fails for each reset left out, `hresetn`
included.
