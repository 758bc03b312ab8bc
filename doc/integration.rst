=================
Integration notes
=================

Kazanlak-SFTD sits between the front end on the west and the sync controller on the east, with APB and JTAG
on the north edge and the scan ports on the south edge. These notes cover what the chip team has to get right
around it. Ports and registers are specified in the interface specification.

Outline and pins
================

The block is a rectangle of 242.892 x 163.350 um (39,676 um2), the long side west to east, with its origin at
the south-west corner. The LEF abstract (``build/sftd/handoff/sftd.lef``) gives every pin. West and east
pins are on M4, north and south pins on M5, each a minimum-width stub at the edge:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Neighbour
   * - West
     - ``smp_in_valid``, ``smp_in_data``, ``frame_ref``
     - the front end, abutting
   * - East
     - ``fwd_valid``, ``fwd_data``, ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - the sync controller, across a channel
   * - North
     - ``clk``, ``pclk``, ``tck``, ``rst_n``, ``presetn``, ``trst_n``, APB and JTAG
     - clock and reset sources, the APB bridge and the chip TAP
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - the tester's scan pins

The pins of each bus stand together: on the west edge ``smp_in_valid`` and ``smp_in_data`` from 37.5 to 46.8 um
and ``frame_ref`` at 100.5 um, on the east edge ``rpt_*`` from 24.8 to 31.0 um and ``fwd_*`` from 99.6 to
105.7 um, counted from the south edge. The LEF abstract has the exact positions.

Signals use M1 to M7 inside the block, and the abstract blocks M1 to M8 over the whole outline, so the top
level routes nothing across the block below M9.

Supplies and bumps
==================

VDD and VSS are pins on the block's M9 straps, 1.75 um wide and alternating every 2.778 um. The top level
lands bumps on a 50 um grid from the block's south-west corner, in columns at x = 25, 75, 125, 175 and 225 um
and rows at y = 25, 75 and 125 um, with VDD where column plus row is even (the four corners are VDD) and VSS
elsewhere, 8 VDD and 7 VSS sites. Each bump's 16 um pad must connect to all three straps of its net beneath
it. The static drop analysis assumed exactly these sites and fed each rail only at its own pads:

.. list-table:: Static drop at the workload's peak, typical corner (recorded sign-off run signoff-8, commit 416b9ac)
   :header-rows: 1

   * - Grade, peak power
     - Rail
     - Bump sites
     - Feed points
     - Worst drop
     - Where
   * - 1.35 GHz, 126.2 mW
     - VDD
     - 8
     - 240
     - 9.0 mV (1.28%, limit 2.4%)
     - window bank 1, (56.2, 150.4) um
   * - 1.35 GHz, 126.2 mW
     - VSS
     - 7
     - 210
     - 14.1 mV (2.02%, limit 2.4%)
     - window bank 0, (24.5, 150.0) um
   * - 1.5 GHz, 134.3 mW
     - VDD
     - 8
     - 240
     - 9.7 mV (1.39%, limit 2.4%)
     - window bank 1, (56.2, 150.4) um
   * - 1.5 GHz, 134.3 mW
     - VSS
     - 7
     - 210
     - 15.3 mV (2.19%, limit 2.4%)
     - window bank 0, (24.5, 150.0) um

The drop fell far less than the power did, because the worst points sit at the window banks, whose clocks
run in every cycle of the peak window and which carry the specification's memory power as before.

With the parity swapped on the same layout, VDD would be the worse rail at 13.2 mV (an estimate on the first
routed layout). Other bump sites need a new analysis. The block's drop and the chip's own drop add, so the chip
team shares the 3% at 1.25 times peak between the levels.

Clocks and resets
=================

``clk`` runs at 1.35 GHz or, in the fast grade, at 1.5 GHz. ``pclk`` runs at 100 MHz and ``tck`` at 25 MHz, and
all three are asynchronous to each other. Both grades are one layout, signed off at each clock, with the same
port budgets in ns. In scan shift and capture, ``clk`` and ``pclk`` must come from one tester source with the same 10 ns waveform.

Inside the block each SRAM's clock is gated by its own accesses, and the lane groups, the ID detector and
the vote by their activity, so the block's current follows its load (specification, section Power). The
ports and their timing do not depend on it. In scan shift ``scan_en`` opens every gate.

Hold ``rst_n`` and ``presetn`` low for at least 64 ``clk`` periods and 6 ``pclk`` periods with both clocks
running, which is 60 ns at nominal clocks. ``trst_n`` needs 10 ns and no ``tck``. The interface specification,
section Resets, derives these lengths and says what each reset alone does. Note that ``rst_n`` needs ``pclk``
as well, because it also clears the APB end of the register handshake.

