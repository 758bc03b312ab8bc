// Parabolic interpolation of a correlation peak into a candidate word.
// We take the three magnitudes around the peak (a before, b at, c after), form |c - a| and 2b - a - c, and
// divide them in four restoring steps, one quotient bit per cycle, to get the fraction in 1/16 sample.
// The fraction is added to the absolute PSS start, and the frame reference is only applied after identification.
module sftd_interp_div (
  input  logic        clk,
  input  logic        rst,

  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic [1:0]  peak_stream,
  input  logic [2:0]  peak_pss,
  input  logic [15:0] peak_index,
  input  logic [19:0] peak_m0,
  input  logic [19:0] peak_m1,
  input  logic [19:0] peak_m2,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [33:0] cand_data
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DIFF,
    ST_SCALE,
    ST_DIVIDE,
    ST_FORM
  } state_t;

  state_t      state;
  logic [1:0]  step;

  logic [1:0]  stream_q;
  logic [2:0]  pss_q;
  logic [15:0] index_q;
  logic [19:0] before_q;
  logic [19:0] center_q;
  logic [19:0] after_q;

  logic [19:0] num_q;
  logic [20:0] den_q;
  logic        negative_q;
  logic [8:0]  mag_q;

  logic [24:0] remainder_q;
  logic [21:0] divisor_q;
  logic [3:0]  quotient_q;

  // difference terms
  logic [20:0] after_minus_before;
  logic [20:0] before_minus_after;
  logic [21:0] den_full;
  logic [9:0]  center_scaled;

  assign after_minus_before = {1'b0, after_q} - {1'b0, before_q};
  assign before_minus_after = {1'b0, before_q} - {1'b0, after_q};
  assign den_full = {1'b0, center_q, 1'b0} - {2'b00, before_q} - {2'b00, after_q};
  assign center_scaled = center_q[19:10];

  // restoring division step
  logic [25:0] trial_divisor;
  logic        trial_fits;

  assign trial_divisor = {4'b0000, divisor_q} << (2'd3 - step);
  assign trial_fits = {1'b0, remainder_q} >= trial_divisor;

  // clamp to [-8, 7] and add to the PSS start
  logic [4:0]  frac;
  logic [19:0] p16;

  always_comb begin
    if (negative_q) begin
      if (quotient_q >= 4'd8) begin
        frac = 5'b11000;
      end else begin
        frac = 5'd0 - {1'b0, quotient_q};
      end
    end else begin
      if (quotient_q >= 4'd7) begin
        frac = 5'd7;
      end else begin
        frac = {1'b0, quotient_q};
      end
    end
  end

  assign p16 = {index_q, 4'b0000} + {{15{frac[4]}}, frac};

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      step <= 2'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (peak_valid) begin
            state <= ST_DIFF;
          end
        end
        ST_DIFF: begin
          state <= ST_SCALE;
        end
        ST_SCALE: begin
          state <= ST_DIVIDE;
          step <= 2'd0;
        end
        ST_DIVIDE: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            state <= ST_FORM;
          end
        end
        ST_FORM: begin
          if (!cand_valid || cand_ready) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign peak_ready = (state == ST_IDLE);

  // datapath
  always_ff @(posedge clk) begin
    if (peak_valid && peak_ready) begin
      stream_q <= peak_stream;
      pss_q <= peak_pss;
      index_q <= peak_index;
      before_q <= peak_m0;
      center_q <= peak_m1;
      after_q <= peak_m2;
    end

    if (state == ST_DIFF) begin
      negative_q <= after_minus_before[20];
      if (after_minus_before[20]) begin
        num_q <= before_minus_after[19:0];
      end else begin
        num_q <= after_minus_before[19:0];
      end
      den_q <= den_full[20:0];
      if (center_scaled > 10'd511) begin
        mag_q <= 9'd511;
      end else begin
        mag_q <= center_scaled[8:0];
      end
    end

    if (state == ST_SCALE) begin
      remainder_q <= {1'b0, num_q, 4'b0000} + {4'b0000, den_q};
      divisor_q <= {den_q, 1'b0};
      quotient_q <= 4'd0;
    end

    if (state == ST_DIVIDE) begin
      quotient_q <= {quotient_q[2:0], trial_fits};
      if (trial_fits) begin
        remainder_q <= remainder_q - trial_divisor[24:0];
      end
    end
  end

  // candidate output register
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (state == ST_FORM && (!cand_valid || cand_ready)) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_FORM && (!cand_valid || cand_ready)) begin
      cand_data <= {stream_q, pss_q, p16, mag_q};
    end
  end

endmodule
