Runs flow-1500-1 and flow-1500-2: the layout built against 1.5 GHz
================================================================

Both runs took the flow from synthesis to GDS against the 1.5 GHz grade's constraints, with the ECO stage on
the routed database (``flow/eco.tcl``). Setup is read at SS and hold at FF. The placed and clock-tree lines
and the final lines are the sign-off timer's on the stage's DEF; the routed and ECO lines are the layout
tool's, on the parasitics that the sign-off timer extracts from the routed DEF.

flow-1500-1 ran with the report queue restructured so that ``rpt_ready`` picks between precomputed next
values (cd070fd). flow-1500-2 ran on release 1.0's RTL (8b9afe6), after the review showed that the
restructure did not survive synthesis.

.. list-table:: ``func`` at 666.7 ps, setup WNS and TNS, hold WNS
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - flow-1500-1
     - flow-1500-2
   * - Placed, ideal clocks
     - -10.3 ps, -81.3 ps
     - +8.2 ps, 0
   * - Clock trees
     - -30.4 ps, -1,249.8 ps; hold +8.6 ps
     - -2.9 ps, -27.2 ps; hold +5.0 ps
   * - Global routes, after repair (layout tool)
     - -44.0 ps, -5,075.7 ps
     - +4.3 ps, 0
   * - Routed, before the ECO
     - -47.4 ps, -4,218.1 ps; hold +10.1 ps
     - +1.2 ps, 0; hold +4.7 ps
   * - After the ECO
     - +4.3 ps, 0 (9 threshold swaps)
     - +1.7 ps, 0 (8 threshold swaps)
   * - Final, sign-off timer, ``func`` and ``mbist``
     - +4.2 ps, 0; hold +10.1 ps
     - +2.1 ps, 0; hold +4.8 ps
   * - Final, ``shift`` and ``capture``, hold
     - +11.6 ps, +10.1 ps
     - +9.7 ps, +4.8 ps
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Cell area, utilization
     - 24,950 um2, 66%
     - 24,931 um2, 66%

Synthesis of flow-1500-2 gave 75,790 cells and 15,691 registers (release 1.0: 75,101 at 740.7 ps).

In flow-1500-1 the worst routed path ran from ``rpt_ready`` into ``u_tracker.u_reports.entry_data[2][8]``, with
246 failing endpoints behind it. The ECO's swaps reached all of them at once, the first being the port's
input buffer, which hold repair had made a delay cell:

.. code-block:: text

    input52 HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL

flow-1500-2 places as the release RTL did at 666.7 ps, and its clock tree and routes lost far less. Its worst
routed paths are again the report queue's from ``rpt_ready`` (+2.1 ps), now through a 21.7 ps input buffer,
eight cells and a 27.7 ps hold delay cell before the flip-flop. The hold cell serves the queue's own short
paths between neighbouring entries, and hold repair placed it on the shared D pin. Its worst hold check is a
scan input in the vote (``u_vote.best_slot[3]/SI``, +4.8 ps at FF).

Setup endpoints of ``func`` within 75 ps of failing, flow-1500-2, final (``flow/slack_histogram.py``):

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 10 10

   * - Unit
     - Worst
     - < 0
     - < 25 ps
     - < 50 ps
     - < 75 ps
   * - Tracker
     - +2.1 ps
     - 0
     - 199
     - 307
     - 500
   * - ID detector
     - +16.0 ps
     - 0
     - 1
     - 110
     - 424
   * - Lane products and inputs
     - +18.7 ps
     - 0
     - 4
     - 179
     - 380
   * - Timing
     - +20.1 ps
     - 0
     - 4
     - 39
     - 77
   * - Group trees and magnitudes
     - +23.7 ps
     - 0
     - 1
     - 150
     - 232
   * - Registers
     - +27.8 ps
     - 0
     - 0
     - 22
     - 47
   * - Lane accumulators
     - +27.9 ps
     - 0
     - 0
     - 160
     - 411
   * - Candidate queue, ingest, ports, control, window, BIST
     - +34.8 ps
     - 0
     - 0
     - 46
     - 294
   * - All
     -
     - 0
     - 209
     - 1,013
     - 2,365

flow-1500-2 is the layout that is signed off. Its margins are thin at 1.5 GHz (+2.1 ps setup, +4.8 ps hold),
and the ECO did not reach its aim of +5 ps, because the worst paths left no cell to swap. The 1.35 GHz grade
has 74 ps more on every setup check. The power drop was not analysed in these runs; sign-off reads it.
