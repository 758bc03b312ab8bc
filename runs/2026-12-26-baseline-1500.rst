Run baseline-1500: the release layout timed at 1.5 GHz
=====================================================

The routed layout of release 1.0 (release-3, built from bae4945) was timed by the sign-off timer against the
1.5 GHz grade's constraints (``constraints/func_1500.sdc`` and ``mbist_1500.sdc``, ``clk`` at 666.7 ps), with
its wires extracted as sign-off extracts them, setup at SS and hold at FF (``flow/stage_timing.tcl``). Nothing
was changed before this reading.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16

   * - Mode
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS at FF
   * - ``func`` at 666.7 ps
     - -62.3 ps
     - -34,011.9 ps
     - 1,455
     - +9.0 ps
   * - ``mbist`` at 666.7 ps
     - -62.3 ps
     - -33,745.5 ps
     - 1,434
     -

Release 1.0 closed at 740.7 ps with +11.7 ps, and every path that had less than 74 ps of slack there fails
here. The histogram below counts ``func`` setup endpoints by unit and by slack (``flow/slack_histogram.py``
on the timer's list of endpoints within 75 ps of failing). A column counts the endpoints below its bound.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 10 10

   * - Unit
     - Worst
     - < 0
     - < 25 ps
     - < 50 ps
     - < 75 ps
   * - Lane accumulators
     - -62.3 ps
     - 283
     - 374
     - 460
     - 535
   * - Group trees and magnitudes
     - -58.1 ps
     - 173
     - 223
     - 289
     - 351
   * - Ingest (``u_ingest``)
     - -58.1 ps
     - 54
     - 143
     - 157
     - 170
   * - Lane products and inputs
     - -56.4 ps
     - 312
     - 482
     - 615
     - 777
   * - ID detector (``u_iddet``)
     - -56.3 ps
     - 143
     - 306
     - 558
     - 817
   * - Candidate queue (``u_cand``)
     - -53.6 ps
     - 30
     - 101
     - 173
     - 234
   * - Timing (``u_timing``)
     - -53.5 ps
     - 54
     - 90
     - 124
     - 171
   * - Tracker (``u_tracker``)
     - -52.1 ps
     - 344
     - 580
     - 1,010
     - 1,366
   * - Registers (``u_regs``)
     - -43.1 ps
     - 52
     - 85
     - 181
     - 335
   * - Correlator control (``u_corr``)
     - -40.9 ps
     - 1
     - 1
     - 26
     - 74
   * - Output ports
     - -15.1 ps
     - 9
     - 31
     - 50
     - 64
   * - Window, coefficients, BIST, forward repeaters
     - +8.3 ps
     - 0
     - 12
     - 134
     - 303
   * - All
     -
     - 1,455
     - 2,429
     - 3,777
     - 5,197

Path classes
------------

* Lane accumulate, from a product register through the 18-bit sum into the accumulator. The worst path, from
  ``g_group[3].g_lane[4].iq[0]`` to ``acc_q[16]``, is a chain of full-adder carries followed by majority
  carries, so the adder ripples.
* Lane products, the 8 x 4 multiplies from ``coef_q`` and ``sample_q`` into ``ii``, ``qq``, ``qi``, ``iq``.
* Group tree, the four-lane sum into ``half_i`` and ``half_q``.
* Arithmetic elsewhere: the frame reference's phase product in ingest (``phase_product``), the FFT
  butterfly's factors and products, the interpolation divider (``u_interp.num_q``) and the candidate queue's
  counters.
* Report queue: ``rpt_ready`` into ``entry_data``, the worst tracker path.
* Wide register transfers in ``u_regs`` (``coef_load_data``) and the peak event in the correlator.
* Forwarded outputs (``fwd_data``), whose output budget does not change with the clock.

``rpt_ready`` is the one input that does not end at a register. Its path, with the input budget of 370 ps
counted from the mean clock arrival (266 ps), reads:

.. code-block:: text

                      370.0  636.3 v input external delay
     1    0.6    9.0    1.7  638.1 v rpt_ready (in)
     2    1.7   32.5   39.5  677.5 v input52/Y (HB1xp67_ASAP7_75t_R)
    10    7.7   21.7   29.7  707.3 v _084923_/Y (AND2x4_ASAP7_75t_SL)
    ...
    49   37.4   57.0   36.5  853.0 v rebuffer6545/Y (BUFx6f_ASAP7_75t_SL)
     1    0.6   16.7   22.9  903.5 ^ _120463_/Y (AO32x1_ASAP7_75t_SL)
                             903.5   data arrival time
                             851.4   data required time
                             -52.1   slack (VIOLATED)

The budget inside the block is about 215 ps from pin to flip-flop here, after the 22 ps of uncertainty, the
setup time and a capture clock 34 ps earlier than the mean. The path spends 40 ps in a hold delay cell at
the input and 267 ps in all.

What this decided
-----------------

Synthesis sets the adders' carry networks by the clock it is given, so every arithmetic class above is
rebuilt by synthesizing against 666.7 ps, which the flow now does. The lane accumulate and the report queue
were looked at first (specification, section Speed grades). Hold at FF does not depend on the clock period
and stays at +9.0 ps.
