Runs
====

Every run is on this machine with NUM_CORES = 8, from the commit named in the table. Timing is at the slow
corner (SS, 0.63 V, 100 C) with the 5% derates, 10% on the SRAMs and the specification's uncertainty, on
estimated parasitics; no level has been routed yet.

================================  ==========  ==============  ==========  =========  =========  ========  =====  ==========================
Run                               Commit      Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Area
================================  ==========  ==============  ==========  =========  =========  ========  =====  ==========================
lane-first-synthesis              595e71e     detailed place  -82.3       not read   +35.0      n/a       n/a    53,934 cells, 76.8% util
lane-clock-tree                   595e71e     clock tree      -28.3       -113.3     +10.0      n/a       n/a    59,995 cells (5,870 hold)
datapath-timing (datapath alone)  595e71e     detailed place  +32.5       0          not run    n/a       n/a    38,428 cells
engine-first-placement            595e71e     global place    stopped     stopped    not run    n/a       n/a    74,279 cells, 153% util
================================  ==========  ==============  ==========  =========  =========  ========  =====  ==========================

Records of the runs that decided something:

- `lane-first-synthesis.rst`: the lane is more than twice its estimate, so its outline is too small.
- `lane-clock-tree.rst`: after the tree only five reset-to-output paths fail.
- `datapath-timing.rst`: the lane datapath meets 909 ps with the project's synthesis settings.
- `engine-first-placement.rst`: the engine's own logic does not fit the spine.
- `bench-yosys-reading.rst`: the mutant check read the RTL differently from the simulator.

`lane_placed.png` is the lane after detailed placement (drawn by scripts/layout_picture.py): the four SRAMs on
the west, the datapath (violet) towards the pins on the east edge.
