=======================
Kazanlak-SFTD interface
=======================

Kazanlak-SFTD has three clock domains. The core (``clk``, 1.35 GHz) takes samples and the frame reference on the
west edge and drives forwarded samples and reports on the east edge. The APB slave runs on ``pclk`` (100 MHz)
and the TAP on ``tck`` (25 MHz), both asynchronous to ``clk``. All inputs are sampled and all outputs launched on
the rising edge of their clock. The numerics behind the values on these ports are in the specification,
section Numerics.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 10 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``pclk``, ``tck``
     - in
     - 1
     -
     - core, APB and TAP clocks
   * - ``rst_n``, ``presetn``, ``trst_n``
     - in
     - 1
     - async
     - core, APB and TAP resets, active low
   * - ``smp_in_valid``
     - in
     - 1
     - ``clk``
     - one-cycle strobe per sample instant
   * - ``smp_in_data``
     - in
     - 96
     - ``clk``
     - stream ``k`` at ``[24k+23:24k]``, I at ``[24k+11:24k]``, Q at ``[24k+23:24k+12]``, 12-bit two's
       complement, valid with the strobe
   * - ``frame_ref``
     - in
     - 1
     - ``clk``
     - pulse at the local 10 ms boundary, normally one cycle (section Frame reference)
   * - ``fwd_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse per forwarded instant
   * - ``fwd_data``
     - out
     - 64
     - ``clk``
     - scaled word, stream ``k`` at ``[16k+15:16k]``, I at ``[16k+7:16k]``, Q at ``[16k+15:16k+8]``
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - report valid
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - report word (section Tracker words)
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the report is taken in a cycle with ``rpt_valid`` and ``rpt_ready``
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - ``pclk``
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address, bits ``[1:0]`` zero
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32
     - ``pclk``
     - write and read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - end of access and its error flag
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - ``tck``
     - TAP mode select and data in
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - out
     - 1
     - ``tck``
     - TAP data out and its enable, launched on the rising edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable and clock-gate test enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk``
     - scan chain inputs and outputs, chain ``c`` from ``scan_in[c]`` to ``scan_out[c]``


Samples and forwarding
======================

The front end presents one strobe per sample instant with the 96-bit word of all four streams. At 3.84 Msps
strobes come every 351 or 352 cycles with ``clk`` at 1.35 GHz, and every 390 or 391 cycles at 1.5 GHz. They
may come as close as 200 cycles apart, since a correlation sweep takes 192 cycles. The first strobe after a core reset is instant 0, and each later strobe adds one to a 16-bit
instant index.

Under a sustained backlog of candidates, identification goes on at the real strobe rate. Faster strobes slow
the ID detector's fetches, which read the window only in cycles that the sweeps leave free. With strobes 200
cycles apart, for example, a backlog of either class can stop identification until the backlog clears
(specification, section Candidates and deadlines).

Each strobe is forwarded as a one-cycle ``fwd_valid`` pulse with the scaled word. A strobe sampled at rising
edge E0 is seen on ``fwd_valid`` in the cycle after edge E4, so a receiver samples it at edge E5. The latency is
five cycles for all samples, and nothing stalls the forward path. ``fwd_data`` keeps its last value between
pulses.

Ingest writes each instant to the window when the correlator is idle. If a new strobe arrives while the
previous instant's write is still waiting, the older write is dropped and ``CNT_OVERRUN`` counts it. This cannot
happen with strobes 200 or more cycles apart.

Frame reference
===============

``frame_ref`` may come at any cycle. Ingest takes the last strobe before it (a strobe in the same cycle counts,
with phase 0) and the number of cycles since that strobe, and a period starts. A pulse that comes before the
first strobe after a core reset is ignored. Pulses must come at most 45,055 instants apart, and at least
1,024 ``clk`` cycles apart to start a period each. The first latched pulse after reset sets
``STATUS.ref_seen``, and no peak is issued before it.

A pulse is normally one cycle wide, but wider and closer pulses are defined as well. Ingest takes the reference
in every cycle in which ``frame_ref`` is high, so a wide pulse is referenced to its last cycle, counted from the
next strobe if it runs onto one. A period start makes the tracker sweep all 256 rows before it takes anything
else. A pulse that comes while an earlier one still waits for its sweep, or while that sweep runs up to its
last cycle, starts no period of its own, but it still moves the reference. A pulse up to 515 cycles wide
therefore starts one period, referenced to its last cycle.

