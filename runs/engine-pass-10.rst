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
routed in 4.6 minutes with no overflow. The run was stopped.

A global route of the tree database with five extra iterations and ``-allow_congestion`` (4 threads, 14.6
minutes) then read where the overflow lies::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2     613125    188920  30.81%     1 / 0 / 19
    M4     646260    145731  22.55%     3 / 0 / 62
    M5     668992    147944  22.11%     1 / 1 / 5
    M6     475716    120190  25.27%     1 / 0 / 7
    M7     371929     23961   6.44%     0 / 0 / 0
    Total                               6 / 1 / 93

M7 has no overflow and carries 6.4% of its resources, so the wider M7 straps are not the cause. 67 of the 79
congested cells of the report lie between x = 175 and 200 um and y = 100 and 150 um, where the west channel
(4.68 um between the west lanes) opens into the spine. Their nets are the west pins' wires, the ``hclk`` tree
and the clock taps of the AHB register file's gates, all running horizontally through the channel's few M2 and
M4 tracks. That is the next thing to mend, at the channel's mouth, before the engine is routed.
