// Scan shift through every chain of the netlist at the 10 ns tester period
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

  // clk and pclk from one tester waveform
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;
  always #20 tck = ~tck;

  `include "jtag_tasks.svh"
  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * LONGEST;
  localparam logic [3:0] IR_SCAN = 4'h8;

  bit pattern [CHAINS][SHIFTS];
  int errors = 0;
  int reported = 0;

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

  initial begin
    logic unused;
    int cell_errors;
    int out_errors;
    int compared;

    for (int c = 0; c < CHAINS; c++) begin
      for (int e = 0; e < SHIFTS; e++) begin
        pattern[c][e] = 1'($urandom);
      end
    end

    // TAP reset, then the SCAN instruction, left current in Run-Test/Idle
    #25;
    trst_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_instruction(IR_SCAN);
    if (jtag_errors != 0) begin
      report("the TAP did not capture 0b0001 or drive jtag_tdo_en while SCAN was loaded");
    end

    // Load, then unload while the rest of the pattern goes in. Inputs change 1 ns after the falling
    // edge, scan_out is read 1 ns before the rising edge, and the load is checked in the low phase
    // after its last edge.
    out_errors = 0;
    compared = 0;
    cell_errors = -1;
    @(negedge clk);
    scan_en = 1'b1;
    for (int e = 0; e < SHIFTS; e++) begin
      #1;
      if (e == LONGEST) begin
        cell_errors = 0;
        check_loaded_cells(cell_errors);
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][e];
      end
      #3;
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
    scan_en = 1'b0;

    $display("SCAN FIGURE chains %0d", CHAINS);
    $display("SCAN FIGURE longest_chain %0d", LONGEST);
    $display("SCAN FIGURE shift_edges %0d", SHIFTS);
    $display("SCAN FIGURE bits_compared_at_scan_out %0d", compared);
    $display("SCAN FIGURE scan_out_mismatches %0d", out_errors);
    $display("SCAN FIGURE cells_wrong_after_load %0d", cell_errors);
    if (errors == 0 && compared > 0 && cell_errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift edges", CHAINS, SHIFTS);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
