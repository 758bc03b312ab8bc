// SSS search over all 336 hypotheses in 42 batches of eight. Each batch reads the SSS bins once, in
// term order, while the sequence modules give the sign of every term for the eight hypotheses. LTE
// batches are four N_ID1 in both subframes (hypothesis 2 * N_ID1 + subframe 5), NR batches eight N_ID1.
module sftd_sss_search (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       is_nr,
  input  logic [1:0] nid2,
  output logic       done,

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
  output logic [8:0] eval_base,
  output logic       best_clear,
  input  logic       eval_done
);

  typedef enum logic [1:0] {
    SSS_IDLE,
    SSS_SETUP,
    SSS_RUN,
    SSS_WAIT
  } sss_state_t;

  sss_state_t state_q;
  logic [5:0] batch_q;
  logic [3:0] group_q;
  logic [6:0] term_q;
  logic [6:0] last_term;
  logic [5:0] x0_steps_q;
  logic [3:0] x1_steps_q;
  logic [2:0] takes_q;
  logic       setup_busy;
  logic       batch_end;
  logic       nr_init;
  logic       x1_restart;
  logic       walk_init;
  logic       walk_take;
  logic [7:0] nr_signs;
  logic [7:0] lte_signs;

  assign last_term = is_nr ? 7'd126 : 7'd61;
  assign batch_end = (state_q == SSS_RUN) & (term_q == last_term);
  assign setup_busy = (x0_steps_q != 6'd0) | (x1_steps_q != 4'd0) | (takes_q != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= SSS_IDLE;
      batch_q <= 6'd0;
      group_q <= 4'd0;
      term_q <= 7'd0;
      eval_base <= 9'd0;
      done <= 1'b0;
      best_clear <= 1'b0;
    end else begin
      done <= 1'b0;
      best_clear <= 1'b0;
      case (state_q)
        SSS_IDLE: begin
          if (start) begin
            state_q <= SSS_SETUP;
            batch_q <= 6'd0;
            group_q <= 4'd0;
            term_q <= 7'd0;
            eval_base <= 9'd0;
            best_clear <= 1'b1;
          end
        end
        SSS_SETUP: begin
          if (!setup_busy) begin
            state_q <= SSS_RUN;
          end
        end
        SSS_RUN: begin
          term_q <= term_q + 7'd1;
          if (batch_end) begin
            state_q <= SSS_WAIT;
            term_q <= 7'd0;
            group_q <= (group_q == 4'd13) ? 4'd0 : group_q + 4'd1;
          end
        end
        SSS_WAIT: begin
          if (eval_done) begin
            if (batch_q == 6'd41) begin
              state_q <= SSS_IDLE;
              done <= 1'b1;
            end else begin
              state_q <= SSS_SETUP;
              batch_q <= batch_q + 6'd1;
              eval_base <= eval_base + 9'd8;
            end
          end
        end
        default: begin
          state_q <= SSS_IDLE;
        end
      endcase
    end
  end

  // sequence set-up between batches: x0 to m0 = 15 * floor(N_ID1 / 112) + 5 * N_ID2, x1 eight steps on
  // (it is back at the batch start after 127 steps), or four new m0, m1 pairs for LTE
  always_ff @(posedge clk) begin
    if (rst) begin
      x0_steps_q <= 6'd0;
      x1_steps_q <= 4'd0;
      takes_q <= 3'd0;
    end else if ((state_q == SSS_IDLE) & start) begin
      x0_steps_q <= is_nr ? 6'd5 * 6'(nid2) : 6'd0;
      x1_steps_q <= 4'd0;
      takes_q <= is_nr ? 3'd0 : 3'd4;
    end else if (batch_end) begin
      x0_steps_q <= (is_nr & (group_q == 4'd13)) ? 6'd15 : 6'd0;
      x1_steps_q <= (is_nr & (group_q != 4'd13)) ? 4'd8 : 4'd0;
      takes_q <= is_nr ? 3'd0 : 3'd4;
    end else begin
      if (x0_steps_q != 6'd0) begin
        x0_steps_q <= x0_steps_q - 6'd1;
      end
      if (x1_steps_q != 4'd0) begin
        x1_steps_q <= x1_steps_q - 4'd1;
      end
      if (takes_q != 3'd0) begin
        takes_q <= takes_q - 3'd1;
      end
    end
  end

  assign nr_init = (state_q == SSS_IDLE) & start;
  assign x1_restart = batch_end & (group_q == 4'd13);
  assign walk_init = (state_q == SSS_IDLE) & start;
  assign walk_take = takes_q != 3'd0;

  sftd_nr_sss_seq u_nr_seq (
    .clk        (clk),
    .rst        (rst),
    .init       (nr_init),
    .x1_restart (x1_restart),
    .step_x0    ((state_q == SSS_RUN) | (x0_steps_q != 6'd0)),
    .step_x1    (((state_q == SSS_RUN) & !x1_restart) | (x1_steps_q != 4'd0)),
    .signs      (nr_signs)
  );

  sftd_lte_sss_seq u_lte_seq (
    .clk       (clk),
    .rst       (rst),
    .walk_init (walk_init),
    .walk_take (walk_take),
    .nid2      (nid2),
    .start     ((state_q == SSS_SETUP) & !setup_busy),
    .advance   (state_q == SSS_RUN),
    .signs     (lte_signs)
  );

  // bin read and the term's signs, then two cycles to meet the spectrum data
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [7:0] issue_signs;
  logic       delay_valid;
  logic       delay_first;
  logic       delay_last;
  logic [7:0] delay_signs;
  logic [7:0] acc_signs;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      delay_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      issue_valid <= state_q == SSS_RUN;
      delay_valid <= issue_valid;
      acc_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= term_q == 7'd0;
    issue_last <= batch_end;
    issue_signs <= is_nr ? nr_signs : lte_signs;
    if (is_nr) begin
      spec_rd_bin <= 8'(term_q) + 8'd192;
    end else if (term_q < 7'd31) begin
      spec_rd_bin <= 8'(term_q) + 8'd225;
    end else begin
      spec_rd_bin <= 8'(term_q) - 8'd30;
    end
    delay_first <= issue_first;
    delay_last <= issue_last;
    delay_signs <= issue_signs;
    acc_first <= delay_first;
    acc_last <= delay_last;
    acc_signs <= delay_signs;
  end

  assign spec_rd_en = issue_valid;
  assign acc_re_use_b = 8'h00;
  assign acc_re_neg = acc_signs;
  assign acc_im_use_b = 8'hff;
  assign acc_im_neg = acc_signs;

endmodule
