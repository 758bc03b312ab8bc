Runs tests-1 and layout-1: the release 1.3 follow-up, its tests and the layout from synthesis
=============================================================================================

Four findings against release 1.3 (design review, DR-24 to DR-27) changed the RTL, the constraints and a written
reason. Each fix has a test that failed before it. The frame reference fix of release 1.3 moved from its patch
into the RTL, and the block was laid out again from synthesis. The tests ran in the working tree at 0dd60e5 and
46f1daa, the layouts in a working build with the RTL and constraints of 46f1daa and the flow settings of
b24afff.

BIST status crossing (DR-24)
----------------------------

``tests/bench/bist_status_tb.sv`` drives ``sftd_tap``'s status inputs as the BIST controller does, with a delay
of its own on each bit from the ``clk`` edge (skews of 0, 0.74, 2.5, 5 and 10 ns either way), and captures the
MBIST data register through the pins in a 37-cycle scan loop, with the event swept over every cycle of the loop
in 0.25 ns steps. On the TAP of release 1.3:

.. code-block:: text

   FAIL end of run, fail 0.740 ns after done, F 0x001000, clk edge 0 cycles and 39.625 ns into the scan:
        capture at 199606820.000 ns read 0x00000001, expected 0x00004003 with done
   end of run: 639360 transitions and 570 violations (26 with fail 0.740 ns after done, ... 311 with fail 10.000 ns after done)
   start of run: 319680 transitions and 308 violations
   core reset: 319680 transitions and 354 violations
   FAIL bist_status: 1232 violations in 1207908 captures, 428556 with done

The first line is the reported case: macro 12 fails, and a capture reads done with no fail bit. The start and
reset lines are the same fault the other way round, done still 1 with the fail bits already cleared. With done
shown only when two samples hold it, and the fail bits as the OR of the two:

.. code-block:: text

   end of run: 639360 transitions and 0 violations
   start of run: 319680 transitions and 0 violations
   core reset: 319680 transitions and 0 violations
   PASS bist_status: 1207908 captures, 411276 with done

The bench builds in about 13 s and runs in 39 s. ``make test-bist-status-self-test`` runs it on a copy that
captures the synchronizer directly and must see the end-of-run failure.

Lane groups (DR-25)
-------------------

``tests/gen_lanes.py`` writes one case with strobes 200 cycles apart and ``FRAME_LEN`` 2400 over 7,200 instants:
LTE FDD cells on streams 0 (PCI 126) and 1 (PCI 287), an NR cell with SSB 0 and 1 on stream 2 (PCI 634) and an
LTE TDD cell on stream 3 (PCI 70), whose PSS start 1, 0, 2, 0 and 3 positions past a multiple of 4. It writes each
cell's true frame start and how many of its PSS fall inside a visit of its stream. ``lanes_tb`` checks every
report against that within 4/16 sample. Before the change:

=======  =======  ======================  ==========================================================
Lanes    Result   Largest offset error    Failed checks
=======  =======  ======================  ==========================================================
8        FAIL     23/16 sample            15, among them NR SSB 1 never reported
16       FAIL     7/16 sample             11
32       PASS     1/16 sample             none, 23 reports
=======  =======  ======================  ==========================================================

.. code-block:: text

   FAIL offset: report 0148f8014540881c: stream 1 LTE PCI 287 at offset 5204, 23/16 sample from its frame start 5181
   FAIL missing: stream 2 NR PCI 634 SSB 1 never reported, though 1 of its PSS fall inside a visit of its stream

After it, 8, 16 and 32 lanes pass with 7, 13 and 23 reports, one for each PSS inside a visit, and a largest error
of 1/16 sample at each. The three builds and runs take about a minute. At 32 lanes the synthesized netlist with
the change is byte for byte the one without it (sha256 ``21be5b0d...``), and ``make equiv`` proved it against the
changed RTL in 25 s.

Macro check derate (DR-26)
--------------------------

On release 1.2's routed layout, at 1.5 GHz, the derate of the macros' checks gave:

=============================================  ============================  ================================
Derate on the macros' checks                   Setup, worst path (SS)        Hold at a macro input (FF)
=============================================  ============================  ================================
none (release 1.3)                             +12.6 ps, 50.0 ps setup time   +16.8 ps, 50.0 ps hold time
-early 0.90 -late 1.10                         +7.6 ps, 55.0 ps               +21.8 ps, 45.0 ps
-early 1.10 -late 1.10 (this release)          +7.6 ps, 55.0 ps               +11.8 ps, 55.0 ps
=============================================  ============================  ================================

The timer scales a setup check by the late factor and a hold check by the early one, so both factors are 1.10.

The layout from synthesis
-------------------------

=======================  ===============================  ===========================  ========================
Run                      Flow's reading after its ECO     Sign-off timer, func_1500    Hold (FF)
=======================  ===============================  ===========================  ========================
layout-1a (as before)    +4.6 ps                          -5.7 ps, 27 endpoints        +8.9 ps
layout-1b                +3.3 ps                          -3.7 ps, 4 endpoints         +8.3 ps
layout-1c                +9.2 ps                          +9.2 ps                      +8.3 ps
=======================  ===============================  ===========================  ========================

In layout-1a every failing endpoint was a report queue output register fed from ``rpt_ready``. The flow's
timer holds both corners, and the register that the port budgets take as the mean clock arrival was a
``u_iddet`` register at 281.2 ps for it, where sign-off, with the slow corner alone, takes
``u_tracker.u_vote.distance[0][0]`` at 291.6 ps. Hold repair had also put a 48 ps delay cell on the path, whose
hold slack at FF then was 58.6 ps. On global routes, before repair, 288 endpoints missed (worst -51.8 ps at a
history bank's write data, with the new check derate), against 2 for release 1.2's layout, and hold repair added
1,873 delay cells there (1,122 for release 1.2's).

layout-1b keeps 12 ps in hand in setup repair on global routes and in the hold repair after it
(``ROUTE_SETUP_MARGIN``). The same path still missed by 3.7 ps behind two delay cells (32.3 and 39.5 ps), which
the routed ECO could not swap. layout-1c also reads the slow corner alone in the routed ECO, aims for 12 ps, and
lets hold cells change flavour: 15 swaps, 9 of them delay cells, and the flow's reading equals sign-off's. A
sign-off run of the slack and electrical checks on layout-1c at 1.5 GHz gave setup +14.2 ps and hold +8.3 ps,
90 of 90 items, and 25 of 25 electrical items. The layout has 4,628 delay cells and no overflow or router
violation. Its DEF (sha256 ``8d6525fc...``) is the layout that run signoff-7 records.

trst_n (DR-27)
--------------

``make test-tap-release`` proves, with SymbiYosys (``abc pdr``) in 0.6 s, that after the first ``tck`` edge
that follows the release of ``trst_n`` the state is Test-Logic-Reset or Run-Test/Idle, the instruction is IDCODE
and ``scan_mode``, ``bist_sel``, ``bist_start`` and ``tdo_en`` are 0, from any inputs. On a copy that loads the
instruction in Test-Logic-Reset the proof fails at step 2 (``make test-tap-release-self-test``).

Not checked
-----------

The bench of DR-24 plays the status inputs of ``sftd_tap`` alone; the BIST controller's own timing and the
netlist with the layout's delays are covered by the timed BIST simulation of the sign-off runs. 24 lanes were not
run: with three groups nothing changes, and stream 3 is never searched.
