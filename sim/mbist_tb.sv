// March C- on every macro of the netlist, run and read through the TAP as the BIST description gives it
// The fine time precision keeps the clk periods of both grades (740.7 and 666.7 ps) exact.
`timescale 1ns / 10fs

module mbist_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  wire         fwd_valid;
  wire  [63:0] fwd_data;
  wire         rpt_valid;
  wire  [63:0] rpt_data;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire  [15:0] scan_out;

  sftd dut (
    .clk          (clk),
    .pclk         (pclk),
    .tck          (tck),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .trst_n       (trst_n),
    .smp_in_valid (1'b0),
    .smp_in_data  (96'd0),
    .frame_ref    (1'b0),
    .fwd_valid    (fwd_valid),
    .fwd_data     (fwd_data),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (1'b1),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .jtag_tdo_en  (jtag_tdo_en),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  `include "jtag_tasks.svh"
  `include "mbist_probe.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #5 pclk = ~pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  int errors = 0;
  int cycle = 0;
  int start_cycle = -1;
  int done_cycle = -1;
  realtime last_rise = 0.0;
  realtime clock_to_output = -1.0;
  realtime checks_from = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_rise = $realtime;
  end

  // time from the clk edge that sets the done register to its output
  always @(`MBIST_DONE_PROBE) begin
    if (`MBIST_DONE_PROBE === 1'b1 && start_cycle >= 0 && clock_to_output < 0.0) begin
      clock_to_output = $realtime - last_rise;
    end
  end

  // clk cycles from the rising tck edge that leaves Update-DR with start set to the done register
  always @(posedge clk) begin
    if (start_cycle >= 0 && done_cycle < 0 && `MBIST_DONE_PROBE === 1'b1) begin
      done_cycle = cycle;
    end
  end

  initial begin
    logic [31:0] captured;
    logic unused;
    int limit;
    int polls;

    if (!$value$plusargs("cycle_limit=%d", limit)) begin
      limit = CYCLE_LIMIT;
    end

    // resets of their minimum length with the clocks running
    #12;
    trst_n = 1'b1;
    #50.2;
    rst_n = 1'b1;
    presetn = 1'b1;
    checks_from = $realtime;
    repeat (20) @(posedge clk);

    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_instruction(IR_MBIST);
    tap_data(DR_LENGTH, DR_SELECT, captured);
    tap_data(DR_LENGTH, DR_START, captured);
    start_cycle = cycle;

    // poll as the description gives it, until done or past the limit
    polls = 0;
    do begin
      tap_idle(POLL_IDLE);
      tap_data(DR_LENGTH, DR_SELECT, captured);
      polls++;
    end while (captured[DONE_BIT] !== 1'b1 && cycle - start_cycle <= limit);

    if (captured[DONE_BIT] !== 1'b1) begin
      errors++;
      $display("MBIST FAIL done not read after %0d clk cycles", cycle - start_cycle);
    end
    if (done_cycle < 0) begin
      errors++;
      $display("MBIST FAIL the done register never rose");
    end else if (done_cycle - start_cycle > limit) begin
      errors++;
      $display("MBIST FAIL %0d clk cycles from start to done, the limit is %0d", done_cycle - start_cycle, limit);
    end else if (done_cycle - start_cycle != EXPECTED_CYCLES && done_cycle - start_cycle != EXPECTED_CYCLES + 1) begin
      errors++;
      $display("MBIST FAIL %0d clk cycles from start to done, the description expects %0d",
               done_cycle - start_cycle, EXPECTED_CYCLES);
    end
    if ($isunknown(captured[DR_LENGTH-1:0]) || (captured[DR_LENGTH-1:0] >> ZERO_BIT) !== '0) begin
      errors++;
      $display("MBIST FAIL captured %h", captured);
    end
    if (captured[FAIL_BIT] !== (|captured[MACRO_BIT +: MACROS])) begin
      errors++;
      $display("MBIST FAIL the fail bit %b does not match the macro bits %b", captured[FAIL_BIT],
               captured[MACRO_BIT +: MACROS]);
    end
    for (int m = 0; m < MACROS; m++) begin
      if (captured[MACRO_BIT + m] !== 1'b0) begin
        errors++;
        $display("MBIST FAIL macro %0d (%s)", m, macro_names[m]);
      end
    end
    if (jtag_errors != 0) begin
      errors++;
      $display("MBIST FAIL %0d TAP scans without jtag_tdo_en or the IR capture value", jtag_errors);
    end

    tap_data(DR_LENGTH, DR_RELEASE, captured);
    tap_idle(4);

    $display("MBIST FIGURE mbist_cycles %0d", done_cycle - start_cycle);
    $display("MBIST FIGURE mbist_cycles_to_read %0d", cycle - start_cycle);
    $display("MBIST FIGURE polls %0d", polls);
    $display("MBIST FIGURE macros %0d", MACROS);
    $display("MBIST FIGURE expected_cycles %0d", EXPECTED_CYCLES);
    $display("MBIST FIGURE clk_period_ns %0.4f", CLK_PERIOD);
    $display("MBIST FIGURE clock_to_output_ns %0.3f", clock_to_output);
    $display("MBIST FIGURE checks_from_ns %0.3f", checks_from);
    if (errors == 0) begin
      $display("MBIST PASS all %0d macros, %0d clk cycles from start to done", MACROS, done_cycle - start_cycle);
    end else begin
      $display("MBIST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
