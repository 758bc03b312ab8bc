// 256-point radix-2 decimation-in-time FFT over two 128x64 memories used as ping-pong.
// Each memory word holds two points that differ in one index bit (the pair bit). A stage reads two
// words that hold the operands of two butterflies and writes two words paired on the stage's own bit,
// so stage s reads pair bit s-1 and the next stage finds its operands in the same way. The samples are
// loaded with pair bit 7 (in bit-reversed order), and the spectrum ends in memory 0 with pair bit 7.
module sftd_fft
  import sftd_pkg::*;
(
  input  logic               clk,
  input  logic               ram_clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               scan_mode,

  // samples: points t and t+1 (t = 2 * load_pair) as {Q, I} halves
  input  logic               load_en,
  input  logic [6:0]         load_pair,
  input  logic [63:0]        load_data,

  input  logic               start,
  output logic               done,

  // spectrum bin read, data two cycles after spec_rd_en
  input  logic               spec_rd_en,
  input  logic [7:0]         spec_rd_bin,
  output logic signed [15:0] spec_re,
  output logic signed [15:0] spec_im,

  input  logic               bist_sel,
  input  bist_req_t          bist_req,
  output logic [1:0]         bist_fail
);

  // insert one bit into a 6-bit index at position pos (0..6)
  function automatic logic [6:0] insert_bit(input logic [5:0] value, input logic [2:0] pos, input logic bit_value);
    logic [6:0] low_mask;
    logic [6:0] wide;
    begin
      low_mask = (7'd1 << pos) - 7'd1;
      wide = {1'b0, value};
      insert_bit = (wide & low_mask) | ((wide & ~low_mask) << 1) | (7'(bit_value) << pos);
    end
  endfunction

  // twiddle index (j * 128 / h) of the first butterfly of group g in stage s
  function automatic logic [6:0] twiddle_index(input logic [5:0] g, input logic [2:0] s);
    logic [6:0] j;
    begin
      if (s < 3'd2) begin
        twiddle_index = 7'd0;
      end else begin
        j = {1'b0, g} & ((7'd1 << (s - 3'd1)) - 7'd1);
        twiddle_index = j << (3'd7 - s);
      end
    end
  endfunction

  // stage sequencing
  typedef enum logic [1:0] {
    FFT_IDLE,
    FFT_READ,
    FFT_DRAIN
  } fft_state_t;

  fft_state_t state_q;
  logic [2:0] stage_q;
  logic [6:0] slot_q;
  logic       pipe_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= FFT_IDLE;
      stage_q <= 3'd0;
      slot_q <= 7'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        FFT_IDLE: begin
          if (start) begin
            state_q <= FFT_READ;
            stage_q <= 3'd0;
            slot_q <= 7'd0;
          end
        end
        FFT_READ: begin
          slot_q <= slot_q + 7'd1;
          if (slot_q == 7'd127) begin
            state_q <= FFT_DRAIN;
          end
        end
        FFT_DRAIN: begin
          if (!pipe_busy) begin
            if (stage_q == 3'd7) begin
              state_q <= FFT_IDLE;
              done <= 1'b1;
            end else begin
              state_q <= FFT_READ;
              stage_q <= stage_q + 3'd1;
            end
          end
        end
        default: begin
          state_q <= FFT_IDLE;
        end
      endcase
    end
  end

  // read issue: slot 2g reads the word with the top operands, slot 2g+1 the bottom ones
  logic [2:0] read_pos;
  logic [2:0] write_pos;
  logic       rd_en_q;
  logic       rd_mem1_q;
  logic [6:0] rd_addr_q;
  logic       rd_second_q;
  logic [5:0] rd_group_q;

  assign read_pos = (stage_q == 3'd0) ? 3'd0 : stage_q - 3'd1;
  assign write_pos = (stage_q == 3'd0) ? 3'd6 : stage_q - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= state_q == FFT_READ;
    end
  end

  always_ff @(posedge clk) begin
    rd_mem1_q <= stage_q[0] & (state_q == FFT_READ);
    rd_addr_q <= insert_bit(slot_q[6:1], read_pos, slot_q[0]);
    rd_second_q <= slot_q[0];
    rd_group_q <= slot_q[6:1];
  end

  // memories
  logic        mem0_rd_en;
  logic [6:0]  mem0_rd_addr;
  logic [63:0] mem0_rd_data;
  logic        mem0_wr_en;
  logic [6:0]  mem0_wr_addr;
  logic [63:0] mem0_wr_data;
  logic        mem1_rd_en;
  logic [63:0] mem1_rd_data;
  logic        mem1_wr_en;
  logic        bf_valid;
  logic [6:0]  bf_addr;
  logic [63:0] bf_data;
  logic [6:0]  load_addr;

  // sample t sits at bit-reversed position p, whose pair bit 7 is bit 0 of t
  assign load_addr = {load_pair[0], load_pair[1], load_pair[2], load_pair[3], load_pair[4], load_pair[5], load_pair[6]};

  assign mem0_rd_en = (rd_en_q & !rd_mem1_q) | spec_rd_en;
  assign mem0_rd_addr = spec_rd_en ? spec_rd_bin[6:0] : rd_addr_q;
  assign mem0_wr_en = load_en | (bf_valid & stage_q[0]);
  assign mem0_wr_addr = load_en ? load_addr : bf_addr;
  assign mem0_wr_data = load_en ? load_data : bf_data;
  assign mem1_rd_en = rd_en_q & rd_mem1_q;
  assign mem1_wr_en = bf_valid & !stage_q[0];

  sftd_sram #(
    .DEPTH (128),
    .WIDTH (64),
    .INDEX (8)
  ) u_mem0 (
    .clk       (ram_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .rd_en     (mem0_rd_en),
    .rd_addr   (mem0_rd_addr),
    .rd_data   (mem0_rd_data),
    .wr_en     (mem0_wr_en),
    .wr_addr   (mem0_wr_addr),
    .wr_data   (mem0_wr_data),
    .bist_sel  (bist_sel),
    .bist_bus  (bist_req),
    .bist_fail (bist_fail[0])
  );

  sftd_sram #(
    .DEPTH (128),
    .WIDTH (64),
    .INDEX (9)
  ) u_mem1 (
    .clk       (ram_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .rd_en     (mem1_rd_en),
    .rd_addr   (rd_addr_q),
    .rd_data   (mem1_rd_data),
    .wr_en     (mem1_wr_en),
    .wr_addr   (bf_addr),
    .wr_data   (bf_data),
    .bist_sel  (bist_sel),
    .bist_bus  (bist_req),
    .bist_fail (bist_fail[1])
  );

  // read data register, straight from the macros
  logic        meta1_valid;
  logic        meta1_mem1;
  logic        meta1_second;
  logic [5:0]  meta1_group;
  logic        meta1_spec_high;
  logic [63:0] rd_q;
  logic        meta2_valid;
  logic        meta2_second;
  logic [5:0]  meta2_group;
  logic        spec_high_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta1_valid <= 1'b0;
      meta2_valid <= 1'b0;
    end else begin
      meta1_valid <= rd_en_q;
      meta2_valid <= meta1_valid;
    end
  end

  always_ff @(posedge clk) begin
    meta1_mem1 <= rd_mem1_q;
    meta1_second <= rd_second_q;
    meta1_group <= rd_group_q;
    meta1_spec_high <= spec_rd_bin[7];
    rd_q <= meta1_mem1 ? mem1_rd_data : mem0_rd_data;
    meta2_second <= meta1_second;
    meta2_group <= meta1_group;
    spec_high_q <= meta1_spec_high;
  end

  assign spec_re = spec_high_q ? rd_q[47:32] : rd_q[15:0];
  assign spec_im = spec_high_q ? rd_q[63:48] : rd_q[31:16];

  // operand pairing: the first butterfly takes the low halves of both words, the second the high halves
  logic [63:0] first_word_q;
  logic        bf_in_valid;
  logic [6:0]  bf_in_addr;
  logic [31:0] bf_in_u;
  logic [31:0] bf_in_v;
  logic        hold_valid;
  logic [6:0]  hold_addr;
  logic [31:0] hold_u;
  logic [31:0] hold_v;
  logic        pair_ready;
  logic [6:0]  tw_index;
  logic [14:0] tw_wr_magnitude;
  logic        tw_wr_negative;
  logic [14:0] tw_wi_magnitude;
  logic        tw_wi_negative;

  assign pair_ready = meta2_valid & meta2_second;

  always_ff @(posedge clk) begin
    if (meta2_valid & !meta2_second) begin
      first_word_q <= rd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bf_in_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      bf_in_valid <= pair_ready | hold_valid;
      hold_valid <= pair_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      bf_in_addr <= insert_bit(meta2_group, write_pos, 1'b0);
      bf_in_u <= first_word_q[31:0];
      bf_in_v <= rd_q[31:0];
      hold_addr <= insert_bit(meta2_group, write_pos, 1'b1);
      hold_u <= first_word_q[63:32];
      hold_v <= rd_q[63:32];
    end else begin
      bf_in_addr <= hold_addr;
      bf_in_u <= hold_u;
      bf_in_v <= hold_v;
    end
  end

  // the second butterfly of a pair sits 64 twiddle steps further on (stages 1 to 7)
  always_comb begin
    tw_index = twiddle_index(meta2_group, stage_q);
    if (meta2_second & (stage_q != 3'd0)) begin
      tw_index = tw_index | 7'd64;
    end
  end

  sftd_twiddle_rom u_twiddle (
    .clk          (clk),
    .index        (tw_index),
    .wr_magnitude (tw_wr_magnitude),
    .wr_negative  (tw_wr_negative),
    .wi_magnitude (tw_wi_magnitude),
    .wi_negative  (tw_wi_negative)
  );

  logic               bf_busy;
  logic               bf_out_valid;
  logic [6:0]         bf_out_addr;
  logic signed [15:0] bf_top_r;
  logic signed [15:0] bf_top_i;
  logic signed [15:0] bf_bottom_r;
  logic signed [15:0] bf_bottom_i;

  sftd_fft_butterfly u_butterfly (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (bf_in_valid),
    .in_addr         (bf_in_addr),
    .in_ur           (bf_in_u[15:0]),
    .in_ui           (bf_in_u[31:16]),
    .in_vr           (bf_in_v[15:0]),
    .in_vi           (bf_in_v[31:16]),
    .in_wr_magnitude (tw_wr_magnitude),
    .in_wr_negative  (tw_wr_negative),
    .in_wi_magnitude (tw_wi_magnitude),
    .in_wi_negative  (tw_wi_negative),
    .busy            (bf_busy),
    .out_valid       (bf_out_valid),
    .out_addr        (bf_out_addr),
    .out_top_r       (bf_top_r),
    .out_top_i       (bf_top_i),
    .out_bottom_r    (bf_bottom_r),
    .out_bottom_i    (bf_bottom_i)
  );

  assign bf_valid = bf_out_valid;
  assign bf_addr = bf_out_addr;
  assign bf_data = {bf_bottom_i, bf_bottom_r, bf_top_i, bf_top_r};

  assign pipe_busy = rd_en_q | meta1_valid | meta2_valid | hold_valid | bf_in_valid | bf_busy | bf_out_valid;

endmodule