The tracker sees a pulse 4 cycles after the pin. The sweep waits for the job that the tracker is doing, so its
last cycle comes 518 cycles after the pin cycle of the pulse that started the period when the tracker is idle,
and at most 799 cycles after it, behind a measurement whose lookup misses all 256 rows (specification, section
Tracker and vote). A later pulse is absorbed when it reaches the tracker no later than that last cycle. Counted
from the first cycle of the pulse that started the period, a later pulse (or a later cycle of the same pulse)
has this outcome:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Spacing (``clk`` cycles)
     - Outcome
   * - 1 to 514
     - absorbed
   * - 515 to 795
     - a new period if the tracker was idle when the first pulse reached it, otherwise absorbed or not,
       depending on the job that the sweep waited for (order free)
   * - 796 and more
     - a new period

The legal spacing of 1,024 cycles is 229 cycles above the longest spacing that can be absorbed.

The frame reference testbench plays the patterns below at both grades, with one LTE FDD cell on real-time
strobes. Except in wide3, the last high cycle falls on the first cycle with ``ref_frac`` 8 after the strobe of
instant 4 (176 cycles after it at 1.35 GHz, 196 at 1.5 GHz), and the cell is then reported with offset 16,351.
The report's period field is the number of periods started, and the measurement stands in that history slot
alone.

.. list-table::
   :header-rows: 1
   :widths: 12 43 10 35

   * - Pattern
     - Pulses
     - Periods
     - Stamp
   * - single
     - one, 1 cycle
     - 1
     - its cycle
   * - wide2
     - one, 2 cycles
     - 1
     - the second cycle
   * - wide3
     - one, 3 cycles, the last on the strobe of instant 5
     - 1
     - instant 5, phase 0 (offset 16,343)
   * - close
     - two of 1 cycle, 6 cycles apart
     - 1
     - the second pulse
   * - sweep100
     - two of 1 cycle, 100 cycles apart (the second during the sweep of the first)
     - 1
     - the second pulse
   * - sweep400
     - two of 1 cycle, 400 cycles apart (the second during the sweep of the first)
     - 1
     - the second pulse
   * - after
     - two of 1 cycle, 1,024 cycles apart
     - 2
     - the second pulse, which starts period 2

Reports
=======

A report is offered on ``rpt_valid`` with ``rpt_data`` and taken in a cycle in which ``rpt_ready`` is 1.
``rpt_valid`` and ``rpt_data`` hold until then. While ``rpt_valid`` is 0, ``rpt_data`` is undefined and may
show an older or a dropped report. ``rpt_ready`` may stay low for any time. The tracker does not
wait for it and keeps measuring and voting. Reports wait in a queue of four, and a report made while the queue
is full is dropped and counted in ``CNT_RPT_DROP``, unless the head is taken in the same cycle, which frees the
entry that the new report takes. Every vote whose winner has at least ``VOTE.vote_min``
votes makes a report, so with the reset value of 1 each measurement gives one.


Tracker words
=============

These words are reported on ``rpt_data`` and are read and written through ``TABLE_DATA``.

.. list-table:: Report word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - ``[63:56]``
     - row
     - cell table row of the cell
   * - ``[55:54]``
     - stream
     - 0 to 3
   * - ``[53]``
     - rat
     - 0 LTE, 1 NR
   * - ``[52:43]``
     - pci
     - physical cell identity (10 bits, since NR PCIs reach 1007)
   * - ``[42:40]``
     - ssb
     - SSB index, 0 for LTE
   * - ``[39:20]``
     - offset
     - frame start of the winning slot after the latest ``frame_ref``, in 1/16 sample
   * - ``[19:15]``
     - votes
     - votes of the winner, 1 to 16
   * - ``[14:11]``
     - period
     - period counter at the vote
   * - ``[10:9]``
     - 0
     -
   * - ``[8:0]``
     - quality
     - ``mag9`` of the winning slot

