Run signoff-4: both grades recorded on one build from a fresh clone
===================================================================

A fresh clone of f79e623 with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS="--release --record"``. It
built every stage from synthesis to GDS, the hand-off views of both grades and the netlist simulations with
their self-tests (36 minutes), and then stopped: the sign-off command refused both runs with "CI and releases
compare figures with the record; write it in a run of your own". On that same build, ``signoff run
signoff/sftd.toml -j 8 --record`` and then ``signoff run signoff/sftd_1500.toml -j 8 --record`` were run by
hand, one after the other, and ``make check-targets`` after each. Their figures are in ``runs/signoff.csv``.
The release run of release 1.1 (``--release`` alone, from a fresh clone of a commit that holds this record)
was not run.

The build reproduces flow-1500-4: placed at +15.4 ps, routed at +11.0 ps in ``func`` at 666.7 ps by the
flow's own timing, hold +9.3 ps, no ECO swap.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sftd`` (1.35 GHz)
     - ``sftd_1500`` (1.5 GHz)
   * - Verdict
     - SIGNOFF PASS, 29 checks, 52 minutes
     - SIGNOFF PASS, 29 checks, 58 minutes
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

The worst setup path of the 1.5 GHz grade runs from ``rpt_ready`` into the port register ``rpt_data[29]``
(+9.0 ps, against +11.0 ps in the flow's reading). Its reference register for the port budgets differs
from the flow's, as in flow-1500-2. The worst hold check is a scan input in the report queue
(``entry_data[4][5]/SI``, +9.3 ps at FF).

The mutant draw adds one survivor, 2, in the new report queue (``entry_valid[4]`` stuck at 0). It changes the
ports only when a report meets a full queue in the cycle in which its head is taken. The locked bench never
makes that meeting, and the queue's proof fails on it (``model/README.rst``, section Mutants).

Not run: the release run of release 1.1. Not compared: the hand-off views of this build against earlier ones.

The release run followed as release-4, from a fresh clone of ba2a9ba (``runs/2026-12-26-release-1.1.rst``).
