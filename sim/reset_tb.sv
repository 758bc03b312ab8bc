// Reset of the netlist from an unknown state, with no control output unknown afterwards
`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_HALF = 0.3704;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5F7D0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h05F7D001;
  localparam int FWD_LATENCY = 5;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        smp_in_valid = 1'b0;
  logic [95:0] smp_in_data = '0;
  logic        frame_ref = 1'b0;
  logic        rpt_ready = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         fwd_valid;
  wire  [63:0] fwd_data;
  wire         rpt_valid;
  wire  [63:0] rpt_data;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  wire  [15:0] scan_out;

  sftd dut (
    .clk          (clk),
    .pclk         (pclk),
    .tck          (tck),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .trst_n       (trst_n),
    .smp_in_valid (smp_in_valid),
    .smp_in_data  (smp_in_data),
    .frame_ref    (frame_ref),
    .fwd_valid    (fwd_valid),
    .fwd_data     (fwd_data),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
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

  always #(CLK_HALF) clk = ~clk;
  always #5 pclk = ~pclk;
  always #20 tck = ~tck;

  `include "jtag_tasks.svh"

  int errors = 0;
  int reported = 0;

  function automatic void report(input string text);
    errors++;
    if (reported < 20) begin
      $display("RESET FAIL %s", text);
      reported++;
    end
  endfunction

  // Control outputs and the data that they qualify, read just before each rising edge of their clock
  // from the moment that each reset has had the edges of its minimum length.
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  bit tap_checked = 1'b0;
  bit core_in_reset = 1'b1;
  bit apb_in_reset = 1'b1;
  int core_samples = 0;
  int apb_samples = 0;
  int tap_samples = 0;
  int cycle = 0;
  int fwd_seen [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({fwd_valid, rpt_valid})) begin
        report($sformatf("at %0t fwd_valid %b rpt_valid %b", $realtime, fwd_valid, rpt_valid));
      end
      if (fwd_valid === 1'b1 && $isunknown(fwd_data)) begin
        report($sformatf("at %0t fwd_data %h with fwd_valid", $realtime, fwd_data));
      end
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
        report($sformatf("at %0t rpt_data %h with rpt_valid", $realtime, rpt_data));
      end
      if (core_in_reset && (fwd_valid !== 1'b0 || rpt_valid !== 1'b0)) begin
        report($sformatf("at %0t fwd_valid %b rpt_valid %b in core reset", $realtime, fwd_valid, rpt_valid));
      end
      if (fwd_valid === 1'b1) begin
        fwd_seen.push_back(cycle);
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        report($sformatf("at %0t apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr));
      end
      if (apb_in_reset && (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0)) begin
        report($sformatf("at %0t apb_ready %b apb_slverr %b apb_rdata %h in APB reset", $realtime, apb_ready,
                         apb_slverr, apb_rdata));
      end
    end
  end

  always @(posedge tck) begin
    if (tap_checked) begin
      tap_samples++;
      if ($isunknown(jtag_tdo_en)) begin
        report($sformatf("at %0t jtag_tdo_en %b", $realtime, jtag_tdo_en));
      end
      if (jtag_tdo_en === 1'b1 && $isunknown(jtag_tdo)) begin
        report($sformatf("at %0t jtag_tdo %b with jtag_tdo_en", $realtime, jtag_tdo));
      end
      if (!trst_n && jtag_tdo_en !== 1'b0) begin
        report($sformatf("at %0t jtag_tdo_en %b with trst_n low", $realtime, jtag_tdo_en));
      end
    end
  end

  // APB master: setup phase, then access phase until apb_ready
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 1000);
    read_data = apb_rdata;
    error = apb_slverr;
    if (waited >= 1000) begin
      report($sformatf("APB access to 0x%03h never ended", address));
    end
    if (!write && $isunknown(read_data)) begin
      report($sformatf("APB read of 0x%03h returned %h", address, read_data));
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] read_data;
    logic error;
    apb_access(write, address, data, read_data, error);
    if (error !== 1'b0) begin
      report($sformatf("APB access to 0x%03h ended with apb_slverr %b", address, error));
    end
    if (!write && (read_data & mask) !== (expected & mask)) begin
      report($sformatf("APB read of 0x%03h gave %h, expected %h under mask %h", address, read_data, expected, mask));
    end
  endtask

  initial begin
    logic [31:0] captured;
    int strobe_cycles [$];
    int timeout;

    // All three resets from time 0 with the clocks running. trst_n needs 10 ns, rst_n and presetn
    // 64 clk and 6 pclk periods, which is 60 ns at these clocks.
    #12;
    trst_n = 1'b1;
    tap_checked = 1'b1;
    #48;
    core_checked = 1'b1;
    apb_checked = 1'b1;
    #2.2;
    rst_n = 1'b1;
    presetn = 1'b1;

    // each reset ends at the second rising edge of its clock after the pin rises
    repeat (2) @(posedge clk);
    #0.1;
    core_in_reset = 1'b0;
    repeat (2) @(posedge pclk);
    #1;
    apb_in_reset = 1'b0;

    // ID, then the end of the tracker's clear in STATUS.ready, then a configuration register
    apb_expect(1'b0, ADDR_ID, '0, '1, ID_VALUE);
    timeout = 0;
    do begin
      logic error;
      apb_access(1'b0, ADDR_STATUS, '0, captured, error);
      timeout++;
    end while (captured[0] !== 1'b1 && timeout < 100);
    if (captured[0] !== 1'b1) begin
      report("STATUS.ready did not rise after the core reset");
    end
    apb_expect(1'b1, ADDR_THRESHOLD, 32'h0001_2345, '0, '0);
    apb_expect(1'b0, ADDR_THRESHOLD, '0, 32'h000F_FFFF, 32'h0001_2345);

    // a few strobes, forwarded after a fixed latency
    for (int i = 0; i < 4; i++) begin
      repeat (200) @(posedge clk);
      #0.1;
      smp_in_valid = 1'b1;
      smp_in_data = {$urandom, $urandom, $urandom};
      strobe_cycles.push_back(cycle);
      @(posedge clk);
      #0.1;
      smp_in_valid = 1'b0;
    end
    repeat (20) @(posedge clk);
    if (fwd_seen.size() != strobe_cycles.size()) begin
      report($sformatf("%0d strobes gave %0d fwd_valid pulses", strobe_cycles.size(), fwd_seen.size()));
    end else begin
      for (int i = 0; i < fwd_seen.size(); i++) begin
        if (fwd_seen[i] - strobe_cycles[i] != FWD_LATENCY) begin
          report($sformatf("strobe %0d forwarded after %0d cycles", i, fwd_seen[i] - strobe_cycles[i]));
        end
      end
    end

    // IDCODE, selected by the TAP reset
    tap_cycle(1'b0, 1'b0, captured[0]);
    tap_data(32, '0, captured);
    if (captured !== IDCODE_VALUE) begin
      report($sformatf("IDCODE read %h", captured));
    end
    if (jtag_errors != 0) begin
      report("jtag_tdo_en was not 1 while the data register shifted");
    end
    tap_idle(4);

    $display("RESET FIGURE clk_samples %0d", core_samples);
    $display("RESET FIGURE pclk_samples %0d", apb_samples);
    $display("RESET FIGURE tck_samples %0d", tap_samples);
    $display("RESET FIGURE forwarded %0d", fwd_seen.size());
    if (errors == 0 && core_samples > 0 && apb_samples > 0 && tap_samples > 0) begin
      $display("RESET PASS no control output unknown after reset");
    end else begin
      $display("RESET FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
