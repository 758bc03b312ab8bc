// Queue of PSS candidates waiting for the ID detector, served by deadline.
// The macro is split into three circular regions (FDD, NR, TDD). Within a class arrival order is deadline order,
// so we only keep each region's head in registers with its fetch start, ready instant and deadline, and hand the
// ID detector the ready head with the earliest deadline. Candidates that can no longer be fetched are dropped.
module sftd_cand
  import sftd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [33:0] cand_data,

  input  logic [3:0]  cfg_tdd,
  input  logic [15:0] cfg_frame_len,
  input  logic [15:0] cur_index,
  input  logic [10:0] win_fill,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [1:0]  job_stream,
  output logic [2:0]  job_pss,
  output logic [19:0] job_p16,
  output logic [8:0]  job_mag,
  output logic [1:0]  job_class,
  output logic [15:0] job_start,
  output logic [15:0] job_deadline,

  output logic        cnt_drop_inc,
  output logic        cnt_full_inc,
  output logic [15:0] waiting,

  input  logic        bist_sel,
  input  bist_req_t   bist_req,
  output logic        bist_fail
);

  // region index is also the tie order (FDD, NR, TDD)
  localparam int REGIONS = 3;
  localparam logic [1:0] REGION_FDD = 2'd0;
  localparam logic [1:0] REGION_NR = 2'd1;
  localparam logic [1:0] REGION_TDD = 2'd2;

  // schedule offsets from the PSS instant
  localparam logic [15:0] FDD_START = 16'd0 - 16'd274;
  localparam logic [15:0] FDD_READY = 16'd1;
  localparam logic [15:0] FDD_DEADLINE = 16'd750;
  localparam logic [15:0] NR_START = 16'd274;
  localparam logic [15:0] NR_READY = 16'd1077;
  localparam logic [15:0] NR_DEADLINE = 16'd1266;
  localparam logic [15:0] TDD_READY_AFTER_START = 16'd255;
  localparam logic [15:0] TDD_DEADLINE_AFTER_START = 16'd992;

  // TDD offsets follow the frame length
  logic [15:0] tdd_start;
  logic [15:0] tdd_ready;
  logic [15:0] tdd_deadline;

  always_ff @(posedge clk) begin
    tdd_start <= {1'b0, cfg_frame_len[15:1]} - 16'd824;
    tdd_ready <= tdd_start + TDD_READY_AFTER_START;
    tdd_deadline <= tdd_start + TDD_DEADLINE_AFTER_START;
  end

  function automatic logic [15:0] nearest_instant(input logic [19:0] p16);
    logic [19:0] rounded;
    rounded = p16 + 20'd8;
    return rounded[19:4];
  endfunction

  function automatic logic [15:0] start_offset(input logic [1:0] region, input logic [15:0] tdd_value);
    case (region)
      REGION_FDD: return FDD_START;
      REGION_NR: return NR_START;
      default: return tdd_value;
    endcase
  endfunction

  function automatic logic [15:0] ready_offset(input logic [1:0] region, input logic [15:0] tdd_value);
    case (region)
      REGION_FDD: return FDD_READY;
      REGION_NR: return NR_READY;
      default: return tdd_value;
    endcase
  endfunction

  function automatic logic [15:0] deadline_offset(input logic [1:0] region, input logic [15:0] tdd_value);
    case (region)
      REGION_FDD: return FDD_DEADLINE;
      REGION_NR: return NR_DEADLINE;
      default: return tdd_value;
    endcase
  endfunction

  // instant x is written once cur_index has reached it
  function automatic logic reached(input logic [15:0] current, input logic [15:0] instant);
    logic [15:0] age;
    age = current - instant;
    return !age[15];
  endfunction

  // region storage
  logic [6:0] wr_ptr [REGIONS];
  logic [6:0] rd_ptr [REGIONS];
  logic [7:0] stored [REGIONS];

  function automatic logic [7:0] region_address(input logic [1:0] region, input logic [6:0] pointer);
    case (region)
      REGION_FDD: return {2'b00, pointer[5:0]};
      REGION_NR: return {2'b01, pointer[5:0]};
      default: return {1'b1, pointer};
    endcase
  endfunction

  function automatic logic [6:0] next_pointer(input logic [1:0] region, input logic [6:0] pointer);
    if (region == REGION_TDD) begin
      return pointer + 7'd1;
    end
    return {1'b0, pointer[5:0] + 6'd1};
  endfunction

  // input pipeline
  typedef enum logic [2:0] {
    IN_IDLE,
    IN_ROUND,
    IN_SCHEDULE,
    IN_CHECK,
    IN_WRITE
  } in_state_t;

  in_state_t   in_state;
  logic [33:0] in_word;
  logic [1:0]  in_region;
  logic [15:0] in_instant;
  logic [15:0] in_start;
  logic [15:0] in_deadline;

  logic [2:0]  in_pss;
  logic [1:0]  in_stream;
  logic        in_expired;
  logic        in_unwritten;
  logic        in_full;
  logic [15:0] in_age;

  assign cand_ready = (in_state == IN_IDLE);
  assign in_stream = cand_data[33:32];
  assign in_pss = cand_data[31:29];

  assign in_age = cur_index - in_start;
  assign in_expired = reached(cur_index, in_deadline);
  assign in_unwritten = !in_age[15] && (in_age >= {5'b00000, win_fill});

  // state of the input's region, with region 3 never used
  logic [7:0] in_stored;
  logic [7:0] in_capacity;
  logic [6:0] in_wr_ptr;

  always_comb begin
    case (in_region)
      REGION_FDD: begin
        in_stored = stored[0];
        in_capacity = 8'd64;
        in_wr_ptr = wr_ptr[0];
      end
      REGION_NR: begin
        in_stored = stored[1];
        in_capacity = 8'd64;
        in_wr_ptr = wr_ptr[1];
      end
      default: begin
        in_stored = stored[2];
        in_capacity = 8'd128;
        in_wr_ptr = wr_ptr[2];
      end
    endcase
  end

  assign in_full = (in_stored == in_capacity);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_state <= IN_IDLE;
    end else begin
      case (in_state)
        IN_IDLE: begin
          if (cand_valid) begin
            in_state <= IN_ROUND;
          end
        end
        IN_ROUND: begin
          in_state <= IN_SCHEDULE;
        end
        IN_SCHEDULE: begin
          in_state <= IN_CHECK;
        end
        IN_CHECK: begin
          if (in_expired || in_unwritten || in_full) begin
            in_state <= IN_IDLE;
          end else begin
            in_state <= IN_WRITE;
          end
        end
        IN_WRITE: begin
          in_state <= IN_IDLE;
        end
        default: begin
          in_state <= IN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_ready) begin
      in_word <= cand_data;
      if (in_pss >= 3'd3) begin
        in_region <= REGION_NR;
      end else if (cfg_tdd[in_stream]) begin
        in_region <= REGION_TDD;
      end else begin
        in_region <= REGION_FDD;
      end
    end

    if (in_state == IN_ROUND) begin
      in_instant <= nearest_instant(in_word[28:9]);
    end

    if (in_state == IN_SCHEDULE) begin
      in_start <= in_instant + start_offset(in_region, tdd_start);
      in_deadline <= in_instant + deadline_offset(in_region, tdd_deadline);
    end
  end

  // macro port, where the input write wins and refill reads take the other cycles
  logic       mem_wr_en;
  logic [7:0] mem_wr_addr;
  logic       mem_rd_en;
  logic [7:0] mem_rd_addr;
  logic [33:0] mem_rd_data;

  assign mem_wr_en = (in_state == IN_WRITE);
  assign mem_wr_addr = region_address(in_region, in_wr_ptr);

  sftd_sram #(
    .DEPTH (256),
    .WIDTH (34),
    .INDEX (11)
  ) u_mem (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .rd_en     (mem_rd_en),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data),
    .wr_en     (mem_wr_en),
    .wr_addr   (mem_wr_addr),
    .wr_data   (in_word),
    .bist_sel  (bist_sel),
    .bist_bus  (bist_req),
    .bist_fail (bist_fail)
  );

  // head registers
  logic [REGIONS-1:0] head_valid;
  logic [REGIONS-1:0] head_checked;
  logic [REGIONS-1:0] head_ready;
  logic [REGIONS-1:0] head_late;
  logic [33:0]        head_word [REGIONS];
  logic [15:0]        head_start [REGIONS];
  logic [15:0]        head_ready_at [REGIONS];
  logic [15:0]        head_deadline [REGIONS];

  // refill pipeline, one head at a time
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_CAPTURE,
    FILL_ROUND,
    FILL_SCHEDULE
  } fill_state_t;

  fill_state_t fill_state;
  logic [1:0]  fill_region;
  logic [33:0] fill_word;
  logic [15:0] fill_instant;
  logic        fill_request;
  logic [1:0]  fill_choice;

  always_comb begin
    fill_request = 1'b0;
    fill_choice = REGION_FDD;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (!head_valid[r] && stored[r] != 8'd0) begin
        fill_request = 1'b1;
        fill_choice = 2'(r);
      end
    end
  end

  assign mem_rd_en = (fill_state == FILL_IDLE) && fill_request && !mem_wr_en;
  assign mem_rd_addr = region_address(fill_choice, rd_ptr[fill_choice]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (mem_rd_en) begin
            fill_state <= FILL_CAPTURE;
          end
        end
        FILL_CAPTURE: begin
          fill_state <= FILL_ROUND;
        end
        FILL_ROUND: begin
          fill_state <= FILL_SCHEDULE;
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rd_en) begin
      fill_region <= fill_choice;
    end

    if (fill_state == FILL_CAPTURE) begin
      fill_word <= mem_rd_data;
    end

    if (fill_state == FILL_ROUND) begin
      fill_instant <= nearest_instant(fill_word[28:9]);
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < REGIONS; r++) begin
        wr_ptr[r] <= 7'd0;
        rd_ptr[r] <= 7'd0;
        stored[r] <= 8'd0;
      end
    end else begin
      if (mem_wr_en) begin
        wr_ptr[in_region] <= next_pointer(in_region, in_wr_ptr);
        stored[in_region] <= in_stored + 8'd1;
      end
      if (mem_rd_en) begin
        rd_ptr[fill_choice] <= next_pointer(fill_choice, rd_ptr[fill_choice]);
        stored[fill_choice] <= stored[fill_choice] - 8'd1;
      end
    end
  end

  // deadline order among the ready heads
  function automatic logic earlier(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] difference;
    difference = first - second;
    return difference[15];
  endfunction

  logic [REGIONS-1:0] eligible;
  logic [REGIONS-1:0] winner;
  logic [REGIONS-1:0] expire;
  logic               head_drop;
  logic               issue;
  logic [1:0]         issue_region;
  logic [1:0]         drop_region;

  assign eligible = head_valid & head_checked & head_ready & ~head_late;
  assign expire = head_valid & head_checked & head_late;

  // an input drop has the counter pulse to itself, so head drops wait one cycle
  assign head_drop = (expire != '0) && (in_state != IN_CHECK);

  always_comb begin
    winner[0] = eligible[0]
                && !(eligible[1] && earlier(head_deadline[1], head_deadline[0]))
                && !(eligible[2] && earlier(head_deadline[2], head_deadline[0]));
    winner[1] = eligible[1]
                && !winner[0]
                && !(eligible[2] && earlier(head_deadline[2], head_deadline[1]));
    winner[2] = eligible[2] && !winner[0] && !winner[1];
  end

  // a head still being fetched may hold an earlier deadline, so we wait until every region has settled
  logic [REGIONS-1:0] settled;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      settled[r] = head_checked[r]
                   || (!head_valid[r] && stored[r] == 8'd0 && !(fill_state != FILL_IDLE && fill_region == 2'(r)));
    end
  end

  assign issue = !job_valid && (winner != '0) && (settled == '1);

  always_comb begin
    issue_region = REGION_FDD;
    if (winner[1]) begin
      issue_region = REGION_NR;
    end else if (winner[2]) begin
      issue_region = REGION_TDD;
    end
  end

  // expired heads leave one per cycle
  always_comb begin
    drop_region = REGION_FDD;
    if (!expire[0] && expire[1]) begin
      drop_region = REGION_NR;
    end else if (!expire[0] && !expire[1]) begin
      drop_region = REGION_TDD;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      head_checked <= '0;
    end else begin
      head_checked <= head_valid;
      if (issue) begin
        head_valid[issue_region] <= 1'b0;
        head_checked[issue_region] <= 1'b0;
      end
      if (head_drop) begin
        head_valid[drop_region] <= 1'b0;
        head_checked[drop_region] <= 1'b0;
      end
      if (fill_state == FILL_SCHEDULE) begin
        head_valid[fill_region] <= 1'b1;
        head_checked[fill_region] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_SCHEDULE) begin
      head_word[fill_region] <= fill_word;
      head_start[fill_region] <= fill_instant + start_offset(fill_region, tdd_start);
      head_ready_at[fill_region] <= fill_instant + ready_offset(fill_region, tdd_ready);
      head_deadline[fill_region] <= fill_instant + deadline_offset(fill_region, tdd_deadline);
    end

    for (int r = 0; r < REGIONS; r++) begin
      head_ready[r] <= reached(cur_index, head_ready_at[r]);
      head_late[r] <= reached(cur_index, head_deadline[r]);
    end
  end

  // job register
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (issue) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      job_stream <= head_word[issue_region][33:32];
      job_pss <= head_word[issue_region][31:29];
      job_p16 <= head_word[issue_region][28:9];
      job_mag <= head_word[issue_region][8:0];
      job_start <= head_start[issue_region];
      job_deadline <= head_deadline[issue_region];
      case (issue_region)
        REGION_FDD: job_class <= CLASS_FDD;
        REGION_NR: job_class <= CLASS_NR;
        default: job_class <= CLASS_TDD;
      endcase
    end
  end

  // counters and status
  logic [8:0] waiting_sum;

  assign waiting_sum = {1'b0, stored[0]}
                       + {1'b0, stored[1]}
                       + {1'b0, stored[2]}
                       + {8'd0, head_valid[0]}
                       + {8'd0, head_valid[1]}
                       + {8'd0, head_valid[2]}
                       + {8'd0, fill_state != FILL_IDLE}
                       + {8'd0, job_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_drop_inc <= 1'b0;
      cnt_full_inc <= 1'b0;
      waiting <= 16'd0;
    end else begin
      cnt_drop_inc <= head_drop || (in_state == IN_CHECK && (in_expired || in_unwritten));
      cnt_full_inc <= (in_state == IN_CHECK) && !in_expired && !in_unwritten && in_full;
      waiting <= {7'd0, waiting_sum};
    end
  end

endmodule
