// IEEE 1149.1 TAP with IDCODE, BYPASS, SCAN and MBIST.
// The state, the instruction and the mode bits are cleared asynchronously by trst_n, so the TAP
// resets with tck stopped. jtag_tdo and jtag_tdo_en come straight from flops on the rising edge of tck,
// which leaves the chip TAP half a period to retime them. BIST status crosses from clk through
// synchronizers that are cleared in Test-Logic-Reset.
module sftd_tap
  import sftd_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  tdo_en,

  output logic                  scan_mode,
  output logic                  bist_sel,
  output logic                  bist_start,
  input  logic                  bist_done,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN = 4'h8;
  localparam logic [3:0] IR_MBIST = 4'h9;

  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // BIST status into tck
  logic                  done_sync;
  logic [NUM_MACROS-1:0] fail_sync;

  sftd_sync #(
    .WIDTH (NUM_MACROS + 1)
  ) u_status_sync (
    .clk (tck),
    .rst (state == TEST_LOGIC_RESET),
    .d   ({bist_fail, bist_done}),
    .q   ({fail_sync, done_sync})
  );

  // The status bits change in one clk cycle but can resolve in neighbouring tck cycles. Done is shown
  // only when two samples in a row hold it, with the fail bits of either sample, so that a capture
  // never shows done with the fail bits of another run.
  logic                  done_last;
  logic [NUM_MACROS-1:0] fail_last;
  logic                  done_seen;
  logic [NUM_MACROS-1:0] fail_seen;

  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      done_last <= 1'b0;
      fail_last <= '0;
    end else begin
      done_last <= done_sync;
      fail_last <= fail_sync;
    end
  end

  assign done_seen = done_sync & done_last;
  assign fail_seen = fail_sync | fail_last;

  // shift registers
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic        dr_wide;

  assign dr_wide = (ir == IR_IDCODE) | (ir == IR_MBIST);

  always_comb begin
    ir_shift_next = ir_shift;
    dr_shift_next = dr_shift;
    case (state)
      CAPTURE_IR: ir_shift_next = 4'b0001;
      SHIFT_IR: ir_shift_next = {tdi, ir_shift[3:1]};
      CAPTURE_DR: begin
        if (ir == IR_IDCODE) begin
          dr_shift_next = JTAG_IDCODE;
        end else if (ir == IR_MBIST) begin
          dr_shift_next = {9'd0, fail_seen, |fail_seen, done_seen};
        end else begin
          dr_shift_next = '0;
        end
      end
      SHIFT_DR: begin
        if (dr_wide) begin
          dr_shift_next = {tdi, dr_shift[31:1]};
        end else begin
          dr_shift_next[0] = tdi;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_shift_next;
    dr_shift <= dr_shift_next;
  end

  // state, instruction, modes and outputs
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      ir <= IR_IDCODE;
      scan_mode <= 1'b0;
      bist_sel <= 1'b0;
      bist_start <= 1'b0;
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      state <= state_next;
      tdo <= (state_next == SHIFT_IR) ? ir_shift_next[0] : dr_shift_next[0];
      tdo_en <= (state_next == SHIFT_IR) | (state_next == SHIFT_DR);
      if (state_next == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
        scan_mode <= 1'b0;
        bist_sel <= 1'b0;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
        scan_mode <= (ir_shift == IR_SCAN);
      end else if (state == UPDATE_DR && ir == IR_MBIST) begin
        bist_sel <= dr_shift[1];
        if (dr_shift[0]) begin
          bist_start <= ~bist_start;
        end
      end
    end
  end

endmodule
