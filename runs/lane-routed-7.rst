Lane routed 7: the bank channels' own clock, through sign-off
================================================================

lane-routed-7 took the lane from the floorplan to GDS on 7 threads in a build folder of its own, on lane-routed-5's
synthesis of the frozen RTL, with the flow of commit 60fe29b (the core back at 3,600 sites):

- the bank channels' sinks fed from buffers at the channels' north ends (flow/lane/bank_clock.tcl);
- balanced gates and the kit's delay cells for hold after the tree;
- the scan chains stitched after the final global placement.

The folder then became build/flow/lane, with its stamps written for the files it was built from. The
dummy-load and SRAM-leaf changes of the bank clock hook came after it and are not in this database.

========================================  ====================  ====================
                                          lane-routed-5         lane-routed-7
========================================  ====================  ====================
utilization after placement               54.76%                54.80%
scan chains, sum of neighbour distances   20.5 mm               10.15 mm
clock connections across an SRAM          15 nets               1 (a dummy load)
hold buffers after the tree               3,706                 2,355
setup at global route (flow mode)         -159.5 ps             -19.0 ps, TNS -192 ps
utilization at global route               58.63%                57.15%
router markers                            0                     0 (16,605 after the first pass)
========================================  ====================  ====================

Sign-off
--------

``signoff run signoff/lane.toml -j 9 --record`` on the routed lane::

    PASS  equiv, lvs, grid, parasitics, corners, bench, crossings, routing, macros, power, coverage,
          gatesim (20 of 20), drc, rtl, ir, mutants, sdc, constrained, exceptions, placement, size, structure
    FAIL  electrical   25 of 26 items passed
            fail pending/*: nothing fails under the pending row lane:electrical: remove the row
    FAIL  slack        72 of 73 items passed
            fail pending/*: nothing fails under the pending row lane:slack: remove the row
    OPEN  clocks       16 of 20 items passed
            fail slew/func/TT: 68.035 ps (at most 60), u_fetch/record_high[0][21]$_DFFE_PP_/CLK; 8 of 7678 pins over
    FAIL  goals        2 of 3 items passed
            fail pending/*: nothing fails under the pending row lane:goals: remove the row
    figures: setup_slack_ns=0.024809 hold_slack_ns=0.000242 cell_area_um2=7795.9 power_mw=56.325

Setup, hold, slew and the utilization goal were met, so their pending rows went, and the run was made again
with the same command::

    SIGNOFF OPEN lane (not signed off): 27 passed; open: clocks

Setup has 24.8 ps of slack (func and mbist at SS) and hold 0.2 ps (FF), and shift and capture have 122.9 ps
and 0.2 ps. Utilisation is 57.19%, inside the window of 56 to 58%. The lane draws 56.3 mW at the workload and
its own static drop is 0.35%. Its clock reaches the port registers at 378.2 ps at SS (the figure the engine's
tree balances against), and its port skew check passes.

What stays open
---------------

The eight clock pins over 60 ps at TT all hang on ``bank_clock_1_leaf_0``, the northmost leaf of the east
channel. It drives 22 registers and both SRAMs' clock pins, whose Liberty gives 25 fF each, so the leaf carries
about 70 fF. The hook now gives each SRAM clock pin a leaf of its own. On the same tree before repair, with
placement estimates, no channel leaf then reads more than 24.3 ps of slew at SS. That version has not been
routed.
