// ID detector: takes one candidate job at a time, fetches its symbols from the window and transforms them.
// LTE jobs search the SSS for N_ID1 and the subframe, and NR jobs search the SSS for N_ID1 and then the PBCH
// DMRS of symbols 1, 2 and 3 for the SSB index and half frame. The datapath runs on a gated clock that is on
// while a job is active and during reset, and the job and result handshakes stay on clk.
module sftd_iddet
  import sftd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_stream,
  input  logic [2:0]   job_pss,
  input  logic [19:0]  job_p16,
  input  logic [8:0]   job_mag,
  input  logic [1:0]   job_class,
  input  logic [15:0]  job_start,
  input  logic [15:0]  cur_index,

  output logic         fetch_rd_req,
  output logic [15:0]  fetch_rd_index,
  input  logic         fetch_rd_gnt,
  input  logic [511:0] rd_data,
  input  logic         rd_fetch_valid,

  output logic         id_valid,
  input  logic         id_ready,
  output logic [1:0]   id_stream,
  output logic         id_rat,
  output logic [9:0]   id_pci,
  output logic [2:0]   id_ssb,
  output logic         id_hf,
  output logic [1:0]   id_class,
  output logic [19:0]  id_p16,
  output logic [8:0]   id_mag,
  output logic         cnt_drop_inc,
  output logic         cnt_ident_inc,

  input  logic         bist_sel,
  input  bist_req_t    bist_req,
  output logic [1:0]   bist_fail
);

  // job hand-off and result, on the free-running clock
  logic        active_q;
  logic        finish;
  logic        finish_drop;
  logic [1:0]  stream_q;
  logic [19:0] p16_q;
  logic [8:0]  mag_q;
  logic [1:0]  class_q;
  logic [15:0] start_q;
  logic        job_nr;
  logic [1:0]  nid2;
  logic [9:0]  result_pci;
  logic [2:0]  result_ssb;
  logic        result_hf;

  assign job_ready = !active_q & !id_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      id_valid <= 1'b0;
      cnt_drop_inc <= 1'b0;
      cnt_ident_inc <= 1'b0;
    end else begin
      cnt_drop_inc <= 1'b0;
      cnt_ident_inc <= 1'b0;
      if (job_valid & job_ready) begin
        active_q <= 1'b1;
      end else if (finish) begin
        active_q <= 1'b0;
        id_valid <= !finish_drop;
        cnt_drop_inc <= finish_drop;
      end else if (id_valid & id_ready) begin
        id_valid <= 1'b0;
        cnt_ident_inc <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid & job_ready) begin
      stream_q <= job_stream;
      p16_q <= job_p16;
      mag_q <= job_mag;
      class_q <= job_class;
      start_q <= job_start;
      job_nr <= job_class == CLASS_NR;
      nid2 <= (job_class == CLASS_NR) ? 2'(job_pss - 3'd3) : job_pss[1:0];
    end
  end

  // the result fields hold while the datapath clock is off
  assign id_stream = stream_q;
  assign id_rat = job_nr;
  assign id_pci = result_pci;
  assign id_ssb = job_nr ? result_ssb : 3'd0;
  assign id_hf = result_hf;
  assign id_class = class_q;
  assign id_p16 = p16_q;
  assign id_mag = mag_q;

  // datapath clock, also on during reset because the datapath resets synchronously
  logic datapath_clk;

  sftd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active_q | rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // job sequence
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_FETCH,
    SEQ_FFT,
    SEQ_SSS,
    SEQ_IDENTITY,
    SEQ_DMRS_WAIT,
    SEQ_DMRS,
    SEQ_DONE
  } seq_state_t;

  seq_state_t  seq_q;
  logic [1:0]  symbol_q;
  logic        drop_q;
  logic        fetch_request;
  logic        fetch_start;
  logic [15:0] fetch_offset;
  logic [15:0] fetch_first;
  logic [15:0] fetch_deadline;
  logic        fetch_done;
  logic        fetch_late;
  logic        fft_start;
  logic        fft_done;
  logic        sss_start;
  logic        sss_done;
  logic        dmrs_start;
  logic        dmrs_ready;
  logic        dmrs_pass_start;
  logic        dmrs_pass_done;
  logic [8:0]  best_index;
  logic [8:0]  nid1;
  logic [8:0]  nid1_q;

  assign finish = seq_q == SEQ_DONE;
  assign finish_drop = drop_q;
  assign nid1 = job_nr ? best_index : {1'b0, best_index[8:1]};

  // NR symbols: SSS at +274 first, then PBCH +0, SSS +274 and PBCH +548 for the DMRS
  always_comb begin
    case (symbol_q)
      2'd0: fetch_offset = job_nr ? 16'd274 : 16'd0;
      2'd1: fetch_offset = 16'd0;
      2'd2: fetch_offset = 16'd274;
      default: fetch_offset = 16'd548;
    endcase
  end

  // The fetch starts a cycle after it is asked for, with its instants registered. A symbol is late only once
  // its first sample has been overwritten, 1024 instants after it was written. The queue's deadline keeps
  // 32 instants more for NR and TDD, which the PBCH fetch after the SSS search needs.
  always_ff @(posedge datapath_clk) begin
    fetch_first <= start_q + fetch_offset;
    fetch_deadline <= start_q + fetch_offset + 16'd1024;
  end

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      fetch_start <= 1'b0;
    end else begin
      fetch_start <= fetch_request;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      seq_q <= SEQ_IDLE;
      symbol_q <= 2'd0;
      drop_q <= 1'b0;
      fetch_request <= 1'b0;
      fft_start <= 1'b0;
      sss_start <= 1'b0;
      dmrs_start <= 1'b0;
      dmrs_pass_start <= 1'b0;
      nid1_q <= 9'd0;
      result_pci <= 10'd0;
      result_ssb <= 3'd0;
      result_hf <= 1'b0;
    end else begin
      fetch_request <= 1'b0;
      fft_start <= 1'b0;
      sss_start <= 1'b0;
      dmrs_start <= 1'b0;
      dmrs_pass_start <= 1'b0;
      case (seq_q)
        SEQ_IDLE: begin
          symbol_q <= 2'd0;
          drop_q <= 1'b0;
          if (active_q) begin
            seq_q <= SEQ_FETCH;
            fetch_request <= 1'b1;
          end
        end
        SEQ_FETCH: begin
          if (fetch_done) begin
            if (fetch_late) begin
              seq_q <= SEQ_DONE;
              drop_q <= 1'b1;
            end else begin
              seq_q <= SEQ_FFT;
              fft_start <= 1'b1;
            end
          end
        end
        SEQ_FFT: begin
          if (fft_done) begin
            if (symbol_q == 2'd0) begin
              seq_q <= SEQ_SSS;
              sss_start <= 1'b1;
            end else begin
              seq_q <= SEQ_DMRS_WAIT;
            end
          end
        end
        SEQ_SSS: begin
          if (sss_done) begin
            seq_q <= SEQ_IDENTITY;
            nid1_q <= nid1;
          end
        end
        SEQ_IDENTITY: begin
          result_pci <= 10'd3 * 10'(nid1_q) + 10'(nid2);
          if (job_nr) begin
            seq_q <= SEQ_FETCH;
            symbol_q <= 2'd1;
            fetch_request <= 1'b1;
            dmrs_start <= 1'b1;
          end else begin
            seq_q <= SEQ_DONE;
            result_ssb <= 3'd0;
            // TDD fetched the SSS of the next half frame, so its subframe decision is inverted
            result_hf <= best_index[0] ^ (class_q == CLASS_TDD);
          end
        end
        SEQ_DMRS_WAIT: begin
          if (dmrs_ready) begin
            seq_q <= SEQ_DMRS;
            dmrs_pass_start <= 1'b1;
          end
        end
        SEQ_DMRS: begin
          if (dmrs_pass_done) begin
            if (symbol_q == 2'd3) begin
              seq_q <= SEQ_DONE;
              result_ssb <= {1'b0, best_index[1:0]};
              result_hf <= best_index[2];
            end else begin
              seq_q <= SEQ_FETCH;
              symbol_q <= symbol_q + 2'd1;
              fetch_request <= 1'b1;
            end
          end
        end
        SEQ_DONE: begin
          seq_q <= SEQ_IDLE;
        end
        default: begin
          seq_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  // symbol fetch
  logic        load_en;
  logic [6:0]  load_pair;
  logic [63:0] load_data;

  sftd_iddet_fetch u_fetch (
    .clk            (datapath_clk),
    .rst            (rst),
    .start          (fetch_start),
    .first_instant  (fetch_first),
    .deadline       (fetch_deadline),
    .stream         (stream_q),
    .cur_index      (cur_index),
    .done           (fetch_done),
    .late           (fetch_late),
    .fetch_rd_req   (fetch_rd_req),
    .fetch_rd_index (fetch_rd_index),
    .fetch_rd_gnt   (fetch_rd_gnt),
    .rd_data        (rd_data),
    .rd_fetch_valid (rd_fetch_valid),
    .load_en        (load_en),
    .load_pair      (load_pair),
    .load_data      (load_data)
  );

  // transform
  logic               spec_rd_en;
  logic [7:0]         spec_rd_bin;
  logic signed [15:0] spec_re;
  logic signed [15:0] spec_im;

  sftd_fft u_fft (
    .clk         (datapath_clk),
    .ram_clk     (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .load_en     (load_en),
    .load_pair   (load_pair),
    .load_data   (load_data),
    .start       (fft_start),
    .done        (fft_done),
    .spec_rd_en  (spec_rd_en),
    .spec_rd_bin (spec_rd_bin),
    .spec_re     (spec_re),
    .spec_im     (spec_im),
    .bist_sel    (bist_sel),
    .bist_req    (bist_req),
    .bist_fail   (bist_fail)
  );

  // searches
  logic       sss_rd_en;
  logic [7:0] sss_rd_bin;
  logic       sss_valid;
  logic       sss_first;
  logic       sss_last;
  logic [7:0] sss_re_use_b;
  logic [7:0] sss_re_neg;
  logic [7:0] sss_im_use_b;
  logic [7:0] sss_im_neg;
  logic [8:0] sss_base;
  logic       sss_clear;
  logic       dmrs_rd_en;
  logic [7:0] dmrs_rd_bin;
  logic       dmrs_valid;
  logic       dmrs_first;
  logic       dmrs_last;
  logic [7:0] dmrs_re_use_b;
  logic [7:0] dmrs_re_neg;
  logic [7:0] dmrs_im_use_b;
  logic [7:0] dmrs_im_neg;
  logic       dmrs_clear;
  logic       eval_done;

  sftd_sss_search u_sss (
    .clk          (datapath_clk),
    .rst          (rst),
    .start        (sss_start),
    .is_nr        (job_nr),
    .nid2         (nid2),
    .done         (sss_done),
    .spec_rd_en   (sss_rd_en),
    .spec_rd_bin  (sss_rd_bin),
    .acc_valid    (sss_valid),
    .acc_first    (sss_first),
    .acc_last     (sss_last),
    .acc_re_use_b (sss_re_use_b),
    .acc_re_neg   (sss_re_neg),
    .acc_im_use_b (sss_im_use_b),
    .acc_im_neg   (sss_im_neg),
    .eval_base    (sss_base),
    .best_clear   (sss_clear),
    .eval_done    (eval_done)
  );

  sftd_dmrs_search u_dmrs (
    .clk          (datapath_clk),
    .rst          (rst),
    .start        (dmrs_start),
    .pci          (result_pci),
    .ready        (dmrs_ready),
    .pass_start   (dmrs_pass_start),
    .pass_symbol  (symbol_q),
    .pass_done    (dmrs_pass_done),
    .spec_rd_en   (dmrs_rd_en),
    .spec_rd_bin  (dmrs_rd_bin),
    .acc_valid    (dmrs_valid),
    .acc_first    (dmrs_first),
    .acc_last     (dmrs_last),
    .acc_re_use_b (dmrs_re_use_b),
    .acc_re_neg   (dmrs_re_neg),
    .acc_im_use_b (dmrs_im_use_b),
    .acc_im_neg   (dmrs_im_neg),
    .best_clear   (dmrs_clear),
    .eval_done    (eval_done)
  );

  assign spec_rd_en = sss_rd_en | dmrs_rd_en;
  assign spec_rd_bin = sss_rd_en ? sss_rd_bin : dmrs_rd_bin;

  // accumulator inputs: (Xr, Xi) for the SSS, (Yr + Yi, Yr - Yi) for the DMRS
  logic signed [17:0] term_a;
  logic signed [17:0] term_b;
  logic               dmrs_mode;

  assign dmrs_mode = symbol_q != 2'd0;
  assign term_a = dmrs_mode ? 18'(spec_re) + 18'(spec_im) : 18'(spec_re);
  assign term_b = dmrs_mode ? 18'(spec_re) - 18'(spec_im) : 18'(spec_im);

  sftd_hyp_accum u_accum (
    .clk        (datapath_clk),
    .rst        (rst),
    .in_valid   (sss_valid | dmrs_valid),
    .in_first   (dmrs_mode ? dmrs_first : sss_first),
    .in_last    (dmrs_mode ? dmrs_last : sss_last),
    .in_a       (term_a),
    .in_b       (term_b),
    .re_use_b   (dmrs_mode ? dmrs_re_use_b : sss_re_use_b),
    .re_neg     (dmrs_mode ? dmrs_re_neg : sss_re_neg),
    .im_use_b   (dmrs_mode ? dmrs_im_use_b : sss_im_use_b),
    .im_neg     (dmrs_mode ? dmrs_im_neg : sss_im_neg),
    .eval_base  (dmrs_mode ? 9'd0 : sss_base),
    .best_clear (sss_clear | dmrs_clear),
    .eval_done  (eval_done),
    .best_index (best_index)
  );

endmodule
