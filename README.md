# Rosendale-BCE base-call engine

Rosendale-BCE calls bases for one camera swath of a two-channel sequencing-by-synthesis chip. For every cluster
it reads a 128-bit state record and two channel intensities over a 128-bit AXI4 master, runs one step of an
extended Kalman filter in one of four lane partitions, and writes back the updated record and an 8-bit call
(2-bit base, 6-bit quality). A top-level filter tracks the tile's channel gains and crosstalk from batches of
sixteen innovations. Registers sit on AHB-Lite, and an IEEE 1149.1 TAP starts and reads the memory BIST. The
target is ASAP7 at 1.10 GHz with OpenROAD-flow-scripts; the four lanes are one hardened partition placed four
times under the top.

![The lane partition after detailed placement](runs/lane_placed.png)

The design is not signed off. Both levels are synthesised at full size and the lane is placed with its clock
tree; the engine does not yet fit its planned outline, and no level has been routed.

## Targets and results

Figures are from commit 595e71e unless the row says otherwise; the runs are recorded in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 500 clusters per 1,000 cycles | 500 | engine bench, test=workload |
| Bench on the RTL | all runs pass | 9 of 9 pass | `signoff ... --only bench` |
| Coverage | 90% of lines and branches | passed | `signoff ... --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 90% | runs/bench-yosys-reading.rst |
| Lane cells | 23,000 (estimate) | 53,934 after synthesis | runs/lane-first-synthesis.rst |
| Top's own cells | 15,000 (estimate), ceiling 30,000 | 74,279 after synthesis | runs/engine-first-placement.rst |
| Lane utilization | 56% | 76.8% in the planned outline (miss) | runs/lane-first-synthesis.rst |
| Setup, func and mbist, lane | 909 ps at SS with OCV | -28.3 ps after the tree (5 reset paths) | runs/lane-clock-tree.rst |
| Setup, engine | 909 ps at SS with OCV | not measured (placement stops) | runs/engine-first-placement.rst |
| Hold at SS and FF | 8 ps uncertainty | SS +10.0 ps at the lane; FF not read | runs/lane-clock-tree.rst |
| SLVT share | at most 28% | 19.9% in the placed lane | runs/lane-first-synthesis.rst |
| Scan chains | 32, within 2% | lane segments 957 to 958 flops | runs/lane-first-synthesis.rst |
| Scan wire share | under 8% | not measured on a routed database | |
| Outline | 2:1, channels at most 10 um | 405 x 203.04 um planned, 4.97 um channels; not placeable yet | |
| Static IR drop | engine 2.0%, lane 0.4% | not run | |
| BIST fault simulation | every stuck bit flagged, under 50,000 cycles | RTL only: clean pass of 20 SRAMs in 8,911 cycles | engine bench, test=tap_bist |
| DRC, LVS, antennas | clean | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review (reStructuredText) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | engine bench, SRAM models, unit benches in tb/unit |
| model/ | bit-exact Python reference model and the generator of tests/cases |
| constraints/ | one SDC per mode at each level |
| flow/ | OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| signoff/ | sign-off configurations, locked limits and the project's own checks |
| runs/ | run table, run records and the layout picture |
| designs/ | design descriptions read by `signoff` |

## Tools

The project needs the tools of this machine image: OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, Python 3, and `signoff`, the sign-off command, which judges every level. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

`make test` is the test command: it checks the reference model against tests/cases, compares the locked
limits, runs the engine bench with mutants, takes the lane through placement with the CI checks, and runs
`signoff --early` at both levels and the floorplan check. `.ci/run` calls it. `make unit` runs the unit
benches, `make cases` regenerates tests/cases, and `make signoff` runs the whole sign-off at both levels.
The flow stages are targets of flow/flow.mk (`make lane-place`, `make lane-abstract`, `make engine-synth`).

## Open items

Open items stand in tb/pending with their figures. Not done yet: resizing both outlines from the measured cell
counts, shrinking the top's own logic, routing and GDS at both levels, the full `signoff run`, flat timing,
the scan shift and four-state simulations on final netlists, the BIST fault simulation on the final netlist,
the IR drop at the workload and BIST loads, and the hand-off views. The six surviving mutants listed in
runs/bench-yosys-reading.rst need better tests.
