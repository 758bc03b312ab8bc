===========================================================
grid-1 to grid-2 and ir-2: a power grid sized from the drop
===========================================================

The first whole sign-off run failed the static drop: 7.9% on VDD and 9.0% on VSS against 2.4% (run ir-1, 169.5
mW at the workload's peak)::

    drop/VDD  7.9106 % (at most 2.4), 55.4 mV at u_window.g_bank[7].u_sram.g_128x64.u_macro (56.24, 12.96)
    drop/VSS  9.0213 % (at most 2.4), 63.1 mV at u_window.g_bank[6].u_sram.g_128x64.u_macro (24.52, 12.576)

Diagnosis
---------

``make ir-study`` repeats the analysis on a layout in a few minutes, with the instance power of a sign-off power
run and the memories' stated power, fed at the bump points. On the ir-1 layout it gave the same 55.4 mV (7.91%).
``flow/ir_split.py`` then takes the layers from the bumps down as ideal, one level at a time, so that each step
shows what that level adds at the worst point:

.. list-table:: Drop by level on the ir-1 layout (mV)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - Bump to M8 (M9, V8, M8)
     - 37.2
     - 51.1
   * - V7 and M7
     - 12.9
     - 7.2
   * - V6 and M6
     - 2.0
     - 1.5
   * - V5 and M5
     - 1.7
     - 1.7
   * - V4 (stacks and memory pins)
     - 1.1
     - 1.0
   * - Stacks and rails below M4
     - 0.0
     - 0.0
   * - Memory M4 pins
     - 0.5
     - 0.6
   * - Total
     - 55.4
     - 63.1

The spread of each bump's 30 to 35 mA through M8 and M9 set most of the drop. Each rail had 6.4% of those
layers (1.6 um every 25 um), and each pad fed one strap. M7 at 10.8 um spread what M8 delivered between its
straps 25 um apart. The memories' own straps (M5 onto their M4 pins) cost little.

Grid designs on the ir-1 layout
-------------------------------

Each design was built on the ir-1 layout (signal wires removed) and analysed with ``make ir-study`` at 169.5 mW.
The derivation is in the specification's power grid section.

.. list-table::
   :header-rows: 1

   * - Design
     - Change
     - VDD
     - VSS
   * - g1
     - M8 and M9 2.0 um straps eight to the bump pitch, M5 every 2.7 um; VDD pads on 3 straps, VSS on 2
     - 1.76%
     - 2.69%
   * - g2
     - 1.75 um straps nine to the bump pitch, three straps of each rail under every pad, fed along their length
     - 1.85%
     - 2.67%
   * - e1
     - g2 with the bump array centred on the die
     - 1.87%
     - 2.70%
   * - e2
     - g2 with M5 and M6 twice as dense over the memories
     - 1.83%
     - 2.66%
   * - e3
     - g2 with M7 1.0 um wide (breaks M7.W.2, at most 0.64 um; not built)
     - 1.68%
     - 2.45%
   * - v1
     - g2 with M7 every 5.4 um
     - 1.63%
     - 2.41%
   * - v2
     - g2 with M7 every 3.6 um
     - 1.52%
     - 2.24%
   * - v3
     - v2 with M6 0.416 um
     - 1.48%
     - 2.20%
   * - v5
     - v3 with M5 and M6 twice as dense over the memories
     - 1.32%
     - 2.03%
   * - v6
     - v5 with M7 straps over the memories (pdngen left channels unrepaired)
     - failed
     - failed
   * - v7a
     - v5 with 0.416 um M6 over the memories
     - 1.30%
     - 2.00%
   * - v7b
     - v7a with M6 0.544 um over the logic
     - 1.29%
     - 1.99%
   * - v8
     - v7a with M7 every 2.7 um (chosen)
     - 1.23%
     - 1.95%
   * - v9
     - v7a with M5 every 1.35 um over the logic
     - 1.29%
     - 1.97%

With two rails sharing M8 and M9 under the rules' 2.0 um width and 1.0 um spacing, each rail gets at most a
third of those layers, so the spread alone stays near 12 mV for VSS. Centring the bumps did not help, because
the west memories sit in both corners. M7 (6% of its tracks used by signals) took the next share, and denser
straps over the memories the rest. v9's denser M5 over the logic gained 0.03% for 14% more M5 tracks and was
left out.

Layouts
-------

grid1 (v3's grid) and grid2 (v8's grid) were built from the same synthesis (75,600 cells) with the fixed
outline. Both were judged at global route, and grid2 was routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (first grid)
     - grid1 global route
     - grid2
   * - M5 / M6 / M7 resource (global router)
     - 1,329,218 / 919,745 / 947,985
     - 1,148,267 / 862,667 / 674,374
     - 1,148,267 / 828,420 / 535,255
   * - M5 / M6 / M7 usage
     - 12.8% / 22.8% / 13.7%
     - 15.1% / 23.2% / 13.7%
     - 16.4% / 23.3% / 11.8%
   * - Overflow after global routing
     - 0
     - 0
     - 0
   * - Die area above 100% of what detailed routing can fill
     - 2.1%
     - 3.5%
     - 4.5%
   * - Router violations
     - 0
     - not routed
     - 0
   * - Setup (sign-off timer, extracted, SS), func and mbist
     - +7.4 ps
     - not routed
     - +27.8 ps
   * - Hold (FF), every mode
     - +8.8 ps
     - not routed
     - +9.5 ps

ir-2: ``signoff run --only power,ir`` on the grid2 layout (240 VDD and 210 VSS feed points)::

    PASS  power        5 of 5 items passed, 788 s
    drop/VDD  1.2169 % (at most 2.4), 8.52 mV at u_window.g_bank[1].u_sram.g_128x64.u_macro (56.24, 150.384)
    drop/VSS  1.9127 % (at most 2.4), 13.4 mV at u_window.g_bank[0].u_sram.g_128x64.u_macro (24.52, 150)
    figures: power_mw=169.35

The routed figure matches the estimate of v8 on the ir-1 layout (1.23% and 1.95%) within 0.04%. VSS keeps 0.5%
of margin to the limit. The memory power is the kit's Liberty plus the specification's figures, so the drop is
an estimate. The grid2 build ran while the grid's review was under way; its findings are in the design review
table.
