// Sample ingest: west input register, scaling, instant numbering, window write and frame reference.
// Each strobe is scaled in the register after the input register and forwarded from there. The scaled
// word also waits there as the one pending window write, which goes out in the first cycle without a
// correlation sweep and starts the sweep of its instant. A frame_ref pulse is stamped with the last
// strobe's instant and the cycles since it, and turned into the reference time ref16.
module sftd_ingest
  import sftd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        smp_in_valid,
  input  logic [95:0] smp_in_data,
  input  logic        frame_ref,

  input  logic [11:0] cfg_shift,
  input  logic [15:0] cfg_phase_scale,
  input  logic        corr_busy,

  output logic        fwd_valid,
  output logic [63:0] fwd_data,

  output logic        win_wr_en,
  output logic [15:0] win_wr_index,
  output logic [63:0] win_wr_data,
  output logic        sweep_start,
  output logic [15:0] sweep_index,
  output logic [15:0] cur_index,
  output logic [10:0] win_fill,

  output logic        ref_seen,
  output logic [19:0] ref16,
  output logic        ref_pulse,
  output logic        cnt_overrun_inc
);

  // round half up, then saturate to 8 bits
  function automatic logic [7:0] scale(input logic [11:0] x, input logic [2:0] shift);
    logic signed [12:0] shifted;
    logic               round_bit;
    logic signed [12:0] y;
    shifted = $signed({x[11], x}) >>> shift;
    round_bit = (shift == 3'd0) ? 1'b0 : x[{1'b0, shift} - 4'd1];
    y = shifted + $signed({12'd0, round_bit});
    if (y > 13'sd127) begin
      return 8'h7F;
    end else if (y < -13'sd128) begin
      return 8'h80;
    end else begin
      return y[7:0];
    end
  endfunction

  // west input register
  logic        in_valid_q;
  logic        in_ref_q;
  logic [95:0] in_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_ref_q <= 1'b0;
      in_data_q <= '0;
    end else begin
      in_valid_q <= smp_in_valid;
      in_ref_q <= frame_ref;
      if (smp_in_valid) begin
        in_data_q <= smp_in_data;
      end
    end
  end

  // scaling register, also the forward path's first stage
  logic [63:0] scaled;

  always_comb begin
    for (int k = 0; k < NUM_STREAMS; k++) begin
      scaled[16*k +: 8] = scale(in_data_q[24*k +: 12], cfg_shift[3*k +: 3]);
      scaled[16*k+8 +: 8] = scale(in_data_q[24*k+12 +: 12], cfg_shift[3*k +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
      fwd_data <= '0;
    end else begin
      fwd_valid <= in_valid_q;
      if (in_valid_q) begin
        fwd_data <= scaled;
      end
    end
  end

  // instant numbering
  logic [15:0] next_index;
  logic [15:0] last_index;
  logic        have_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= '0;
      last_index <= '0;
      have_strobe <= 1'b0;
    end else if (in_valid_q) begin
      next_index <= next_index + 16'd1;
      last_index <= next_index;
      have_strobe <= 1'b1;
    end
  end

  // pending window write
  // The data of the pending write is the scaling register, which holds the latest strobe's word.
  logic        pend_valid;
  logic [15:0] pend_index;

  assign win_wr_en = pend_valid & ~corr_busy;
  assign win_wr_index = pend_index;
  assign win_wr_data = fwd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_index <= '0;
      cnt_overrun_inc <= 1'b0;
    end else begin
      cnt_overrun_inc <= in_valid_q & pend_valid & ~win_wr_en;
      if (in_valid_q) begin
        pend_valid <= 1'b1;
        pend_index <= next_index;
      end else if (win_wr_en) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // sweep start, written index and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_start <= 1'b0;
      sweep_index <= '0;
      cur_index <= '1;
      win_fill <= '0;
    end else begin
      sweep_start <= win_wr_en;
      if (win_wr_en) begin
        sweep_index <= pend_index;
        cur_index <= pend_index;
        if (win_fill != 11'd1024) begin
          win_fill <= win_fill + 11'd1;
        end
      end
    end
  end

  // frame reference stamp
  logic [8:0]  phase_count;
  logic        stamp_valid;
  logic [15:0] stamp_index;
  logic [8:0]  stamp_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_count <= '0;
    end else if (in_valid_q) begin
      phase_count <= 9'd1;
    end else if (phase_count != 9'd511) begin
      phase_count <= phase_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_valid <= 1'b0;
      stamp_index <= '0;
      stamp_phase <= '0;
    end else begin
      stamp_valid <= in_ref_q & (in_valid_q | have_strobe);
      if (in_ref_q) begin
        stamp_index <= in_valid_q ? next_index : last_index;
        stamp_phase <= in_valid_q ? 9'd0 : phase_count;
      end
    end
  end

  // phase to 1/16 sample
  // The low 16 product bits fall below 1/16 sample and are dropped.
  logic        scaled_valid;
  logic [15:0] scaled_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] phase_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  phase_product;

  assign phase_full = {16'd0, stamp_phase} * {9'd0, cfg_phase_scale};

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
      scaled_index <= '0;
      phase_product <= '0;
    end else begin
      scaled_valid <= stamp_valid;
      if (stamp_valid) begin
        scaled_index <= stamp_index;
        phase_product <= phase_full[24:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_seen <= 1'b0;
      ref16 <= '0;
      ref_pulse <= 1'b0;
    end else begin
      ref_pulse <= scaled_valid;
      if (scaled_valid) begin
        ref_seen <= 1'b1;
        ref16 <= {scaled_index, (phase_product[8:4] != 5'd0) ? 4'hF : phase_product[3:0]};
      end
    end
  end

endmodule
