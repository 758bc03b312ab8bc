// Scan shift through every chain of the netlist, set up and clocked as the scan description gives it
`timescale 1ns / 1ps

module scan_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  wire         fwd_valid;
  wire  [63:0] fwd_data;
  wire         rpt_valid;
  wire  [63:0] rpt_data;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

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
    .rpt_ready    (1'b0),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "scan_chains.svh"

  // clk and pclk from one tester waveform
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) pclk = ~pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  localparam int SHIFTS = 2 * LONGEST;

  bit pattern [CHAINS][SHIFTS];
  int errors = 0;
  int reported = 0;

  // the shortest time from a rising clk edge to a change at scan_out while shifting
  realtime last_rise = 0.0;
  realtime clock_to_output = -1.0;
  realtime checks_from = 0.0;

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  always @(scan_out) begin
    if (scan_en === SCAN_EN_SHIFT && last_rise > 0.0
        && (clock_to_output < 0.0 || $realtime - last_rise < clock_to_output)) begin
      clock_to_output = $realtime - last_rise;
    end
  end

  function automatic void report(input string text);
    errors++;
    if (reported < 20) begin
      $display("SCAN FAIL %s", text);
      reported++;
    end
  endfunction

  // The bit that entered at edge e is held by the flop at position p after edge e + p - 1, in the
  // polarity that the description gives; a lockup latch carries the bit of the flop before it.
  task automatic check_cell(input int chain, input int position, input bit inverted, input logic value,
                            input string name, inout int count);
    logic expected;
    expected = pattern[chain][LONGEST - position] ^ inverted;
    if (value !== expected) begin
      count++;
      report($sformatf("chain %0d position %0d %s holds %b, expected %b", chain, position, name, value, expected));
    end
  endtask

  // one tck cycle of the load, with TDO and its enable as the tester reads them
  task automatic load_step(input bit tms_value, input bit tdi_value, output logic tdo_value, output logic enabled);
    @(negedge tck);
    tdo_value = jtag_tdo;
    enabled = jtag_tdo_en;
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    @(posedge tck);
  endtask

  initial begin
    logic tdo_value;
    logic enabled;
    logic [IR_LENGTH-1:0] captured;
    int shifted;
    int cell_errors;
    int out_errors;
    int compared;

    for (int c = 0; c < CHAINS; c++) begin
      for (int e = 0; e < SHIFTS; e++) begin
        pattern[c][e] = 1'($urandom);
      end
    end

    // TAP reset, then the instruction load of the description, which leaves scan_mode set in
    // Run-Test/Idle. The bits that TDO shows while enabled are the captured instruction. The resets
    // end in the low half of the clock, as a tester releases them, not on a rising edge.
    #(2 * SHIFT_PERIOD + SHIFT_PERIOD / 4);
    trst_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    checks_from = $realtime;
    captured = '0;
    shifted = 0;
    for (int k = 0; k < LOAD_TMS.len(); k++) begin
      load_step(LOAD_TMS[k] == "1", LOAD_TDI[k] == "1", tdo_value, enabled);
      if (enabled === 1'b1) begin
        if (shifted < IR_LENGTH) begin
          captured[shifted] = tdo_value;
        end
        shifted++;
      end
    end
    if (shifted != IR_LENGTH || captured !== IR_CAPTURE) begin
      report($sformatf("the load shifted %0d instruction bits and captured %b, expected %0d bits of %b",
                       shifted, captured, IR_LENGTH, IR_CAPTURE));
    end
    @(negedge tck);
    if (`SCAN_MODE_PROBE !== SCAN_MODE_VALUE) begin
      report($sformatf("scan_mode is %b after the load, expected %b", `SCAN_MODE_PROBE, SCAN_MODE_VALUE));
    end

    // Load, then unload while the rest of the pattern goes in. Inputs change 1 ns after the falling
    // edge, scan_out is read 1 ns before the rising edge, and the load is checked in the low phase
    // after its last edge.
    out_errors = 0;
    compared = 0;
    cell_errors = -1;
    @(negedge clk);
    scan_en = SCAN_EN_SHIFT;
    for (int e = 0; e < SHIFTS; e++) begin
      #1;
      if (e == LONGEST) begin
        cell_errors = 0;
        check_loaded_cells(cell_errors);
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][e];
      end
      #(SHIFT_PERIOD / 2 - 2);
      for (int c = 0; c < CHAINS; c++) begin
        if (e >= CHAIN_LENGTH[c]) begin
          compared++;
          if (scan_out[c] !== (pattern[c][e - CHAIN_LENGTH[c]] ^ OUT_INVERTED[c])) begin
            out_errors++;
            report($sformatf("chain %0d: scan_out %b before shift edge %0d, expected bit %0d of the pattern (%b)",
                             c, scan_out[c], e, e - CHAIN_LENGTH[c],
                             pattern[c][e - CHAIN_LENGTH[c]] ^ OUT_INVERTED[c]));
          end
        end
      end
      @(posedge clk);
      @(negedge clk);
    end
    scan_en = !SCAN_EN_SHIFT;

    $display("SCAN FIGURE chains %0d", CHAINS);
    $display("SCAN FIGURE longest_chain %0d", LONGEST);
    $display("SCAN FIGURE shift_edges %0d", SHIFTS);
    $display("SCAN FIGURE bits_compared_at_scan_out %0d", compared);
    $display("SCAN FIGURE scan_out_mismatches %0d", out_errors);
    $display("SCAN FIGURE cells_wrong_after_load %0d", cell_errors);
    $display("SCAN FIGURE shift_period_ns %0.3f", SHIFT_PERIOD);
    $display("SCAN FIGURE clock_to_output_ns %0.3f", clock_to_output);
    $display("SCAN FIGURE checks_from_ns %0.3f", checks_from);
    if (errors == 0 && compared > 0 && cell_errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift edges", CHAINS, SHIFTS);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
