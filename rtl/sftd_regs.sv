// Register file in the clk domain, behind the register and coefficient handshakes.
// A request is taken when its synchronized toggle differs from the last one seen. The access is
// decoded in the next cycle, which also sets reg_rdata and reg_err and flips the acknowledge, except
// for TABLE_CMD, which first waits for the tracker. A coefficient load copies the staged word into
// this domain, so that an APB reset during the load cannot change the word being written.
module sftd_regs
  import sftd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         apb_rst,

  input  logic         reg_req_toggle,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack_toggle,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         coef_req_toggle,
  input  logic [5:0]   coef_addr,
  input  logic [255:0] coef_data,
  output logic         coef_ack_toggle,
  output logic         coef_load_req,
  output logic [5:0]   coef_load_addr,
  output logic [255:0] coef_load_data,
  input  logic         coef_load_done,

  output logic         cfg_search_en,
  output logic         cfg_track_en,
  output logic [15:0]  cfg_frame_len,
  output logic [15:0]  cfg_phase_scale,
  output logic [19:0]  cfg_threshold,
  output logic [7:0]   cfg_vote_tol,
  output logic [4:0]   cfg_vote_min,
  output logic [11:0]  cfg_shift,
  output logic [3:0]   cfg_tdd,

  input  logic         tracker_ready,
  input  logic         ref_seen,
  input  logic [10:0]  win_fill,
  input  logic [15:0]  cand_waiting,
  input  logic         corr_busy,

  input  logic         cand_drop_inc,
  input  logic         iddet_drop_inc,
  input  logic         cand_full_inc,
  input  logic         peak_drop_inc,
  input  logic         cell_full_inc,
  input  logic         rpt_drop_inc,
  input  logic         overrun_inc,
  input  logic         peak_inc,
  input  logic         ident_inc,

  output logic         tbl_req,
  output logic         tbl_write,
  output logic [3:0]   tbl_sel,
  output logic [7:0]   tbl_row,
  output logic [63:0]  tbl_wdata,
  input  logic         tbl_ack,
  input  logic [63:0]  tbl_rdata
);

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_LEN = 12'h00C;
  localparam logic [11:0] ADDR_PHASE_SCALE = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_VOTE = 12'h018;
  localparam logic [11:0] ADDR_STREAM0 = 12'h020;
  localparam logic [11:0] ADDR_STREAM1 = 12'h024;
  localparam logic [11:0] ADDR_STREAM2 = 12'h028;
  localparam logic [11:0] ADDR_STREAM3 = 12'h02C;
  localparam logic [11:0] ADDR_CNT_CAND_DROP = 12'h040;
  localparam logic [11:0] ADDR_CNT_CAND_FULL = 12'h044;
  localparam logic [11:0] ADDR_CNT_PEAK_DROP = 12'h048;
  localparam logic [11:0] ADDR_CNT_CELL_FULL = 12'h04C;
  localparam logic [11:0] ADDR_CNT_RPT_DROP = 12'h050;
  localparam logic [11:0] ADDR_CNT_OVERRUN = 12'h054;
  localparam logic [11:0] ADDR_CNT_BUSY = 12'h058;
  localparam logic [11:0] ADDR_CNT_CYCLES = 12'h05C;
  localparam logic [11:0] ADDR_CNT_PEAKS = 12'h060;
  localparam logic [11:0] ADDR_CNT_IDENT = 12'h064;
  localparam logic [11:0] ADDR_CNT_CLEAR = 12'h07C;
  localparam logic [11:0] ADDR_TABLE_SEL = 12'h100;
  localparam logic [11:0] ADDR_TABLE_LO = 12'h104;
  localparam logic [11:0] ADDR_TABLE_HI = 12'h108;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h10C;

  localparam int COUNTERS = 8;
  localparam int CNT_CAND_DROP = 0;
  localparam int CNT_CAND_FULL = 1;
  localparam int CNT_PEAK_DROP = 2;
  localparam int CNT_CELL_FULL = 3;
  localparam int CNT_RPT_DROP = 4;
  localparam int CNT_OVERRUN = 5;
  localparam int CNT_PEAKS = 6;
  localparam int CNT_IDENT = 7;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_EXEC,
    ST_TABLE
  } state_t;

  // handshake ends, cleared while either side is in reset
  logic handshake_rst;
  logic reg_req_sync;
  logic coef_req_sync;
  logic reg_seen;
  logic coef_seen;

  assign handshake_rst = rst | apb_rst;

  sftd_sync #(
    .WIDTH (2)
  ) u_req_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   ({reg_req_toggle, coef_req_toggle}),
    .q   ({reg_req_sync, coef_req_sync})
  );

  // unit inputs, registered beside the register file
  logic        busy_q;
  logic [7:0]  inc_q;
  logic        iddet_drop_q;
  logic [2:0]  status_q;
  logic [15:0] waiting_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      inc_q <= '0;
      iddet_drop_q <= 1'b0;
      status_q <= '0;
      waiting_q <= '0;
    end else begin
      busy_q <= corr_busy;
      inc_q <= {ident_inc, peak_inc, overrun_inc, rpt_drop_inc, cell_full_inc, peak_drop_inc, cand_full_inc,
                cand_drop_inc};
      iddet_drop_q <= iddet_drop_inc;
      status_q <= {win_fill == 11'd1024, ref_seen, tracker_ready};
      waiting_q <= cand_waiting;
    end
  end

  // register access engine
  state_t      state;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        take_request;

  assign take_request = (state == ST_IDLE) & ~handshake_rst & (reg_req_sync != reg_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else if (take_request) begin
      acc_write <= reg_write;
      acc_addr <= reg_addr;
      acc_wdata <= reg_wdata;
    end
  end

  // read decode
  logic [15:0] counter [COUNTERS];
  logic [31:0] cnt_busy;
  logic [31:0] cnt_cycles;
  logic [11:0] table_sel;
  logic [63:0] table_data;
  logic [31:0] read_value;
  logic        read_ok;
  logic        write_ok;
  logic        table_ok;

  always_comb begin
    read_value = '0;
    read_ok = 1'b1;
    write_ok = 1'b1;
    case (acc_addr)
      ADDR_CTRL: read_value = {30'd0, cfg_track_en, cfg_search_en};
      ADDR_STATUS: begin
        read_value = {waiting_q, 13'd0, status_q};
        write_ok = 1'b0;
      end
      ADDR_FRAME_LEN: read_value = {16'd0, cfg_frame_len};
      ADDR_PHASE_SCALE: read_value = {16'd0, cfg_phase_scale};
      ADDR_THRESHOLD: read_value = {12'd0, cfg_threshold};
      ADDR_VOTE: read_value = {19'd0, cfg_vote_min, cfg_vote_tol};
      ADDR_STREAM0: read_value = {27'd0, cfg_tdd[0], 1'b0, cfg_shift[2:0]};
      ADDR_STREAM1: read_value = {27'd0, cfg_tdd[1], 1'b0, cfg_shift[5:3]};
      ADDR_STREAM2: read_value = {27'd0, cfg_tdd[2], 1'b0, cfg_shift[8:6]};
      ADDR_STREAM3: read_value = {27'd0, cfg_tdd[3], 1'b0, cfg_shift[11:9]};
      ADDR_CNT_CAND_DROP: begin
        read_value = {16'd0, counter[CNT_CAND_DROP]};
        write_ok = 1'b0;
      end
      ADDR_CNT_CAND_FULL: begin
        read_value = {16'd0, counter[CNT_CAND_FULL]};
        write_ok = 1'b0;
      end
      ADDR_CNT_PEAK_DROP: begin
        read_value = {16'd0, counter[CNT_PEAK_DROP]};
        write_ok = 1'b0;
      end
      ADDR_CNT_CELL_FULL: begin
        read_value = {16'd0, counter[CNT_CELL_FULL]};
        write_ok = 1'b0;
      end
      ADDR_CNT_RPT_DROP: begin
        read_value = {16'd0, counter[CNT_RPT_DROP]};
        write_ok = 1'b0;
      end
      ADDR_CNT_OVERRUN: begin
        read_value = {16'd0, counter[CNT_OVERRUN]};
        write_ok = 1'b0;
      end
      ADDR_CNT_BUSY: begin
        read_value = cnt_busy;
        write_ok = 1'b0;
      end
      ADDR_CNT_CYCLES: begin
        read_value = cnt_cycles;
        write_ok = 1'b0;
      end
      ADDR_CNT_PEAKS: begin
        read_value = {16'd0, counter[CNT_PEAKS]};
        write_ok = 1'b0;
      end
      ADDR_CNT_IDENT: begin
        read_value = {16'd0, counter[CNT_IDENT]};
        write_ok = 1'b0;
      end
      ADDR_CNT_CLEAR: read_ok = 1'b0;
      ADDR_TABLE_SEL: read_value = {20'd0, table_sel};
      ADDR_TABLE_LO: read_value = table_data[31:0];
      ADDR_TABLE_HI: read_value = table_data[63:32];
      ADDR_TABLE_CMD: read_ok = 1'b0;
      default: begin
        read_ok = 1'b0;
        write_ok = 1'b0;
      end
    endcase
  end

  // table commands need track_en low and a macro number up to 8
  assign table_ok = ~cfg_track_en & (table_sel[11:8] <= 4'd8);

  logic exec_write;
  logic exec_table;
  logic clear_counters;

  assign exec_write = (state == ST_EXEC) & acc_write & write_ok;
  assign exec_table = exec_write & (acc_addr == ADDR_TABLE_CMD) & table_ok;
  assign clear_counters = exec_write & (acc_addr == ADDR_CNT_CLEAR);

  // state, response and acknowledge
  // The engine itself is cleared by the core reset only, so that a table command under way ends
  // properly at the tracker. An APB-side reset clears only the toggles, and no acknowledge follows.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      tbl_req <= 1'b0;
      tbl_write <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (take_request) begin
            state <= ST_EXEC;
          end
        end

        ST_EXEC: begin
          if (exec_table) begin
            state <= ST_TABLE;
            tbl_req <= 1'b1;
            tbl_write <= acc_wdata[0];
          end else begin
            state <= ST_IDLE;
          end
        end

        default: begin
          if (tbl_ack) begin
            state <= ST_IDLE;
            tbl_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // The response has no reset: an acknowledge already on its way to pclk when the core reset starts
  // must still find the data that it qualifies.
  always_ff @(posedge clk) begin
    if (state == ST_EXEC && !exec_table) begin
      reg_rdata <= (acc_write || !read_ok) ? 32'd0 : read_value;
      reg_err <= acc_write ? !(write_ok && (acc_addr != ADDR_TABLE_CMD || table_ok)) : !read_ok;
    end else if (state == ST_TABLE && tbl_ack) begin
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      reg_seen <= 1'b0;
      reg_ack_toggle <= 1'b0;
    end else begin
      if (take_request) begin
        reg_seen <= reg_req_sync;
      end
      if ((state == ST_EXEC && !exec_table) || (state == ST_TABLE && tbl_ack)) begin
        reg_ack_toggle <= reg_seen;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_search_en <= 1'b0;
      cfg_track_en <= 1'b0;
      cfg_frame_len <= FRAME_LEN_RESET;
      cfg_phase_scale <= PHASE_SCALE_RESET;
      cfg_threshold <= THRESHOLD_RESET;
      cfg_vote_tol <= VOTE_TOL_RESET;
      cfg_vote_min <= VOTE_MIN_RESET;
      cfg_shift <= {4{SHIFT_RESET}};
      cfg_tdd <= '0;
      table_sel <= '0;
    end else if (exec_write) begin
      case (acc_addr)
        ADDR_CTRL: begin
          cfg_search_en <= acc_wdata[0];
          cfg_track_en <= acc_wdata[1];
        end
        ADDR_FRAME_LEN: cfg_frame_len <= acc_wdata[15:0];
        ADDR_PHASE_SCALE: cfg_phase_scale <= acc_wdata[15:0];
        ADDR_THRESHOLD: cfg_threshold <= acc_wdata[19:0];
        ADDR_VOTE: begin
          cfg_vote_tol <= acc_wdata[7:0];
          cfg_vote_min <= acc_wdata[12:8];
        end
        ADDR_STREAM0: begin
          cfg_shift[2:0] <= acc_wdata[2:0];
          cfg_tdd[0] <= acc_wdata[4];
        end
        ADDR_STREAM1: begin
          cfg_shift[5:3] <= acc_wdata[2:0];
          cfg_tdd[1] <= acc_wdata[4];
        end
        ADDR_STREAM2: begin
          cfg_shift[8:6] <= acc_wdata[2:0];
          cfg_tdd[2] <= acc_wdata[4];
        end
        ADDR_STREAM3: begin
          cfg_shift[11:9] <= acc_wdata[2:0];
          cfg_tdd[3] <= acc_wdata[4];
        end
        ADDR_TABLE_SEL: table_sel <= acc_wdata[11:0];
        default: begin
        end
      endcase
    end
  end

  // table data, written by APB or by a table read
  always_ff @(posedge clk) begin
    if (rst) begin
      table_data <= '0;
    end else if (state == ST_TABLE && tbl_ack && !tbl_write) begin
      table_data <= tbl_rdata;
    end else if (exec_write && acc_addr == ADDR_TABLE_LO) begin
      table_data[31:0] <= acc_wdata;
    end else if (exec_write && acc_addr == ADDR_TABLE_HI) begin
      table_data[63:32] <= acc_wdata;
    end
  end

  assign tbl_sel = table_sel[11:8];
  assign tbl_row = table_sel[7:0];
  assign tbl_wdata = table_data;

  // event counters
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] <= '0;
      end
      cnt_busy <= '0;
      cnt_cycles <= '0;
    end else begin
      for (int c = 1; c < COUNTERS; c++) begin
        if (inc_q[c] && counter[c] != 16'hFFFF) begin
          counter[c] <= counter[c] + 16'd1;
        end
      end

      // the candidate queue and the ID detector can drop in the same cycle
      if (inc_q[CNT_CAND_DROP] && iddet_drop_q) begin
        counter[CNT_CAND_DROP] <= (counter[CNT_CAND_DROP] >= 16'hFFFE) ? 16'hFFFF : counter[CNT_CAND_DROP] + 16'd2;
      end else if ((inc_q[CNT_CAND_DROP] || iddet_drop_q) && counter[CNT_CAND_DROP] != 16'hFFFF) begin
        counter[CNT_CAND_DROP] <= counter[CNT_CAND_DROP] + 16'd1;
      end

      cnt_busy <= cnt_busy + {31'd0, busy_q};
      cnt_cycles <= cnt_cycles + 32'd1;
    end
  end

  // coefficient load
  logic coef_busy;
  logic take_coef;

  assign take_coef = ~coef_busy & ~handshake_rst & (coef_req_sync != coef_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_busy <= 1'b0;
      coef_load_req <= 1'b0;
      coef_load_addr <= '0;
    end else begin
      coef_load_req <= take_coef;
      if (take_coef) begin
        coef_busy <= 1'b1;
        coef_load_addr <= coef_addr;
      end else if (coef_load_done) begin
        coef_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_coef) begin
      coef_load_data <= coef_data;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      coef_seen <= 1'b0;
      coef_ack_toggle <= 1'b0;
    end else begin
      if (take_coef) begin
        coef_seen <= coef_req_sync;
      end
      if (coef_busy && coef_load_done) begin
        coef_ack_toggle <= coef_seen;
      end
    end
  end

endmodule
