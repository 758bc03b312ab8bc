Runs tests-2 and layout-2: the search with three lane groups, and the port registers beside their pins
======================================================================================================

Two findings against release 1.4 (design review, DR-28 and DR-29) changed the correlator and the flow. The tests
ran in the working tree at 380c858, the layouts in a working build from release 1.4's synthesized netlist,
which the correlator change leaves byte for byte the same at 32 lanes. The layout of 416b9ac is the one that
signoff-8 repeats from a fresh clone (the same DEF, sha256 ``2365f522...``).

Three lane groups (DR-28)
-------------------------

The lanes bench now runs at 24 lanes as well, and ``tests/gen_lanes.py`` writes a second case,
``lanes_stream3``, with a lone LTE FDD cell on stream 3 (PCI 393) over 3,600 instants. The first case is
unchanged apart from the count column for 24 lanes. On the correlator of release 1.4, which serves stream ``g``
with group ``g`` in every sweep when there are three groups:

.. code-block:: text

   lanes_tb, 24 lanes, case lanes:
     FAIL missing: stream 3 LTE PCI 70 never reported, though 4 of its PSS fall inside a visit of its stream at 1151637.8 ns
     FAIL lanes_tb at 24 lanes: 1 checks failed
   lanes_tb, 24 lanes, case lanes_stream3:
     FAIL missing: stream 3 LTE PCI 393 never reported, though 3 of its PSS fall inside a visit of its stream at 618333.8 ns
     FAIL lanes_tb at 24 lanes: 1 checks failed

With three groups cycling through four visits (``STRIDE`` 4, so the slot keeps both visit bits of
``sweep_index``, and the peak detector keeps one ring for each of the four slots):

.. code-block:: text

   lanes_tb, 24 lanes: 17 reports, largest offset error 1/16 sample (limit 4)
   PASS lanes_tb at 24 lanes
   lanes_tb, 24 lanes: 3 reports, largest offset error 0/16 sample (limit 4)
   PASS lanes_tb at 24 lanes

8, 16 and 32 lanes pass both cases, and ``make test-lanes-self-test`` still fails its broken copy at 8 lanes.
Synthesis at 32 lanes gave the same netlist before and after the change (sha256 ``44fe80ef...``), and the
equivalence check proved the new RTL against it. Verilator's warnings at 8, 16, 24 and 32 lanes are the same as
before. A single ring would serve as well, since the first two sweeps of a visit issue no peak, and would save
2,160 flops at 24 lanes, but it renames the 32-lane ring registers, so the four rings were kept.

Port registers (DR-29)
----------------------

The new routed check (``flow/port_clocks.tcl`` in each routed timing run, ``flow/check_port_clocks.py`` in
``make check-routed``) was first run on release 1.4's routed database (signoff-7's DEF), where it fails:

.. code-block:: text

   func_1500   slow  clk    231 registers, mean  285.7 ps, worst  +36.1 ps (at most 33.3) at u_ingest.in_ref_q$_SDFF_PP0_, farthest 245.1 um from its pin
   FAIL func_1500 slow clk: u_ingest.in_ref_q$_SDFF_PP0_ clocked +36.1 ps from the mean 285.7 ps (at most 33.3)
   FAIL func_1500 slow: u_ingest.in_ref_q$_SDFF_PP0_ lies 152.8 um from its pin (at most 20.0)
   FAIL func_1500 slow: u_fwd_out.out_data[63]$_SDFFE_PP0P_ lies 204.9 um from its pin (at most 20.0)

530 lines failed in all, in every mode and corner, 528 of them for distance: the 64 ``fwd_data`` registers
stood at the west edge, 200 to 245 um from their pins, ``fwd_valid``'s 73 um and ``frame_ref``'s 153 um from
theirs. The west data registers and the report registers already lay within 19 um. The flow's timer reads the
skew 0.9 ps higher than sign-off's 35.2 ps.

The flow now places the pins after the first global placement, moves every register on a path from a west or
east port to the core edge at its pin, and holds it there through timing-driven placement. Three placements were
judged before the clock tree:

=======================================================  ================  =====================================
Placement                                                Placed setup      Cause
=======================================================  ================  =====================================
Registers moved to the nearest row by height alone       -82.0 ps          a macro splits the rows, so some east
                                                                           registers went to a segment near the
                                                                           west edge; ``rpt_ready`` to
                                                                           ``rpt_data`` crossed the die
The same, with each bus's pins kept together             -112.4 ps         the same fault
The row segment nearest to the pin, pins kept together   +16.2 ps          (release 1.4: +0.4 ps)
=======================================================  ================  =====================================

On the third the flow's stages read (setup at SS and hold at FF, 1.5 GHz constraints):

==========================================  =============  ============  ================================
Stage                                       Setup          Hold          Port registers at SS
==========================================  =============  ============  ================================
Clock tree (estimated wires)                +0.3 ps        +10.0 ps      +17.4 ps from the mean, 9.7 um
Global routes, after repair                 +18.4 ps       +6.9 ps
Routed, after the ECO (88 threshold swaps)  +3.5 ps        +4.6 ps       +16.4 ps from the mean, 9.7 um
==========================================  =============  ============  ================================

Routing left no overflow and no violation. ``make check-routed`` passed, the port register check at worst
16.4 ps from the mean at SS and 6.7 ps at FF, every register within 9.7 um of its pin. A quick sign-off of the
1.5 GHz grade on this build (``signoff run signoff/sftd_1500.toml --only slack,clocks,electrical``) passed all
three: setup +21.6 ps, hold +4.6 ps, port skew at SS 16.8 ps (at most 33.3), with ``frame_ref``'s register still
the worst, now beside its pin.

The pins of each bus now stand together: ``smp_in_*`` at 37.5 to 46.8 um on the west edge, ``frame_ref`` at 100.5
um, ``fwd_*`` at 99.6 to 105.7 um and ``rpt_*`` at 24.8 to 31.0 um on the east edge. Hold at FF fell from
+8.3 ps to +4.6 ps, and setup at 1.5 GHz on the sign-off timer from +14.2 ps to +21.6 ps.