.. list-table:: History slot (32 bits) and cell table word (64 bits)
   :header-rows: 1
   :widths: 25 20 55

   * - Word
     - Bits
     - Field
   * - History slot
     - ``[31]``
     - valid
   * -
     - ``[30:11]``
     - offset, in 1/16 sample
   * -
     - ``[10:9]``
     - 0
   * -
     - ``[8:0]``
     - quality
   * - Cell table
     - ``[63]``
     - valid
   * -
     - ``[62:61]``
     - stream
   * -
     - ``[60]``
     - rat
   * -
     - ``[59:50]``
     - pci
   * -
     - ``[49:47]``
     - ssb
   * -
     - ``[46:0]``
     - 0

Row ``r`` of history bank ``b`` holds slot ``2b`` in bits ``[31:0]`` and slot ``2b + 1`` in bits ``[63:32]``.
Row ``r`` of each bank and of the cell table belongs to the same cell.


Registers
=========

The slave follows the AMBA APB protocol with ``apb_ready`` and ``apb_slverr``. ``ID`` and ``COEF_DATA`` live on
the ``pclk`` side and end in the first access cycle, with no wait state. Every other register lives in the
``clk`` domain, and an access to it crosses through the register handshake and back, which takes about three to
five ``pclk`` cycles with ``apb_ready`` low. An unmapped address, a write to a read-only register and a read of a
write-only register end with ``apb_slverr``. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Fields [reset]
   * - 0x000
     - ID
     - RO
     - ``[31:0]`` 0x5F7D0100
   * - 0x004
     - CTRL
     - RW
     - ``[0]`` search_en [0], ``[1]`` track_en [0]
   * - 0x008
     - STATUS
     - RO
     - ``[0]`` ready (the tracker's post-reset clear has ended), ``[1]`` ref_seen, ``[2]`` window_full (1024
       instants written since reset), ``[31:16]`` candidates waiting at the queue's addresses, in the three
       region heads and in the job offered to the ID detector, at most 260
   * - 0x00C
     - FRAME_LEN
     - RW
     - ``[15:0]`` frame length F in instants [38400], even, 2400 to 40000
   * - 0x010
     - PHASE_SCALE
     - RW
     - ``[15:0]`` [2983], round(2^20 / cycles between strobes): 2983 at 1.35 GHz, 2684 at 1.5 GHz
   * - 0x014
     - THRESHOLD
     - RW
     - ``[19:0]`` peak threshold [0x04000]
   * - 0x018
     - VOTE
     - RW
     - ``[7:0]`` vote_tol in 1/16 sample [16], ``[12:8]`` vote_min [1]
   * - 0x020 + 4k
     - STREAM_CFG k
     - RW
     - ``[2:0]`` shift 0 to 4 [4] (5 to 7 reserved), ``[4]`` tdd [0], for stream k = 0 to 3
   * - 0x040
     - CNT_CAND_DROP
     - RO
     - candidates and jobs dropped after their deadline or before the first instant written since reset
   * - 0x044
     - CNT_CAND_FULL
     - RO
     - candidates dropped at a full queue region
   * - 0x048
     - CNT_PEAK_DROP
     - RO
     - peaks dropped at a full peak queue
   * - 0x04C
     - CNT_CELL_FULL
     - RO
     - measurements of a new cell dropped at a full cell table
   * - 0x050
     - CNT_RPT_DROP
     - RO
     - reports dropped at a full report queue
   * - 0x054
     - CNT_OVERRUN
     - RO
     - window writes dropped by a strobe that came too early
   * - 0x058
     - CNT_BUSY
     - RO
     - cycles with the correlator busy, 32 bits, wrapping
   * - 0x05C
     - CNT_CYCLES
     - RO
     - core cycles, 32 bits, wrapping
   * - 0x060
     - CNT_PEAKS
     - RO
     - peaks detected, including those dropped at a full peak queue
   * - 0x064
     - CNT_IDENT
     - RO
     - candidates identified
   * - 0x07C
     - CNT_CLEAR
     - WO
     - any write clears every counter
   * - 0x080 + 4w
     - COEF_DATA w
     - RW
     - bits ``[32w+31:32w]`` of the staged 256-bit coefficient word [0], w = 0 to 7
   * - 0x0A0
     - COEF_LOAD
     - WO
     - ``[5:0]`` word address. Writes the staged word to the coefficient memory, and the access ends when
       the write is done
   * - 0x100
     - TABLE_SEL
     - RW
     - ``[7:0]`` row [0], ``[11:8]`` macro [0] (0 to 7 history bank, 8 cell table, 9 to 15 reserved)
   * - 0x104
     - TABLE_DATA_LO
     - RW
     - ``[31:0]`` of the table word [0]
   * - 0x108
     - TABLE_DATA_HI
     - RW
     - ``[63:32]`` of the table word [0]
   * - 0x10C
     - TABLE_CMD
     - WO
     - ``[0]`` 1 writes ``TABLE_DATA`` to the selected row, 0 reads the row into ``TABLE_DATA``

