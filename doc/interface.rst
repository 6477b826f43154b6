Rosendale-BCE interface
=======================

The engine has four interfaces: a 128-bit AXI4 master on ``clk`` for records, intensities and calls, a
32-bit AHB-Lite slave on ``hclk`` for its registers, an IEEE 1149.1 TAP on ``tck`` for BIST, and the scan
ports. This page gives what is seen at each port and register, and the outcome wherever two requests can
meet on one address or resource. The behaviour of a run itself (dealing, gain sets, results) is in the
specification.

Ports
-----

=================== ===== ====== ========= ===========================================================
Port                Dir   Width  Clock     Meaning
=================== ===== ====== ========= ===========================================================
clk                 in    1                main clock, 1.10 GHz
rst_n               in    1                ``clk`` domain reset, active low, also AXI ARESETn
m_axi_awid          out   4      clk       write address ID
m_axi_awaddr        out   40     clk       byte address, 16-byte aligned
m_axi_awlen         out   8      clk       beats minus one, 0 to 15
m_axi_awsize        out   3      clk       always 3'b100 (16 bytes)
m_axi_awburst       out   2      clk       always 2'b01 (INCR)
m_axi_awvalid       out   1      clk
m_axi_awready       in    1      clk
m_axi_wdata         out   128    clk
m_axi_wstrb         out   16     clk       byte enables
m_axi_wlast         out   1      clk
m_axi_wvalid        out   1      clk
m_axi_wready        in    1      clk
m_axi_bid           in    4      clk
m_axi_bresp         in    2      clk
m_axi_bvalid        in    1      clk
m_axi_bready        out   1      clk
m_axi_arid          out   4      clk       read address ID
m_axi_araddr        out   40     clk       byte address, 16-byte aligned
m_axi_arlen         out   8      clk       beats minus one, 0 to 15
m_axi_arsize        out   3      clk       always 3'b100
m_axi_arburst       out   2      clk       always 2'b01
m_axi_arvalid       out   1      clk
m_axi_arready       in    1      clk
m_axi_rid           in    4      clk
m_axi_rdata         in    128    clk
m_axi_rresp         in    2      clk
m_axi_rlast         in    1      clk
m_axi_rvalid        in    1      clk
m_axi_rready        out   1      clk
hclk                in    1                fabric clock, 400 MHz
hresetn             in    1                ``hclk`` domain reset, active low
ahb_hsel            in    1      hclk      slave select
ahb_haddr           in    12     hclk      byte address, bits 1:0 ignored
ahb_htrans          in    2      hclk      NONSEQ and SEQ are transfers, IDLE and BUSY are not
ahb_hwrite          in    1      hclk
ahb_hsize           in    3      hclk      only 3'b010 (word) is legal
ahb_hwdata          in    32     hclk
ahb_hready          in    1      hclk      bus ready, samples the address phase
ahb_hreadyout       out   1      hclk      low for a wait state
ahb_hresp           out   1      hclk      1 for ERROR
ahb_hrdata          out   32     hclk
irq                 out   1      hclk      interrupt, active high, level
tck                 in    1                test clock, 50 MHz
trst_n              in    1                TAP reset, active low, asynchronous
jtag_tms            in    1      tck       sampled on the rising edge
jtag_tdi            in    1      tck       sampled on the rising edge
jtag_tdo            out   1      tck       changes on the falling edge
scan_mode           in    1                1 in shift and capture
scan_en             in    1                1 while shifting
scan_in             in    32               chain inputs
scan_out            out   32               chain outputs, 0 while scan_mode is 0
=================== ===== ====== ========= ===========================================================

Port timing budgets count from the mean clock arrival at the port registers, with a ``BUFx2_ASAP7_75t_R``
driver and a 10 fF load: 410 ps for AXI, 1.1 ns for AHB-Lite and ``irq``, 9 ns for the TAP, and 2.5 ns for
the scan ports in shift and capture.

AXI4 master
-----------

Transactions
~~~~~~~~~~~~

Every transfer is an INCR burst of 16-byte beats, at most 16 beats long, that never crosses a 4 KiB
boundary. The engine keeps up to 16 read and 16 write bursts in flight. It reads record ``i`` at
``RECORD_BASE + 16 i`` and the intensities of cluster ``i`` at ``INTENSITY_BASE + 4 i`` (four clusters a
beat), and writes the updated record to ``RECORD_BASE + 16 i`` and the call to ``CALL_BASE + i`` (sixteen
clusters a beat). The low 4 bits of every base are ignored. Byte ``k`` of a beat is ``wdata[8k+7:8k]`` and
``wstrb[k]``.

