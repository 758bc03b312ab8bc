=====================================================
route-1 to route-4: clock trees, routing and the GDS
=====================================================

The first runs of the clock-tree, routing and GDS stages (``make flow`` on the RTL of 2cc42f9, with the flow of
8ec7546 as it was being written) each stopped on one cause, which the next run fixed.

route-1: the router stopped on 2,459 SRAM pins without an access point. 15 of the 21 macros lay off
the 48 nm M4 track pitch (for example at y = 58.451 um), because they were placed at unsnapped coordinates. The
floorplan now moves each macro until its pin centres lie on M4 tracks, and the router finished with no violation.

route-2: filling stopped because no filler was given for the RVT rows. The fill list now holds the filler cells of
all three threshold flavours.

route-3: sign-off's slack check failed hold in shift and capture, -124 ps at SS on 293 to 326 endpoints (for example
presetn to ``u_apb_rst_clk_sync.u_sync.stage1_q``), and removal by -7 ps from trst_n to the TAP's flops. Those
modes time clk and pclk as one tester clock, but the layout had been repaired in func alone. The clock-tree stage
now repairs hold in func, shift and capture together at both corners, which took about 770 hold buffers (+0.3% of
area), and the slack check passed 90 of 90 items.

route-4: sign-off's clocks check failed the typical-corner clock slew, 104.75 ps against 60 on 110 pins. The SRAM
clock pins (25 fF each) had been hung straight on leaf nets, two on one leaf. Each SRAM now gets its own buffer
beside it, fed from ahead of the nearest leaf buffer: the slew fell to 35.9 ps and clocks passed 44 of 44.

.. list-table:: Sign-off checks on the route-4 layout (slack, electrical, placement, routing, clocks)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +22.1 ps
   * - Hold slack, worst mode and corner
     - +9.3 ps
   * - Clock-pin slew at TT
     - 35.9 ps (limit 60)
   * - Port-register skew, clk
     - 9.4 ps (limit 37)
   * - Router violations, overflow
     - 0, 0 (signals on M2 to M7)
   * - Die, core
     - 39,659 um2, 37,923 um2

The crossings check on the same layout then found the raw presetn reaching ``u_apb.apb_rdata`` in func mode:
synthesis had folded the reset synchronizer's scan bypass into an OAI22 in which scan_mode no longer blocks the
pin, so case analysis could not cut it. Commit aa5bc49 makes the bypass an instantiated AO22 in the wrapper;
route-5 is the rebuild with that RTL.