Clock insertion delays
======================

The port budgets count from the mean clock arrival at the port registers after the tree, which the top level
must know to balance its own clocks against the block. From the recorded sign-off run (mode ``func``):

.. list-table:: Mean clock arrival at the port registers, mode func (recorded sign-off run signoff-8, commit 416b9ac; the same in both grades)
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Skew at SS (limit at 1.35 GHz, at 1.5 GHz)
   * - ``clk``
     - 231
     - 247 ps
     - 185 ps
     - 151 ps
     - 16.8 ps (37 ps, 33 ps)
   * - ``pclk``
     - 345
     - 117 ps
     - 89 ps
     - 73 ps
     - 2.2 ps (500 ps)
   * - ``tck``
     - 15
     - 97 ps
     - 70 ps
     - 54 ps
     - 0.5 ps (2 ns)

The clock ports are on the north edge. Every register on a west or east port path stands within 10 um of its
pin and sees the ``clk`` tree's mean arrival within 16.8 ps at SS, 9.1 ps at TT and 6.5 ps at FF.

West inputs
===========

The front end drives ``smp_in_valid`` for one ``clk`` cycle per sample instant, with the four streams on
``smp_in_data``. The input delay budget is 300 ps, and the inputs end at registers beside the west pins, so the
front end should abut the west edge. At 3.84 Msps strobes come every 351 or 352 cycles at 1.35 GHz and every
390 or 391 cycles at 1.5 GHz. They must never come closer than 200 cycles.

``frame_ref`` is a one-cycle pulse, synchronous to ``clk``, at the local 10 ms boundary. It may fall at any
cycle between strobes, and the block measures its phase to 1/16 sample. Pulses must come at most 45,055
instants apart (10 ms is 38,400). Pulses before the first strobe after a core reset are ignored.

East outputs
============

A sample appears on ``fwd_valid`` and ``fwd_data`` five cycles after its strobe, the same for every sample, so
the controller can stamp forwarded samples against the same reference. Reports leave on ``rpt_valid`` and
``rpt_data`` with ``rpt_ready``. The block keeps four reports waiting, and drops and counts any more while
``rpt_ready`` stays low. Every east port has a register beside its pin and a 370 ps budget outside.

APB
===

``ID`` (0x5F7D0100) and ``COEF_DATA`` answer without crossing clocks and work while the core is in reset. Other
registers cross into the core and back, which takes about three to five ``pclk`` cycles with ``apb_ready`` low.
Some accesses wait longer:

* ``COEF_LOAD`` waits for a gap in the correlator's coefficient reads, at most one sweep (192 ``clk`` cycles).
* ``TABLE_CMD`` waits for the tracker to be idle. The clear after a core reset takes 256 ``clk`` cycles and a
  period sweep 512, and a measurement that was under way when ``track_en`` went to 0 is finished first.

While the core is in reset, every core register answers at once with ``apb_slverr``.

Start-up
========

After power-up, or after memory BIST, load the coefficients as below. Then set ``STREAM_CFG``, ``THRESHOLD``
and ``VOTE`` if they differ from their reset values, wait for ``STATUS.ready``, and set ``CTRL.search_en`` and
``CTRL.track_en``. A core reset keeps the coefficient memory, so a reset alone needs no reload, but it clears
every other register.

Assert ``trst_n`` at power-up, or tie it to the chip's power-on reset, before the first core reset. The core and
APB resets leave the TAP's ``scan_mode`` and ``bist_sel`` as they are, and with ``trst_n`` held high and ``tck``
stopped the block can power up with ``scan_mode`` at 1, which holds every macro's chip enable low and bypasses
the reset synchronizers, or with ``bist_sel`` at 1, which hands the macros to BIST.

Loading coefficients
====================

Each coefficient word holds 32 coefficients of one PSS, as the specification, section Correlation, lays out.
Words 0 to 47 hold the six PSS, and 48 to 63 are spare. With ``CTRL.search_en`` at 0, for each word ``w``:

#. Write the eight parts of the word to ``COEF_DATA0`` to ``COEF_DATA7`` (0x080 to 0x09C), bits ``[31:0]``
   first.
#. Write ``w`` to ``COEF_LOAD`` (0x0A0). The access ends when the word is in the memory.

``COEF_DATA`` keeps its values, so words that share parts need only the changed parts written again. A load
while ``search_en`` is 1 is allowed, but a sweep that runs during it may mix old and new words.

