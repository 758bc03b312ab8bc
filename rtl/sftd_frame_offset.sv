// Frame offset of an identified cell against the local frame reference.
// We subtract the reference from the absolute PSS time, remove the PSS position inside the frame (d0 plus a
// half frame when the half-frame bit is set), and reduce the signed result modulo 16F in five restoring steps.
// The reference and frame length are sampled when the result is accepted.
module sftd_frame_offset
  import sftd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        id_valid,
  output logic        id_ready,
  input  logic [1:0]  id_stream,
  input  logic        id_rat,
  input  logic [9:0]  id_pci,
  input  logic [2:0]  id_ssb,
  input  logic        id_hf,
  input  logic [1:0]  id_class,
  input  logic [19:0] id_p16,
  input  logic [8:0]  id_mag,

  input  logic [19:0] ref16,
  input  logic [15:0] cfg_frame_len,

  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [1:0]  meas_stream,
  output logic        meas_rat,
  output logic [9:0]  meas_pci,
  output logic [2:0]  meas_ssb,
  output logic [19:0] meas_offset,
  output logic [8:0]  meas_quality
);

  // a difference at or beyond 45056 samples means the peak came before the reference
  localparam logic [19:0] LATE_LIMIT = 20'd720896;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ALIGN,
    ST_SUBTRACT,
    ST_REDUCE,
    ST_WRAP,
    ST_HOLD
  } state_t;

  state_t      state;
  logic [2:0]  step;

  logic [1:0]  stream_q;
  logic        rat_q;
  logic [9:0]  pci_q;
  logic [2:0]  ssb_q;
  logic        hf_q;
  logic [1:0]  class_q;
  logic [19:0] p16_q;
  logic [8:0]  mag_q;
  logic [19:0] ref_q;
  logic [15:0] frame_len_q;

  logic [20:0] delta_q;
  logic [15:0] dsub_q;
  logic [19:0] frame16_q;
  logic        negative_q;
  logic [19:0] residue_q;

  // PSS position inside the frame in samples
  logic [15:0] first_pss;

  always_comb begin
    if (rat_q) begin
      case (ssb_q[1:0])
        2'd0: first_pss = 16'd568;
        2'd1: first_pss = 16'd2214;
        2'd2: first_pss = 16'd4408;
        default: first_pss = 16'd6054;
      endcase
    end else if (class_q == CLASS_TDD) begin
      first_pss = 16'd4408;
    end else begin
      first_pss = 16'd1664;
    end
  end

  // reference difference
  logic [19:0] raw_delta;

  assign raw_delta = p16_q - ref_q;

  // signed distance to the frame start, both orders so the magnitude needs no negation
  logic [21:0] pss_sixteenths;
  logic [21:0] forward_distance;
  logic [21:0] backward_distance;

  assign pss_sixteenths = {2'b00, dsub_q, 4'b0000};
  assign forward_distance = {delta_q[20], delta_q} - pss_sixteenths;
  assign backward_distance = pss_sixteenths - {delta_q[20], delta_q};

  // restoring reduction step
  logic [24:0] trial_modulus;
  logic        trial_fits;

  assign trial_modulus = {5'b00000, frame16_q} << (3'd4 - step);
  assign trial_fits = {5'b00000, residue_q} >= trial_modulus;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      step <= 3'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (id_valid) begin
            state <= ST_ALIGN;
          end
        end
        ST_ALIGN: begin
          state <= ST_SUBTRACT;
        end
        ST_SUBTRACT: begin
          state <= ST_REDUCE;
          step <= 3'd0;
        end
        ST_REDUCE: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            state <= ST_WRAP;
          end
        end
        ST_WRAP: begin
          if (!meas_valid || meas_ready) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign id_ready = (state == ST_IDLE);

  // datapath
  always_ff @(posedge clk) begin
    if (id_valid && id_ready) begin
      stream_q <= id_stream;
      rat_q <= id_rat;
      pci_q <= id_pci;
      ssb_q <= id_ssb;
      hf_q <= id_hf;
      class_q <= id_class;
      p16_q <= id_p16;
      mag_q <= id_mag;
      ref_q <= ref16;
      frame_len_q <= cfg_frame_len;
    end

    if (state == ST_ALIGN) begin
      if (raw_delta >= LATE_LIMIT) begin
        delta_q <= {1'b1, raw_delta};
      end else begin
        delta_q <= {1'b0, raw_delta};
      end
      if (hf_q) begin
        dsub_q <= first_pss + {1'b0, frame_len_q[15:1]};
      end else begin
        dsub_q <= first_pss;
      end
      frame16_q <= {frame_len_q, 4'b0000};
    end

    if (state == ST_SUBTRACT) begin
      negative_q <= forward_distance[21];
      if (forward_distance[21]) begin
        residue_q <= backward_distance[19:0];
      end else begin
        residue_q <= forward_distance[19:0];
      end
    end

    if (state == ST_REDUCE && trial_fits) begin
      residue_q <= residue_q - trial_modulus[19:0];
    end
  end

  // measurement output register
  always_ff @(posedge clk) begin
    if (rst) begin
      meas_valid <= 1'b0;
    end else if (state == ST_WRAP && (!meas_valid || meas_ready)) begin
      meas_valid <= 1'b1;
    end else if (meas_ready) begin
      meas_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_WRAP && (!meas_valid || meas_ready)) begin
      meas_stream <= stream_q;
      meas_rat <= rat_q;
      meas_pci <= pci_q;
      meas_ssb <= ssb_q;
      meas_quality <= mag_q;
      if (negative_q && residue_q != 20'd0) begin
        meas_offset <= frame16_q - residue_q;
      end else begin
        meas_offset <= residue_q;
      end
    end
  end

endmodule
