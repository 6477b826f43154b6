Engine passes 15 and 16 and the ECO stages: the RTL after the six port defects
==============================================================================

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

engine-pass-16's full sign-off (the routed base database)
--------------------------------------------------------

``signoff run signoff/engine.toml -j 3`` on engine-pass-16's 6_final.odb, before the ECO stages. Besides the
partial run's misses (setup -11.2 ps, hold -7.7 ps, the one slew pin), every check passed except on its pending
row: gatesim (22 of 22 runs on the routed netlist), equiv, rtl, crossings, power, lvs, drc (the deck's judged
rules clean on 266 of 1,326 windows), routing, grid, placement, macros, mutants and bench. The ir check stopped
on its sources (``['M9', 25.0, 18.0] lies on no wire of VDD``): the bump points sat where the straps were meant
to lie, but pdngen lays VSS first from the grid's offset, so VSS straps are centred 4.1 um past each multiple of
10 um and VDD straps 9.1 um past (read from the database). signoff/bump_sources.py now generates the points on
the straps under each 16 um pad (two VDD straps, one VSS strap), commit 3dc2bd6. Run again with ``--only ir``::

    fail drop/VDD: 3.6516 % (at most 2), 25.6 mV at wire9774 (73.17, 130.95)
    fail drop/VSS: 5.0706 % (at most 2), 35.5 mV at u_ahb_regs/wire9391 (119.07, 131.22)

Both worst points lie in the channel between lanes 0 and 1. The load is 277.7 mW at the workload (each lane
at the 56.34 mW of its own run), against the 170 mW that the architecture estimated and that
flow/engine/grid_model.py (1.5%) assumed, and VSS has half VDD's feed points. Meeting 2.0% needs a grid change
and a new engine from the floorplan; none was made.

The own checks on it: final_targets.sh passes (channels 9.86 um, SLVT 17.44%, chains 1,307 to 1,308 flops, scan
wire 5.44%), scan_shift.sh passes on all 32 chains and the lane's 8, bist_netlist.sh passes (a clean run and 20
stuck macros), and flat_timing.sh fails hold at FF by 12.0 ps (TNS -204.3 ps) on u_dealer's fetch data into
u_lane3's fetch registers, which sign-off of the engine alone, on the lane's fast view, reads at +0.6 ps.

ECO stages (commit 5d4f08f): engine-pass-16-eco
-----------------------------------------------

``make engine-eco`` (flow/common/eco.tcl, 12 threads) on engine-pass-16's 6_final.odb with its own SPEF, the
flow mode's SDC and the slow and fast corners in one session. It first read setup -11.2 ps and hold -9.3 ps
(sign-off: -11.2 ps and -7.7 ps). In order:

* repair_design with 25 ps slew and 20% load margins: 19 slew misses, 2 cells resized, 27 buffers on 17 nets;
* repair_timing -setup with a 10 ps margin: 3 endpoints, 2 threshold swaps, the worst unmoved at -11.2 ps;
* the useful-skew step (flow/common/eco_skew.tcl): one BUFx2_ASAP7_75t_R ahead of the clock pin of
  ``u_gain_filter/g_multiplier[0].u_multiplier/rows_q[3]``, 26.8 ps later at SS and 11.4 ps at FF; the miss
  then read +8.3 ps, with 90.4 ps of setup left on the paths that the register launches and 106.4 ps of hold
  on those it captures. The first attempt of the round, without this step, was stopped in its first minutes of
  detailed routing when its setup repair was seen to leave the miss;
* repair_timing -hold with a 10 ps margin: 721 endpoints, 650 hold buffers;
* detailed placement of the 681 new and resized cells only (the others locked), at most 14 um of movement;
* the wires of all 70,394 routed nets removed and every net routed again from the session's guides: 91.7
  minutes, peak 24.0 GB, 17,213 markers after the first pass, 1,921, 1,033 and 38 after the next, none at the
  end, 573,324 um of wire.

The round's own extraction read setup -26.0 ps and hold +5.0 ps. The session never set the flow's dont-use
list, so repair_design used HB1xp67 cells, hold buffers of 90 to 115 ps at SS, as repeaters on 14 of its 17
nets, and the worst path ran through two of them from ``u_axi_read/fifo_read[0]`` into
``u_staging/u_record_odd/u_macro/wd_in[118]``. ``make engine-eco-vt`` (flow/common/eco_vt.tcl) then took the
cells of every path within 10 ps of setup at SS to SLVT, which keeps every wire: 16 cells, none taken back for
hold, and the final report read setup +8.2 ps (flow mode). The dont-use list is still missing from eco.tcl;
adding it changes the round, so it waits for the next one.

