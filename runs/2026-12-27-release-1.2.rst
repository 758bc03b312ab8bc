Run release-6: release 1.2
==========================

release-6 is the release run of release 1.2. A fresh clone of 75fc5db with an empty ``build/`` ran ``make
signoff-inputs`` (every stage from synthesis to GDS, the ECO, the hand-off views of both grades, the netlist
simulations with their self-tests and the equivalence checks; 45 minutes, beside the last grade of run
signoff-5). The clone was then fast-forwarded to 17fa58c, which adds only the records of signoff-5
(``runs/signoff.csv`` among them) and documents, and ran ``make signoff SIGNOFF_FLAGS=--release``. By content
stamps that rebuilt nothing; it ran ``signoff run --release`` of ``sftd`` and of ``sftd_1500`` one after the
other, and ``make check-targets`` after each.

Both gave **SIGNOFF PASS**: 30 checks each, the record check comparing 21 of 21 figures with
``runs/signoff.csv``; frozen, antenna, levels and faults do not apply.

Figure by figure
----------------

Every figure in each grade's ``report.json`` (143 in each) equals that of run signoff-5, except the RTL
simulation's run time. The synthesized netlist and the final DEF of this build are byte for byte those of
signoff-5 and power-1, and so are the hand-off views: the LEF abstract, the physical netlist, the six SDCs and
the ten Liberty models.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sftd`` (1.35 GHz)
     - ``sftd_1500`` (1.5 GHz)
   * - Verdict
     - SIGNOFF PASS, 30 checks, record 21 of 21
     - SIGNOFF PASS, 30 checks, record 21 of 21
   * - Peak power (goal)
     - 127.17 mW (at most 144.2)
     - 135.49 mW (at most 156.5)
   * - Setup WNS at SS, hold WNS at FF
     - +86.6 ps, +9.4 ps
     - +12.6 ps, +9.4 ps
   * - Static drop at peak, VDD and VSS
     - 1.25% and 1.93%
     - 1.35% and 2.09%
   * - Search load, BIST cycles in the bench
     - 54.62%, 4,918
     - 49.16%, 5,466
   * - Coverage; mutants
     - 98.2%, 97.2%; 27 of 30, 18 of 20
     - 98.2%, 97.2%; 27 of 30, 18 of 20

Not run: the average-power measurement on this build, whose layout is power-1's byte for byte (run power-1
gives 86.80 mW and 88.42 mW). Not compared: the SPEFs and the GDS, which carry dates.
