Engine passes 15 and 16: the RTL after the six port defects
===========================================================

Both passes start from synthesis in build/flow/engine with ``make engine-final NUM_CORES=12``, on
lane-routed-9's views, with engine-pass-14's flow. The RTL is the one after the six defects found at the
engine's ports (README, the table of RTL changes since the freeze): a start refused while STATUS shows busy,
HREADYOUT through hresetn, CLUSTERS_DONE after a zero run, call bursts at one beat a cycle, and the two
handshake changes. The build folder had been lost with its machine, so the lane was rebuilt first
(runs/lane-routed-9.rst).

engine-pass-15 (commit fbbeef2)
-------------------------------

Synthesis gave 57,429 cells for the top's own logic (engine-pass-13: 56,195), against a ceiling of 82,500.
Placement took 12 minutes and the tree stage 29. The tree stage's repair ended setup at -36.4 ps and hold at
-2.0 ps with 4,517 hold buffers (engine-pass-14: -13.2 ps with 6,038), and the far-load step gave 99 groups on
77 clock nets 125 buffers. The long clock net behind engine-pass-14's hold miss did not appear: global route's
hold repair ended at +10.0 ps with 835 buffers, with no overflow and 694,483 um of wire.

Setup at global route read -57.7 ps at SS (TNS -10,874 ps, 737 endpoints). 416 of the endpoints lay in
``u_axi_write`` behind ``m_axi_wready``::

    410.0 1048.8 v input external delay
     51.8 1100.5 v m_axi_wready (in)
    ...
      0.7 1300.1 ^ u_axi_write/g_out[0].u_entry_gate/gate/ENA (ICGx1_ASAP7_75t_R)
    429.3 1338.3   clock network delay (propagated)
    -68.7 1242.3   library setup time
                  -57.7   slack (VIOLATED)

The W buffer that the throughput change deepened from two entries to four shifted toward its head on every
pop, so wready ran through the slot subtractor into every entry's clock gate enable, whose clock is about 210
ps earlier than the port registers'. Commit c83f3df makes the buffer a ring read at a pointer, so wready
reaches only the pointers and the count. The pass was stopped in its first minutes of detailed routing.

The next group was the AXI read data inputs (-38.0 ps at SS), each with three hold buffers of about 37 ps at FF,
where hold needed about 70 ps in all and kept 61.7 ps::

    410.0 1048.8 v input external delay
    111.2 1164.2 v hold18123/Y (HB4xp67_ASAP7_75t_R)
    125.5 1289.7 v hold10910/Y (HB4xp67_ASAP7_75t_R)
     35.2 1324.8 v input534/Y (BUFx2_ASAP7_75t_L)
    107.7 1432.5 v u_axi_read/hold10911/Y (HB4xp67_ASAP7_75t_R)
                  -38.0   slack (VIOLATED)

The repairs never take a buffer out, so flow/engine/hold_trim.tcl, the first part of the step after global
route, removes from each path that misses setup at SS its longest hold buffer where every hold path through it
keeps 15 ps at FF. Run on this pass's global-route database (``remove_buffers`` refused hold buffers, RSZ-0097,
so they go by database edits), it took out 74 buffers: the read data inputs went to -13.7 ps and the write
responses from -20.2 ps to met, and the worst hold stayed at -2.5 ps.

The other groups at global route were internal: ``u_gain_filter`` (-19.1 ps, 32 endpoints), the staging SRAMs'
write data from ``u_axi_read`` (-19.1 ps, as in engine-pass-13), ``u_run_control`` into ``u_axi_write``
(-17.5 ps) and ``u_dealer`` (-15.6 ps).

Crossings on the tree stage's database (nets renamed as the route stage does, in a scratch copy) passed 13 of 14
entries. The one that failed named the scan chains that end on ``hclk`` registers, and no chain ends there in
this placement, so commit 00b21e2 removes it.

engine-pass-16 (commit 90ea2f1)
-------------------------------

The same flow on the RTL with the ring W buffer, and the hold trim as a step between global and detailed
routing (its first version, inside global route's session, stopped the stage with EST-0104 after its repairs,
which cost one global route of 19 minutes). Synthesis gave 56,015 cells for the top's own logic.

====================================  ====================  ====================
                                      engine-pass-15        engine-pass-16
