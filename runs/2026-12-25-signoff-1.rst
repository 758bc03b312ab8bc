=====================================================
route-5 and signoff-1: the first whole sign-off run
=====================================================

route-5 is ``make flow`` at 99087c9 with the RTL of aa5bc49 (the reset synchronizers' bypass as a kit AO22 cell):
synthesis, floorplan, scan, placement, clock trees, routing and GDS from one command, in about 35 minutes at
eight threads. signoff-1 is ``signoff run signoff/sftd.toml -j 4`` on that layout, started at 22:14.

.. list-table:: route-5, as the flow's own timing sessions read it
   :header-rows: 1

   * - Stage
     - Setup WNS at SS, func and mbist
     - Setup WNS, shift and capture
     - Hold WNS at FF
     - Overflow, router violations
   * - clock trees
     - +3.8 ps
     - +3,792 ps
     - +4.5 ps
     -
   * - routing
     - +7.4 ps
     - +3,811 ps
     - +8.8 ps
     - 0, 0

The 16 chains hold 974 to 975 flops with 14 lockup latches, and the synthesized netlist has 74,952 cells.

signoff-1 passed lock, rebuilt, placement, size, structure (14 listed lockup latches), design, grid, lvs, equiv,
crossings, parasitics, electrical, slack (90 of 90 items, every mode at SS, TT and FF), corners, coverage, rtl,
macros, bench, routing, clocks (44 of 44), power, gatesim (24 of 24: every bench run on the synthesized and the
final netlist from random starts and all ones) and drc. Antenna is not applicable, since the kit has no antenna
rules.

Three checks failed:

- sdc and exceptions. The mbist case analysis named the BIST select registers with a suffix that synthesis no longer
  gives them (``pin 'u_mbist.u_sel_sync.stage2_q$_DFF_P_/QN' not found``), and, with scan_mode now held at 0, the
  tck-to-pclk bound matched no path. Both were mended at 7fb36ed while the run was going, so its exceptions item
  also read some lines of the edited file. The early run of 7fb36ed on the same placement passes sdc (40 of 40),
  constrained (33 of 33) and exceptions (3 of 3).
- ir. The feed points from the floorplan's bump list lay on no wire (``['M9', 22.2, 17.0] lies on no wire of
  VDD``): the list put VDD left of each bump, while the grid has it on the right. b9f8487 takes the points from
  the grid's own M9 straps.

ir-1 is ``signoff run --only power,ir,rebuilt`` with those points (b9f8487, same layout):

.. code-block:: text

   PASS  power        5 of 5 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 7.9106 % (at most 2.4), 55.4 mV at u_window.g_bank[7].u_sram.g_128x64.u_macro
         fail drop/VSS: 9.0213 % (at most 2.4), 63.1 mV at u_window.g_bank[6].u_sram.g_128x64.u_macro
   figures: power_mw=169.5

The power is taken over the workload's window inside one correlation sweep (163,618 to 163,694 ns), and 116 mW
of the 169.5 mW is the macros' (their Liberty power plus the specification's figure a macro), so it is an
estimate. That is 4.4 W/mm2 over the die, and the worst drops sit at the window banks by the south-west corner.
The grid feeds the macros only through M5 straps onto their M4 pins, at a 5.4 um pitch, and M7 at 10.8 um. The
next step is a denser M5 to M7 grid over the macro columns and the lane groups, with the M8/M9 straps doubled
under each bump; it is listed in the pending list.

The remaining items of signoff-1 (mutants, goals, faults, record) are in its report; the mutants check passes in
CI at 7fb36ed (27 of 30, 17 of 20 in control logic).

The whole run ended as follows (verdict lines of signoff-1):

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for sftd: run once with --record, and commit it
   figures: ... synth_cells=75141 die_area_um2=39676 core_area_um2=37940 cell_area_um2=12798
            power_mw=169.5 period_ns=0.7407 setup_slack_ns=0.001984 hold_slack_ns=0.008817 ...
   SIGNOFF FAIL sftd (not signed off): 26 passed; failed: ir, sdc, exceptions, record;
                not applicable: frozen, antenna, levels, faults

Coverage was 98.2% of lines and 97.2% of branches, mutants 90% and 85% in control logic, utilization 65.5%. The
sign-off timer's worst setup slack over every mode and corner is +2.0 ps and its worst hold slack +8.8 ps. No run
has been recorded yet (``--record``), since none has been clean; that stands in the pending list.

The netlist simulations on the final netlist (``make sim``) passed: scan shift through all 16 chains (1,950 shift
edges against the scan description of the final layout), the four-state run from reset, and March C- on all 21
macros through the TAP in 2,576 clk cycles from the start to done (6,919 to the TAP's reading).
