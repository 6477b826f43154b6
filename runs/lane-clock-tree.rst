Lane: clock tree and repair
===========================

The lane of lane-first-synthesis was taken through the clock tree, with the SDC read again after the tree so
that the port budgets count from the built tree, then setup and hold repair. From 4_1_cts.log::

    final |   0 |   68 |    1 |  0 |  5 | +0.0% | -28.261 | -28.3 | -113.3 |  5 | fetch_ready
    [INFO RSZ-0032] Inserted 5870 hold buffers.

Only five endpoints fail, all paths from the rst_n input to an output that the RTL ANDs with rst_n
(fetch_ready, gain_ready, control_busy, innovation_valid, drain_valid). The AND keeps every port idle in the
first cycle of a reset, but it puts an unregistered path across the boundary, where both sides have 45% of
the period. The fix is to clear those output registers with the synchronous reset instead, so that the ports
are registered; it is not made yet. The best register paths after repair are the multipliers' final adders
(+5.6 ps).

The hold repair added 5,870 buffers (3.2% of the area). Fast-corner hold has not been read.
