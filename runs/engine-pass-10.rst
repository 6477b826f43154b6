Engine pass 10: lane-routed-7's views, the new stitch and grid, stopped in global routing
=============================================================================================

The tenth pass took engine-pass-9's synthesis (the same RTL and settings) from the floorplan through the tree on
lane-routed-7's views, with the flow of commit 8709b03: the scan chains stitched after global placement, M7
straps of 1.6 um, BUFx12f clock taps at the gates, and the kit's delay cells allowed in the hold repair. It ran in
a build folder of its own on 6 threads. Its placement used views written from lane-routed-7's placed database,
whose abstract is identical to the routed one's; the tree used the routed lane's views. A first start on the
wider lanes of lane-routed-6 was stopped at placement when the lane went back to 3,600 sites.

Placement and tree
------------------

======================================================  ====================  ====================
                                                        engine-pass-9         this pass
======================================================  ====================  ====================
top's scan chains, sum of neighbour distances (placed)  42.3 mm               16.8 mm
buffers ahead of clock gates (balance_gates.tcl)        502                   750
hold endpoints before the repair after the tree         7,044                 7,800
hold buffers after the tree                             11,296                4,344
setup after the tree's repair (flow mode)               n/a                   -52.8 ps (a scan path)
======================================================  ====================  ====================

The delay cells took the hold buffers to 38% of the ninth pass's. The repair stopped 19 ps short of its margin
on ``u_axi_write/response_call`` (RSZ-0064). The lanes' clock pins stand within 14 ps of their targets, which
the routed lane's view sets 352 ps ahead of the top's free registers.

Global routing
--------------

Global routing did not converge. After the first 30 extra iterations it took the non-default rules off clock
nets "to reduce congestion" (GRT-0273) and started again, four times in 40 minutes, where the ninth pass
routed in 4.6 minutes with no overflow. The one change of the grid between the two passes is the M7 straps,
1.6 um wide against 0.544 um: M7's routing resources fell from 473,806 to 371,929, and the top's vertical
wires through the spine use M7. The run was stopped. A global route of the tree database with
``-allow_congestion`` was started to read where the overflow lies.