Record beats and full call beats have every strobe set. In the last call beat, the bytes of clusters N and
above have their strobes low, and their memory is not changed. Intensity beats beyond cluster N - 1 are read
whole and the unused words ignored.

The engine reads nothing it will not use in the run, writes only records and calls of clusters ``0`` to
``N - 1``, and never reads a record while its write-back is outstanding. Reads of records use ARID 0 and
reads of intensities ARID 1. Writes of records use AWID 0 and writes of calls AWID 1. Record write bursts are
also split at lane batch boundaries (every 2,048 clusters). The order of bursts and whether W beats come
before or after their AW are the engine's choice. The slave may return read bursts
of different IDs in any order and interleave their beats, and may return write responses of different IDs in
any order. AxLOCK, AxCACHE, AxPROT, AxQOS and the user signals are not present, so the slave sees normal,
non-exclusive, unprivileged data accesses.

Responses
~~~~~~~~~

An RRESP or BRESP other than OKAY (SLVERR, DECERR, or EXOKAY to a normal access) aborts the run and sets
STATUS.axi_error as well as STATUS.aborted. The engine still takes every R beat and B response it is owed
and sends the rest of every write burst whose AW it has issued, so the interface is idle when busy falls.
The data of a beat with an error response may be used, so the records and calls of the clusters in that beat
are undefined after the run. Every other record and call byte in memory holds either its old or its new
value.

Reset
~~~~~