Settings for test
=================

A testbench can run shorter frames and faster strobes than the real signal. The block needs only consistent
settings:

* ``PHASE_SCALE`` must be round(2^20 / g) for strobes ``g`` cycles apart, so that the phase of ``frame_ref``
  becomes 1/16 sample: 2983 at 1.35 GHz (351.5625 cycles), 2684 at 1.5 GHz (390.625 cycles), 5243 for 200
  cycles. The reset value, 2983, suits the 1.35 GHz grade, so the fast grade's software writes 2684.
* ``FRAME_LEN`` is normally the number of instants between ``frame_ref`` pulses, even and from 2400 to
  40,000. It sets the modulus of the reported offset, ``16 x FRAME_LEN``, and pulses at another spacing within
  the interface's bounds are measured by the same rule, each offset from the latest pulse. The cell positions
  within a frame (``d0`` of the specification, section Frame offset) do not scale with it.

With strobes 200 cycles apart and ``FRAME_LEN`` at 2400, a period lasts 480,000 cycles.

Faster strobes also slow the ID detector's fetches, which read the window only in the cycles that the sweeps
leave free. Jobs that start close to their deadline are then dropped at their fetches and counted in
``CNT_CAND_DROP`` (specification, section Candidates and deadlines). Under a sustained backlog of candidates
identification goes on at the real strobe rate, but with strobes 200 cycles apart a backlog of either class
can stop it until the backlog clears. ``frame_ref`` pulses must be at least 1,024 cycles apart to start a
period each.