All counters reset to 0. Those from 0x040 to 0x054 and at 0x060 and 0x064 are 16 bits and saturate.
``CNT_BUSY`` and ``CNT_CYCLES`` count from reset or the last clear, so their ratio is the search load.
``CNT_CAND_DROP`` adds 2 when the queue and the ID detector drop in the same cycle.

A ``TABLE_CMD`` is served only while ``CTRL.track_en`` is 0, and ends with ``apb_slverr`` otherwise or with a
reserved macro number. It waits (``apb_ready`` low) while the tracker clears its macros after reset and while
it finishes a measurement or a period sweep.

``FRAME_LEN``, ``PHASE_SCALE``, ``VOTE`` and ``STREAM_CFG.tdd`` are set while ``search_en`` and ``track_en`` are
0. A change at another time takes effect in the core one cycle after the handshake, and results in flight
across it are not defined. ``THRESHOLD`` and ``STREAM_CFG.shift`` may change at any time and apply from the next
cycle. All parts of one sample are scaled with the same shift value.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ingest write and correlator sweep on the window
     - Never in one cycle. Ingest writes instant ``i`` only while the correlator is idle, and the sweep of
       ``i`` starts in the next cycle, so it reads instant ``i``. No write happens during a sweep
   * - ID detector fetch against an ingest write or a sweep read
     - The ingest write goes first and the sweep read second. The fetch is granted only in a cycle with
       neither and returns the window as it is in that cycle. A job whose samples are overwritten before its
       fetch ends is dropped and counted in ``CNT_CAND_DROP``
   * - Two strobes while a window write waits
     - The older write is dropped and counted in ``CNT_OVERRUN``. The instant index counts both strobes
   * - ``frame_ref`` and a strobe in one cycle
     - The pulse is taken after that strobe, with phase 0
   * - ``frame_ref`` and a period sweep that waits or runs
     - The pulse starts no period and still moves the reference. A pulse that reaches the tracker in the last
       cycle of the sweep is absorbed as well, and the first that reaches it after that cycle starts the next
       period (section Frame reference)
   * - ``COEF_LOAD`` against coefficient reads of a sweep
     - The write takes the first cycle without a coefficient read. A sweep running during the load sees old or
       new contents for each 256-bit word (order free). Load with ``search_en`` at 0 for exact correlations
   * - ``COEF_DATA`` writes during ``COEF_LOAD``
     - Cannot happen, because the APB access stays open until the write is done
   * - ``TABLE_CMD`` against the tracker
     - With ``track_en`` at 1, ``apb_slverr``. Otherwise it waits for the post-reset clear, a measurement in
       progress or a period sweep to end. A ``TABLE_CMD`` and a period start that arrive together are served
       one after the other in either order (order free), each whole. The period counter and its sweep go on
       while ``track_en`` is 0
   * - Measurements while ``track_en`` is 0
     - They wait. Four candidates leave the queue's regions and wait on the way to the tracker: the job offered
       to the ID detector and three identified results, two of which are already counted in ``CNT_IDENT``.
       Further candidates back up in the regions, and those that pass their deadline are dropped and counted
   * - ``CNT_CLEAR`` and a counter increment in one cycle
     - The increment is counted or lost (order free). Every increment after the clear is counted
   * - A report when the report queue is full
     - Dropped and counted in ``CNT_RPT_DROP``. The report on ``rpt_data`` stays unchanged. If ``rpt_ready``
       takes the head in that cycle, the new report is kept as the last entry and nothing is counted
   * - A peak when the peak queue (8) is full
     - Dropped and counted in ``CNT_PEAK_DROP``
   * - Peaks of one PSS found in one sweep on several streams
     - They have the same nearest instant, so those of one class have equal deadlines. They are issued one lane
       group a cycle and enter the candidate queue in stream order, so within a region the lowest stream is
       served first
   * - A candidate at a full queue region
     - Dropped and counted in ``CNT_CAND_FULL``
   * - A new cell when all 256 rows are in use
     - The measurement is dropped and counted in ``CNT_CELL_FULL``
   * - Memory BIST and functional access
     - While ``bist_sel`` is 1 the macros belong to BIST. Functional reads return 0 and writes are lost, so a
       ``TABLE_CMD`` read returns 0 and a ``COEF_LOAD`` ends normally without writing. The forward path is not
       affected. BIST destroys the contents, so a core reset is required before functional use
   * - Scan and the macros
     - ``scan_mode`` holds each ``ce_in`` low, so shift and capture do not read or write a macro
   * - An APB access and a core reset
     - See section Resets


