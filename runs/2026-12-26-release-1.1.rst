Runs release-4 and release-5: release 1.1
=========================================

release-4 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ba2a9ba with an empty ``build/``,
as a new user would run it. It built every stage from synthesis to GDS against the 1.5 GHz constraints, the
ECO stage (no swap needed), the hand-off views of both grades, the netlist simulations with their self-tests
and the equivalence checks (35 minutes), then ran ``signoff run --release`` of ``sftd`` and of
``sftd_1500`` one after the other and ``make check-targets`` after each. Both gave **SIGNOFF PASS**: 30 checks
each, the record check comparing 21 of 21 figures with ``runs/signoff.csv``; frozen, antenna, levels and
faults do not apply. The whole command took 139 minutes and ended with status 0.

The flow's own reading after routing reproduces flow-1500-4 and signoff-4: +11.0 ps setup in ``func_1500``
and +9.3 ps hold, no overflow and no router violation.

Figure by figure
----------------

Every figure in each grade's ``report.json`` (143 in ``sftd``, 143 in ``sftd_1500``) equals that of run
signoff-4 (a fresh clone of f79e623, whose build is the same: the commits after it change the queue proof's
test, the model's notes and the records). The only figure that differs is the RTL simulation's run time. The
final DEF, database and netlist, the LEF abstract, the physical netlist, the six SDCs and the ten Liberty
models are byte for byte those of signoff-4's build. The GDS differs only in 1,072 bytes that lie in the date
fields of its library and structure headers, and the three SPEFs only in their date line. The netlist
simulations' figures are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sftd`` (1.35 GHz)
     - ``sftd_1500`` (1.5 GHz)
   * - Verdict
     - SIGNOFF PASS, 30 checks, 54 minutes
     - SIGNOFF PASS, 30 checks, 49 minutes
   * - Setup WNS, SS with OCV (``func`` and ``mbist``)
     - +83.0 ps
     - +9.0 ps
   * - Hold WNS, FF
     - +9.3 ps
     - +9.3 ps
   * - Static drop at peak, VDD and VSS
     - 1.27% and 1.98% at 169.6 mW
     - 1.37% and 2.16% at 184.2 mW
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
     - 87% (26 of 30), 90% (18 of 20)
     - 87% (26 of 30), 90% (18 of 20)
   * - Synthesized cells, die area, utilization
     - 78,281, 39,676 um2, 66.2%
     - the same build
   * - SLVT share, scan chains (make check-targets)
     - 11.7%; 16 chains of 982 to 983 flops, 12 lockup latches
     - the same layout

Excerpt of the two runs::

    signoff run signoff/sftd.toml -j 8 --release
    PASS  bench        17 of 17 items passed, 615 s
    PASS  slack        90 of 90 items passed, 1345 s
    PASS  ir           2 of 2 items passed, 2477 s
          drop/VDD : 1.2664 % (at most 2.4), 8.86 mV at u_window.g_bank[1].u_sram.g_128x64.u_macro (56.24, 150.384)
          drop/VSS : 1.9763 % (at most 2.4), 13.8 mV at clkbuf_5_0__f_clk (36.018, 135.54)
    PASS  mutants      2 of 2 items passed, 3206 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_search_load_pct=54.62 bench_fwd_latency_cycles=5 bench_fwd_latency_spread_cycles=0 bench_peak_from_ns=1.6362e+05 bench_peak_to_ns=1.6369e+05 bench_mbist_cycles=4918 synth_cells=78281 die_area_um2=39676 core_area_um2=37940 cell_area_um2=13073 wire_length_um=6.1256e+05 power_mw=169.65 period_ns=0.7407 setup_slack_ns=0.082982 hold_slack_ns=0.009312 timed_endpoints=1.3286e+05 exceptions=29 excepted_endpoints=12648 max_delays_ns=30.741
    SIGNOFF PASS sftd: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/sftd_1500.toml -j 8 --release
    PASS  slack        90 of 90 items passed, 1021 s
    PASS  bench        17 of 17 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 2349 s
          drop/VDD : 1.3716 % (at most 2.4), 9.6 mV at u_window.g_bank[1].u_sram.g_128x64.u_macro (56.24, 150.384)
          drop/VSS : 2.1561 % (at most 2.4), 15.1 mV at clkbuf_5_0__f_clk (36.018, 135.54)
    PASS  mutants      2 of 2 items passed, 2936 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_search_load_pct=49.16 bench_fwd_latency_cycles=5 bench_fwd_latency_spread_cycles=0 bench_peak_from_ns=1.6452e+05 bench_peak_to_ns=1.6459e+05 bench_mbist_cycles=5466 synth_cells=78281 die_area_um2=39676 core_area_um2=37940 cell_area_um2=13073 wire_length_um=6.1256e+05 power_mw=184.16 period_ns=0.6667 setup_slack_ns=0.008981 hold_slack_ns=0.009312 timed_endpoints=1.3286e+05 exceptions=29 excepted_endpoints=12648 max_delays_ns=30.667
    SIGNOFF PASS sftd_1500: 30 passed; not applicable: frozen, antenna, levels, faults

Not compared: the sign-off command's logs beyond the figures in ``report.json``.

After the release: BIST at 666.7 ps in the final netlist
--------------------------------------------------------

Until release 1.1 the timed BIST simulation ran at the 1.35 GHz period only, so the 1.5 GHz grade's ``mbist``
mode rested on static timing. A later commit adds a second BIST description, written from
``constraints/mbist_1500.sdc`` (``clk`` at 666.7 ps; it differs from the first only in that period and in
45 idle ``tck`` cycles for the wait instead of 50), and runs the BIST simulation on it with the layout's
delays at SS and FF, as part of ``make sim-timed`` and so of ``make signoff``. Run on release-4's build
(``make sim-mbist-1500-slow sim-mbist-1500-fast`` in the release clone, with that commit's three changed files)::

    MBIST FIGURE clk_period_ns 0.6667
    MBIST PASS all 21 macros, 2576 clk cycles from start to done
    sdf annotated 601719 of 601719 (TIMINGCHECK)
    clock to register output: 0.191 ns
    timing checks: no violation from 62.2 ns, the end of the resets (1149 before it)
    mbist: passed in 18 s on build/sftd/sim/netlist.v with min delays of build/sftd/sim/sdf/fast.sdf

    MBIST FIGURE clk_period_ns 0.6667
    MBIST PASS all 21 macros, 2576 clk cycles from start to done
    sdf annotated 601719 of 601719 (TIMINGCHECK)
    clock to register output: 0.359 ns
    timing checks: no violation from 62.2 ns, the end of the resets (2198 before it)
    mbist: passed in 19 s on build/sftd/sim/netlist.v with max delays of build/sftd/sim/sdf/slow.sdf

The checks before the end of the resets are not judged, as at 740.7 ps. That commit is 61323ed, and release-5 below is its release run.

release-5
---------

release-5 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 61323ed with an empty ``build/``. It
built every stage as release-4 did and ran the four timed BIST simulations (both grades' periods at SS and
FF), all passing, then gave **SIGNOFF PASS** for ``sftd`` and ``sftd_1500``, 30 checks each, record 21 of 21,
and the target checks passed, in 156 minutes with status 0. Every figure of both reports equals release-4's
but the RTL simulation's run time; the final DEF, database and netlist, the Liberty models compared
(``func_1500`` at SS, ``mbist`` at FF) and the 666.7 ps BIST simulations' figures equal release-4's. Release
1.1 is 61323ed::

    SIGNOFF PASS sftd: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sftd_1500: 30 passed; not applicable: frozen, antenna, levels, faults

