==========================================
synth-1: first full-size synthesis, LANES
==========================================

The whole RTL at commit 2cc42f9 (32 lanes, all 21 macros) was synthesized at the slow corner (SS, 0.63 V,
100 C) against the functional constraints with ``make synth``, four threads, registers kept one for one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (standard cells and macros)
     - 75,815 (75,794 standard cells, 21 macros)
   * - Registers
     - 15,693
   * - Area
     - 22,514 um2, of which 11,514 um2 are macros
   * - Threshold mix
     - LVT 13.8%, RVT 76.8%, SLVT 9.4%
   * - Worst slack before repair
     - -151 ps (ideal clocks, wires by fan-out alone)

A build of the same units a few minutes earlier, before the PCI field was widened to 10 bits, gave 75,647 cells.

LANES decision
==============

The plan is 32 lanes and the architecture accepts 8 to 32 in steps of eight. We keep ``LANES = 32``. At 32
lanes the block comes to 75,815 cells, 4,185 below the planned 80,000, and ``LANES`` can only go down from 32.
Every lane group taken away removes eight lanes of multipliers and accumulators with their distribution
registers, so no other setting comes nearer to 80,000. With 32 lanes each stream keeps its own group and the search covers all
four streams in real time, which the workload run measures at 54.62% load.

The synthesis estimate of slack is before any repair; the placed timing is recorded in place-1.
