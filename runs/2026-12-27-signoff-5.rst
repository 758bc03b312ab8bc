Run signoff-5: the gated layout recorded at both grades
=======================================================

A fresh clone of 39a8c13 with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record``. It built every
stage from synthesis to GDS, the hand-off views of both grades, the netlist simulations with their
self-tests and the equivalence checks, then ran ``signoff run signoff/sftd.toml -j 8 --record`` and
``signoff run signoff/sftd_1500.toml -j 8 --record`` one after the other, and ``make check-targets`` after
each. Both gave **SIGNOFF PASS**. Their figures are in ``runs/signoff.csv``.

The build is run power-1's byte for byte: the same synthesized netlist and the same final DEF as the
``make flow`` of that run. The flow's own reading after routing: +12.6 ps setup in ``func_1500`` at SS, +9.4 ps
hold at FF, no overflow and no router violation, no threshold swap in the ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sftd`` (1.35 GHz)
     - ``sftd_1500`` (1.5 GHz)
   * - Verdict
     - SIGNOFF PASS, 29 checks, 56 minutes
     - SIGNOFF PASS, 29 checks, 56 minutes
   * - Peak power in the locked window (goal)
     - 127.17 mW (at most 144.2)
     - 135.49 mW (at most 156.5)
   * - Setup WNS, SS with OCV (``func`` and ``mbist``)
     - +86.6 ps
     - +12.6 ps
   * - Hold WNS, FF
     - +9.4 ps
     - +9.4 ps
   * - Static drop at peak, VDD and VSS
     - 1.25% and 1.93% at 127.2 mW
     - 1.35% and 2.09% at 135.5 mW
   * - Search load, forward latency
     - 54.62%, 5 cycles
     - 49.16%, 5 cycles
   * - BIST cycles in the bench
     - 4,918
     - 5,466
   * - Coverage, lines and branches
     - 98.2%, 97.2%
     - 98.2%, 97.2%
   * - Mutants, all and control
     - 90% (27 of 30), 90% (18 of 20)
     - 90% (27 of 30), 90% (18 of 20)
   * - Synthesized cells, die area, utilization
     - 76,763, 39,676 um2, 66.1%
     - the same build
   * - SLVT share, scan chains (make check-targets)
     - 14.8%; 16 chains of 982 to 983 flops, 12 lockup latches
     - the same layout

Against release 1.1 (release-5), setup at 1.5 GHz gained 3.6 ps and at 1.35 GHz 3.6 ps; the worst setup path
at 1.35 GHz now runs from the ID detector's fetch into the FFT memory's write data
(``u_iddet.u_fetch.load_en`` to ``u_iddet.u_fft.u_mem0``, +86.6 ps). Synthesis gave 76,763 cells against
78,281, and repair then used more SLVT cells (14.8% against 11.7%), well inside 35%.

The SRAM clock pins (``make check-routed``, ``flow/check_macro_clocks.py``):

::

  SRAM clock pins, slew limit 227 ps
  func_1500    slow  worst slew   64.5 ps (u_window.g_bank[7]...), macro minus register arrival   -5.1 to  +33.8 ps
  func_1500    fast  worst slew   32.2 ps (u_window.g_bank[7]...), macro minus register arrival   -3.3 to  +18.2 ps
  mbist_1500   slow  worst slew   64.5 ps (u_window.g_bank[7]...), macro minus register arrival   -1.3 to  +26.7 ps
  mbist_1500   fast  worst slew   32.2 ps (u_window.g_bank[7]...), macro minus register arrival   -1.1 to  +15.6 ps
  shift        slow  worst slew   64.5 ps (u_window.g_bank[7]...), no clock arrival at any macro in the timer's reading of this mode
  capture      slow  worst slew   64.5 ps (u_window.g_bank[7]...), macro minus register arrival   -5.1 to  +33.8 ps
  macro clocks: passed

The flow times the 1.5 GHz modes, and the SRAM clocks' arrivals and slews do not depend on the period, so
they hold for ``func`` and ``mbist`` at 1.35 GHz too. In ``shift`` the timer passes no edge through a gate
whose test enable is held at 1; the sign-off command times those pins itself, and its slew and clock checks
pass in every mode.

The timed BIST simulations pass at both periods through the gates: 21 macros, 2,576 cycles to done, no
timing check violated after the resets, at SS and FF delays.

Not run: the release run of release 1.2. The average power was not measured on this build, since its
layout is power-1's byte for byte; run power-1 gives it.