Resets
======

The resets are asynchronous at the pins. ``rst_n`` and ``presetn`` are synchronized with two flops into both
``clk`` and ``pclk`` and act synchronously. ``trst_n`` clears the TAP asynchronously. In scan mode the
synchronizers are bypassed and the tester drives the resets directly.

What each reset does alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Effect
   * - ``rst_n``
     - Every ``clk``-domain register returns to its reset value. That includes the configuration registers
       (``CTRL`` to ``STREAM_CFG``, ``TABLE_*``), the counters, the instant index, the window fill, ``ref_seen``,
       the period counter, the peak, candidate and report queues, the ID detector and the forward pipeline, so
       samples and reports in flight are lost. The window, FFT, coefficient and candidate macros keep their
       contents. After the reset the tracker writes 0 to all 256 rows of its nine macros in 256 cycles, with
       ``STATUS.ready`` at 0, so a ``TABLE_CMD`` read then returns 0, and search restarts once a ``frame_ref``
       has been latched and 258 instants written. On the APB side, an access to a ``clk``-domain register ends at
       once with ``apb_slverr`` while the core is in reset. An access in flight when it starts ends with
       ``apb_slverr``, unless the core had already answered it, in which case it completes with that answer.
       ``ID`` and ``COEF_DATA`` answer normally, with the staged word kept. A BIST run in progress is abandoned.
       A core reset does not start a BIST run, and it leaves the TAP as it is
   * - ``presetn``
     - The ``pclk``-side registers return to reset (``COEF_DATA`` to 0) and the register and coefficient
       handshakes are cleared at both ends. An access in flight is abandoned, and a write in it takes effect once
       or not at all. A ``COEF_LOAD`` or ``TABLE_CMD`` that the core has already taken is finished there, so it
       takes effect once. Until it has finished, a cut ``TABLE_CMD`` holds back the next access to any core
       register, and a cut ``COEF_LOAD`` the next ``COEF_LOAD``. Core registers, the sample and report traffic
       and the tracker are unchanged. The APB master is reset with the slave and starts a new access, setup phase
       first, after the reset
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and ``scan_mode`` and ``bist_sel`` go to 0, without
       ``tck``. ``bist_sel`` reaches the macros three ``clk`` edges later. A run in progress stops, and the core
       must be reset before functional use. No BIST run starts. ``rst_n`` and ``presetn`` leave ``scan_mode`` and
       ``bist_sel`` as they are, so ``trst_n`` must be asserted at power-up, before the first core reset

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - While the logic behind it is in reset
   * - ``smp_in_valid``, ``smp_in_data``, ``frame_ref``
     - ignored while the core is in reset
   * - ``fwd_valid``, ``rpt_valid``
     - 0 while the core is in reset, and ``rpt_ready`` is ignored
   * - APB
     - While the APB side is in reset the bus is ignored and ``apb_ready``, ``apb_slverr`` and ``apb_rdata``
       are 0. While only the core is in reset, core registers end in the first access cycle with
       ``apb_ready`` and ``apb_slverr`` at 1
   * - JTAG
     - While ``trst_n`` is low the TAP stays in Test-Logic-Reset and ``jtag_tdo_en`` is 0

