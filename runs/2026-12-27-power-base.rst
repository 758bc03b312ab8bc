Run power-base: the power of release 1.1
========================================

power-base measures the layout of release 1.1 (the build of run release-5, commit 61323ed) with the sign-off
command's power check alone, at both grades and in two windows:

- the peak window that the specification's limits fix (``peak_from_ns`` to ``peak_to_ns``, 102 cycles in one
  correlation sweep with a vote and an identification under way), by ``signoff run signoff/GRADE.toml
  --only power``;
- the average window, from the end of the coefficient load to the end of the workload run, by
  ``signoff run signoff/measure/GRADE_average.toml --only power``. That configuration measures and signs off
  nothing. It can't include the limits file, whose window an included file can't override, so it quotes the
  limits' memory power and clocks. ``power/window.py`` writes it from a run of the locked testbench with a
  probe bound in, which prints the edge that completes the last write to ``COEF_LOAD`` and the end of the run
  (14,898.1 to 393,049.1 ns at 1.35 GHz, 14,958.1 to 394,479.1 ns at 1.5 GHz). The same run on the release
  1.1 RTL and on the gated RTL gives the same bounds.

Each run had its own ``--out`` folder. All four passed the check (5 of 5 items).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (mW)
     - 1.35 GHz peak
     - 1.35 GHz average
     - 1.5 GHz peak
     - 1.5 GHz average
   * - ``power_mw``
     - 169.65
     - 146.39
     - 184.16
     - 156.58
   * - internal / switching / leakage
     - 112.04 / 18.57 / 2.84
     - 97.36 / 10.00 / 2.83
     - 124.36 / 20.75 / 2.84
     - 107.16 / 10.39 / 2.83
   * - macro (views and ``power.macro_mw``)
     - 115.62
     - 115.40
     - 124.08
     - 123.89
   * - clock tree / sequential / combinational
     - 10.31 / 30.12 / 13.59
     - 6.80 / 17.84 / 6.35
     - 11.40 / 33.35 / 15.32
     - 7.33 / 19.04 / 6.32

Release 1.2's targets follow: at most 144.2 mW and 156.5 mW at peak (15% below), and at most 109.8 mW and
117.4 mW on average (25% below).

By unit
-------

``power/by_unit.py`` sums ``power/instances.tsv``. Only the registers keep their unit's name after synthesis,
so a unit's figure is its registers' power, and the logic, repair and hold buffers fall under "no unit".

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit or group (mW)
     - 1.35 GHz peak
     - 1.35 GHz average
     - 1.5 GHz peak
     - 1.5 GHz average
   * - 21 macros, views
     - 79.42
     - 79.20
     - 87.88
     - 87.69
   * - 21 macros, ``power.macro_mw``
     - 36.20
     - 36.20
     - 36.20
     - 36.20
   * - correlator registers
     - 14.51
     - 9.06
     - 16.12
     - 9.43
   * - no unit (logic, buffers)
     - 13.60
     - 6.35
     - 15.33
     - 6.33
   * - clock tree buffers
     - 10.27
     - 6.77
     - 11.35
     - 7.30
   * - ID detector registers
     - 5.86
     - 0.60
     - 6.39
     - 0.61
   * - window registers
     - 3.94
     - 2.80
     - 4.39
     - 3.02
   * - tracker registers
     - 1.72
     - 1.40
     - 1.92
     - 1.56
   * - candidate queue registers
     - 0.98
     - 0.95
     - 1.09
     - 1.05

Each macro's view charges the same whether the macro is accessed or not (3.76 to 3.81 mW at 1.35 GHz, of
which 3.63 mW is its clock pin), because its clock runs in every cycle.

Accesses
--------

The same probe run counts each macro's chip-enable cycles (``power/access_probe.sv``). The saving is the
clock-pin power of the cycles without an access, 1.345 pJ for each edge.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Macros
     - Accessed at peak, 1.35 / 1.5 GHz
     - Accessed on average
     - Saving at peak (mW)
     - Saving on average (mW)
   * - window banks (8)
     - 100% / 100%
     - 54.6% / 48.9%
     - 0 / 0
     - 13.2 / 16.5
   * - coefficients
     - 24.5% / 24.5%
     - 13.6% / 12.2%
     - 2.7 / 3.1
     - 3.1 / 3.5
   * - candidates
     - 0 / 0
     - 10 cycles
     - 3.6 / 4.0
     - 3.6 / 4.0
   * - FFT pair (2)
     - 0 / 0
     - 3.3% / 2.9%
     - 7.3 / 8.1
     - 7.0 / 7.8
   * - cell table
     - 74.5% / 46.1%
     - 0.30% / 0.23%
     - 0.9 / 2.2
     - 3.6 / 4.0
   * - history banks (8)
     - 2.1% / 1.1%
     - 0.06% / 0.05%
     - 28.4 / 31.9
     - 29.0 / 32.3
   * - all 21
     -
     -
     - 43.0 / 49.2
     - 59.7 / 68.2

Gating every macro clock by its chip enable thus leaves about 127 mW and 135 mW at peak and 87 mW and 88 mW
on average, before the gates' own power. The registers of the tracker and the candidate queue draw at most
1.9 mW and 1.1 mW in any window, so gating them could save at most about 2% of the average.

Not run
-------

Only the power check ran. The drop analysis was not repeated, since the layout is release-5's and its drop
is recorded there.
