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

The route stage was resumed at global routing with the same command (the session that had started it had
ended). Global routing, with the flow's setup repair and no hold repair (``HOLD_SLACK_MARGIN=-1000``)::

    Total          3727014       1095934           29.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 736934 um
        0* | ... | -512.186 |   -13059.2 |   -25607.3 |    468 | u_lane3/scan_in[6]
    final | ... | -231.929 |    -6285.0 |     -564.8 |      8 | u_lane3/scan_in[6]

No overflow on any layer. The repair's worst endpoints are the lanes' ``scan_in`` pins, shift paths that the
flow mode times at 909 ps (sign-off's shift mode has its own period); the functional slack at global route
was not read separately. Detailed routing started at 12:13 with 14 threads.
