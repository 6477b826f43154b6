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
(run lane-routed-1): 18 checks pass, and 10 fail, each listed with its cause in tb/pending. The engine met
909 ps after placement and has been taken through its clock tree and global routing with no overflow; its
detailed routing stalled at 60 M6 markers, all at lane port pins that touch the lane's own supply straps, so the
engine has no GDS and no sign-off run yet (run engine-pass-2). With the revised RTL, the pins kept off the
straps and a denser grid, the lane routed again with no router marker (run lane-routed-2, commit f1c1d43); its
sign-off and the engine's next pass on its views had not finished at this commit. The
top's own logic is 23% over its sign-off cell ceiling. The RTL is not frozen: the lane's call unit, the
assertions' reset and the AXI write engine's acknowledged counts need changes (see Open items).

## Targets and results

Figures name the run that made them; the runs are recorded in runs/ with their commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 500 clusters per 1,000 cycles | 500 | engine bench, test=workload (commit 400db4e) |
| Bench on the RTL | all runs pass | 16 of 16 items pass | `signoff ... --only bench` (commit 4175866) |
| Coverage | 90% of lines and branches | engine 99.7% lines, 99.0% branches; lane 100%, 99.8% | `signoff ... --only coverage` (commit 76ead98); lane-routed-1 |
| Mutants | 85% of 30, 70% of 20 in control | engine 86.7%, 95%; lane 93.3%, 75% | `signoff ... --only mutants` (commit 76ead98); lane-routed-1 |
| Lane cells | 23,000 (estimate), ceiling 69,000 | 53,881 after synthesis | lane-resized-2 |
| Top's own cells | 15,000 (estimate), ceiling 45,000 | 55,191 after synthesis (miss) | runs/top-size-and-timing.rst |
| Lane utilization | at least 56%, within two points | 58.16% on the routed lane | lane-routed-1 |
| Outline | 2:1, channels at most 10 um | 497.88 x 248.94 um (0.124 mm2), 4.86 um channels | engine-first-pass |
| Setup, lane, 909 ps | met in every mode, SS to FF | -47.7 ps at SS, 79 endpoints, all from the SRAMs into the BIST compare (miss) | lane-routed-1 |
| Hold, lane | met in every mode | -32.0 ps at FF, 13 scan paths between collars (miss) | lane-routed-1 |
| Setup, engine | met in func and mbist | +19.9 ps after placement (flow mode); sign-off not yet run | engine-pass-2 |
| SLVT share | at most 28% | 18.5% over engine and four lanes (placed databases) | own check, not on final databases |
| Scan chains | 32, within 2% | 1,301 to 1,302 flops (0.08%), placed databases | own check, not on final databases |
| Scan wire share | under 8% | 9.6% on placement estimates (miss so far) | own check, not on routed databases |
| Static IR drop | engine 2.0%, lane 0.4% | lane 0.32% (VDD) at the workload, 0.34% at the BIST load; engine not yet run | lane-routed-2 |
| BIST fault simulation | every stuck bit flagged, under 50,000 cycles | 21 of 21 runs pass, 8,527 cycles, RTL top with placed lane netlist | signoff/bist_netlist.sh |
| DRC, LVS, antennas | clean | lane: router clean, deck 5 markers and 2 shorts at four port pins (miss); ASAP7 has no antenna rules | lane-routed-1 |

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

Every miss stands in tb/pending with its figure and run. After the lane-routed-1 and engine-pass-2 databases
were built (from commit 7e4fa92's RTL), the RTL changes that the lane's sign-off called for were made (commit
e1e5e1d): the call unit's `second` register keeps its binary encoding, so that sign-off's `rtl` check can match
it; each collar compares the SRAM's registered output, so that no logic follows the macro (setup); the AXI write
engine clears its acknowledged counts on `rst_n`, as the interface says (gate-level `registers` run). The bench,
mutants, coverage and the BIST simulation on the RTL pass with them, but they have not yet been through the
flow, so the RTL is not frozen. The lane's pins now keep out of its M6 straps' spans (commit 8fcb885, seen in a trial
placement), and its next full run also needs a denser grid for its 0.4% drop and its clock tree near the SRAMs
again. The ECO stage (`make lane-eco`) stopped
in detailed routing and is not used. The four-state check's self-test now fails for each reset left out, `hresetn` included. The top is
23% over its cell ceiling.
