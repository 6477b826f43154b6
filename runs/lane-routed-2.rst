Lane: second routed pass with the revised RTL, pins and grid
=============================================================

The lane was built from synthesis to GDS (run lane-routed-2) with the RTL of commit e1e5e1d, the pin keep-outs
of commit 8fcb885 and the flow settings of commit f1c1d43, on 8 threads. Against lane-routed-1 it changes four
things: each collar compares the SRAM's registered output, the east-edge pins keep out of the M6 straps, the M5
straps stand every 2.7 um instead of 5.4 um, and repair works 20% inside the slew and load limits with leaf
clusters of the tree held within 30 um.

From the flow's own reports (flow mode of the constraints, SS for setup, SS and FF for hold, with the flow's
estimates up to global routing and its extraction after it):

=====================  ================  ================
Stage                  lane-routed-1     lane-routed-2
=====================  ================  ================
Global route overflow  0                 0
Setup at global route  -18.2 ps          -34.6 ps
Hold at global route   -35.6 ps          -19.4 ps
Router markers         0                 0 (86 minutes)
Setup, final report    not kept          -16.7 ps
Hold, final report     not kept          -22.8 ps
Utilization            58.16%            57.61%
=====================  ================  ================

The router finished with no marker::

    [INFO DRT-0199]   Number of violations = 0.

The full sign-off of this database was started but had not finished when these figures were written, so
the lane's misses in tb/pending still name lane-routed-1 and are neither confirmed nor cleared by this run.
The hold misses left by the flow are again on scan inputs of the collars' registers
(``u_banks/u_sram0/expect_pending[111]`` at global route).