``signoff run signoff/engine.toml -j 8`` on that database read setup +8.2 ps at SS and hold -0.19 ps at FF on
one endpoint in every mode (``m_axi_wready`` to ``u_axi_write/out_count[1]`` D, which the round's own timing,
one SPEF for both corners, read at +8.9 ps), and passed gatesim, equiv, rtl, crossings, power and the deck,
each failing only on its pending row. flow/engine/eco_hold_pins.txt now names that endpoint, and the threshold
round (commit 520e4fd) takes the cells of its worst hold path, from the endpoint back, to the next slower flavour
while setup through them keeps 10 ps: ``u_axi_write/_7719_`` and ``_7718_`` from SLVT to LVT gave it +4.7 ps
in the round's timing, with setup still +8.2 ps. ``make engine-eco-vt`` ran again with the list; this is
engine-pass-16-eco.

Sign-off of engine-pass-16-eco
------------------------------

``signoff run signoff/engine.toml -j 12 --record`` (runs/signoff.csv holds its figures)::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   13 of 25 items passed
    PASS  crossings    13 of 13 items passed
    PASS  corners      17 of 17 items passed
    PASS  slack        90 of 90 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       44 of 44 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      3 of 3 items passed
    OPEN  ir           0 of 2 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  drc          3 of 4 items passed
    OPEN  levels       0 of 1 items passed
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL engine (not signed off): 25 passed; failed: drc; open: ir, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
        fail pending/*: nothing fails under the pending row engine:drc: remove the row    (drc)
        fail bce_lane: build/signoff/lane/report.json says OPEN                            (levels)

=====================================  ==========================  ==========================
                                       engine-pass-16 (sign-off)   engine-pass-16-eco
=====================================  ==========================  ==========================
setup, worst (SS)                      -11.2 ps, 1 endpoint        +8.2 ps
hold, worst (FF)                       -7.7 ps, 18 endpoints       +0.1 ps (SS +9.8 ps)
pins over the slew limit               1 (the tie net)             1 (the tie net)
clock slew at TT (limit 60 ps)         57.5 ps                     56.7 ps    
port skew, clk (limit 45.45 ps)        44.9 ps (FF)                44.7 ps (FF)
static drop, VDD and VSS (limit 2%)    3.65% and 5.07%             3.65% and 5.06%
placed cells                           70,121                      70,799
wire                                   572,758 um                  573,324 um
=====================================  ==========================  ==========================

The one slew pin is the set pin of ``u_tap/jtag_tdo``, tied high through net398 by a TIEHIx1 at (204.9, 94.5) um
for a register at (2.3, 104.8) um: 31.5 fF of wire at 381.5 ps (SS) to 384.0 ps (FF). Its SLVT flavour reads
the same, since the slew is the wire's. The partial sign-off's rows had named it the ``trst_n`` net, which it is
not. The ECO round's slew repair left the tie net alone.

The own checks on engine-pass-16-eco with lane-routed-9: final_targets.sh passes (channels 9.86 um, SLVT 17.41%,
chains 1,307 to 1,308 flops, scan wire 5.44%), scan_shift.sh passes through all 32 chains and the lane's 8,
bist_netlist.sh passes (a clean run and each of the 20 SRAMs stuck in turn, flagged alone in 8,527 cycles),
four_state.sh passes, and flat_timing.sh misses hold at FF by 2.3 ps on one path in every mode, from
``u_lane2/u_march/fail_addr[1]`` to the top's ``lane_bist_fail_addr[65]``, which the engine's sign-off on the
lane's fast view passes; setup is +10.2 ps at SS (func).

drc fails only on its pending row, which the run asks to remove, so it passes with the row gone, as do slack,
gatesim, equiv, rtl, crossings and power, whose rows went after the first sign-off of the ECO stages. The
engine is open on three items: electrical (the tie net), ir, and levels, which needs the lane's sign-off
(build/signoff/lane, lane-routed-9's run of this session, OPEN on electrical) to pass.
