Engine pass 13: hclk's tree delayed to clk's, on lane-routed-8's views
======================================================================

From commit f85750e's flow (the flow stages of engine-pass-12, with flow/engine/hclk_latency.tcl in the tree
stage), in build/flow/engine, continuing from engine-pass-12's placement: ``make engine-cts NUM_CORES=8`` and
then ``make engine-route NUM_CORES=14``. The figures are read from the stage logs.

The tree stage
--------------

- The first start stopped at the new hook, whose settings ORFS could not see (it sources hooks inside a
  procedure); they are now global.
- ``hclk_latency``: ``clk``'s mean arrival at the top's registers 626.6 ps, ``hclk``'s 391.6 ps (SS, placement
  estimates). 13 ``BUFx4f_ASAP7_75t_L`` at ``hclk``'s root took it to 621.3 ps.
- Setup repair (flow mode): 299 endpoints, -13.1 ps on 2 left (endpoint TNS -25.6 ps), at the AXI write entry
  gate's enable, as in engine-pass-12.
- Hold repair: 8,216 endpoints, worst -114.2 ps (TNS -80,143 ps), where engine-pass-12 started at -248.4 ps
  (TNS -110,369 ps) on the AHB crossings. It ended after 595 s at -74.1 ps on ``u_axi_write/response_call``
  (TNS -154.1 ps; 0.7% more area), where engine-pass-12 had not finished in 20 minutes. The whole stage took
  23 minutes.

Global route
------------

Global routing (27 minutes on 14 threads): no overflow (M2 28.0%, M3 32.8% of the resources, 662,687 um).
Setup repair read -63.3 ps on 162 endpoints at the staging SRAMs' write data and ended at +0.6 ps; hold repair
found 754 endpoints (worst -95.6 ps at ``u_axi_write/response_call`` from the ``m_axi_b*`` inputs) and ended at
+7.0 ps with 904 buffers, all in the flow mode on global-route estimates.

Each mode at each corner on the global-routed database (flow/common/mode_timing.tcl, placement estimates):

========  ==========  ==========  =========  =========
Mode      Setup SS    Setup FF    Hold SS    Hold FF
========  ==========  ==========  =========  =========
func      -10.6       +160.9      +4.4       -11.6
mbist     -10.6       +160.9      +4.4       -11.6
shift     +183.8      +251.3      +4.4       -11.6
capture   +183.8      +251.3      +4.4       -11.6
========  ==========  ==========  =========  =========

The setup miss in func and mbist (TNS -21.2 ps) is a lane's scan output into the top's next scan flop
(``u_lane3/scan_out[7]`` through its repeater to ``u_gain_filter``'s multiplier register), launched on the
falling edge by the lane's lockup latch: the repeater drives 23.9 fF with 126 ps of slew at the far end. The
hold miss at FF is one endpoint in ``u_axi_write`` (``count[3]`` to ``record_left[3]``), whose capture clock
arrives 87 ps after its launch clock. engine-pass-11 read -53.9 ps of setup in func and -187.3 ps of hold in
shift and capture at the same stage.

Detailed route
--------------

Detailed routing on 14 threads took 2 h 29 min (21.5 GB at its peak): 17,496 violations after the first pass,
then 1,864, 1,104, 27, 5, 5 and none after the seventh. engine-pass-11's routing on 9 threads had 60 left after
its fourth pass at 3 h 50 min.
