// PBCH DMRS search over the eight hypotheses ibar = i_SSB + 4 * n_hf (L_max = 4). One Gold sequence per
// hypothesis (3GPP TS 38.211, sections 5.2.1 and 7.4.1.4.1) is run past Nc = 1600 and then gives
// c(2m), c(2m+1) for the DMRS resource elements of the three PBCH symbols in the order of section 7.4.3.1.
// The spectrum term of each element is Y * conj(r(m)), built from Yr + Yi and Yr - Yi by the accumulator.
module sftd_dmrs_search (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [9:0] pci,
  output logic       ready,
  input  logic       pass_start,
  input  logic [1:0] pass_symbol,
  output logic       pass_done,

  output logic       spec_rd_en,
  output logic [7:0] spec_rd_bin,

  // aligned with the spectrum data
  output logic       acc_valid,
  output logic       acc_first,
  output logic       acc_last,
  output logic [7:0] acc_re_use_b,
  output logic [7:0] acc_re_neg,
  output logic [7:0] acc_im_use_b,
  output logic [7:0] acc_im_neg,
  output logic       best_clear,
  input  logic       eval_done
);

  typedef enum logic [2:0] {
    DMRS_IDLE,
    DMRS_WARM,
    DMRS_READY,
    DMRS_RUN,
    DMRS_DRAIN,
    DMRS_EVAL
  } dmrs_state_t;

  dmrs_state_t state_q;
  logic [9:0]  warm_q;
  logic [1:0]  symbol_q;
  logic [5:0]  element_q;
  logic [5:0]  last_element;
  logic [7:0]  subcarrier_q;
  logic [2:0]  drain_q;
  logic        element_end;
  logic        stepping;

  assign last_element = (symbol_q == 2'd2) ? 6'd23 : 6'd59;
  assign element_end = (state_q == DMRS_RUN) & (element_q == last_element);
  assign stepping = (state_q == DMRS_WARM) | (state_q == DMRS_RUN);
  assign ready = state_q == DMRS_READY;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= DMRS_IDLE;
      warm_q <= 10'd0;
      symbol_q <= 2'd1;
      element_q <= 6'd0;
      subcarrier_q <= 8'd0;
      drain_q <= 3'd0;
      pass_done <= 1'b0;
      best_clear <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      best_clear <= 1'b0;
      // A job dropped by a late fetch leaves the search waiting for its next pass, so a start restarts it
      // from any state.
      if (start) begin
        state_q <= DMRS_WARM;
        warm_q <= 10'd799;
        best_clear <= 1'b1;
      end else begin
        case (state_q)
          DMRS_IDLE: begin
          end
          DMRS_WARM: begin
            warm_q <= warm_q - 10'd1;
            if (warm_q == 10'd0) begin
              state_q <= DMRS_READY;
            end
          end
          DMRS_READY: begin
            if (pass_start) begin
              state_q <= DMRS_RUN;
              symbol_q <= pass_symbol;
              element_q <= 6'd0;
              subcarrier_q <= {6'd0, pci[1:0]};
            end
          end
          DMRS_RUN: begin
            element_q <= element_q + 6'd1;
            // symbol 2 skips the SSS between SSB subcarriers 47 and 192
            if ((symbol_q == 2'd2) & (element_q == 6'd11)) begin
              subcarrier_q <= subcarrier_q + 8'd148;
            end else begin
              subcarrier_q <= subcarrier_q + 8'd4;
            end
            if (element_end) begin
              if (symbol_q == 2'd3) begin
                state_q <= DMRS_EVAL;
              end else begin
                state_q <= DMRS_DRAIN;
                drain_q <= 3'd4;
              end
            end
          end
          DMRS_DRAIN: begin
            drain_q <= drain_q - 3'd1;
            if (drain_q == 3'd0) begin
              state_q <= DMRS_READY;
              pass_done <= 1'b1;
            end
          end
          DMRS_EVAL: begin
            if (eval_done) begin
              state_q <= DMRS_IDLE;
              pass_done <= 1'b1;
            end
          end
          default: begin
            state_q <= DMRS_IDLE;
          end
        endcase
      end
    end
  end

  // Gold sequences, two steps per cycle, where bit k of a state holds x(n + k)
  logic [30:0] x1;
  logic [30:0] x2 [8];
  logic [7:0]  c_even;
  logic [7:0]  c_odd;
  logic [7:0]  column;

  // c_init = 2^11 (ibar + 1) (floor(PCI / 4) + 1) + 2^6 (ibar + 1) + PCI mod 4
  assign column = pci[9:2] + 8'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      x1 <= 31'd1;
      for (int h = 0; h < 8; h++) begin
        x2[h] <= {9'd0, 11'(column) * 11'(h + 1), 5'(h + 1), 4'd0, pci[1:0]};
      end
    end else if (stepping) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      for (int h = 0; h < 8; h++) begin
        x2[h] <= {x2[h][4] ^ x2[h][3] ^ x2[h][2] ^ x2[h][1], x2[h][3] ^ x2[h][2] ^ x2[h][1] ^ x2[h][0], x2[h][30:2]};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      c_even[h] = x1[0] ^ x2[h][0];
      c_odd[h] = x1[1] ^ x2[h][1];
    end
  end

  // element read, then two cycles to meet the spectrum data
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [7:0] issue_even;
  logic [7:0] issue_odd;
  logic       delay_valid;
  logic       delay_first;
  logic       delay_last;
  logic [7:0] delay_even;
  logic [7:0] delay_odd;
  logic [7:0] acc_even;
  logic [7:0] acc_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      delay_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      issue_valid <= state_q == DMRS_RUN;
      delay_valid <= issue_valid;
      acc_valid <= delay_valid;
    end
  end

  // SSB subcarrier k sits at bin (k - 120) mod 256
  always_ff @(posedge clk) begin
    issue_first <= (symbol_q == 2'd1) & (element_q == 6'd0);
    issue_last <= element_end & (symbol_q == 2'd3);
    issue_even <= c_even;
    issue_odd <= c_odd;
    spec_rd_bin <= subcarrier_q + 8'd136;
    delay_first <= issue_first;
    delay_last <= issue_last;
    delay_even <= issue_even;
    delay_odd <= issue_odd;
    acc_first <= delay_first;
    acc_last <= delay_last;
    acc_even <= delay_even;
    acc_odd <= delay_odd;
  end

  assign spec_rd_en = issue_valid;

  // Y * conj(r): Re = a Yr + b Yi, Im = a Yi - b Yr with a = 1 - 2c(2m), b = 1 - 2c(2m+1)
  assign acc_re_use_b = acc_even ^ acc_odd;
  assign acc_re_neg = acc_even;
  assign acc_im_use_b = ~(acc_even ^ acc_odd);
  assign acc_im_neg = ~acc_odd;

endmodule
