Engine: first synthesis and placement
=====================================

The engine was synthesised with the lane's timing views (written after the lane's clock tree, one corner a
session) and floorplanned in the planned 405 x 203.04 um outline. Global placement stopped::

    [ERROR GPL-0301] Utilization 152.669 % exceeds 100%

The top's own logic is 74,279 cells and 9,127 um2 of cells, against 15,000 cells and 2,900 um2 estimated, and
the spine between the lanes cannot hold it. The largest parts, from a generic synthesis of each unit, are the
gain filter (about 21,700 cells: five multipliers, the C and n accumulators and the queues of lane
innovations), the collector (8,600, mostly the lanes' record queues), the dealer (5,200), the AHB register block
(5,100) and the AXI read and write engines (4,500 each). The locked ceiling is 30,000 cells for the top, so the
size check will fail as well.

Nothing else was judged on this run. The SDC read cleanly in all four modes, and `signoff run --early` on the
synthesized netlist passes (lock, sdc, constrained, exceptions). Next: shrink the top where the function allows
(queues sized to what the lockstep needs, the filter's accumulators), then size the spine and the die from the
result.
