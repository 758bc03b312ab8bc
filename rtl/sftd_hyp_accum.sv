// Eight hypothesis correlators sharing one spectrum stream, with the magnitude and the running best.
// Every term adds a signed choice of in_a or in_b to the real and the imaginary sum of each hypothesis.
// A term marked last starts a scan of the eight sums in index order, which keeps the first of equal metrics.
module sftd_hyp_accum (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [17:0] in_a,
  input  logic signed [17:0] in_b,
  input  logic [7:0]         re_use_b,
  input  logic [7:0]         re_neg,
  input  logic [7:0]         im_use_b,
  input  logic [7:0]         im_neg,

  input  logic [8:0]         eval_base,
  input  logic               best_clear,
  output logic               eval_done,
  output logic [8:0]         best_index
);

  localparam int ACC_BITS = 26;

  // input register
  logic               valid_0;
  logic               first_0;
  logic               last_0;
  logic signed [17:0] a_0;
  logic signed [17:0] b_0;
  logic [7:0]         re_use_b_0;
  logic [7:0]         re_neg_0;
  logic [7:0]         im_use_b_0;
  logic [7:0]         im_neg_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_0 <= in_first;
    last_0 <= in_last;
    a_0 <= in_a;
    b_0 <= in_b;
    re_use_b_0 <= re_use_b;
    re_neg_0 <= re_neg;
    im_use_b_0 <= im_use_b;
    im_neg_0 <= im_neg;
  end

  // operands: a negative term is added as its complement plus a carry
  logic               valid_1;
  logic               first_1;
  logic               last_1;
  logic signed [17:0] re_op [8];
  logic signed [17:0] im_op [8];
  logic [7:0]         re_carry;
  logic [7:0]         im_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    first_1 <= first_0;
    last_1 <= last_0 & valid_0;
    re_carry <= re_neg_0;
    im_carry <= im_neg_0;
    for (int h = 0; h < 8; h++) begin
      re_op[h] <= (re_use_b_0[h] ? b_0 : a_0) ^ {18{re_neg_0[h]}};
      im_op[h] <= (im_use_b_0[h] ? b_0 : a_0) ^ {18{im_neg_0[h]}};
    end
  end

  // accumulators
  logic signed [ACC_BITS-1:0] re_sum [8];
  logic signed [ACC_BITS-1:0] im_sum [8];

  always_ff @(posedge clk) begin
    if (valid_1) begin
      for (int h = 0; h < 8; h++) begin
        re_sum[h] <= (first_1 ? '0 : re_sum[h]) + ACC_BITS'(re_op[h]) + ACC_BITS'(re_carry[h]);
        im_sum[h] <= (first_1 ? '0 : im_sum[h]) + ACC_BITS'(im_op[h]) + ACC_BITS'(im_carry[h]);
      end
    end
  end

  // scan of the eight sums, one every other cycle so that the compare with the best has a cycle of
  // its own and the update a second one before the next metric arrives
  logic       scan_active;
  logic       scan_pause;
  logic [2:0] scan_index;
  logic [8:0] scan_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_pause <= 1'b0;
      scan_index <= 3'd0;
    end else if (valid_1 & last_1) begin
      scan_active <= 1'b1;
      scan_pause <= 1'b0;
      scan_index <= 3'd0;
    end else if (scan_active) begin
      scan_pause <= !scan_pause;
      if (scan_pause) begin
        scan_index <= scan_index + 3'd1;
        if (scan_index == 3'd7) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1 & last_1) begin
      scan_base <= eval_base;
    end
  end

  // magnitude max + min/2 in three steps, then the compare
  logic                       abs_valid;
  logic                       abs_final;
  logic [8:0]                 abs_index;
  logic [ACC_BITS-1:0]        abs_re;
  logic [ACC_BITS-1:0]        abs_im;
  logic signed [ACC_BITS-1:0] scan_re;
  logic signed [ACC_BITS-1:0] scan_im;

  assign scan_re = re_sum[scan_index];
  assign scan_im = im_sum[scan_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= scan_active & !scan_pause;
    end
  end

  always_ff @(posedge clk) begin
    abs_final <= scan_index == 3'd7;
    abs_index <= scan_base + 9'(scan_index);
    abs_re <= scan_re[ACC_BITS-1] ? -scan_re : scan_re;
    abs_im <= scan_im[ACC_BITS-1] ? -scan_im : scan_im;
  end

  logic                order_valid;
  logic                order_final;
  logic [8:0]          order_index;
  logic [ACC_BITS-1:0] larger;
  logic [ACC_BITS-1:0] smaller;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= abs_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_final <= abs_final;
    order_index <= abs_index;
    larger <= (abs_re > abs_im) ? abs_re : abs_im;
    smaller <= (abs_re > abs_im) ? abs_im : abs_re;
  end

  logic                metric_valid;
  logic                metric_final;
  logic [8:0]          metric_index;
  logic [ACC_BITS-1:0] metric;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    metric_final <= order_final;
    metric_index <= order_index;
    metric <= larger + (smaller >> 1);
  end

  // running best, strictly larger replaces
  logic                better;
  logic                better_final;
  logic [8:0]          better_index;
  logic [ACC_BITS-1:0] better_metric;
  logic [ACC_BITS-1:0] best_metric;

  always_ff @(posedge clk) begin
    if (rst) begin
      better <= 1'b0;
      better_final <= 1'b0;
    end else begin
      better <= metric_valid & (metric > best_metric);
      better_final <= metric_valid & metric_final;
    end
  end

  always_ff @(posedge clk) begin
    better_index <= metric_index;
    better_metric <= metric;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_metric <= '0;
      best_index <= 9'd0;
      eval_done <= 1'b0;
    end else begin
      eval_done <= better_final;
      if (best_clear) begin
        best_metric <= '0;
        best_index <= 9'd0;
      end else if (better) begin
        best_metric <= better_metric;
        best_index <= better_index;
      end
    end
  end

endmodule
