// Shared types and constants
package sftd_pkg;

  // memory BIST request, one bus per macro size
  typedef struct packed {
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       cmp;
    logic       expected;
    logic       clear;
  } bist_req_t;

  localparam int NUM_STREAMS = 4;
  localparam int NUM_PSS = 6;
  localparam int NUM_MACROS = 21;

  // register reset values
  localparam logic [15:0] FRAME_LEN_RESET = 16'd38400;
  localparam logic [15:0] PHASE_SCALE_RESET = 16'd2983;
  localparam logic [19:0] THRESHOLD_RESET = 20'h04000;
  localparam logic [7:0] VOTE_TOL_RESET = 8'd16;
  localparam logic [4:0] VOTE_MIN_RESET = 5'd1;
  localparam logic [2:0] SHIFT_RESET = 3'd4;

  localparam logic [31:0] APB_ID = 32'h5F7D0100;
  localparam logic [31:0] JTAG_IDCODE = 32'h05F7D001;

  // candidate classes
  localparam logic [1:0] CLASS_FDD = 2'd0;
  localparam logic [1:0] CLASS_TDD = 2'd1;
  localparam logic [1:0] CLASS_NR = 2'd2;

endpackage
