Lane datapath alone
===================

A first quick placement of the datapath with RVT cells only and the speed script of ABC gave -463 ps, which
suggested a fourth multiplier stage and a new schedule. With the project's settings (ABC_AREA = 1, LVT, RVT and
SLVT) the same RTL came to -10.4 ps after repair, so no latency was added. Three changes took it to a margin:
clock gates per phase replace the load enables of about 3,300 registers, the M and S half-sums are registered a
step earlier, and the reciprocal's second product takes the negated operand so that its subtractor goes.

==================================  ================  ==============
Stage                               Before            After
==================================  ================  ==============
After global placement              -257.3 / -18,669  -88.0 / -2,990
After repair_design                 -106.1 / -7,677   +38.2 / 0
After repair_timing and placement   -10.4 / -195      +32.5 / 0
Cells                               44,344            38,428
SLVT share                          18.0%             18.9%
==================================  ================  ==============

Figures are WNS / TNS in ps, slow corner, ideal clocks, estimated wiring, on the datapath placed alone. The
unit bench (tb/unit/lane_datapath_tb.sv) compared every output bit with the model on 66,000 clusters after the
change. The skew behind the clock gates (about 230 ps on the gate checks in a trial tree) has to be watched in
the lane's own tree.
