Engine: eighth pass
===================

The eighth pass builds the engine from its floorplan with ``make engine-final NUM_CORES=14`` (commit 4707060),
on pass 4's synthesis and the views of lane-routed-3 written from the routed lane (``make lane-abstract``).
It is the first pass whose floorplan holds lane-routed-3's pins: the floorplan rule now writes ``1_synth.odb``
again before the floorplan, and read back, ``2_1_floorplan.odb`` has the lane's ``drain_data[40]`` at
y = 12.288 um, as the lane's abstract has it (engine-pass-7 had 12.160 um).

Detailed placement ended with 61,220 instances at 87.1% of the die and setup +4.5 ps in the flow mode, on
placement estimates (engine-pass-7: -24.7 ps on the clock tree stage's lane views).

The pass was in its clock tree stage when this record was written; the tree, routing, GDS and sign-off are
not part of it yet.
