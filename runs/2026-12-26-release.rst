===========================================================
late-fetch fix, signoff-3 and release-2: release 1.0
===========================================================

Cause and fix
-------------

While the bench was extended for the surviving mutants, reading the ID detector against the specification
(section Candidates and deadlines) showed that it checked each symbol fetch against the queue's deadline plus
the symbol's offset. An NR job fetches its SSS first and its first PBCH symbol, whose offset is 0, only after
the FFT and the SSS search, about 8,600 cycles after the job started (13,800 with strobes 200 cycles apart).
A job that the queue started in those last cycles before its deadline was therefore dropped with its samples
still in the window. The drop came after ``dmrs_start``, so the DMRS search stayed in its ready state, ignored
the next NR job's start and searched it with the old cell's Gold sequences. The bench case that shows it
(``nr_ssb``, 67ce722) fails on the RTL before the fix::

    BENCH FAIL nr_ssb: report 08bc41066480902a matches no expected entry
    BENCH FAIL nr_ssb: expected report 082c88028120902c (mask 00ffffffffffffff) never came
    BENCH FAIL nr_ssb: expected report 09bc42028280902a (mask 00ffffffffffffff) never came
    nr_ssb: counters: cand_drop 1 ... ident 9

5675fa9 makes a fetch late only once its first sample has been overwritten (1024 instants after it was
written, 32 instants after the queue's deadline for NR and TDD) and lets a start restart the DMRS search from any
state. All twelve bench runs pass on it. It is finding V-1 of the design review. The outline stayed as fixed at
the freeze, and every stage was built again from synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (48b4301)
     - signoff-3 (67ce722)
   * - Synthesized cells
     - 75,579
     - 75,101
   * - Setup slack, worst mode and corner
     - +14.7 ps
     - +11.7 ps (func and mbist at SS)
   * - Hold slack, worst mode and corner
     - +9.3 ps
     - +9.0 ps (FF)
   * - Static drop, VDD / VSS
     - 1.21% / 1.91%
     - 1.27% / 1.94%
   * - Power at the peak window
     - 169.1 mW
     - 170.1 mW
   * - ``clk`` port registers at SS: mean arrival, skew (limit 37 ps)
     - 253 ps, 14.8 ps
     - 247 ps, 9.9 ps
   * - Wire length, vias
     - 625,622 um, 844,337
     - 639,839 um, 849,441
   * - Utilization after routing, SLVT share
     - 64.9%, 7.9%
     - 65.0%, 8.6%
   * - Coverage, lines and branches
     - 98.2%, 97.2%
     - 98.2%, 97.2%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20

The flow's own reading after routing (sign-off timer on extracted wires, the route stage's report in the
working build) was setup +11.7 ps and hold +9.0 ps, with no overflow and no router violation.

signoff-3
---------

signoff-3 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of 67ce722, whose build was made from
an empty ``build/`` and not edited. (The first attempt in that checkout asked for ``--release --record``
together, which the sign-off command refuses before it runs a check. The layout stages, hand-off views and
simulations it had built were found up to date by the recorded run.) a1ca228 commits its figures::

    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD : 1.2706 % (at most 2.4), 8.89 mV at u_window.g_bank[1].u_sram.g_128x64.u_macro (56.24, 150.384)
          drop/VSS : 1.9357 % (at most 2.4), 13.5 mV at u_window.g_bank[0].u_sram.g_128x64.u_macro (24.52, 150)
    PASS  mutants      2 of 2 items passed
          all : 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
          control : 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sftd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    target checks passed

release-2
---------

release-2 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of a1ca228 with an empty ``build/``: every
stage from synthesis to GDS, the hand-off views, the netlist simulations and their self-tests, the equivalence
checks, then the whole ``signoff run`` with the release bars, alone at eight jobs. It took 57 minutes. Every one
of the 143 figures equals signoff-3's, the simulation time of the bench aside::

    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS sftd: 30 passed; not applicable: frozen, antenna, levels, faults
    SLVT cells        7222 of 84080 logic cells, 8.6% (at most 35%)
    utilization       65.0% of 37940 um2 (from 62.5% to 70.0%)
    scan chains       16 (wanted 16), 974 to 975 flops (spread 1, at most 1)
    lockup latches    14 at 14 steps between clk and pclk
    target checks passed

``runs/grid.png`` and ``runs/route.png`` are the release build's pictures (``flow/picture.tcl``).

The simulations of the release build, each against the layout's own netlist::

    RESET PASS no control output unknown after reset
    SCAN PASS 16 chains, 1950 shift edges            (no delays, and at SS and FF delays from SDF)
    MBIST PASS all 21 macros, 2576 clk cycles from start to done   (no delays, and at SS and FF)
    sdf annotated 84070 of 84070 (cells), 596751 of 596751 (TIMINGCHECK), 257423 of 257423 (INTERCONNECT/PORT)

The hand-off views were built and read back::

    check_abstract: 353 port bits as pins on their edges, supplies on M9, blockages on M1 M2 M3 M4 M5 M6 M7 M8
    check_liberty: 353 port bits in 2 timing models, with paths through each
    check_netlist: 375987 cells of 251 masters as placed, 291886 of them taps and fill
    check_sdc: 33177 slack lines compared, 0 differ

Antenna is not applicable because the kit has no antenna rules, levels because the block is flat, and frozen
and faults because there is no ECO and no project fault list. The memory timing, the power and the drop rest on
the kit's typical-only memory views and are estimates. release-1 (4a2f71d) ran in a reused checkout and came
before the late-fetch fix, so release-2 replaces it.

release-3
---------

Two changes followed release-2. The layout scripts had used some of the layout tool's own commands and
options directly; they now reach them through the procs of ``tools/layout.tcl``. A rebuild of the flow after
that change gave a final DEF byte-identical to release-2's. The hand-off SPEF had come from the layout tool's
extraction and now comes from OpenROAD's, as sign-off extracts (``runs/2026-12-26-handoff-spef.rst``), which
changes the Liberty models and nothing else.

release-3 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of bae4945 with an empty ``build/``,
alone at eight jobs. It took 66 minutes. Every one of the 143 figures of the sign-off report equals
release-2's, the simulation time of the bench aside, and so do the pictures::

    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS sftd: 30 passed; not applicable: frozen, antenna, levels, faults
    target checks passed

The hand-off SPEF of the release build, compared with the sign-off run's own ``parasitics/SS.spef``, differs
only in its date line. The read-back checks of the views and the netlist simulations gave the same lines as
release-2's above. release-3 is release 1.0.
