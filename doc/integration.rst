Rosendale-BCE integration notes
===============================

The engine is delivered as one hard macro, ``bce_engine``, for each camera swath. It contains four copies of the
hardened lane partition ``bce_lane`` and four SRAMs of its own. `make handoff` collects the views below into
build/handoff/. Ports, registers and the outcome of every race are specified in the interface description.

Views
-----

======================================== =========================================================================
File                                     Contents
======================================== =========================================================================
engine/bce_engine.gds                    layout with the four lanes merged in
engine/bce_engine.lef                    abstract, pins on M4 to M7, supply straps on M8 and M9
engine/bce_engine.v                      final netlist, the lanes as instances of ``bce_lane``
engine/bce_engine.spef                   extracted parasitics of the top level
engine/engine_*.sdc                      constraints of each mode (``engine.sdc`` holds the common part)
engine/scan_chains.txt                   the top's scan segments, flop by flop
lane/bce_lane.gds                        layout of the partition
lane/bce_lane.lef                        abstract of the partition, M1 to M6 obstructed over the whole outline
lane/bce_lane_{slow,fast,typical}.lib    timing models, each written in a session with that corner alone
lane/bce_lane.v, bce_lane.spef           netlist and parasitics of the partition, for flat timing
lane/scan_chains.txt                     the lane's eight scan segments
======================================== =========================================================================

The lane's timing models come from the view mode of its constraints: the functional clock with every test
control free and without uncertainty, derates or a driving cell, since the level above applies those. They
carry the lane's clock insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

Clocks, resets and supplies
---------------------------

``clk`` (1.10 GHz) is shared with the LPDDR5X controller, so the AXI4 port needs no synchronizer. ``hclk``
(400 MHz) and ``tck`` (50 MHz) are asynchronous to it. Each domain has its own active-low reset, whose
minimum lengths are 100 ``clk``, 6 ``hclk`` and 4 ``tck`` cycles. ``rst_n`` is also the ARESETn of the AXI
interface and must reset the memory-side slave at the same time.

The engine has one supply pair, VDD and VSS, on M9 straps. Bumps in a VDD and VSS checkerboard at 50 um
pitch over the engine feed them; the drop budget within the engine is 2.0% of the supply.

Memory BIST through the TAP
---------------------------

BIST runs March C- on all 20 SRAMs in parallel at 1.10 GHz and is only granted while no run is active and
AXI is idle. With ``clk`` running and the TAP out of reset:

1. Shift the instruction 0x8 (BIST_START) into the 4-bit instruction register.
2. Scan one data register bit of 1. Update-DR requests the start.
3. Wait at least 3,000 ``clk`` cycles (the March takes about 2,600).
4. Shift the instruction 0x9 (BIST_RESULT) and scan its 184-bit data register.
5. Check bit 0 (done) and bit 3 (pass). If bit 2 (refused) is set, a run was active and BIST did not start.
   Bits 4 to 23 flag the failing macros and bits 24 to 183 give each macro's first failing address, 8 bits
   per macro, in the order of the interface description's macro table.

The whole sequence, TAP shifts included, takes well under 50,000 ``clk`` cycles. BIST leaves every SRAM at
zero, so the per-cycle table must be written again over AHB-Lite before the next run.

Scan
----

There are 32 chains. Chain ``k`` runs from ``scan_in[k]`` through segment ``k mod 8`` of lane ``k / 8``, a
lockup latch, and then top segment ``k`` to ``scan_out[k]``. The tester drives ``clk`` and ``hclk`` at
200 MHz from one edge with ``scan_mode`` high. ``scan_out`` is held at 0 while ``scan_mode`` is low. The TAP,
the reset synchronizers and the synchronizer stages are not scanned. The chain files list each segment's
flops in shift order, from scan input to scan output.
