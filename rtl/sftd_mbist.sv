// Memory BIST controller with one March C- engine per macro size.
// A start from the TAP first clears the sticky fail bits in every wrapper, then the four engines run
// at once, one operation per cycle: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0) on
// all-0 and all-1 words. Compares finish in the wrappers a few cycles after the last read, so done and
// the fail status are taken after a drain time and stay stable until the next run.
module sftd_mbist
  import sftd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  tap_bist_sel,
  input  logic                  tap_bist_start,

  output logic                  bist_sel,
  output bist_req_t             req_128x64,
  output bist_req_t             req_64x256,
  output bist_req_t             req_256x34,
  output bist_req_t             req_256x64,
  input  logic [NUM_MACROS-1:0] fail,
  output logic                  done,
  output logic [NUM_MACROS-1:0] status_fail
);

  localparam int ENGINES = 4;
  localparam int LAST_ELEMENT = 5;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  // TAP controls into clk
  logic sel_sync;
  logic start_sync;

  sftd_sync #(
    .WIDTH (1)
  ) u_sel_sync (
    .clk (clk),
    .rst (rst),
    .d   (tap_bist_sel),
    .q   (sel_sync)
  );

  assign bist_sel = sel_sync;

  // The start toggle path has no reset and follows the TAP through a core reset, so that the end of
  // a core reset is never taken for a start.
  sftd_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (tap_bist_start),
    .q   (start_sync)
  );

  // The start toggle is delayed two cycles more than bist_sel. When trst_n clears both at once,
  // bist_sel is then already low when the toggle change arrives, and no run starts.
  logic [1:0] start_delay;
  logic       start_seen;
  logic       start;

  always_ff @(posedge clk) begin
    start_delay <= {start_delay[0], start_sync};
    start_seen <= start_delay[1];
  end

  // run control
  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_CLEAR,
    RUN_MARCH,
    RUN_DRAIN
  } run_t;

  run_t                 run;
  logic [3:0]           drain_count;
  logic [ENGINES-1:0]   active;
  logic [2:0]           element [ENGINES];
  logic [7:0]           addr [ENGINES];
  logic                 second [ENGINES];
  logic [7:0]           last_addr [ENGINES];

  assign start = (start_delay[1] != start_seen) & sel_sync & (run == RUN_IDLE);

  assign last_addr[0] = 8'd127;
  assign last_addr[1] = 8'd63;
  assign last_addr[2] = 8'd255;
  assign last_addr[3] = 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= RUN_IDLE;
      drain_count <= '0;
      done <= 1'b0;
      status_fail <= '0;
    end else if (!sel_sync) begin
      run <= RUN_IDLE;
    end else begin
      case (run)
        RUN_IDLE: begin
          if (start) begin
            run <= RUN_CLEAR;
            done <= 1'b0;
            status_fail <= '0;
          end
        end

        RUN_CLEAR: run <= RUN_MARCH;

        RUN_MARCH: begin
          drain_count <= '0;
          if (active == '0) begin
            run <= RUN_DRAIN;
          end
        end

        default: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_CYCLES) begin
            run <= RUN_IDLE;
            done <= 1'b1;
            status_fail <= fail;
          end
        end
      endcase
    end
  end

  // March C- engines
  logic [ENGINES-1:0] two_ops;
  logic [ENGINES-1:0] downward;
  logic [ENGINES-1:0] is_read;
  logic [ENGINES-1:0] value;
  logic [ENGINES-1:0] at_end;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      two_ops[e] = (element[e] >= 3'd1) && (element[e] <= 3'd4);
      downward[e] = (element[e] == 3'd3) || (element[e] == 3'd4);
      is_read[e] = (two_ops[e] && !second[e]) || (element[e] == 3'd5);

      // read 0 in elements 1, 3, 5 and 1 in 2, 4; write 1 in 1, 3 and 0 in 0, 2, 4
      if (is_read[e]) begin
        value[e] = (element[e] == 3'd2) || (element[e] == 3'd4);
      end else begin
        value[e] = (element[e] == 3'd1) || (element[e] == 3'd3);
      end

      at_end[e] = downward[e] ? (addr[e] == 8'd0) : (addr[e] == last_addr[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !sel_sync) begin
      active <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        element[e] <= '0;
        addr[e] <= '0;
        second[e] <= 1'b0;
      end
    end else if (start) begin
      active <= '1;
      for (int e = 0; e < ENGINES; e++) begin
        element[e] <= '0;
        addr[e] <= '0;
        second[e] <= 1'b0;
      end
    end else if (run == RUN_MARCH) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (active[e]) begin
          if (two_ops[e] && !second[e]) begin
            second[e] <= 1'b1;
          end else begin
            second[e] <= 1'b0;
            if (!at_end[e]) begin
              addr[e] <= downward[e] ? addr[e] - 8'd1 : addr[e] + 8'd1;
            end else if (element[e] == 3'(LAST_ELEMENT)) begin
              active[e] <= 1'b0;
            end else begin
              element[e] <= element[e] + 3'd1;
              addr[e] <= (element[e] == 3'd2 || element[e] == 3'd3) ? last_addr[e] : 8'd0;
            end
          end
        end
      end
    end
  end

  // request buses
  bist_req_t req [ENGINES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst) begin
        req[e] <= '0;
      end else begin
        req[e].ce <= (run == RUN_MARCH) & active[e] & sel_sync;
        req[e].we <= ~is_read[e];
        req[e].addr <= addr[e];
        req[e].data <= value[e];
        req[e].cmp <= is_read[e];
        req[e].expected <= value[e];
        req[e].clear <= (run == RUN_CLEAR);
      end
    end
  end

  assign req_128x64 = req[0];
  assign req_64x256 = req[1];
  assign req_256x34 = req[2];
  assign req_256x64 = req[3];

endmodule