====================================  ====================  ====================
tree stage repair, setup              -36.4 ps              +4.6 ps
tree stage repair, hold               -2.0 ps               -41.7 ps (TNS -109 ps)
global route overflow                 0                     0
global route wire                     694,483 um            690,366 um
global route repair, setup            -57.7 ps, 737 ends    -3.4 ps, 1 end
global route repair, hold             +10.0 ps, 835 bufs    +10.0 ps, 428 bufs
hold trim                             74 buffers (trial)    none qualified
====================================  ====================  ====================

The modes on global route's database, each in a session of its own with its sign-off SDC, propagated clocks
and global-route parasitics, with the slow and fast corners loaded together::

    func     setup  -3.4 ps (1 endpoint)    hold -3.6 ps (TNS -13.4 ps, staging SRAM write data at FF)
    mbist    setup  -3.4 ps                 hold +4.1 ps
    shift    setup +196.4 ps                hold -3.6 ps
    capture  setup +196.4 ps                hold -3.6 ps

The ring's output multiplexer leaves ``m_axi_wdata`` 12.7 ps of setup at SS.

Sign-off's netlist checks on global route's database, with its nets renamed as the route stage renames them, in
a scratch copy and a scratch configuration (``--only gatesim,crossings,structure,rtl``)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed

So every gate-level run passes on the synthesised and the global-route netlists from three random starts and
from all ones, the HREADYOUT check at every ``hclk`` edge of each reset among them, and the netlist matches the
RTL. These are not the routed database's results. 

Detailed routing, 12 threads, took 91 minutes (peak 21.8 GB): 17,688 markers after the first pass, 1,899 after
the next and none at the end, with 572,758 um of wire. The clock pin stage found 0 of 136 clock gates without a
clock. The flow's final report (flow mode) read setup -11.2 ps on one endpoint and 40 hold misses.

``signoff run signoff/engine.toml -j 8 --only slack,electrical,clocks,structure,constrained`` on the routed
database::

    FAIL  structure    7 of 8 items passed
        fail pending/*: nothing fails under the pending row engine:structure: remove the row
    FAIL  clocks       44 of 45 items passed
        fail pending/*: nothing fails under the pending row engine:clocks: remove the row
    FAIL  constrained  33 of 34 items passed
        fail pending/*: nothing fails under the pending row engine:constrained: remove the row
    OPEN  electrical   13 of 25 items passed
        fail slew/func/SS: 1 pins over; worst u_tap/jtag_tdo$_DFF_NN0_/SETN 0.3782 ns (at most 0.32)
    OPEN  slack        76 of 90 items passed
        fail setup/func/SS: -0.011171 ns, u_lane3/scan_out[7] to
             u_gain_filter/g_multiplier[0].u_multiplier/rows_q[3]$_DFF_P_/SI; 1 of 24303 endpoints miss
        fail hold/func/SS: -0.006902 ns, u_axi_read/beat_data[87]$_DFF_P_/QN to u_axi_read/fifo_data[215]$_DFF_P_/D;
             6 of 23636 endpoints miss
        fail hold/func/FF: -0.007667 ns, u_collector/low_half[223]$_DFF_P_/QN to u_collector/low_half[160]$_DFF_P_/SI;
             18 of 23636 endpoints miss, by 0.07647 ns in all

=====================================  ==========================  ==========================
                                       engine-pass-13 (sign-off)   engine-pass-16 (partial)
=====================================  ==========================  ==========================
setup, worst (SS)                      -21.5 ps, 31 endpoints      -11.2 ps, 1 endpoint
hold, worst (FF)                       -9.1 ps, 1 endpoint         -7.7 ps, 18 endpoints
pins over the slew limit (SS)          57                          1
clock gates without a clock            1                           0
clock slew at TT (limit 60 ps)         195.95 ps, 55 pins over     57.5 ps, none over
port skew, clk (limit 45.45 ps)        42.8 ps                     44.9 ps (FF)
=====================================  ==========================  ==========================

Structure, clocks and constrained fail only on their pending rows, which the run asks to remove, so nothing
fails under them; those rows are gone. The shift and capture modes meet setup, and every mode misses hold on
the same endpoints. The one slew pin is the
TAP's ``trst_n`` net at a set pin. These are the misses for the ECO stage on the routed database
(flow/common/eco.tcl, ``make engine-eco``), which was not run in this pass.
