Run signoff-7: the layout from synthesis recorded at both grades
================================================================

A fresh clone of 48b2438 with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record``. It stopped twice
before the sign-off runs: the BIST description did not read the TAP's new captured fields (mended in 929756c),
and the timed BIST simulation at SS failed on a hold check of a synchronizer's first flop (mended in 54a505a).
Each time the clone was brought to the mending commit and ``make signoff`` went on, and the stages whose
inputs had not changed were kept. The last leg took 108 minutes. The layout is layout-1c's (DEF sha256
``8d6525fc...``, the same as the working build's). The commits after 54a505a change documents and records only.

The 1.35 GHz grade gave **SIGNOFF PASS**, 29 checks (frozen, antenna, levels, faults and record not applicable,
record because it was written). The 1.5 GHz grade gave **SIGNOFF FAIL** on one check, clocks, with 28 passed:

.. code-block:: text

   FAIL  clocks       42 of 44 items passed, 2143 s
           fail port_skew/func/SS/clk: 0.035179 ns (at most 0.033335), u_ingest.in_ref_q$_SDFF_PP0_/CLK at 0.2993,
                mean 0.2642; 1 of 231 port registers over
           fail port_skew/mbist/SS/clk: the same
   SIGNOFF FAIL sftd_1500 (not signed off): 28 passed; failed: clocks

The registers on port paths must lie within 5% of the period of the mean clock arrival. At 1.35 GHz that is
37.0 ps, and the same register passes. At 1.5 GHz it is 33.3 ps, and ``frame_ref``'s input register is clocked
35.2 ps after the mean at SS, where the worst port register at TT and FF lies 20.4 and 16.0 ps from it. It hangs on a leaf net of 30 registers, most of
them BIST controller and register-file flops, behind a BUFx4 of the tree, so its arrival is 1.9 ps over. In
release 1.2 the worst port register at SS was 9.2 ps from the mean. The flow holds the tree to 30 ps of skew
over all registers and does not look at the port registers apart. This miss is open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sftd`` (1.35 GHz)
     - ``sftd_1500`` (1.5 GHz)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, clocks (port skew 35.2 ps, at most 33.3); 28 passed
   * - Setup WNS, SS with OCV (``func`` and ``mbist``)
     - +88.2 ps
     - +14.2 ps
   * - Hold WNS, FF
     - +8.3 ps
     - +8.3 ps
   * - Peak power in the locked window (goal)
     - 128.19 mW (at most 144.2)
     - 136.60 mW (at most 156.5)
   * - Static drop at peak, VDD and VSS
     - 1.29% and 2.03%
     - 1.40% and 2.20%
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
     - 76,817; 87,589
     - the same build
   * - SLVT share, utilization, scan chains (make check-targets)
     - 16.8%, 66.5%; 16 chains of 982 to 983 flops, 14 lockup latches
     - the same layout

Against release 1.3 (signoff-6), setup at 1.5 GHz rose from +12.6 to +14.2 ps with the memories' checks now
derated, hold fell from +9.4 to +8.3 ps, peak power rose by 1.0 and 1.1 mW, the drop by 0.04 to 0.11 points, and
the SLVT share from 14.8% to 16.8%. The synthesized count is that of the RTL with the four changes; 1,028 more
cells are placed than in release 1.3, most of them delay cells for the memories' derated hold checks. The mutant
draw kept the same five survivors (2, 20, 29, 90, 98).

Beside the sign-off runs, in the same make:

- The routed netlist is equivalent to the RTL, and the routed check found no overflow, no router violation and no
  negative slack in any of the flow's modes.
- The scan, reset and BIST simulations passed on the final netlist, the timed ones at SS and FF delays, BIST at
  both grades' periods, with 2,576 cycles from start to done.
- The project's benches and proofs passed (``make test-cases``), each self-test failing on its broken copy.
- The frame reference bench passed on the final netlist with the layout's delays: every pattern at both grades
  with SS delays, wide2 at both grades with FF delays, 16 runs of 15 to 19 minutes. The reset_row0 bench passed
  on the final netlist at both grades, without delays.

Not in this run: the average power, which the measurement configurations gave on the same layout in the working
build (run power-2: 87.33 and 88.98 mW), and the release run.
