Run lane-synth: one correlator lane, synthesized alone at 740.7 and 666.7 ps
==========================================================================

This run weighed the two forms of the lane accumulate for the 1.5 GHz grade (specification, section Speed
grades). One lane was synthesized alone by ``tools/synth.tcl`` at the slow corner, with the flow's libraries and
cell list, against each clock: the released ``rtl/sftd_corr_lane.sv`` (resolved 18-bit accumulators), and the
carry-save variant below, which was written for this comparison only and is not part of the design. The
constraints were one clock on ``clk_gated``, 60 ps of input delay on ``sample``, ``coef`` and ``first`` (a
register's clock-to-output), and no output delay::

    create_clock -name clk -period 666.7 [get_ports clk_gated]
    set_input_delay 60 -clock clk [get_ports {sample[*] coef[*] first}]
    set_output_delay 0 -clock clk [all_outputs]

Slacks are the synthesis estimate, with ideal clocks and wires estimated by fan-out.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Lane, clock
     - Cells
     - Flip-flops
     - Area
     - Worst path, slack
   * - Resolved, 740.7 ps
     - 580
     - 108
     - 83.4 um2
     - product ``coef_q`` to ``ii``, +1.4 ps
   * - Resolved, 666.7 ps
     - 589
     - 108
     - 84.2 um2
     - product ``sample_q`` to ``ii``, +0.2 ps; loop ``first`` to ``acc_q[17]``, +5.0 ps
   * - Carry-save, 740.7 ps
     - 681
     - 144
     - 98.7 um2
     - product ``coef_q`` to ``qi``, +1.2 ps; loop ``first`` to ``s_i[8]``, +216.3 ps
   * - Carry-save, 666.7 ps
     - 684
     - 144
     - 99.1 um2
     - product ``coef_q`` to ``qi``, +9.0 ps; loop ``first`` to ``s_i[11]``, +144.6 ps

Synthesis fills the period with every form. The resolved loop at 666.7 ps is still a chain of full adders and
majority cells, short enough to fit, and the products lie as close to the clock as the loop. The carry-save
loop is two full adders deep and has over 140 ps to spare, but it adds 36 flip-flops a lane and leaves the
resolving adds to the group tree. The figures for 32 lanes and the choice are in the specification.

Not weighed here: a carry-save form whose sum and carry words are kept at the tree's 21 bits, which needs no
resolving add in the lane but six more flip-flops a lane and a first tree level of 16 words instead of 8.
Wires, clock trees and OCV were not part of this run. The placed and routed figures come from the block's
flow (runs flow-1500-1 and flow-1500-2).

The carry-save variant::

    module sftd_corr_lane_cs (
      input  logic               clk_gated,
      input  logic        [15:0] sample,
      input  logic         [7:0] coef,
      input  logic               first,
      output logic        [17:0] s_i, c_i, s_q, c_q
    );
      logic [15:0] sample_q;
      logic [7:0]  coef_q;
      always_ff @(posedge clk_gated) begin
        sample_q <= sample;
        coef_q <= coef;
      end
      logic signed [7:0]  x_i, x_q;
      logic signed [3:0]  ci, cq;
      logic signed [11:0] ii, qq, qi, iq;
      assign x_i = sample_q[7:0];
      assign x_q = sample_q[15:8];
      assign ci = coef_q[3:0];
      assign cq = coef_q[7:4];
      always_ff @(posedge clk_gated) begin
        ii <= x_i * ci;
        qq <= x_q * cq;
        qi <= x_q * ci;
        iq <= x_i * cq;
      end
      function automatic logic [35:0] csa42(input logic [17:0] a, b, c, d, input logic cin);
        logic [17:0] s1, c1, s2, c2;
        s1 = a ^ b ^ c;
        c1 = ((a & b) | (a & c) | (b & c)) << 1;
        s2 = s1 ^ c1 ^ d;
        c2 = (((s1 & c1) | (s1 & d) | (c1 & d)) << 1) | 18'(cin);
        return {s2, c2};
      endfunction
      logic [17:0] si_k, ci_k, sq_k, cq_k;
      assign si_k = first ? '0 : s_i;
      assign ci_k = first ? '0 : c_i;
      assign sq_k = first ? '0 : s_q;
      assign cq_k = first ? '0 : c_q;
      always_ff @(posedge clk_gated) begin
        {s_i, c_i} <= csa42(si_k, ci_k, 18'(ii), 18'(qq), 1'b0);
        {s_q, c_q} <= csa42(sq_k, cq_k, 18'(qi), ~18'(iq), 1'b1);
      end
    endmodule
