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