``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` are low from the moment ``rst_n`` falls until it
has been released, as AXI4 requires. ``m_axi_rready`` and ``m_axi_bready`` are low from the first ``clk`` edge
of the reset. The slave shares ``rst_n`` as ARESETn, so a reset abandons every outstanding
transaction at both ends. After the reset the engine issues nothing until a run starts.

AHB-Lite slave
--------------

Transfers
~~~~~~~~~

Every register is a 32-bit word. A transfer with HSIZE other than word, a write to a read-only register (ID
or CLUSTERS_DONE), and a TABLE_DATA_HI access while the ``clk`` side is seen in reset get the two-cycle ERROR
response and have no effect. The HSIZE rule holds at every address, unused ones included. Other word transfers
in the 4 KiB window read 0 and ignore writes, with an OKAY response.

Every transfer not in this table completes with no wait state:

==================================== =====================================================================
Transfer                             Waits until
==================================== =====================================================================
write of CONTROL with a bit set      the previous command has crossed into ``clk`` (a few cycles)
write of TABLE_DATA_HI               the previous command has crossed into ``clk``
read of TABLE_DATA_HI                the entry has come back from ``clk`` (about 10 ``hclk`` cycles)
read of STATUS or CLUSTERS_DONE      after ``hresetn`` or a ``clk`` reset, the first status from ``clk``,
                                     but while the ``clk`` side is seen in reset it is answered at once,
                                     with busy 0
first transfer after ``hresetn``     the synchronised ``hresetn`` has risen, one cycle for an address phase
                                     in the first cycle after ``hresetn`` rises
==================================== =====================================================================

While ``hresetn`` is low, ``ahb_hreadyout`` is high and no transfer is taken, from any power-up state. A
transfer whose address phase meets the edge at which ``hresetn`` falls is dropped.

Registers
~~~~~~~~~

=========== ================== ======== ============ ===============================================
Offset      Name               Access   Reset        Fields
=========== ================== ======== ============ ===============================================
0x000       ID                 RO       0x42434501   engine identifier
0x004       CONTROL            WO       0            [0] start, [1] abort, reads 0
0x008       STATUS             RO, W1C  0            see below
0x00C       IRQ_ENABLE         RW       0            [0] done, [1] aborted, [2] axi_error,
                                                     [3] start_refused
0x010       CLUSTER_COUNT      RW       0            [19:0] N
0x014       CYCLE_INDEX        RW       0            [6:0] table entry of the run
0x018       RECORD_BASE_LO     RW       0            [31:4] address bits 31:4, [3:0] read 0
0x01C       RECORD_BASE_HI     RW       0            [7:0] address bits 39:32
0x020       INTENSITY_BASE_LO  RW       0            as RECORD_BASE_LO
0x024       INTENSITY_BASE_HI  RW       0            as RECORD_BASE_HI
0x028       CALL_BASE_LO       RW       0            as RECORD_BASE_LO
0x02C       CALL_BASE_HI       RW       0            as RECORD_BASE_HI
0x030       GAIN_STEP          RW       0            [3:0] right shift of the gain update
0x034       GAIN_G00           RW       0x08000      [17:0] Q2.15, reads sign-extended
0x038       GAIN_G01           RW       0            [17:0] Q2.15, reads sign-extended
0x03C       GAIN_G10           RW       0            [17:0] Q2.15, reads sign-extended
0x040       GAIN_G11           RW       0x08000      [17:0] Q2.15, reads sign-extended
0x044       CLUSTERS_DONE      RO       0            [19:0] clusters whose record and call are written
0x048       TABLE_INDEX        RW       0            [6:0] table entry, steps after each TABLE_DATA_HI
                                                     access
0x04C       TABLE_DATA_LO      RW       0            [31:0] low half of the entry
0x050       TABLE_DATA_HI      RW       0            [31:0] high half of the entry
=========== ================== ======== ============ ===============================================

Unused bits read 0 and ignore writes. CLUSTER_COUNT to GAIN_G11 are the run parameters. Writes to them are
ignored while STATUS.busy is 1, and a run copies them all, with table entry CYCLE_INDEX, when it starts.
The GAIN registers receive the run's final ``G`` when it is done, so a series of runs carries the gains from
one to the next. After an abort or a ``clk`` reset they keep the values the run started with.

CLUSTERS_DONE starts from 0 at each run start and counts clusters whose record and call write responses have
both arrived with OKAY. Until the start has reached ``clk``, a few ``hclk`` cycles after the write, it may still
read the previous run's count. It keeps its value after the run, and after ``hresetn`` it shows the ``clk``
side's count again from the first status.

STATUS:

===== ================ =========== ========================================================================
Bit   Name             Access      Set by
===== ================ =========== ========================================================================
0     busy             RO          a CONTROL.start write, until the status that reports the run's end or the
                                   start's refusal
1     done             W1C         a run that completed
2     aborted          W1C         a run stopped by CONTROL.abort or an error response
3     axi_error        W1C         an RRESP or BRESP other than OKAY
4     start_refused    W1C         a start while busy reads 1, during BIST, or while the ``clk`` side is in
                                   reset
5     bist_active      RO          BIST running
6     clk_reset_seen   W1C         the ``hclk`` side, while out of reset, seeing the ``clk`` side go into reset
===== ================ =========== ========================================================================

Writing 1 to a W1C bit clears it. ``irq`` is the OR of the STATUS bits 1 to 4 whose IRQ_ENABLE bit is set,
registered in ``hclk``, so it follows a change of either register one cycle later.

Table access
~~~~~~~~~~~~

The table holds 128 entries of 64 bits, the cycle words. To write entry ``k``, write ``k`` to TABLE_INDEX,
then bits 31:0 to TABLE_DATA_LO and bits 63:32 to TABLE_DATA_HI. The TABLE_DATA_HI write commits the whole
entry and steps TABLE_INDEX, so consecutive entries need only the two data writes. To read entry ``k``,
write ``k`` to TABLE_INDEX and read TABLE_DATA_HI. The read waits for the entry, returns bits 63:32, makes
bits 31:0 readable in TABLE_DATA_LO and steps TABLE_INDEX. TABLE_DATA_LO otherwise reads back the value last
written.

Interrupt
---------

``irq`` is a level on ``hclk``. It is cleared at the first ``hclk`` edge after ``hresetn`` falls and stays low
while ``hresetn`` is low. It rises one ``hclk`` cycle after an enabled STATUS event, and falls when the event
bit is cleared or its enable is.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The instruction register captures 0b0001 and
resets to IDCODE. Data registers shift least significant bit first from ``jtag_tdi`` to ``jtag_tdo``.
``jtag_tdo`` changes on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR. The engine has no
boundary register, so EXTEST and SAMPLE/PRELOAD select BYPASS.

============ ============== ============ ==================================================================
Code         Instruction    DR length    Function
============ ============== ============ ==================================================================
0x0          EXTEST         1            BYPASS
0x1          SAMPLE         1            BYPASS
0x2          IDCODE         32           captures 0x1BCE0FFF
0x8          BIST_START     1            captures 0, and Update-DR with a 1 requests a BIST start
0x9          BIST_RESULT    184          captures the BIST result
0xF          BYPASS         1            captures 0
other        BYPASS         1            captures 0
============ ============== ============ ==================================================================

BIST_RESULT:

========== ============== ===================================================================================
Bits       Field          Meaning
========== ============== ===================================================================================
0          done           the last BIST has finished, cleared by the next start
1          active         BIST running
2          refused        the last start was refused because a run was active
3          pass           done and no fail bit set
23:4       fail           bit ``4 + k`` set if macro ``k`` failed
183:24     address        first failing address of macro ``k`` at bits ``24 + 8k + 7`` to ``24 + 8k``
========== ============== ===================================================================================

========= =========================================================================================
Macro     SRAM
========= =========================================================================================
0 to 3    ``u_lane0`` record SRAMs 0 to 3
4 to 7    ``u_lane1`` record SRAMs 0 to 3
8 to 11   ``u_lane2`` record SRAMs 0 to 3
12 to 15  ``u_lane3`` record SRAMs 0 to 3
16        record staging, even beats
17        record staging, odd beats
18        intensity and call staging
19        cycle table (7-bit address, zero-extended)
========= =========================================================================================

The result crosses from ``clk`` to ``tck`` as whole snapshots, so a capture never mixes two states.
BIST leaves every SRAM at zero, so the cycle table must be written again before the next run.

IDCODE holds the version 0x1 in bits 31:28, the part number 0xBCE0 in bits 27:12, the manufacturer code
0x7FF in bits 11:1 and the 1 that the standard requires in bit 0.

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

BIST is started by one BIST_START scan and read by BIST_RESULT scans. Every Capture-DR takes a new snapshot,
so the instruction register can stay at BIST_RESULT while the result is polled:

#. Shift BIST_START (0x8) into the instruction register and a 1 through its data register. The request
   leaves the TAP for ``clk`` at the rising ``tck`` edge that leaves Update-DR, so a BIST does not start while
   ``tck`` is stopped in Update-DR.
#. Shift BIST_RESULT (0x9) into the instruction register.
#. Repeat 184-bit data scans until done or refused reads 1. With done at 1, pass gives the verdict. Macro
   ``k`` has passed when fail bit ``4 + k`` is 0, and its address field then reads 0. A failed macro's field
   holds the address of its first mismatch.

A run takes 2,567 ``clk`` cycles from the grant to done in the TAP unit bench (run example). The March C-
elements take 2,560 of them on the 256-word macros, and the rest goes to the start and the collection of the
results. That bench models the lanes, whose March engines are the same as those of the staging buffers. In
the engine a lane's start and done each pass the boundary registers, which adds 3 cycles, so a run takes
2,570 cycles there. Done reaches the TAP about 5 ``tck`` cycles after it is set (99 ns in that run). A first
poll 150 ``tck`` cycles (3 us) after Update-DR therefore finds the run finished.

A start while a run is active is refused. The result then reads refused 1 with done, active and pass at 0,
and the fail bits and addresses still hold those of the previous BIST. A poll loop therefore stops on refused
as well as on done, and the start is repeated after the run. A start while a BIST is requested or running is
ignored and leaves the result alone. A start after done clears done and refused, and the new run clears the
fail bits and addresses when it begins. A BIST_START scan that shifts a 0 requests nothing.

The example below starts BIST from Test-Logic-Reset and reads a result in which the record staging SRAM of
the odd beats (macro 17) has a bit stuck at 1 at address 201 (0xC9). Each row gives its bits in the order of
the ``tck`` cycles. TMS and TDI change after a falling edge of ``tck``, and TDO is the value at the next
rising edge. ``0{150}`` stands for 150 zeros, and ``_`` only groups bits. The TAP unit bench (run example)
reads these rows from this page, drives them as they stand and compares every TDO bit.

============ ============ ================================== =================================================
TMS          TDI          TDO                                States and action
============ ============ ================================== =================================================
01100        00000        00000                              Test-Logic-Reset to Shift-IR
0001         0001         1000                               BIST_START (0x8) in, the captured 0001 out
10           00           00                                 Update-IR, Run-Test/Idle
100          000          000                                Select-DR-Scan, Capture-DR, Shift-DR
1            1            0                                  the 1 in, the captured 0 out
10           00           00                                 Update-DR requests the start, Run-Test/Idle
0{150}       0{150}       0{150}                             Run-Test/Idle while BIST runs
1100         0000         0000                               Select-DR-Scan to Shift-IR
0001         1001         1000                               BIST_RESULT (0x9) in
10           00           00                                 Update-IR, Run-Test/Idle
100          000          000                                Select-DR-Scan, Capture-DR, Shift-DR
0{183}1      0{184}       1000_0{17}_1_0{138}_10010011_0{16} the result out, bit 0 first
10           00           00                                 Update-DR, Run-Test/Idle
============ ============ ================================== =================================================

The result shifted out in the twelfth row is 0x0000C9_00000000_00000000_00000000_00000000_00200001. It holds
done (bit 0), the fail bit of macro 17 (bit 21) and that macro's first failing address 0xC9 (bits 167:160).
Pass (bit 3) is 0.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional use and in mbist. In ``scan_mode`` the reset
synchronisers pass the reset pins straight through so that the tester controls them. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``, shifting on the rising edge of ``clk`` at 200 MHz, with ``hclk`` driven
from the same edge. The chain definitions come with the hand-off.

Where requests meet
-------------------

================================================ ====================================================================
Case                                             Outcome
================================================ ====================================================================
run parameter or GAIN write while busy           ignored, OKAY response
write to ID or CLUSTERS_DONE                     ERROR response, no effect
run parameter write around CONTROL.start         bus order decides: a write before the start is used by the run, and
                                                 one after it is ignored while busy
GAIN write in the cycle the final gains arrive   the final gains win
table write or read during a run                 performed, and the run uses the entry it copied at its start
table write before CONTROL.start (bus order)     the run uses the new entry, because commands cross in order
table access during BIST                         held with wait states until the table's own March C- ends,
                                                 then performed, while BIST may go on in the other SRAMs
                                                 (about 1,300 cycles after the grant)
table write as a BIST start is granted           order free: performed before the table's March, which then
                                                 clears it, or held and performed after the March
W1C write in the cycle the same event is set     the bit reads 1
CONTROL write with start and abort both 1        abort only
CONTROL.start while busy reads 1                 refused by the register file, start_refused set, the run
                                                 goes on
CONTROL.start against the run's end              busy falls in the STATUS update that sets done and loads the
                                                 final gains, so a start before that update is refused and one
                                                 after it runs from the final gains
CONTROL.start during BIST                        refused, start_refused set
CONTROL.abort with no run active                 no effect
run start and BIST start in the same cycle       the run starts, BIST refused bit set
BIST start during a run                          refused bit set
BIST start during BIST                           ignored
CONTROL.abort against the run's completion       decided in one ``clk`` cycle: done or aborted, never both
CONTROL.abort with write bursts partly sent      every issued burst is completed with WLAST and every B taken
error response during an abort                   axi_error set as well
two or more error responses                      one abort, axi_error set once
================================================ ====================================================================

Resets in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~

================================================ ====================================================================
Case                                             Outcome
================================================ ====================================================================
``rst_n`` during AXI bursts                      abandoned at both ends, each record and call byte old or new
``rst_n`` during a run                           busy falls, clk_reset_seen set, done and aborted not set, GAIN
                                                 registers unchanged
``rst_n`` during a table read                    ERROR response
``rst_n`` during a table write                   the entry is written whole or not at all
``rst_n`` during other register accesses         completed normally, since the register file is in ``hclk``
``rst_n`` during BIST                            BIST stops, result reads neither done nor active
``rst_n`` while a BIST start crosses             the start is dropped, result reads neither active nor refused
``rst_n`` after a BIST start whose acknowledge   the start is not served again, and a start once ``tck`` runs is
``tck`` has not seen (``tck`` stopped)           served
``hresetn`` during an AHB transfer               the transfer is abandoned, even one whose address phase meets
                                                 the falling ``hresetn``, and a command already crossing into
                                                 ``clk`` arrives whole or not at all
``hresetn`` during a run                         the run goes on and writes correct results, busy reads 1 until it
                                                 ends, and done and the final gains are reported if the run ends
                                                 after ``hresetn`` has risen
``trst_n`` during a TAP scan                     TAP in Test-Logic-Reset, IDCODE selected
``trst_n`` while a BIST start crosses            the start is either served or dropped
``trst_n`` during BIST                           BIST goes on, and its result is readable afterwards
================================================ ====================================================================

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ====================================================================
Case                                             Outcome
================================================ ====================================================================
AHB transfer in the first ``hclk`` cycle after   completed correctly, with wait states until the synchronised reset
``hresetn`` rises                                has risen
CONTROL.start whose data phase ends within 2     refused, start_refused set
``hclk`` cycles after ``rst_n`` rises
CONTROL.start whose data phase ends 5 or more    runs normally
``hclk`` cycles after ``rst_n`` rises
table access before the ``hclk`` side sees the   ERROR response
``clk`` side up
run parameter write before the first status      taken even while a run goes on, which keeps its own copy
after ``hresetn``
STATUS read after ``rst_n`` alone rises          busy 0, clk_reset_seen 1
AXI after ``rst_n`` rises                        nothing issued until a run starts
TAP scan after ``trst_n`` rises                  the first DR scan returns IDCODE
BIST start within 3 ``tck`` cycles after         may be dropped, one later is served
``rst_n`` rises, or within 5 after ``tck``
starts again if it stopped with a start raised
================================================ ====================================================================

A CONTROL.start between 2 and 5 ``hclk`` cycles after ``rst_n`` rises is either refused or run, depending on
the phase of the two clocks. The minimum reset lengths are in the specification.

Lane partition
--------------

The lane is hardened once and placed four times. Its ports are all on ``clk``, and every functional port is
registered inside the lane. ``scan_*`` and ``rst_n`` are not registered. The valid, ready and busy outputs
come straight from registers, which ``rst_n`` clears at the first ``clk`` edge of a reset. Before that edge
an output may still be high, but the top's side of the port is cleared by the same ``rst_n`` at the same
edge, so such a beat is dropped at both ends.

====================== ===== ====== =======================================================================
Port                   Dir   Width  Meaning
====================== ===== ====== =======================================================================
clk, rst_n             in    1      ``rst_n`` comes synchronised from the top and is used synchronously
fetch_valid            in    1
fetch_ready            out   1
fetch_kind             in    2      0 record bits 63:0, 1 record bits 127:64, 2 intensities
fetch_data             in    64     intensities as ``{32'b0, ch1, ch0}``
drain_valid            out   1
drain_ready            in    1
drain_kind             out   2      0 record bits 63:0, 1 record bits 127:64, 2 call
drain_data             out   64     a call as ``{56'b0, call}``
gain_valid             in    1
gain_ready             out   1      the lane has no pending set
gain_data              in    72     ``{w11, w10, w01, w00}``, Q2.15
gain_slot              in    18     lane slot from which the set applies
innovation_valid       out   1      one per cluster, no back-pressure
innovation_data        out   72     ``{u1, u0, v1, v0}``, 18 bits each
cycle_valid            in    1      one-cycle pulse before control_start
cycle_data             in    64     cycle word of the run
control_start          in    1      pulse, starts a run and clears slot counters and bank roles
control_count          in    18     slots the lane gets in the run
control_abort          in    1      pulse, drops all work, accepts nothing until the next start
control_busy           out   1      run active, until the last drain beat has left
bist_start             in    1      pulse, March C- on the lane's four SRAMs
bist_done              out   1      level, until the next bist_start
bist_fail              out   4      per SRAM
bist_fail_addr         out   32     first failing address, 8 bits per SRAM
scan_en, scan_mode     in    1
scan_in                in    8
scan_out               out   8
====================== ===== ====== =======================================================================

In a run the fetch stream carries the records of batch 0 in slot order (kind 0 then kind 1), and then,
during batch ``k``, the intensities of batch ``k`` and the records of batch ``k + 1``, each in slot order and
interleaved in any way. The drain stream carries the calls of batch ``k`` as they are produced and the updated
records of batch ``k - 1``, each in slot order, interleaved in any way. After the last batch its records are
drained. The top sends the run's initial gains with slot 0 before it deals slot 0.

Each side of a lane boundary has 45% of the ``clk`` period from the mean clock arrival.
