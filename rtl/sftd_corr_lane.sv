// Correlator lane: one sample times the conjugate of one coefficient per cycle, accumulated
module sftd_corr_lane (
  input  logic               clk_gated,
  input  logic        [15:0] sample,
  input  logic         [7:0] coef,
  input  logic               first,
  output logic signed [17:0] acc_i,
  output logic signed [17:0] acc_q
);

  // lane inputs
  logic [15:0] sample_q;
  logic [7:0]  coef_q;

  always_ff @(posedge clk_gated) begin
    sample_q <= sample;
    coef_q <= coef;
  end

  // The four real products are registered apart and added in the accumulator, because
  // an 8 x 4 product and a sum after it do not fit one cycle at the slow corner.
  logic signed [7:0]  x_i;
  logic signed [7:0]  x_q;
  logic signed [3:0]  c_i;
  logic signed [3:0]  c_q;
  logic signed [11:0] ii;
  logic signed [11:0] qq;
  logic signed [11:0] qi;
  logic signed [11:0] iq;

  assign x_i = sample_q[7:0];
  assign x_q = sample_q[15:8];
  assign c_i = coef_q[3:0];
  assign c_q = coef_q[7:4];

  always_ff @(posedge clk_gated) begin
    ii <= x_i * c_i;
    qq <= x_q * c_q;
    qi <= x_q * c_i;
    iq <= x_i * c_q;
  end

  // accumulate x times conj(c)
  logic signed [17:0] term_i;
  logic signed [17:0] term_q;

  assign term_i = 18'(ii) + 18'(qq);
  assign term_q = 18'(qi) - 18'(iq);

  always_ff @(posedge clk_gated) begin
    if (first) begin
      acc_i <= term_i;
      acc_q <= term_q;
    end else begin
      acc_i <= acc_i + term_i;
      acc_q <= acc_q + term_q;
    end
  end

endmodule
