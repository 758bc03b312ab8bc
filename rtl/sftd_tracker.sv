// Cell tracker with the 16-period measurement history, the alias vote and the report queue.
// Cell r lives at row r of the cell table and of the eight history banks, and bank b holds periods 2b and 2b+1.
// A measurement scans the table for its key (allocating the lowest free row if needed), is written into the
// current period's slot and then voted on. Each period start first sweeps every row, invalidating the new slot
// and freeing cells left without a valid slot. After reset we clear all nine macros before anything else.
module sftd_tracker
  import sftd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic [1:0]  meas_stream,
  input  logic        meas_rat,
  input  logic [9:0]  meas_pci,
  input  logic [2:0]  meas_ssb,
  input  logic [19:0] meas_offset,
  input  logic [8:0]  meas_quality,

  input  logic        ref_pulse,
  input  logic        cfg_track_en,
  input  logic [7:0]  cfg_vote_tol,
  input  logic [4:0]  cfg_vote_min,
  input  logic [15:0] cfg_frame_len,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [3:0]  tbl_sel,
  input  logic [7:0]  tbl_row,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,
  output logic        ready,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  output logic        cnt_cell_full_inc,
  output logic        cnt_rpt_drop_inc,

  input  logic        bist_sel,
  input  bist_req_t   bist_req,
  output logic [8:0]  bist_fail
);

  localparam int BANKS = 8;
  localparam logic [3:0] SEL_CELL_TABLE = 4'd8;

  typedef enum logic [3:0] {
    ST_CLEAR,
    ST_IDLE,
    ST_SWEEP,
    ST_TABLE_ACCESS,
    ST_TABLE_CAPTURE,
    ST_TABLE_ACK,
    ST_SCAN,
    ST_ALLOCATE,
    ST_READ,
    ST_CAPTURE,
    ST_WRITE,
    ST_VOTE
  } state_t;

  state_t state;

  // macro ports
  logic [BANKS-1:0] hist_rd_en;
  logic [7:0]       hist_rd_addr;
  logic [63:0]      hist_rd_data [BANKS];
  logic [BANKS-1:0] hist_wr_en;
  logic [7:0]       hist_wr_addr;
  logic [63:0]      hist_wr_data;
  logic             cell_rd_en;
  logic [7:0]       cell_rd_addr;
  logic [63:0]      cell_rd_data;
  logic             cell_wr_en;
  logic [7:0]       cell_wr_addr;
  logic [63:0]      cell_wr_data;

  sftd_sram #(
    .DEPTH (256),
    .WIDTH (64),
    .INDEX (12)
  ) u_cell_table (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .rd_en     (cell_rd_en),
    .rd_addr   (cell_rd_addr),
    .rd_data   (cell_rd_data),
    .wr_en     (cell_wr_en),
    .wr_addr   (cell_wr_addr),
    .wr_data   (cell_wr_data),
    .bist_sel  (bist_sel),
    .bist_bus  (bist_req),
    .bist_fail (bist_fail[0])
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_history
    sftd_sram #(
      .DEPTH (256),
      .WIDTH (64),
      .INDEX (13 + b)
    ) u_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .rd_en     (hist_rd_en[b]),
      .rd_addr   (hist_rd_addr),
      .rd_data   (hist_rd_data[b]),
      .wr_en     (hist_wr_en[b]),
      .wr_addr   (hist_wr_addr),
      .wr_data   (hist_wr_data),
      .bist_sel  (bist_sel),
      .bist_bus  (bist_req),
      .bist_fail (bist_fail[1 + b])
    );
  end

  logic [511:0] hist_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hist_row[64 * b +: 64] = hist_rd_data[b];
    end
  end

  // period and its slot
  logic [3:0] period;
  logic       sweep_pending;
  logic [2:0] slot_bank;
  logic       slot_half;

  assign slot_bank = period[3:1];
  assign slot_half = period[0];

  // row counter shared by clear, sweep and scan
  logic [8:0] row_count;
  logic       rows_left;

  assign rows_left = !row_count[8];

  // measurement being processed
  logic [1:0]  key_stream;
  logic        key_rat;
  logic [9:0]  key_pci;
  logic [2:0]  key_ssb;
  logic [19:0] new_offset;
  logic [8:0]  new_quality;
  logic [15:0] key;
  logic [31:0] new_word;
  logic [7:0]  target_row;

  assign key = {key_stream, key_rat, key_pci, key_ssb};
  assign new_word = {1'b1, new_offset, 2'b00, new_quality};

  assign meas_ready = (state == ST_IDLE) && !sweep_pending && !tbl_req && cfg_track_en;

  // sweep pipeline reading a row, reducing it and writing it back
  logic        sweep_read;
  logic        sweep_read_valid;
  logic [7:0]  sweep_read_row;
  logic        sweep_write_valid;
  logic [7:0]  sweep_write_row;
  logic [31:0] sweep_kept_half;
  logic [63:0] sweep_write_pair;
  logic        sweep_free;
  logic [63:0] sweep_pair;
  logic [15:0] sweep_valid_bits;
  logic [15:0] sweep_others;

  assign sweep_read = (state == ST_SWEEP) && rows_left && !sweep_write_valid;
  assign sweep_pair = hist_rd_data[slot_bank];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      sweep_valid_bits[j] = hist_row[32 * j + 31];
    end
    sweep_others = sweep_valid_bits & ~(16'd1 << period);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_read_valid <= 1'b0;
      sweep_write_valid <= 1'b0;
    end else begin
      sweep_read_valid <= sweep_read;
      sweep_write_valid <= sweep_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_read) begin
      sweep_read_row <= row_count[7:0];
    end
    if (sweep_read_valid) begin
      sweep_write_row <= sweep_read_row;
      sweep_free <= (sweep_others == 16'd0);
      if (slot_half) begin
        sweep_kept_half <= sweep_pair[31:0];
      end else begin
        sweep_kept_half <= sweep_pair[63:32];
      end
    end
  end

  // the new period's half is written as zero
  assign sweep_write_pair = slot_half ? {32'd0, sweep_kept_half} : {sweep_kept_half, 32'd0};

  // scan pipeline reading a cell table row, registering it and comparing
  logic       scan_read;
  logic       scan_read_valid;
  logic [7:0] scan_read_row;
  logic       compare_valid;
  logic [7:0] compare_row;
  logic [16:0] compare_entry;
  logic       compare_hit;
  logic       compare_free;
  logic       compare_last;
  logic       free_found;
  logic [7:0] free_row;

  assign scan_read = (state == ST_SCAN) && rows_left;
  assign compare_hit = compare_valid && compare_entry[16] && (compare_entry[15:0] == key);
  assign compare_free = compare_valid && !compare_entry[16];
  assign compare_last = compare_valid && (compare_row == 8'd255);

  always_ff @(posedge clk) begin
    if (rst || state != ST_SCAN) begin
      scan_read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      scan_read_valid <= scan_read;
      compare_valid <= scan_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      scan_read_row <= row_count[7:0];
    end
    if (scan_read_valid) begin
      compare_row <= scan_read_row;
      compare_entry <= cell_rd_data[63:47];
    end
  end

  // vote
  logic        vote_load;
  logic [63:0] vote_pair;
  logic        vote_done;
  logic [4:0]  win_votes;
  logic [19:0] win_offset;
  logic [8:0]  win_quality;

  assign vote_load = (state == ST_CAPTURE);

  sftd_vote u_vote (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (vote_load),
    .row_data    (hist_row),
    .slot        (period),
    .meas_word   (new_word),
    .frame16     ({cfg_frame_len, 4'b0000}),
    .tolerance   (cfg_vote_tol),
    .slot_pair   (vote_pair),
    .done        (vote_done),
    .win_votes   (win_votes),
    .win_offset  (win_offset),
    .win_quality (win_quality)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_CLEAR;
      row_count <= 9'd0;
      period <= 4'd0;
      sweep_pending <= 1'b0;
      ready <= 1'b0;
      free_found <= 1'b0;
    end else begin
      if (ref_pulse) begin
        sweep_pending <= 1'b1;
      end

      case (state)
        ST_CLEAR: begin
          row_count <= row_count + 9'd1;
          if (row_count[7:0] == 8'd255) begin
            state <= ST_IDLE;
            ready <= 1'b1;
          end
        end

        ST_IDLE: begin
          row_count <= 9'd0;
          free_found <= 1'b0;
          if (sweep_pending) begin
            state <= ST_SWEEP;
            period <= period + 4'd1;
          end else if (tbl_req) begin
            state <= ST_TABLE_ACCESS;
          end else if (meas_valid && meas_ready) begin
            state <= ST_SCAN;
          end
        end

        ST_SWEEP: begin
          if (sweep_read) begin
            row_count <= row_count + 9'd1;
          end
          // pulses that came while this sweep waited or ran belong to its period
          if (!rows_left && !sweep_read_valid && !sweep_write_valid) begin
            state <= ST_IDLE;
            sweep_pending <= 1'b0;
          end
        end

        ST_TABLE_ACCESS: begin
          state <= ST_TABLE_CAPTURE;
        end

        ST_TABLE_CAPTURE: begin
          state <= ST_TABLE_ACK;
        end

        ST_TABLE_ACK: begin
          state <= ST_IDLE;
        end

        ST_SCAN: begin
          if (scan_read) begin
            row_count <= row_count + 9'd1;
          end
          if (compare_free && !free_found) begin
            free_found <= 1'b1;
            free_row <= compare_row;
          end
          if (compare_hit) begin
            state <= ST_READ;
            target_row <= compare_row;
          end else if (compare_last) begin
            if (free_found) begin
              state <= ST_ALLOCATE;
              target_row <= free_row;
            end else if (compare_free) begin
              state <= ST_ALLOCATE;
              target_row <= compare_row;
            end else begin
              state <= ST_IDLE;
            end
          end
        end

        ST_ALLOCATE: begin
          state <= ST_READ;
        end

        ST_READ: begin
          state <= ST_CAPTURE;
        end

        ST_CAPTURE: begin
          state <= ST_WRITE;
        end

        ST_WRITE: begin
          state <= ST_VOTE;
        end

        ST_VOTE: begin
          if (vote_done) begin
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // key of the accepted measurement, ssb forced to 0 for LTE
  always_ff @(posedge clk) begin
    if (meas_valid && meas_ready) begin
      key_stream <= meas_stream;
      key_rat <= meas_rat;
      key_pci <= meas_pci;
      key_ssb <= meas_rat ? meas_ssb : 3'd0;
      new_offset <= meas_offset;
      new_quality <= meas_quality;
    end
  end

  // macro control
  logic table_to_cell;
  logic table_to_bank;

  assign table_to_cell = (tbl_sel == SEL_CELL_TABLE);
  assign table_to_bank = !tbl_sel[3];

  always_comb begin
    hist_rd_en = '0;
    hist_rd_addr = target_row;
    hist_wr_en = '0;
    hist_wr_addr = target_row;
    hist_wr_data = 64'd0;
    cell_rd_en = 1'b0;
    cell_rd_addr = row_count[7:0];
    cell_wr_en = 1'b0;
    cell_wr_addr = target_row;
    cell_wr_data = 64'd0;

    case (state)
      ST_CLEAR: begin
        hist_wr_en = '1;
        hist_wr_addr = row_count[7:0];
        cell_wr_en = 1'b1;
        cell_wr_addr = row_count[7:0];
      end

      ST_SWEEP: begin
        hist_rd_en = {BANKS{sweep_read}};
        hist_rd_addr = row_count[7:0];
        hist_wr_en[slot_bank] = sweep_write_valid;
        hist_wr_addr = sweep_write_row;
        hist_wr_data = sweep_write_pair;
        cell_wr_en = sweep_write_valid && sweep_free;
        cell_wr_addr = sweep_write_row;
      end

      ST_TABLE_ACCESS: begin
        hist_rd_addr = tbl_row;
        hist_wr_addr = tbl_row;
        hist_wr_data = tbl_wdata;
        cell_rd_addr = tbl_row;
        cell_wr_addr = tbl_row;
        cell_wr_data = tbl_wdata;
        if (table_to_bank) begin
          hist_rd_en[tbl_sel[2:0]] = !tbl_write;
          hist_wr_en[tbl_sel[2:0]] = tbl_write;
        end
        if (table_to_cell) begin
          cell_rd_en = !tbl_write;
          cell_wr_en = tbl_write;
        end
      end

      ST_SCAN: begin
        cell_rd_en = scan_read;
      end

      ST_ALLOCATE: begin
        hist_wr_en = '1;
        cell_wr_en = 1'b1;
        cell_wr_data = {1'b1, key, 47'd0};
      end

      ST_READ: begin
        hist_rd_en = '1;
      end

      ST_WRITE: begin
        hist_wr_en[slot_bank] = 1'b1;
        hist_wr_data = vote_pair;
      end

      default: begin
      end
    endcase
  end

  // table read data
  always_ff @(posedge clk) begin
    if (state == ST_TABLE_CAPTURE && !tbl_write) begin
      if (table_to_bank) begin
        tbl_rdata <= hist_rd_data[tbl_sel[2:0]];
      end else if (table_to_cell) begin
        tbl_rdata <= cell_rd_data;
      end else begin
        tbl_rdata <= 64'd0;
      end
    end
  end

  // reports
  logic        report_push;
  logic [63:0] report_word;

  assign report_push = (state == ST_VOTE) && vote_done && (win_votes >= cfg_vote_min);
  assign report_word = {target_row, key, win_offset, win_votes, period, 2'b00, win_quality};

  sftd_report_queue u_reports (
    .clk       (clk),
    .rst       (rst),
    .push      (report_push),
    .push_data (report_word),
    .drop_inc  (cnt_rpt_drop_inc),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data)
  );

  // handshakes and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ack <= 1'b0;
      cnt_cell_full_inc <= 1'b0;
    end else begin
      tbl_ack <= (state == ST_TABLE_CAPTURE);
      cnt_cell_full_inc <= (state == ST_SCAN) && !compare_hit && compare_last && !free_found && !compare_free;
    end
  end

endmodule
