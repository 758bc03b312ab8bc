// LTE SSS sign bits d(n) for four consecutive N_ID1 in both subframes (3GPP TS 36.211, section 6.11.2.1).
// The sequence indices of the current term are kept as counters modulo 31, loaded by start and moved
// on by advance, one term per step.
module sftd_lte_sss_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       walk_init,
  input  logic       walk_take,
  input  logic [1:0] nid2,
  input  logic       start,
  input  logic       advance,
  output logic [7:0] signs
);

  // m-sequences x(0..30) from x(4) = 1: s~ from x^5 + x^2 + 1, c~ from x^5 + x^3 + 1,
  // z~ from x^5 + x^4 + x^2 + x + 1 (bit 31 only fills the table to a power of two)
  localparam logic [31:0] S_BITS = 32'h5763e690;
  localparam logic [31:0] C_BITS = 32'h4b3e3750;
  localparam logic [31:0] Z_BITS = 32'h6a45f670;

  function automatic logic [4:0] next_mod31(input logic [4:0] value);
    begin
      next_mod31 = (value == 5'd30) ? 5'd0 : value + 5'd1;
    end
  endfunction

  // m0, m1 walk in N_ID1 order: within a run both step together, and when m1 has reached 30
  // the next run starts at m0 = 0 with m1 - m0 one larger (the m' formula of the same section)
  logic [4:0] walk_m0;
  logic [4:0] walk_m1;
  logic [4:0] m0 [4];
  logic [4:0] m1 [4];

  always_ff @(posedge clk) begin
    if (rst | walk_init) begin
      walk_m0 <= 5'd0;
      walk_m1 <= 5'd1;
    end else if (walk_take) begin
      if (walk_m1 == 5'd30) begin
        walk_m0 <= 5'd0;
        walk_m1 <= walk_m1 - walk_m0 + 5'd1;
      end else begin
        walk_m0 <= walk_m0 + 5'd1;
        walk_m1 <= walk_m1 + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      for (int u = 0; u < 3; u++) begin
        m0[u] <= m0[u + 1];
        m1[u] <= m1[u + 1];
      end
      m0[3] <= walk_m0;
      m1[3] <= walk_m1;
    end
  end

  // indices n' + m0, n' + m1, n' + (m0 mod 8), n' + (m1 mod 8), n' + N_ID2 and n' + N_ID2 + 3
  logic       odd;
  logic [4:0] s0_index [4];
  logic [4:0] s1_index [4];
  logic [4:0] z0_index [4];
  logic [4:0] z1_index [4];
  logic [4:0] c0_index;
  logic [4:0] c1_index;

  always_ff @(posedge clk) begin
    if (start) begin
      odd <= 1'b0;
      for (int u = 0; u < 4; u++) begin
        s0_index[u] <= m0[u];
        s1_index[u] <= m1[u];
        z0_index[u] <= {2'd0, m0[u][2:0]};
        z1_index[u] <= {2'd0, m1[u][2:0]};
      end
      c0_index <= 5'(nid2);
      c1_index <= 5'(nid2) + 5'd3;
    end else if (advance) begin
      odd <= !odd;
      if (odd) begin
        for (int u = 0; u < 4; u++) begin
          s0_index[u] <= next_mod31(s0_index[u]);
          s1_index[u] <= next_mod31(s1_index[u]);
          z0_index[u] <= next_mod31(z0_index[u]);
          z1_index[u] <= next_mod31(z1_index[u]);
        end
        c0_index <= next_mod31(c0_index);
        c1_index <= next_mod31(c1_index);
      end
    end
  end

  // d(2n') and d(2n'+1)
  logic c0;
  logic c1;

  assign c0 = C_BITS[c0_index];
  assign c1 = C_BITS[c1_index];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      logic s0;
      logic s1;
      logic z0;
      logic z1;
      s0 = S_BITS[s0_index[u]];
      s1 = S_BITS[s1_index[u]];
      z0 = Z_BITS[z0_index[u]];
      z1 = Z_BITS[z1_index[u]];
      if (odd) begin
        signs[2 * u] = s1 ^ c1 ^ z0;
        signs[2 * u + 1] = s0 ^ c1 ^ z1;
      end else begin
        signs[2 * u] = s0 ^ c0;
        signs[2 * u + 1] = s1 ^ c0;
      end
    end
  end

endmodule
