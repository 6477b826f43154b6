Lane routed 9: lane-routed-8 rebuilt from a clean build folder
==============================================================

The build folder was lost with its machine, so the lane was built again from synthesis with
``make lane-abstract NUM_CORES=10`` on the flow of commit 8709b03 (unchanged since) and the lane RTL of the
freeze, at commit b3fdb1a. Synthesis to the three timing views took 1 hour 23 minutes (09:33 to 10:57 UTC),
of which detailed routing took 54 minutes at 10 threads (peak 20.4 GB).

It is lane-routed-8 again. Every stage before detailed routing gave the same figures, and detailed routing on
10 threads (lane-routed-8 routed on 6) ended with no marker and 345,570 um of wire (lane-routed-8: 345,571 um):

=====================================  ====================  ====================
                                       lane-routed-8         lane-routed-9
=====================================  ====================  ====================
tree stage repair, setup / hold        not recorded          +0.6 ps / +10.0 ps
global route, setup (flow mode)        -15.7 ps              -15.7 ps (10 endpoints)
global route, hold buffers             not recorded          272
router markers                         0                     0
setup / hold at sign-off               +7.9 ps / +0.2 ps     +7.9 ps / +0.2 ps
slew over 320 ps                       4 pins SS, 19 FF      4 pins SS, 19 FF
=====================================  ====================  ====================

``signoff run signoff/lane.toml -j 3`` (45 minutes) gave::

    OPEN  electrical   17 of 25 items passed
        fail slew/func/SS: 4 pins over; worst u_banks/_5351_/A 0.3452 ns (at most 0.32)
        fail slew/func/FF: 19 pins over; worst u_fetch/intensity_queue[1][26]$_DFFE_PP_/SE 0.3297 ns (at most 0.32)
    SIGNOFF OPEN lane (not signed off): 28 passed; open: electrical

Every other check passed, drc, lvs, gatesim (20 of 20), mutants, ir and clocks among them, with power 56.3 mW
at the workload. The engine is built on this lane's views.
