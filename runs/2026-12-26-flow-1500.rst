Runs flow-1500-1 to flow-1500-4: the layout built against 1.5 GHz
================================================================

Each run took the flow from synthesis to GDS against the 1.5 GHz grade's constraints, with the ECO stage on
the routed database (``flow/eco.tcl``). Setup is read at SS and hold at FF. The placed, clock-tree and final
lines are the sign-off timer's on the stage's DEF; the global-route and routed lines are the layout tool's,
the routed one on the parasitics that the sign-off timer extracts from the routed DEF.

.. list-table:: The runs
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Commit
     - What changed
   * - flow-1500-1
     - 7294dc9
     - report queue restructured so that ``rpt_ready`` picks between precomputed next values
   * - flow-1500-2
     - 8b9afe6
     - release 1.0's RTL, after the review found that the restructure did not survive synthesis
   * - flow-1500-3
     - 7ee6ba3
     - report queue with port registers and a deferred shift
   * - flow-1500-4
     - 7c41976
     - the same RTL, with setup repaired once more after legalization

.. list-table:: ``func`` at 666.7 ps: setup WNS and TNS, hold WNS
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - flow-1500-1
     - flow-1500-2
     - flow-1500-3
     - flow-1500-4
   * - Synthesis, cells
     - not kept
     - 75,790
     - 78,302
     - 78,302
   * - Placed, ideal clocks
     - -10.3 ps, -81.3 ps
     - +8.2 ps, 0
     - -47.5 ps, -360.5 ps
     - +15.4 ps, 0
   * - Clock trees
     - -30.4 ps; hold +8.6 ps
     - -2.9 ps; hold +5.0 ps
     - +5.8 ps; hold +7.8 ps
     - +2.4 ps; hold +5.5 ps
   * - Global routes, after repair
     - -44.0 ps
     - +4.3 ps
     - +8.3 ps
     - +6.4 ps
   * - Routed, before the ECO
     - -47.4 ps; hold +10.1 ps
     - +1.2 ps; hold +4.7 ps
     - +16.4 ps; hold +9.0 ps
     - +10.7 ps; hold +9.3 ps
   * - ECO
     - 9 threshold swaps, +4.3 ps
     - 8 threshold swaps, +1.7 ps
     - none needed
     - none needed
   * - Final, ``func`` and ``mbist``
     - +4.2 ps; hold +10.1 ps
     - +2.1 ps; hold +4.8 ps
     - +16.7 ps; hold +9.0 ps
     - +11.0 ps; hold +9.3 ps
   * - Final, ``shift`` and ``capture``, hold
     - +11.6 ps, +10.1 ps
     - +9.7 ps, +4.8 ps
     - +9.0 ps, +9.0 ps
     - +9.3 ps, +9.3 ps
   * - Overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cell area, utilization
     - 24,950 um2, 66%
     - 24,931 um2, 66%
     - 25,103 um2, 66%
     - 25,115 um2, 66%

flow-1500-1. The worst routed path ran from ``rpt_ready`` into ``u_tracker.u_reports.entry_data[2][8]``, with
246 failing endpoints behind it. The ECO's swaps reached all of them at once, the first being the port's
input buffer, which hold repair had made a delay cell (``input52 HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL``).

flow-1500-2. Its worst routed paths are again the report queue's from ``rpt_ready`` (+2.1 ps in the flow),
through a 21.7 ps input buffer, eight cells and a 27.7 ps hold delay cell before the flip-flop. The hold
cell serves the queue's own short paths between neighbouring entries, and hold repair placed it on the
shared D pin. The ECO did not reach its aim of +5 ps, because the worst paths left no cell to swap, and a
sign-off run of ``sftd_1500`` (slack, clocks and electrical checks only) found two endpoints missing by
0.4 ps: its reference register for the port budgets arrives 3.6 ps later than the flow's.

flow-1500-3. The queue with port registers places the vote's compare at -47.5 ps: repair had reached
+14.8 ps, and legalization then moved cells up to 23.6 um. The flow stopped at its placed target (no worse
than -37 ps), and the later stages, run on, routed at +16.7 ps.

flow-1500-4 repairs setup once more after legalization and places at +15.4 ps. Its final setup endpoints of
``func`` within 75 ps of failing (``flow/slack_histogram.py``):

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 10 10

   * - Unit
     - Worst
     - < 0
     - < 25 ps
     - < 50 ps
     - < 75 ps
   * - Tracker (``rpt_ready`` into the port registers)
     - +11.0 ps
     - 0
     - 6
     - 141
     - 411
   * - Group trees and magnitudes
     - +14.8 ps
     - 0
     - 41
     - 145
     - 232
   * - ID detector
     - +15.3 ps
     - 0
     - 8
     - 118
     - 331
   * - Candidate queue
     - +16.6 ps
     - 0
     - 1
     - 16
     - 76
   * - Timing
     - +18.5 ps
     - 0
     - 4
     - 50
     - 105
   * - Lane accumulators
     - +19.4 ps
     - 0
     - 12
     - 184
     - 363
   * - Ingest
     - +19.6 ps
     - 0
     - 2
     - 17
     - 97
   * - Lane products and inputs
     - +20.6 ps
     - 0
     - 6
     - 221
     - 411
   * - Output ports, registers, window, control
     - +33.6 ps
     - 0
     - 0
     - 19
     - 187
   * - All
     -
     - 0
     - 80
     - 911
     - 2,213

flow-1500-4 is the layout that is signed off. The 1.35 GHz grade has 74 ps more on every setup check. The
power drop was not analysed in these runs; sign-off reads it.
