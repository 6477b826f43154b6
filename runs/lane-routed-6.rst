Lane routed 6: a wider core, stopped in detailed routing
==========================================================

lane-routed-6 took the lane from the floorplan on a core 2.6% wider than before (3,695 sites, 199.53 um), with
the bank channels' own clock, balanced gates, the kit's delay cells for hold and the scan stitch after global
placement, on 8 threads in a build folder of its own (commit 1bc743a, lane synthesis of lane-routed-5). The
core was widened because lane-routed-5 routed at 58.70%, over the window of 56 to 58%.

============================================  ==================  ==================
                                              lane-routed-5       this run
============================================  ==================  ==================
utilization after placement                   54.76%              53.38%
scan chains, sum of neighbour distances       20.5 mm             9.66 mm
channel sinks fed from the channel mouths     none                742 (16 + 18 leaves)
hold buffers after the tree                   3,706               2,353
setup at global route (flow mode)             -159.5 ps           -43.3 ps, TNS -9,876 ps
stdcell area at global route                  8,230 um2           7,882.5 um2
utilization at global route                   58.63%              55.69%
============================================  ==================  ==================

At global route the lane was already under the window, and the routed figure follows global route within
0.1 point in the earlier runs. The bank clock, the delay cells and the new stitch had taken about 350 um2 of
cells out together, more than the 67 um2 that the tree trial had shown for the first two alone
(runs/lane-bank-clock.rst). The core went back to 3,600 sites (lane-routed-7), and this run was stopped in the
detailed router's third pass (1,461 markers after the second) to free its threads.

One clock connection still crossed an SRAM at the tree: ``clknet_4_1_0_clk_regs`` to the tree builder's dummy
load ``clkload1``. The hook now moves such loads beside their driver.
