====================================================
place-1: placement with stitched scan chains
====================================================

``make flow`` at commit d3dbe4f (the RTL of 2cc42f9, 32 lanes) took the synthesized netlist through the
floorplan, the scan swap, placement with 16 stitched chains, and placed timing in every mode. The floorplan is
derived from 63% utilization at 1.5:1: core 238.95 x 159.30 um, die 243.27 x 163.62 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after placement (taps aside)
     - 81,406, of which 6,380 SLVT (7.8%)
   * - Taps, macros
     - 6,130 taps, 21 macros
   * - Utilization after legalization
     - 64.8% (cells, taps and macros over the core)
   * - Scan
     - 15,590 scan flops in 16 chains of 974 to 975, 12 lockup latches, 349 flops on pclk
   * - Setup WNS at SS, func and mbist
     - +12.4 ps, TNS 0 (sign-off timer, ideal clocks, placement parasitics, 5% OCV, 22 ps uncertainty)
   * - Setup WNS at SS, shift and capture
     - +4,282 ps
   * - Hold WNS at SS before hold repair
     - +30.0 ps (func, mbist), +14.7 ps (shift, capture)

The target for this stage is a placed WNS within 5% of the period (no worse than -37 ps) in func and mbist; both
meet it with 12.4 ps to spare. The worst paths are the correlator lanes' accumulate loops (the product registers
into the 18-bit accumulator), which the lane already splits into four registered products ahead of the adder.

The layout tool reads the mbist mode 125 ps worse than the sign-off timer on those same accumulator paths, although
no pin on them is held constant; holding the coefficient wrapper's BIST select alone makes it pick slower table
entries at the same slew and load. Sign-off times with OpenROAD, so the target is judged on its reading. Any later
stage that repairs against the mbist constraints in the layout tool would over-repair those paths, which is noted
for the clock-tree and routing stages.

Not run at this stage: clock trees, hold repair, routing, the fast corner.