The core reset ends at the second rising ``clk`` edge after ``rst_n`` rises, and the first strobe sampled after
that is instant 0. On the APB side the core reset ends at the second rising ``pclk`` edge after ``rst_n`` rises,
and the APB reset at the second after ``presetn`` rises. An access whose setup phase is sampled after that is
served, which the bench checks with an access in the first cycle after each reset ends. A pin that rises close
to an edge may take one edge more. A ``TABLE_CMD`` then waits until ``STATUS.ready`` is 1.

Minimum lengths
---------------

``rst_n`` and ``presetn`` each clear the two ends of both handshakes, one end in each clock domain. One end
needs these edges of its clock:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Edges
   * - The first edge may miss a pin that falls close to it
     - 1
   * - The two-flop synchronizer asserts the reset
     - 2
   * - One edge with the reset asserted clears the end, its toggles included
     - 1
   * - The end's synchronizers settle on the cleared toggles of the other end
     - 2

That is 6 edges of each clock. There is a second condition. An end leaves reset two edges after the pin
rises. If the ``clk`` end left reset while the ``pclk`` end still held a flipped toggle, it would see a request
that was never made, which would repeat the last write. The ``pclk`` end has cleared at most four ``pclk`` edges
(40 ns) after the pin falls, and the ``clk`` end must not leave reset before then, so the pin must stay
low for at least 40 ns, which is 54 ``clk`` periods. The other way round needs only four ``clk`` periods.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Minimum length
     - At nominal clocks
   * - ``rst_n``
     - 64 ``clk`` periods and 6 ``pclk`` periods, both clocks running
     - 60 ns
   * - ``presetn``
     - 64 ``clk`` periods and 6 ``pclk`` periods, both clocks running
     - 60 ns
   * - ``trst_n``
     - 10 ns, ``tck`` may be stopped
     - 10 ns

The 64 ``clk`` periods cover the 54 needed with a margin of ten. ``trst_n`` clears the TAP flops
asynchronously, so it needs no clock and only the flops' minimum clear pulse, which 10 ns exceeds by far. The
tracker's 256-cycle clear runs after the core reset ends and is not part of its length.


TAP and memory BIST
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001. ``jtag_tdo`` changes on the
rising edge of ``tck``, and ``jtag_tdo_en`` is 1 in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Instruction
     - Code
     - Data register
     - Effect
   * - IDCODE
     - 0x1
     - 32 bits
     - 0x05F7D001 (version 0, part 0x5F7D, manufacturer 0). Selected in Test-Logic-Reset
   * - BYPASS
     - 0xF
     - 1 bit
     - also every code not listed
   * - SCAN
     - 0x8
     - 1 bit
     - ``scan_mode`` is 1 while this is the current instruction. The data register captures 0
   * - MBIST
     - 0x9
     - 32 bits
     - BIST control and status

.. list-table:: MBIST data register
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Phase
     - Meaning
   * - ``[0]``
     - Capture
     - done, 1 once a run has ended. It is 0 from a core reset until a run ends, and a run abandoned by
       ``trst_n``, by ``bist_sel`` going to 0 or by a core reset leaves it 0
   * - ``[1]``
     - Capture
     - fail, any macro failed
   * - ``[22:2]``
     - Capture
     - fail of macro ``m`` at bit ``m + 2``: 0 to 7 window banks, 8 and 9 FFT pair, 10 coefficients,
       11 candidates, 12 cell table, 13 to 20 history banks 0 to 7
   * - ``[31:23]``
     - Capture
     - 0
   * - ``[0]``
     - Update
     - 1 starts a run. Write it with ``bist_sel`` already 1, and not while a run is going on
   * - ``[1]``
     - Update
     - ``bist_sel``. While 1 the macros belong to BIST. Cleared by ``trst_n`` and by Test-Logic-Reset

Done and fail cross into ``tck`` through synchronizers and are stable once a run has ended. Done is 0 while a
run is going on. A capture shows done only when two ``tck`` samples in a row hold it, and then with the fail
bits of the finished run, so done shows one ``tck`` cycle after it has passed its synchronizer. The procedure
is in the integration notes, section Memory BIST.


Scan
====

With the SCAN instruction current and ``scan_en`` at 1, each ``clk`` or ``pclk`` edge shifts chain ``c`` one
place from ``scan_in[c]`` towards ``scan_out[c]``. The 16 chains differ in length by at most one flop. In
functional use ``scan_en`` is 0 and ``scan_out`` carries no data.
