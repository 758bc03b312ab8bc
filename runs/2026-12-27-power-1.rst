Run power-1: memory clock gates
===============================

power-1 is the first layout with a clock gate in front of each SRAM's clock pin (RTL 22451ea, layout flow
51ccc2a). It was built by ``make flow`` from synthesis, and measured like run power-base: ``signoff run
signoff/GRADE.toml --only power`` in the locked peak window and ``signoff run signoff/measure/GRADE_average.toml
--only power`` over the average window, each with its own ``--out``. The measurement configuration signs off
nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - ``power_mw``
     - release 1.1 (power-base)
     - power-1
     - change
     - target
   * - 1.35 GHz, peak
     - 169.65
     - 127.17
     - -25.0%
     - at most 144.2
   * - 1.35 GHz, average
     - 146.39
     - 86.80
     - -40.7%
     - at most 109.8
   * - 1.5 GHz, peak
     - 184.16
     - 135.49
     - -26.4%
     - at most 156.5
   * - 1.5 GHz, average
     - 156.58
     - 88.42
     - -43.5%
     - at most 117.4

The macros' views now draw 36.68 mW at 1.35 GHz peak (79.42 before) and 19.60 mW on average (79.20), which is
the 43.0 and 59.7 mW that the access counts of power-base predicted, to within 0.3 mW. The 21 x4 clock gates
draw 0.19 mW together at peak. The registers, logic and clock tree stay within 0.4 mW of release 1.1 in every
window, because the layout's netlist is the same apart from the gates (clock tree 10.42 mW against 10.27 at
peak, 6.65 against 6.77 on average).

The flow's own reading of the routed block: setup +12.6 ps in ``func_1500`` at SS (release 1.1: +11.0), hold
+9.0 ps at FF (9.3), no overflow and no router violation, no threshold swap in the ECO. The SRAM clock pins
have 62 to 65 ps of slew at SS, against the macros' 227 ps limit (DR-17).

All four targets are met in this first attempt, so no second attempt was needed. The sign-off of this build
is run signoff-5.
