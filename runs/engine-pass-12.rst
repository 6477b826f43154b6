Engine pass 12: the flow's changes on lane-routed-8's views, through the tree's setup repair
=============================================================================================

``make engine-cts NUM_CORES=8`` and then ``make engine-route NUM_CORES=14`` were started from commit e0cd84a in
build/flow/engine: synthesis of the frozen RTL, the 508.14 x 254.07 um outline, lane-routed-8's views, the flow
mode that times the scan modes' hold, the repeaters at the lanes' scan outputs and hold repair at global route.
These figures were read from the stage logs while it ran; the run was still in the tree stage's hold repair when
this record was written, and it has no later result.

- The first start stopped in global placement: the resizer's ``insert_buffer`` in the scan output hook gave
  EST-0104 (inconsistent parasitics state) inside that stage. The hook now makes the buffers in the database,
  and the second start placed 31 of them.
- West ports: 155 port buffers moved beside their pins, and the TAP's output register beside ``jtag_tdo``.
- Setup after the tree's repair (flow mode): -13.1 ps on 2 endpoints (endpoint TNS -25.6 ps), at the AXI write
  entry gate's enable, where engine-pass-11 read -55.4 ps on the lanes' scan hops. The hops no longer appear.
- Hold before the tree's repair (flow mode, which now holds the scan modes' paths): 8,058 endpoints, against
  7,401 in engine-pass-11.

The run ended with the session during the tree stage's hold repair, which after 20 minutes stood at 5,100 moves
(3,166 buffers) with the worst endpoint, the AHB report crossing's acknowledge synchroniser, still at -85.9 ps:
``clk``'s tree reached the top's registers 268 ps after ``hclk``'s, and the flow mode times the two as one
clock, as the scan modes do. engine-pass-13 delays ``hclk``'s tree to match.
