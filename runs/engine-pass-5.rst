Engine: fifth pass, stopped at the clock tree
=============================================

The engine's fourth pass was taken up again at its clock tree with ``make engine-final NUM_CORES=12`` (run
engine-pass-5): its synthesis, floorplan and placement stood (their inputs were unchanged), and the lane's views
were written again from lane-routed-2 with the port registers' mean clock latency (commit 3f56ae0), one corner
a session::

    timing view: 442 port registers, mean clock arrival 329.2 ps rise, 367.5 ps fall     (slow)
    timing view: 442 port registers, mean clock arrival 259.0 ps rise, 276.4 ps fall     (typical)
    timing view: 442 port registers, mean clock arrival 219.8 ps rise, 229.2 ps fall     (fast)

The clock gate balancing left gates less than 14 ps early alone (commit 1b83a71).

After the tree
--------------

From the flow's log (flow mode of the constraints):

=============================  ====================================  ====================================
Figure                         engine-pass-4                         engine-pass-5
=============================  ====================================  ====================================
Free registers' mean, clk      810.0 ps                              684.9 ps
Balancing buffers              74 at 61 gates                        34 at 24 gates
Setup after repair             -100.5 ps, TNS -4.9 ns                -86.3 ps, TNS -4.9 ns
Hold endpoints before repair   9,507                                 8,449
Hold after repair              -80.8 ps after 8,231 buffers          -33.0 ps after 12,733 buffers
Worst hold endpoint            ``innovation_data[165]$_DFF_P_/D``    ``u_collector/beat_data[2][7]$_DFF_P_/SI``
=============================  ====================================  ====================================

The top's registers now sit about 125 ps earlier, level with the lanes' port registers, and the worst hold
miss has moved from the lanes' outputs to scan inputs inside the top. The setup miss is still at the AXI write
engine's entry clock gate. The hold repair then stopped the stage with an error after its 12,733rd buffer::

    [INFO RSZ-0032] Inserted 12733 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Error: cts.tcl, 90 RSZ-0060

so the pass wrote no tree database and reached neither routing, GDS nor sign-off. Most of the 8,449 hold
endpoints are scan inputs of the top's registers, between branches of the gated and free trees, where the
repair adds one buffer at a time; the next pass needs those branches closer (or the chains stitched within a
branch) before the repair, not a higher buffer limit.