A simulation of the RTL that starts every register at a random value (Verilator's ``+verilator+rand+reset+2``)
stops at time 0 on a protocol assertion of the correlator, whose guard is the synchronized reset and is itself
random in that cycle. The assertions are for simulation only, and the project's bench starts registers with
``--x-initial unique`` instead. Sign-off's gate-level runs from random starts have no such assertions.

Using the constraints and timing models at the top
===================================================

``make handoff`` writes one SDC for each mode of each grade (``build/sftd/handoff/sftd_func.sdc``,
``sftd_mbist.sdc``, ``sftd_shift.sdc`` and ``sftd_capture.sdc`` at 1.35 GHz, and ``sftd_func_1500.sdc`` and
``sftd_mbist_1500.sdc`` at 1.5 GHz, whose scan modes are the same). Each is
self-contained: clocks, port delays, drivers and loads, exceptions and case analysis are written out, and the
port delays refer to a fixed register at the clock tree's mean arrival. It reads on the final netlist with no
unmatched object. The written reasons for each exception are only in the project's own constraints.

The Liberty models ``sftd_MODE_slow.lib`` and ``sftd_MODE_fast.lib`` time the block at SS and FF in ``func``,
``mbist`` and ``shift`` at 1.35 GHz and in ``func_1500`` and ``mbist_1500`` at 1.5 GHz. Each was written in a
session that loaded only its corner, from the mode's delivered SDC without driving cells, so the fast model
keeps the fast clock-to-output for hold at the top, and each mode's pair was read back around a small top.
Input setup and hold are single values. A model holds the case analysis of its mode: ``scan_en`` low in
``func`` and ``mbist``, high in ``shift``, where the chains run from ``scan_in`` to ``scan_out`` on the shift
clock. A reset input has no hold arc where its mode's constraints free it of hold checks. Scan capture has no model
of its own, so time it flat with the block's netlist and SPEF.

The SPEF files (``sftd_slow.spef``, ``sftd_typical.spef``, ``sftd_fast.spef``) differ only in their date
lines, because the kit holds one RC model. They are extracted with the kit's rules and via resistances, as
sign-off extracts, and on the release layout they equal sign-off's own SPEF but for the date line. The
Liberty models are written from them.

JTAG
====

The block's TAP launches ``jtag_tdo`` and ``jtag_tdo_en`` on the rising edge of ``tck``, so each has half the
period outside the block. IEEE 1149.1 wants TDO to change on the falling edge at the chip pins, so the chip
TAP retimes them to the falling edge. The block's TAP is not a boundary-scan TAP. It is reached through the
chip TAP: the chip TAP passes ``tck``, ``jtag_tms``, ``jtag_tdi`` and ``trst_n`` to the block and takes
``jtag_tdo`` into its TDO multiplexer, gated by ``jtag_tdo_en``, while an instruction of its own selects the
block. The block's TAP resets asynchronously on ``trst_n``. ``jtag_tdo`` is unknown after a TAP reset until the
first Capture-DR, but ``jtag_tdo_en`` is 0 until then.

Memory BIST
===========

From Run-Test/Idle, the tester:

#. Loads the MBIST instruction (0x9).
#. Scans 0x00000002 into the data register (``bist_sel`` 1), which hands the macros to BIST.
#. Scans 0x00000003 (``bist_sel`` 1, start), which starts a run.
#. Waits at least 2,600 ``clk`` cycles (50 ``tck`` cycles in Run-Test/Idle), then scans 0x00000002 and reads the
   captured value. Scanning 0x00000002 keeps ``bist_sel`` without starting another run. It repeats this until
   bit 0 (done) is 1.
#. Reads bit 1 (any fail) and bits 22 to 2 (one a macro) of the last capture. A capture shows done only with
   the fail bits of the finished run, because done and fail change in one ``clk`` cycle, every bit reaches its
   synchronizer within one core period, and the TAP shows done only when two ``tck`` samples in a row hold it.
#. Scans 0x00000000, which returns the macros to the core, then resets the core and reloads the coefficients.

The whole sequence takes about 9,000 ``clk`` cycles. A stuck bit in any macro sets its fail bit and bit 1.

Scan
====

The 16 chains run from ``scan_in[c]`` to ``scan_out[c]`` on the south edge, stitched in placement order, with
lengths within one flop and a lockup latch wherever a chain steps between ``clk`` and ``pclk``. The tester
loads the SCAN instruction (0x8) and keeps the TAP in Run-Test/Idle, so ``scan_mode`` stays 1. This bypasses
the reset synchronizers, so ``rst_n`` and ``presetn`` act directly, and holds the macros disabled. ``scan_en``
is 1 for shift and 0 for capture, and the ports have half the 10 ns period on each side. The TAP, its data
registers and the first flop of every synchronizer are not on the chains. After scan, the tester leaves the
SCAN instruction and resets the core and the APB side before functional use. In functional use ``scan_en``
must be tied to 0.

Estimates from typical-only memory views
========================================

The kit gives the fakeram macros one typical view, which serves every corner with a 10% derate on the macros'
arcs and on their setup and hold checks. Every path into or out of a memory, the Liberty models' arcs through
them, the BIST timing, and the power and drop figures (which add the specification's memory power to the
view's clock-pin energy) are therefore estimates.

What is not signed off
======================

At release 1.5 the sign-off command passes every check that applies to a flat block, at both grades. Antenna rules do not
apply (the kit has none), nor do flat timing across levels, a frozen database or project-specific faults. The
figures that rest on the typical-only memory views above are estimates, and so is the drop, which depends on
the memory power. The kit has no LVS deck of its own for ASAP7, so LVS is the sign-off command's comparison of
the layout with the netlist.

Changes since release 1.2
=========================

Release 1.5 is laid out again from synthesis with the changes below, so its cells, placement and clock tree
differ from release 1.2's. The outline, the macro placement and the power grid come from the same scripts and
are unchanged, and every pin stays on its edge. The pin placer sets the positions along each edge from the
placement, and each bus now keeps its pins together, so the positions moved (section Outline and pins). The
top level must take the pins from release 1.5's LEF abstract.

* The period count for wide and close ``frame_ref`` pulses. A pulse that comes while an earlier one waits
  for its period sweep, or while that sweep runs, starts no period of its own. A pulse up to 515 cycles wide,
  such as a frame timer on a slower clock gives, therefore starts one period, where release 1.2 started two
  for any pulse of two or more cycles. It is referenced to its last cycle, and a pulse that is absorbed still
  moves the reference. Pulses 796 or more cycles apart always start a period each, so one-cycle pulses at
  least 1,024 cycles apart, as the interface specification asks, behave as before. The interface
  specification, section Frame reference, gives the rule and the window in between.
* The MBIST data register shows done only with the fail bits of the finished run (section Memory BIST
  above). Done is seen one ``tck`` cycle later than in release 1.2, which the procedure's polling absorbs.
* With fewer than 32 lanes the streams are visited in turn, 1,024 instants at a time, and with 24 lanes every
  stream is searched in three visits of four (specification, section Correlation). At 32 lanes the
  synthesized logic is unchanged.
* Every register on a west or east port path stands beside its pin (specification, section Pins).
* The memories' setup and hold checks carry the 10% derate of their arcs.

Release 1.3 made the first change as an ECO on release 1.2's routed database. That layout, its patch, change
and layout scripts (``eco/``) and its configurations ``signoff/sftd_eco.toml`` and ``signoff/sftd_1500_eco.toml``
belong to commit 34b4578 and are not handed off.
