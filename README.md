# Rosendale-BCE base-call engine

Rosendale-BCE calls bases for one camera swath of a two-channel sequencing-by-synthesis chip. For every cluster
it reads a 128-bit state record and two channel intensities over a 128-bit AXI4 master, runs one step of an
extended Kalman filter in one of four lane partitions, and writes back the updated record and an 8-bit call
(2-bit base, 6-bit quality). A top-level filter tracks the tile's channel gains and crosstalk from batches of
sixteen innovations. Registers sit on AHB-Lite, and an IEEE 1149.1 TAP starts and reads the memory BIST. The
target is ASAP7 at 1.10 GHz with OpenROAD-flow-scripts; the four lanes are one hardened partition placed four
times under the top.

![The routed engine (engine-pass-13): four lanes around the spine, the spine's cells coloured by module](runs/engine_final.png)

The design is not signed off. The lane of run lane-routed-8 (flow of
commit 8709b03 on the frozen RTL, each SRAM clock pin on a leaf of its own) routed with no marker, and its full
`signoff run` passed 26 checks, clocks among them (33.7 ps of clock slew at TT, where lane-routed-7 had 68.0 ps),
with setup +7.9 ps and hold +0.2 ps in every mode; it failed electrical on 23 pins over the slew limit after
routing (up to 345.2 ps against 320 ps). Four ECO rounds on it repaired those pins and routed every net again
(runs/lane-routed-8.rst): the two that also repaired hold lost about 100 ps of setup through their own hold
repair; the two slew-only rounds kept every mode's slack and left 7, then 2 pins over the limit, but the layout
of the rounds fails lvs, routing and the deck, since their script dropped the router's patches by extracting
parasitics before writing the database (now fixed, not yet run again).
The lane's final database therefore stays the base flow's, and electrical stays open.

The engine of run engine-pass-13 (synthesis of the frozen RTL on the 508.14 x 254.07 um outline, built on
lane-routed-8's views by the flow of commit f85750e) routed with no violation, and its full `signoff run` (the
database as routed, before the clock pin stage below) passed 13 checks, among them lvs, routing, grid, parasitics
and corners. Its timing is close: setup -21.5 ps at SS in func, all at the staging SRAMs' write data, and hold
-9.1 ps at FF on one endpoint; engine-pass-8 read -158.2 ps and -213 ps. It still fails electrical (57 pins over
the slew limit), clock slew (196 ps at TT on 55 pins) and, because the tree stage left one clock gate without a
clock, every check that needs those eight registers clocked (structure, crossings, constrained, equiv, the
gate-level tests, and power and ir behind them). flow/engine/clock_pin_fix.tcl now reconnects such a gate on
the routed database; it has not been through sign-off. The project's own targets pass on it: scan wire share
5.43% (engine-pass-8: 8.46%), chains within 0.08%, channels 9.86 um, SLVT 17.48%.

engine-pass-14 (this commit's flow) rebuilds the engine with the grid's M7 straps within the deck's width rule,
far clock loads on buffers of their own, long wires and wide nets buffered before global route, and a setup margin
of 20 ps (runs/engine-pass-14.rst). Its tree stage ended hold repair at -13.2 ps where engine-pass-13's ended at
-74.1 ps, but global route's hold repair stopped at -85.3 ps (TNS -1,433 ps), where the worst path's capture clock
comes through a tree net that global routing took about twice as far as the tree stage estimated. It was in
detailed routing when this commit was made, and has not been through sign-off.

Release 1.0 has not been made: its `make signoff` needs the hand-off, which stops at the scan chain file on
that database, and the lane's electrical miss and the engine's misses above stand.

The RTL is frozen (see the specification, RTL freeze). Since the freeze it changed for these reasons, each a
test that failed on the RTL before the change and is now part of the benches:

| Change | Failing test | Commits |
|---|---|---|
| the lane's beat phase and the write strobe's bit 0 | engine-pass-8 sign-off (see the specification) | 5e565f7 |
| ARVALID, AWVALID and WVALID low from the moment `rst_n` falls | bench, resets | 574b35c |
| a CONTROL.start written while STATUS shows busy is refused in the register file, so start, done, the final gains and busy fit one order | bench, registers: a start right after a busy STATUS read ran from stale gains (10 of 18 positions), and busy read 0 between two starts (6 of 12) | 2cacde0 |
| HREADYOUT high and no transfer taken while `hresetn` is low, from any power-up state | bench, resets, and the register unit bench from random power-up states | dd5497c, fbbeef2 |
| a run of zero clusters clears CLUSTERS_DONE | bench, abort: it read 15 after the zero run | 8067cba |
| call bursts leave the staging buffer at one beat a cycle and call beats go ahead of intensity writes, so lane admission no longer slips | bench, workload: 4,100 cycles a lane batch (499 per 1,000 cycles) at a fixed 200-cycle read latency | 15f72b6 |
| a crossing's destination leaves reset with acknowledge high and serves only a request it has seen low since, so a BIST start is not served again after `rst_n` alone with `tck` stopped | bench, tap_bist | 61993ab |
| a crossing's source loads its payload only out of reset and once the destination has seen the request drop, so no snapshot changes under capture when `rst_n` falls | handshake unit bench (tb/unit/handshake_tb.sv) | 34c1e88 |

The last six changes come after every layout run recorded in runs/ up to engine-pass-14 and lane-routed-8. None of
them touches the lane's RTL.

## Targets and results

Figures name the run that made them; the runs are recorded in runs/ with their commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 500 clusters per 1,000 cycles | 500 | engine bench, test=workload (commit 400db4e) |
| Bench on the RTL | all runs pass | 16 of 16 items pass | `signoff ... --only bench` (commit 4175866) |
| Coverage | 90% of lines and branches | engine 99.7% lines, 99.0% branches; lane 100%, 99.8% | engine-pass-13 and lane-routed-8 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | engine 86.7%, 95%; lane 93.3%, 75% | engine-pass-13 and lane-routed-8 sign-off |
| Lane cells | 23,000 (estimate), ceiling 69,000 | 53,881 after synthesis | lane-resized-2 |
| Top's own cells | 55,000 planned, ceiling 82,500 | 56,195 in the top's synthesis (pass) | engine-pass-13 sign-off |
| Lane utilization | 56 to 58% | 57.18% on the routed lane | lane-routed-8 sign-off |
| Outline | 2:1, channels at most 10 um, at most 130,000 um2 | 508.14 x 254.07 um (129,103 um2); 9.86 um channels on the routed engine (pass) | engine-pass-13 sign-off and signoff/final_targets.sh |
| Setup, lane, 909 ps | met in every mode, SS to FF | +7.9 ps at SS (func and mbist), +124.4 ps in shift and capture | lane-routed-8 sign-off |
| Hold, lane | met in every mode | +0.2 ps at FF in every mode | lane-routed-8 sign-off |
| Clock slew, lane | at most 60 ps at TT | 33.7 ps (pass); port skew 41.7 ps at SS against 45.45 ps | lane-routed-8 sign-off |
| Slew and load, lane | Liberty limits | 4 pins at SS at up to 345.2 ps and 19 at FF at up to 329.7 ps against 320 ps (miss); the second slew-only ECO round leaves 2 pins at SS (396.8 ps), but its layout fails lvs, routing and the deck | lane-routed-8 sign-off; its ECO round 2 sign-off |
| Setup, engine | met in every mode, SS to FF | -21.5 ps at SS in func (31 endpoints, the staging SRAMs' write data) and -6.7 ps in mbist (miss); +171.8 ps in shift and capture (flat timing) | engine-pass-13 sign-off, signoff/flat_timing.sh |
| Hold, engine | met in every mode | -9.1 ps at FF in every mode (1 endpoint) and -4.3 ps at SS in shift and capture (1 endpoint) (miss); engine-pass-8 read -213 ps | engine-pass-13 sign-off |
| Clocks, engine | clock slew at most 60 ps at TT, port skew at most 45.45 ps | clock slew 195.95 ps at TT on 55 of 11,308 pins, the worst on hclk's tree (miss); port skew 42.8 ps at FF (pass) | engine-pass-13 sign-off |
| Slew and load, engine | Liberty limits | 57 pins at SS over 320 ps, worst 420.2 ps (miss); no load misses | engine-pass-13 sign-off |
| Connectivity, engine | every register clocked, netlist equal to the RTL | one clock gate without a clock after the tree stage, so 8 registers unclocked (miss); outputs 300 of 300 equal to the RTL | engine-pass-13 sign-off |
| SLVT share | at most 28% | 17.48% over engine and four lanes (pass) | engine-pass-13 with lane-routed-8, signoff/final_targets.sh |
| Scan chains | 32, within 2% | 1,298 to 1,299 flops (0.08%, pass); the shift simulation needs the chain file, which the hand-off did not write on this engine (it passed through all 32 chains on engine-pass-8) | engine-pass-13, signoff/final_targets.sh |
| Scan wire share | under 8% | 5.43% of signal wire (pass; engine-pass-8 8.46%) | engine-pass-13 with lane-routed-8, signoff/final_targets.sh |
| Static IR drop | engine 2.0%, lane 0.4% | lane 0.35% at the workload; engine not measured on engine-pass-13, whose workload failed on the final netlist; 4.71% VDD and 5.94% VSS on engine-pass-8's older grid (miss) | lane-routed-8, engine-pass-8 sign-off |
| BIST fault simulation | every stuck bit flagged, under 50,000 cycles | 21 of 21 runs pass, 8,527 cycles, on both levels' final netlists; not run on engine-pass-13 | engine-pass-8 with lane-routed-3, signoff/bist_netlist.sh |
| DRC, LVS, antennas | clean | lane: router and deck clean, lvs passes; engine: router clean, lvs passes, deck fails M7.W.2 on the grid's 80 M7 straps (1.6 um against at most 0.64 um, miss); ASAP7 has no antenna rules | lane-routed-8, engine-pass-13 sign-off |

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
| `make handoff` | GDS, LEF, netlists, SPEF, SDC, both levels' Liberty per corner and the engine's scan chain definitions (DEF) in build/handoff |
| `make signoff` | the hand-off, then `signoff run` at both levels and the project's own checks with their self-tests, side by side; `SIGNOFF_ARGS=--record` records both levels' figures in runs/signoff.csv |

The project's own checks are signoff/scan_shift.sh, four_state.sh, flat_timing.sh, final_targets.sh (channels,
SLVT share, chain balance, scan wire share) and bist_netlist.sh, each with a self-test on a bad input.

## Open items

Every miss stands in tb/pending with its figure and run.

- Lane: electrical, 23 pins over the slew limit after routing in lane-routed-8 (4 at SS on the banks' nets,
  19 scan enable pins at FF). The slew-only ECO rounds (flow/flow.mk, `make lane-eco`, `make lane-eco2`) bring
  it to 2 pins, but their layout fails lvs, routing and the deck: flow/common/eco.tcl extracted parasitics,
  which drops the router's patches, before writing its database. It now writes first; the rounds have not been
  run again, so neither round's database is used.
- Engine: engine-pass-14 answers engine-pass-13's sign-off misses in the flow (M7 straps of 0.544 um, far
  clock loads, long wires and wide nets, setup margin) and has not been through sign-off; engine-pass-13's
  figures stand in the table and in tb/pending until it has. The clock gate that engine-pass-13's tree stage
  left without a clock is put back by the tree stage (no gate needed it in engine-pass-14's tree stage), and
  flow/engine/clock_pin_fix.tcl does the same on a routed database.
- An ECO round's layout has not yet passed the deck (above, fixed in the script but not yet run); a round
  also routes every net again in detail: with only the touched nets' wires removed, the router routed the
  lane's every net again over the old wires (645,557 markers), and the engine's clock pin stage, which touches
  one net, read 2,302 markers at 80% of its first pass (engine-pass-13). OpenROAD's modes cannot be added
  inside the flow's stages (a scene defined after loading stops it when wires are estimated), so mode-aware
  repair goes through the flow mode, which now times the scan modes' hold.
- Release 1.0 needs one `make signoff` from a clean checkout. The stages are content-stamped, so a clean
  checkout reuses a build folder whose stages are current; the hand-off and the signoff target's parts were
  made ready for it (the engine's views, abstract and chain file count their scripts by content, and the
  sign-off runs and own checks run side by side), but it has not been run.

The four-state check's self-test fails for each reset left out, `hresetn` included.
