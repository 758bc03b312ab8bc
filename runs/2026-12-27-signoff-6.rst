Run signoff-6: the frame reference ECO recorded at both grades
==============================================================

A fresh clone of 4cced28 with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` in 123 minutes. It
rebuilt release 1.2's database with the flow, checked its hash, made the ECO (patched copy, synthesis, failing
points, change, layout), built the ECO's hand-off views, netlist simulations and project checks, and then ran
``signoff run signoff/sftd_eco.toml -j 8 --record`` and ``signoff run signoff/sftd_1500_eco.toml -j 8 --record``
one after the other, beside the timed netlist runs of the frame reference bench, and ``make check-targets``
on the ECO's layout after them. Both gave **SIGNOFF PASS**, 30 checks each (antenna, levels, faults and record
not applicable, record because it was written). Their figures are in ``runs/signoff.csv``.

The rebuilt base DEF has release 1.2's sha256 (``617c3530...``), and the ECO's DEF equals run eco-1's
(``521010c6...``), so the build repeats the working build byte for byte. The commits after 4cced28 change the
equivalence script's folder setup, the average-power configurations, the README and the records, and no
built file.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sftd_eco`` (1.35 GHz)
     - ``sftd_1500_eco`` (1.5 GHz)
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Frozen against release 1.2's DEF
     - ports, pins, pin order, outline, placement, clock tree kept; 2 cells added, 0 removed, 0 moved,
       0 resized, 6 nets rerouted
     - the same layout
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
     - 1.25% and 1.93%
     - 1.35% and 2.09%
   * - Search load, forward latency
     - 54.62%, 5 cycles, spread 0
     - 49.16%, 5 cycles, spread 0
   * - BIST cycles in the bench
     - 4,918
     - 5,466
   * - Coverage, lines and branches (locked bench alone)
     - 98.2%, 97.3%
     - 98.2%, 97.3%
   * - Mutants, all and control
     - 90% (27 of 30), 90% (18 of 20)
     - 90% (27 of 30), 90% (18 of 20)
   * - Synthesized cells (the patched synthesis), placed cells
     - 76,106; 86,561
     - the same build
   * - SLVT share, utilization, scan chains (make check-targets)
     - 14.8%, 66.1%; 16 chains of 982 to 983 flops, 12 lockup latches
     - the same layout

Against release 1.2 (signoff-5 and release-6), every timing, drop, bench and goal figure is the same. Peak
power rose by 0.00002 mW, the wire length by 65 um and the vias by 32. Branch coverage rose from 97.2% to 97.3%
and line coverage fell by 0.001 points with the tracker's changed lines. The synthesized
count is that of the patched RTL's synthesis, which equivalence compares with the ECO's netlist; the layout
holds release 1.2's cells and the two new ones (86,559 + 2 placed cells). The mutant draw kept release 1.2's five
survivors (2, 20, 29, 90, 98).

Beside the sign-off runs, in the same make:

- The ECO's netlist is equivalent to the patched RTL (eqcheck, 28 s), and the routed check found no overflow, no
  router violation and no negative slack in any of the flow's modes. The SRAM clock pins are at most 64.5 ps at
  SS and 32.2 ps at FF, as in release 1.2.
- The scan, reset and BIST simulations passed on the ECO's netlist, the timed ones at SS and FF delays, BIST at
  both grades' periods.
- The frame reference bench passed on the patched RTL (14 runs) and failed as it must on the released RTL. On the
  ECO's netlist with the layout's delays, its 16 timed runs passed (every pattern at both grades with SS delays,
  wide2 at both grades with FF delays, 12 to 14 minutes each), with every timing check held after the resets.
- The reset_row0 bench passed on the ECO's netlist at both grades, without delays.
- ``eco/span.py`` passed its self-test, the check of every released case against the 799-cycle span, and the
  probe measurement (longest 799 cycles, in the directed bench).
- The average power over the measurement windows, by ``signoff/measure/*_average.toml`` on the same ECO layout in
  the working build: 86.80 mW at 1.35 GHz and 88.42 mW at 1.5 GHz (targets at most 109.8 and 117.4 mW), as in
  release 1.2. These configurations sign off nothing.

The hand-off LEF abstract of the ECO equals release 1.2's byte for byte. In the ``func`` model at SS the cell area
differs (24,564.58 against 24,564.39 um2) and the clock tree path values by under 0.001 ps; the other models
were not compared line by line.

Not checked here: the timed netlist runs of the timing-check filter that leaves out the first stages of the 32
synchronizers (``sim/netlist_sim.py``, bench mode only) have no run of their own that shows the filter failing.
