// Lane group: eight correlator lanes on one stream, their adder tree and the magnitude.
// Every beat of a sweep brings eight consecutive samples and eight coefficients, and each lane
// accumulates one tap per beat. After the 32nd beat of a PSS the tree adds the eight lanes
// and the magnitude follows three cycles later, then holds until the next PSS is done.
// The datapath runs on its own gated clock, so it only toggles while sweep data flows.
module sftd_corr_group (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clock_enable,
  input  logic [127:0] samples,
  input  logic [63:0]  coefs,
  input  logic         beat_first,
  input  logic         beat_last,
  output logic [19:0]  magnitude
);

  localparam int NUM_LANES = 8;

  logic clk_gated;

  sftd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // beat markers
  logic first_lane;
  logic first_product;
  logic last_lane;
  logic last_product;
  logic last_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_lane <= 1'b0;
      first_product <= 1'b0;
      last_lane <= 1'b0;
      last_product <= 1'b0;
      last_sum <= 1'b0;
    end else begin
      first_lane <= beat_first;
      first_product <= first_lane;
      last_lane <= beat_last;
      last_product <= last_lane;
      last_sum <= last_product;
    end
  end

  // lanes
  logic signed [17:0] acc_i [NUM_LANES];
  logic signed [17:0] acc_q [NUM_LANES];

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    sftd_corr_lane u_lane (
      .clk_gated (clk_gated),
      .sample    (samples[16*l +: 16]),
      .coef      (coefs[8*l +: 8]),
      .first     (first_product),
      .acc_i     (acc_i[l]),
      .acc_q     (acc_q[l])
    );
  end

  // adder tree, first level in four-lane halves
  logic signed [19:0] half_i [2];
  logic signed [19:0] half_q [2];

  always_ff @(posedge clk_gated) begin
    if (last_sum) begin
      for (int h = 0; h < 2; h++) begin
        half_i[h] <= 20'(acc_i[4*h]) + 20'(acc_i[4*h+1]) + 20'(acc_i[4*h+2]) + 20'(acc_i[4*h+3]);
        half_q[h] <= 20'(acc_q[4*h]) + 20'(acc_q[4*h+1]) + 20'(acc_q[4*h+2]) + 20'(acc_q[4*h+3]);
      end
    end
  end

  logic signed [20:0] total_i;
  logic signed [20:0] total_q;

  always_ff @(posedge clk_gated) begin
    total_i <= 21'(half_i[0]) + 21'(half_i[1]);
    total_q <= 21'(half_q[0]) + 21'(half_q[1]);
  end

  // magnitude
  logic [19:0] abs_i;
  logic [19:0] abs_q;

  always_ff @(posedge clk_gated) begin
    abs_i <= total_i[20] ? 20'(-total_i) : 20'(total_i);
    abs_q <= total_q[20] ? 20'(-total_q) : 20'(total_q);
  end

  logic [19:0] mag_i_major;
  logic [19:0] mag_q_major;

  assign mag_i_major = abs_i + (abs_q >> 1);
  assign mag_q_major = abs_q + (abs_i >> 1);

  always_ff @(posedge clk_gated) begin
    magnitude <= (abs_i >= abs_q) ? mag_i_major : mag_q_major;
  end

endmodule
