Run eco-1: the frame reference ECO on release 1.2's routed database
===================================================================

A frame reference pulse that met the tracker's sweep launch started a second period (design review, DR-18).
The fix clears ``sweep_pending`` when the sweep ends, and it was made as an ECO on release 1.2's routed database.
eco-1 is the working build at b649eb0: ``make flow`` rebuilt release 1.2's database with the flow's scripts
unchanged, and ``make eco-layout`` then made the change on it. The figures below come from that build and from
``make test-frame-ref-frozen``, ``make test-frame-ref`` and ``make eco-views`` on it. The sign-off runs of the ECO
configurations are recorded in ``runs/2026-12-27-signoff-6.rst``.

The test first
--------------

The bench ``tests/bench/frame_ref_tb.sv`` comes with the patch (``eco/frame_ref.patch``). On release 1.2's RTL
(``make test-frame-ref-frozen``) the patterns single and after pass, and wide2, wide3, close, sweep100 and
sweep400 fail at both grades, each with the same three lines. At 1.35 GHz:

.. code-block:: text

   grade 1350 BENCH FAIL wide2: report period 2, expected 1 at 157119.9 ns
   grade 1350 BENCH FAIL wide2: history slot 1 of row 0 is empty, expected the measurement there at 157369.1 ns
   grade 1350 BENCH FAIL wide2: measurement found in history slot 2 of row 0, expected slot 1 at 157569.1 ns
   grade 1350 BENCH FAIL wide2: 3 checks failed

The two-cycle pulse starts two periods, so the only measurement lands in slot 2 and is reported in period 2. On
the patched RTL (``make test-frame-ref``) all seven patterns pass at both grades, 14 runs in about a minute.

The base
--------

The rebuilt final DEF equals release 1.2's byte for byte, and ``make eco-base`` holds it to that hash. The ECO
writes its own database in ``build/eco/final``, apart from the base's ``build/sftd/final``, since the frozen check
takes the base as its start.

=============================================  ====================================================================
DEF                                            sha256
=============================================  ====================================================================
release 1.2 (release-6), rebuilt (eco-1)       ``617c3530f897a42be6afa38a38a0fdeb48e7443af692217cf2da8bbabd7faf72``
after the ECO (eco-1)                          ``521010c63b828317ff9c37094ba7324bb1a8dca1aa50e1fbf70323002c77d8c0``
=============================================  ====================================================================

The change
----------

The proof of the released netlist against the patched RTL's synthesis, register by register (``tools/equiv.py
--failing-points``, 5 s), differs at one point of 33,642:

.. code-block:: text

   # build/sftd/final/sftd.v against build/eco/synth/sftd.v: 1 of 33642 points differ
   u_tracker.sweep_pending data u_tracker.sweep_pending$_SDFFE_PP0P_:data

We tried a metal-only change first. Two cells feed ``sweep_pending`` alone, an AO221 and the inverter behind it.
``eco/change.py`` evaluated every net whose function depends only on the registers and the reset that the new
next state reads (268 nets, and the two tie levels), and found no rewire of one or two pins of those cells that
computes the new next state. The sweep's end exists only inverted, as an OR4 output that also feeds the state
machine, and release 1.2 has no spare cell. The change therefore adds two cells, which read existing nets found
by their function, and feeds the flip-flop from the second:

.. code-block:: text

   cell eco_set_gate NOR2x1_ASAP7_75t_R A=_015550_ B=net5678 Y=eco_pending_set
   cell eco_next_gate OA21x2_ASAP7_75t_R A1=_060261_ A2=eco_pending_set B=_040813_ Y=eco_pending_next
   connect u_tracker.sweep_pending$_SDFFE_PP0P_ D eco_pending_next

``_060261_`` is the released next state, ``_015550_`` the flip-flop's QN, ``net5678`` the core reset nearest the
flip-flop and ``_040813_`` the inverted sweep end. ``eco/layout.tcl`` placed the cells in runs of fill cells next
to the flip-flop (at 183.0, 104.5 um and 183.5, 104.2 um, in place of 3 and 4 fill cells), routed the six touched
nets again, incrementally, and filled the rest of the runs. No other cell moved, and the clock tree and the 16
scan chains are untouched.

=======================================  ==================  ==================
Figure (flow's own reading)              release 1.2         eco-1
=======================================  ==================  ==================
Router violations, overflow              0, 0                0, 0
Setup at SS, func_1500 / mbist_1500      +12.6 / +13.5 ps    +12.6 / +13.5 ps
Hold at FF, every mode                   +9.4 ps             +9.4 ps
Design area, utilization                 25,093 um2, 66%     25,093 um2, 66%
Setup through the new cells, func_1500   (none)              +245.5 ps
Hold through the new cells               (none)              +54.7 ps
=======================================  ==================  ==================

The last two rows are the layout tool's reading after extraction (``build/eco/final/eco_change_*.rpt``), the
others the sign-off timer's (``build/eco/runs.csv`` and ``build/sftd/runs.csv``).

Checks on eco-1
---------------

- The frozen check of ``signoff/sftd_eco.toml`` (``signoff run --only frozen``): ports, pins, pin order, outline,
  placement and clock tree kept, with ``cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0
  nets_rerouted=6``.
- ``signoff run signoff/sftd_eco.toml --only lock,design,bench,coverage,mutants,equiv,rtl,frozen,structure``
  passed all nine checks. Coverage is 98.2% of lines and 97.3% of branches by the locked bench alone. Mutants are
  27 of 30 and 18 of 20, with the same five survivors as release 1.2 (2, 20, 29, 90, 98). The mutants took
  22 minutes at four cores, because every drawn mutant now also runs the seven patterns of the extra bench.
- ``make eco-views`` on the ECO's database: the routed check (no overflow, no router violation, no negative slack
  in any mode), the SRAM clock check, the scan, reset and BIST simulations with and without the layout's delays,
  and the equivalence of the ECO's netlist to the patched RTL passed.
- The frame reference bench on release 1.2's routed netlist with the layout's delays (``make
  test-frame-ref-netlist-frozen`` in a separate build folder, 16 runs of 13 to 19 minutes each, four at a time):
  single and after passed at both grades, and wide2, wide3, close, sweep100 and sweep400 failed at both grades with
  the same period and history lines as on the RTL, with every timing check held (slow corner, and wide2 also at
  the fast corner). It was run once for this record, and is not part of ``make signoff``.

Span
----

A pulse is absorbed when it reaches the tracker by the last cycle of the sweep that an earlier pulse started.
``eco/span.py`` holds the longest span from the first pin cycle of a pulse to that last cycle, 799 cycles (4 to
``ref_pulse``, 283 behind a 256-row lookup that misses, allocates and votes, and 512 for the sweep), and checks
it against the closest pulses of every released case. ``eco/span.py --measure`` binds a probe into the patched
tracker: the locked bench at both grades and the reset_row0 bench gave 518 cycles in every case, and a directed
bench that starts a lookup 0 to 4 cycles after the pin gave 795 to 799. The closest released pulses are
``apb_coef``'s, 801 cycles apart, and since a second pulse is absorbed only up to 795 cycles after the first, its
outcome is kept with 6 cycles to spare.

Recorded elsewhere
------------------

- The CI time of the new test command is recorded in run ci-1 (``runs/2026-12-27-ci.rst``).
