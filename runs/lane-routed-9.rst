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

ECO round with the mended script
--------------------------------

flow/common/eco.tcl now reads the input's parasitics and writes its database before extracting, where its
rounds on lane-routed-8 had extracted first and lost the router's patches (lvs, routing and the deck failed).
``make lane-eco`` (slew and load repair on extracted parasitics, every net routed again, 14 threads, 37 minutes)
ran on lane-routed-9, and ``signoff run`` with its database and GDS in a scratch configuration
(``--only structure,lvs,routing,drc,slack,electrical,clocks,equiv,placement``) gave::

    PASS  lvs, routing, drc, structure, equiv, placement, clocks
    PASS  slack        72 of 72 items passed      (setup +8.6 ps, hold +2.6 ps)
    FAIL  electrical   9 of 25 items passed
        slew/func/SS: 7 pins over; worst u_banks/place4597/A 0.4583 ns (at most 0.32)
        capacitance/func/FF: 1 pins over; worst u_banks/wire8453/Y 23.44 fF (at most 23.04)

So the script's layout is now clean, and the round clears the 19 scan enable pins at FF, but routing every net
again leaves other bank nets over the slew limit, worse than before (458.3 ps against 345.2 ps). The base
database stays final, and electrical stays open. The second round (``make lane-eco2``) was not run.

What it leaves
--------------

The four SS pins share one net, ``u_banks/net4510``: a BUFx2 placed at (97.8, 65.6) um by the placement repair
drives five NOR2 inputs along a row, the far two 74 um away at x = 23.4 um. The repairs at global route left it as it
was; its slew was not read on their estimates. The engine buffers such wires before global route
(flow/engine/pre_grt.tcl, every net over 120 um or 40 loads); the lane has no such step. One would change the
lane's routing, and so its views and every engine stage from the tree on, so it waits for the next lane run.
