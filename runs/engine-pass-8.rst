Engine: eighth pass
===================

The eighth pass builds the engine from its floorplan with ``make engine-final NUM_CORES=14`` (commit 4707060),
on pass 4's synthesis and the views of lane-routed-3 written from the routed lane (``make lane-abstract``).
It is the first pass whose floorplan holds lane-routed-3's pins: the floorplan rule now writes ``1_synth.odb``
again before the floorplan, and read back, ``2_1_floorplan.odb`` has the lane's ``drain_data[40]`` at
y = 12.288 um, as the lane's abstract has it (engine-pass-7 had 12.160 um).

Detailed placement ended with 61,220 instances at 87.1% of the die and setup +4.5 ps in the flow mode, on
placement estimates (engine-pass-7: -24.7 ps on the clock tree stage's lane views).

From the tree stage's log, with the routed lane's latency of 328.6 ps in its slow view::

    macro clocks: u_lane0/clk 224.7 ps against 230.9 ps after 0 more buffers
    macro clocks: u_lane3/clk 218.7 ps against 230.9 ps after 0 more buffers
    final |  ... |  -55.181 |    -4637.9 |      -81.0 |      2 | u_axi_write/g_out\[0\].u_entry_gate/gate/ENA
    [INFO RSZ-0046] Found 6340 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 739 hold buffers.

The repair after the tree ended at setup -55.2 ps on two endpoints, the AXI write entry clock gate's enable
again, and at hold -48.3 ps (TNS -0.45 ns, from -42.9 ns before it) at ``u_axi_write/record_pending_read[2]``
SI, short of its 10 ps margin. The 739 of RSZ-0032 is the last round's count only: the log's buffer column
restarts four times, and its rounds add up to about 9,400 hold buffers (engine-pass-7: 10,434, margin met).
The worst endpoint stayed at -48.3 ps through the last 6,000 iterations; why the repair could not move it has
not been read yet. The tree stage's database (``4_cts.odb``) read again on placement estimates
(``make run``, a script of its own) gives that endpoint's hold path at FF: launched at 283.0 ps from
``u_axi_write/record_pending[53]`` behind the ``g_pending[10]`` record gate, through three hold buffers, and
captured at 400.0 ps, of which 91.4 ps is the last leaf buffer ``clkbuf_leaf_183_clk_regs`` at the end of a
47.8 fF net from its parent. The next endpoints are SI pins too, at -19.4 ps and better.

The route stage was started again at global routing with the same command, after the run that had begun it
was stopped. Global routing, with the flow's setup repair and no hold repair (``HOLD_SLACK_MARGIN=-1000``)::

    Total          3727014       1095934           29.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 736934 um
        0* | ... | -512.186 |   -13059.2 |   -25607.3 |    468 | u_lane3/scan_in[6]
    final | ... | -231.929 |    -6285.0 |     -564.8 |      8 | u_lane3/scan_in[6]

No overflow on any layer. The repair's worst endpoints are the lanes' ``scan_in`` pins, shift paths that the
flow mode times at 909 ps (sign-off's shift mode has its own period); the functional slack at global route
was not read separately.

Detailed routing
----------------

The router's violations after each iteration: 21,109, 2,086, 1,303, 42, 1, 1 and 0. The route step took
3 h 29 min on 14 threads (peak 20.7 GB). The routed engine has 629,615 um of signal wire (M2 104,813, M3
222,884, M4 100,953, M5 117,011, M6 62,041, M7 21,911) and 670,699 vias. The flow's final report gives a
design area of 109,539 um2, 88% of the die with the lanes and SRAMs counted.

Two faults stopped the finish, and each has a flow change:

- The GDS merge stopped on the lane's LEF cell (``LEF Cell 'bce_lane' has no matching GDS/OAS cell``): the
  engine's flow did not give the merge the routed lane's GDS. The finish rule now passes it
  (``ADDITIONAL_GDS``, the lane's ``6_final.gds``), and the merge then found no orphan cell.
- The final netlist had 211 nets named as an instance, from the tree stage's buffers (``insert_buffer
  -buffer_name balance_gate -net_name balance_gate``, and ``macro_clock`` likewise). Verilator refused that
  netlist (``Instance has the same name as variable``), so the BIST simulation did not build, and the flow's
  final report read its own parasitics with over 1,000 STA-1652 warnings (a node ``NAME:N`` of such a net
  read as a pin of the instance). A stage after routing (``flow/common/unique_names.tcl``) now renames those
  nets on ``5_route.odb``; it renamed 211, a second run renamed none, and the finish and GDS were run again
  from that database, this time with no STA-1652 warning. The lane's final netlist has no such name.

The flow's final report on its own extraction, in the flow mode (scan controls free, every path at 909 ps)::

    finish report_wns
    wns max -157.52
    finish report_tns
    tns max -2557.91

Its worst paths are scan inputs into the lanes, ``hresetn`` to ``ahb_hresp`` and the AHB inputs, all from
pins on the west edge.

Layout picture: ``engine_final.png`` (cells coloured by module, lanes and SRAMs dark), written by
``scripts/layout_picture.py`` from ``6_final.odb``.

The project's own checks on the final databases
-----------------------------------------------

``signoff/final_targets.sh`` on the routed engine and lane databases::

    channels PASS: u_lane0 to u_lane1 4.87 um, u_lane2 to u_lane3 4.87 um, limit 10.0 um
    slvt_share PASS: 17.10% SLVT, 52486 of 306971 cells (engine 9778 of 69359, lane 10677 of 59403 four times), limit 28%
    chain_balance PASS: longest 1300 flops, shortest 1299, 0.08% longer, limit 2% (32 chains, 0 broken)
    scan_wire_share FAIL: 8.35% of signal wire, limit 8%

Its self-test failed every target on its bad inputs, as it must. ``signoff/bist_netlist.sh check`` on the
final netlists of both levels (after the renaming)::

    BIST NETLIST PASS (engine_netlist_lane_netlist): clean run and 20 stuck macros

Each stuck macro was flagged alone at its stuck address in 8,527 clk cycles.

``signoff/scan_shift.sh`` shifted patterns through every chain of both final netlists::

    SCAN SHIFT PASS: 8 chains of 959 to 960 flops
    SCAN SHIFT PASS: 32 chains of 1299 to 1300 flops

``signoff/flat_timing.sh`` (sta with both final netlists, the engine's SPEF and the lane's SPEF on each
copy, one session for each mode and corner; no parasitics line went unread)::

    func slow setup wns -158.2 ps tns -1674.2 ps FAIL
    func slow hold wns -82.5 ps tns -2031.7 ps FAIL
    func fast hold wns -88.6 ps tns -8153.5 ps FAIL
    shift slow setup wns -295.4 ps tns -2765339.1 ps FAIL
    shift slow hold wns -213.2 ps tns -35979.6 ps FAIL
    shift fast hold wns -204.1 ps tns -41142.7 ps FAIL
    capture slow setup wns -295.4 ps tns -2765339.1 ps FAIL
    capture slow hold wns -213.2 ps tns -35979.6 ps FAIL
    capture fast hold wns -204.1 ps tns -41142.7 ps FAIL
    mbist slow setup wns -158.2 ps tns -1662.4 ps FAIL
    mbist slow hold wns -82.5 ps tns -2031.7 ps FAIL
    mbist fast hold wns -88.6 ps tns -7882.5 ps FAIL
    FLAT TIMING FAIL

The worst flat paths are the top's own, with the same slack as sign-off's top-level timing below.

Sign-off
--------

``signoff run signoff/engine.toml -j 8 --record`` on the final database, beside the project's own checks and
the ECO round. The checks in the order they ended, with the figures that decide them:

==============  =============================================================================================
Check           Result
==============  =============================================================================================
lock, design    pass
bench           pass, 16 of 16
placement       pass
size            open (row engine:size): 52,113 cells, buffers and ties aside, against 45,000
structure       fail: 31 constant outputs and 3 unread inputs not listed; the AXI fields and AHB bits that the
                interface fixes are now listed, and ``--only structure`` then passes 7 of 7
grid            pass, 7 of 7
parasitics      pass
electrical      fail, 1 of 25: 201 pins over the 320 ps slew limit at SS, worst 2.10 ns at ``wire20632/A``;
                6 input ports over 92.16 fF (``ahb_hwdata[21]`` 104.9 fF)
slack           fail, 56 of 90: func setup -158.2 ps at SS (``ahb_hwdata[10]`` to
                ``u_ahb_regs/gain_g11[10]``), output setup -134 ps at ``jtag_tdo``, hold -82.5 ps at SS and
                -88.6 ps at FF (620 endpoints); shift: ``scan_en`` setup -274 ps, ``hresetn`` to ``ahb_hresp``
                -295 ps, removal -46.8 ps at ``u_reset_clk``, hold -213 ps at the AHB report crossing
corners         pass, 17 of 17
coverage        pass
crossings       fail: 861 crossings unlisted; now listed, and ``--only crossings`` then passes 13 of 13
macros          fail, 14 of 15: ``u_lane1`` and ``u_lane3`` at y = 126.912 um end 0.012 um above the die
equiv           pass, 6 of 6
gatesim         fail, 0 of 22: the lane RTL's ``unique case`` at ``rtl/bce_lane_datapath.sv`` line 592 stops
                each run at time 0 from random register values
power           pass
routing         pass, 6 of 6
lvs             pass, 7 of 7 (metal and vias traced to the cells' pins; the lanes traced to their pins)
ir              fail: 4.71% on VDD at ``u_cycle_table``'s SRAM, 5.94% on VSS in ``u_lane0``, against 2.0%
exceptions      pass
clocks          fail, 34 of 44: port skew 76.3 ps at SS on 4 of 371 port registers
                (``u_axi_write/m_axi_bready``), clock slew 295.8 ps at TT on 101 pins
constrained     pass, 33 of 33
sdc             pass, 40 of 40
rtl             fail, 4 of 6: ``m_axi_wstrb[0]`` differs, its unreset strobe registers having become a tie
                in synthesis; 76 registers undecided behind it
mutants         pass, 3 of 3
drc             pass, 3 of 3: the deck on 250 of the die's 1,250 windows; 130,361 markers in 19 rules that
                stock blocks break too, not judged
levels          open: the lane's own run says OPEN
goals           pass, 3 of 3 (the 2:1 outline among them)
==============  =============================================================================================

The verdict::

    SIGNOFF FAIL engine (not signed off): 18 passed; failed: gatesim, rtl, structure, crossings, macros, ir,
    slack, clocks, electrical; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=55356 die_area_um2=1.2394e+05 cell_area_um2=9940.6 wire_length_um=6.2962e+05
    power_mw=278.07 period_ns=0.909 setup_slack_ns=-0.2954 hold_slack_ns=-0.21324 timed_endpoints=1.1892e+05
    exceptions=20 excepted_endpoints=5128 max_delays_ns=28.409 outline_ratio=2

The figures are in ``runs/signoff.csv``. The run took 73 minutes (drc the longest, 4,383 s). Its structure and
crossings failures were configuration: the entries added since pass those checks alone on this database.

At the BIST load, ``signoff run signoff/engine_bist.toml -j 2 --only power,ir``: 272.3 mW, and a drop of
4.63% on VDD (``u_cycle_table``'s SRAM) and 5.88% on VSS (in ``u_lane0``), against 2.0%. The workload
(278.1 mW) stays the higher load, as the floorplan's plan expects.

The west pins
^^^^^^^^^^^^^

Read from ``6_final.odb`` (a script of its own): each west pin's first cell stands at the spine's west edge,
200 um east of the pin, with the west lane between them, and nothing in the 5 um strip::

    ahb_hwdata[10] pin (0.0, 218.496) M4 -> wire20693 at (200.556, 211.14)
    hclk           pin (0.0, 228.864) M4 -> wire10642 at (200.556, 227.61)
    scan_en        pin (0.0, 242.496) M4 -> wire20518 at (200.556, 228.96)
    jtag_tdo       pin (0.0, 145.824) M4 -> wire6098  at (216.702, 117.18)
    hresetn        pin (0.0, 204.384) M4 -> wire20526 at (200.556, 150.66)

So the port's own driver (the SDC's ``BUFx2`` at the pin) drives the whole 200 um, which is where the 97 fF
port loads, the 0.8 ns port slews and the 2.1 ns slews at those first buffers come from. None of the die's 1,547 rows
starts in the 5 um strip, so no cell can stand there. Rows in the strip with a buffer fixed at each west pin
are the fix this calls for; neither is in the flow yet.

Hand-off views
--------------

The engine's abstract was written from ``6_final.odb`` by ``flow/engine/abstract.tcl`` (``bce_engine.lef``),
and the hand-off recipe's copy commands, taken from ``make -n handoff``, were run on their own: ``make
handoff`` itself would have placed the engine again, since the floorplan script changed after this pass.
``build/handoff`` then held the engine's GDS, LEF, netlist, SPEF, SDCs and chain file, the lane's GDS, LEF,
netlist, SPEF, SDCs, chain file and its Liberty for SS, FF and TT (each written in a session of its own from
the view SDC, which sets no driving cell), and the interface and integration notes.

The ECO round
-------------

``make engine-eco NUM_CORES=2`` started from the renamed ``6_final.odb`` beside sign-off. On its own
extraction, in the flow mode, it read setup -176.2 ps and hold -82.5 ps before the repair; ``repair_design``
inserted 353 buffers on 210 nets and resized 70 cells, and the hold repair met its 15 ps margin with 4,779
buffers. Its incremental global routing of the 11,817 touched nets was still running 50 minutes later, so
the round has no routed database, GDS or sign-off here.
