================================================================
signoff-2 and release-1: the recorded run and release 1.0
================================================================

signoff-2 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of 48b4301 with an empty ``build/``:
synthesis, the layout stages to GDS, the hand-off views, the netlist simulations and their self-tests, the
equivalence checks, then the whole ``signoff run`` alone at eight jobs, and nothing was edited in that checkout
while it ran. A first attempt at 48b4301 stopped in the simulations, before the sign-off run: the timed shift run
at SS found a 7 ps hold violation at the APB reset synchronizer's first stage::

    FAIL scan: 1 timing-check violations after the resets
    25117  scan_tb.dut.u_apb_rst_sync.u_sync.stage1_q$_DFF_P_  DFFHQNx1_ASAP7_75t_R  $hold  25110  25117  14  7

The bench had released ``presetn`` at 25 ns, exactly on a rising clock edge, which the tree delays by about
110 ps. 5c5bef0 releases the resets in the low half of the clock, as a tester does, and the run was started again
in the same checkout, which found every layout stage up to date.

Layout
------

.. list-table:: The flow's own readings (sign-off timer on extracted wires)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS, func and mbist
     - Hold WNS at FF
     - Overflow, router violations
   * - clock trees
     - +3.3 ps
     - +9.3 ps
     -
   * - routing
     - +14.7 ps
     - +9.3 ps
     - 0, 0

75,579 cells were synthesized. The 16 chains hold 974 to 975 flops with 14 lockup latches, SLVT cells are 7.9% of
the logic cells, and utilization after routing is 64.9% of the 37,940 um2 core (``make check-targets``).

Sign-off
--------

signoff-2 passed 28 checks and failed two, both on the pending list itself::

    PASS  slack        90 of 90 items passed
    PASS  clocks       44 of 44 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           2 of 3 items passed
          pass drop/VDD: 1.2149 % (at most 2.4), 8.5 mV at u_window.g_bank[1].u_sram.g_128x64.u_macro
          pass drop/VSS: 1.9113 % (at most 2.4), 13.4 mV at u_window.g_bank[0].u_sram.g_128x64.u_macro
          fail pending/*: nothing fails under the pending row sftd:ir: remove the row
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row sftd:record: remove the row
    SIGNOFF FAIL sftd (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, levels, faults

The run wrote its 19 figures to ``runs/signoff.csv``. 4a2f71d commits them and removes both pending rows, so
nothing is listed as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (first grid)
     - signoff-2
   * - Setup slack, worst mode and corner
     - +2.0 ps
     - +14.7 ps (func at SS, a lane accumulator)
   * - Hold slack, worst mode and corner
     - +8.8 ps
     - +9.3 ps (FF)
   * - Static drop, VDD / VSS
     - 7.9% / 9.0%
     - 1.21% / 1.91%
   * - Power at the peak window
     - 169.5 mW
     - 169.1 mW
   * - Port-register skew of clk at SS (limit 37 ps)
     - 23.5 ps
     - 14.8 ps
   * - Wire length, vias
     - 630,060 um, 832,121
     - 625,622 um, 844,337
   * - Coverage, lines and branches
     - 98.2%, 97.2%
     - 98.2%, 97.2%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The simulations of the same build, each against the layout's own netlist::

    RESET PASS no control output unknown after reset
    SCAN PASS 16 chains, 1950 shift edges            (no delays, and at SS and FF delays from SDF)
    MBIST PASS all 21 macros, 2576 clk cycles from start to done   (no delays, and at SS and FF)
    sdf annotated 84043 of 84043 (cells), 1170981 of 1170981 (IOPATH), 596827 of 596827 (TIMINGCHECK)
    timing checks: no violation from 22.5 ns, the end of the resets

The hand-off views were built and read back::

    check_abstract: 353 port bits as pins on their edges, supplies on M9, blockages on M1 M2 M3 M4 M5 M6 M7 M8
    check_liberty: 353 port bits in 2 timing models, with paths through each
    check_netlist: 376498 cells of 248 masters as placed, 292424 of them taps and fill
    check_sdc: sftd_func.sdc read with no unmatched object; 33185 slack lines compared, 0 differ

release-1
---------

release-1 is ``make signoff SIGNOFF_FLAGS=--release`` in the same checkout, advanced to 4a2f71d. Its changes
against 48b4301 are the bench's reset release, the record, the emptied pending list and documents, so make
rebuilt no layout stage; it built the simulations and the sign-off run again. Every check passed, and every
figure equals the record::

    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS sftd: 30 passed; not applicable: frozen, antenna, levels, faults
    target checks passed

Antenna is not applicable because the kit has no antenna rules, levels because the block is flat, and frozen
and faults because there is no ECO and no project fault list. The memory timing, the power and the drop rest on
the kit's typical-only memory views and are estimates. Both runs took about 50 minutes for the sign-off command
at eight jobs, and the layout stages about 20 minutes.
