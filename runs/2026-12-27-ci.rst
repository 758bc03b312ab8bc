Run ci-1: the test command of release 1.3, timed whole
======================================================

``.ci/run`` ran in a fresh clone of 3eccb1a with an empty ``build/`` and an empty ``HOME``, under ``env -i``
with only ``PATH`` and the kit's variables, on this machine (15 cores) with nothing else running. It passed
(exit 0) in 21 minutes 45 seconds of wall time, at 947% CPU and 8.4 GB peak memory (``/usr/bin/time -v``). The
commits after 3eccb1a change records and documents only.

The test command is ``make test``: the model's self-test first, then three branches side by side. The times
below are the file dates of each step's last output, counted from the start of the run.

==================================================================  =============  ===========================
Branch and step                                                     Finished at    Longest part
==================================================================  =============  ===========================
``test-cases``: reset_row0 with its self-test, the frame reference  2:37           the Verilator builds
bench on the patched and the released RTL
``test-function``: lock, design, bench, mutants of both ECO         13:58          mutants, 825 and 831 s
configurations, four cores each
``test-layout``: synthesis                                          0:22
``test-layout``: the flow to the threshold ECO's routed database    9:09           detailed routing
``test-layout``: base equivalence, routed and SRAM clock checks     15:18          the routed timing runs
``test-layout``: eco-base and the ECO through incremental routing   15:54
``test-layout``: the ECO netlist's equivalence                      16:26
``test-layout``: ``signoff run --early`` of both grades             21:44          5 minutes 18 seconds
==================================================================  =============  ===========================

The layout branch sets the time. It runs the flow, the routed checks and the ECO one after the other, and the
early runs only start once the ECO's equivalence is proved. Stop 15's CI took 30.6 minutes and stop 18's 31.6
on the CI machine; the release 1.2 command was never timed whole on this one, so the two figures don't compare
directly.
