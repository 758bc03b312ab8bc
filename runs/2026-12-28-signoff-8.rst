Run signoff-8: release 1.5 recorded at both grades
==================================================

A fresh clone of 416b9ac with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` from 15:06 to
17:37 (2 hours 31 minutes, with other runs sharing the machine) and exited 0. Its final DEF is layout-2c's (sha256
``2365f522...``). The commits after 416b9ac change documents, records and ``tools/README.rst`` only.

Both grades gave **SIGNOFF PASS**, 29 checks each (frozen, antenna, levels, faults and record not applicable,
record because it was written):

.. code-block:: text

   PASS  clocks       44 of 44 items passed, 2826 s
   SIGNOFF PASS sftd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS sftd_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record

The port registers now lie within 16.8 ps of their mean clock arrival at SS, ``frame_ref``'s input register
still the worst but beside its pin (``u_ingest.in_ref_q`` at 263.7 ps, mean 246.9 ps; 9.1 ps at TT, 6.5 ps at
FF). In release 1.4 it lay 35.2 ps from the mean.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sftd`` (1.35 GHz)
     - ``sftd_1500`` (1.5 GHz)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup WNS, SS with OCV
     - +95.6 ps (release 1.4: +88.2)
     - +21.6 ps (release 1.4: +14.2)
   * - Hold WNS, FF
     - +4.6 ps (release 1.4: +8.3)
     - +4.6 ps
   * - Port registers from the mean arrival at SS (limit)
     - 16.8 ps (37.0)
     - 16.8 ps (33.3; release 1.4: 35.2, missed)
   * - Peak power in the locked window (goal)
     - 126.15 mW (at most 144.2)
     - 134.34 mW (at most 156.5)
   * - Static drop at peak, VDD and VSS
     - 1.28% and 2.02%
     - 1.39% and 2.19%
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
     - the same draw
   * - Synthesized cells, placed cells
     - 76,817; 87,467
     - the same build
   * - SLVT share, utilization, scan chains (make check-targets)
     - 12.0%, 66.3%; 16 chains of 982 to 983 flops, 14 lockup latches
     - the same layout

Beside the sign-off runs, in the same make: the routed check (no overflow, no router violation, no negative
slack, the SRAM clock pins, and the new port register check at worst 16.4 ps and 9.7 um), the equivalence of
the routed netlist to the RTL, the scan, reset and BIST netlist simulations, the project's benches and proofs
with their self-tests (``make test-cases``, the lanes bench at 8, 16, 24 and 32 lanes among them), the frame
reference and reset_row0 benches on the final netlist, and the target checks all passed.

The average power came from the measurement configurations on this run's build, after it (run power-3): 86.22 mW
at 1.35 GHz (goal 109.8) and 87.81 mW at 1.5 GHz (goal 117.4). Hold at FF fell from +8.3 to +4.6 ps against
release 1.4, still above the bar of 0. The release run was not made.
