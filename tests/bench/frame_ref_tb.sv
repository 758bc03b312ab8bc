// Wide and close frame_ref pulses against the period count and the reference stamp
// The fine time precision keeps the clk periods of both grades (740.7 and 666.7 ps) exact.
`timescale 1ns / 10fs

module frame_ref_tb;

  `include "sftd_bench.svh"

  // checks
  string pattern = "single";
  int    failures = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s at %0.1f ns", pattern, message, $realtime / 1ns);
    failures++;
  endfunction

  // Timed netlist runs check every register from the end of the resets, and read the delay from a rising pclk
  // edge to the next change of apb_ready as the proof that the layout's delays acted. The pclk period is far
  // longer than that delay, which a clk output could exceed.
  realtime checks_from = -1.0;
  realtime clock_to_output = -1.0;
  realtime last_rise = 0.0;

  always @(posedge pclk) last_rise = $realtime;

  always @(apb_ready) begin
    if (checks_from >= 0.0 && !$isunknown(apb_ready)
        && (clock_to_output < 0.0 || $realtime - last_rise < clock_to_output)) begin
      clock_to_output = $realtime - last_rise;
    end
  end

  task automatic finish();
    $display("BENCH FIGURE checks_from_ns %0.3f", checks_from);
    $display("BENCH FIGURE clock_to_output_ns %0.3f", clock_to_output);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", pattern, failures);
      $fatal(1, "frame_ref_tb failed");
    end
  endtask

  // report word fields
  localparam logic [63:0] ROW_BITS = 64'hFF << 56;
  localparam logic [63:0] OFFSET_BITS = 64'hFFFFF << 20;
  localparam logic [63:0] PERIOD_BITS = 64'hF << 11;
  localparam logic [63:0] QUALITY_BITS = 64'h1FF;

  // pattern files
  logic [39:0] pulse_mem [MAX_PULSES];

  task automatic load_pattern(string dir);
    require_file({dir, "/pulses.hex"});
    for (int i = 0; i < MAX_PULSES; i++) pulse_mem[i] = '1;
    $readmemh({dir, "/pulses.hex"}, pulse_mem);
    for (int i = 0; i < MAX_PULSES && pulse_mem[i] !== '1; i++) begin
      add_pulse(int'(pulse_mem[i][39:24]), int'(pulse_mem[i][23:8]), int'(pulse_mem[i][7:0]));
    end
    load_expect({dir, "/expect.hex"});
    if (pulse_count == 0 || expect_count == 0 || failures > 0) begin
      fail($sformatf("pattern %s could not be read", dir));
      finish();
    end
  endtask

  // watchdog
  initial begin
    real limit_ns;
    wait (case_cycles > 0);
    limit_ns = 1.5 * real'(case_cycles) * clk_period_ns + 2.0e5;
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: the run passed %0.0f ns", limit_ns));
    finish();
  end

  // Reports are sampled just before the registers' next clk edge, where they have settled with the layout's
  // delays as well. Nothing is judged before the core reset has acted.
  logic [63:0] reports [$];
  bit          watching = 1'b0;
  bit          unknown_seen = 1'b0;

  always @(posedge clk) begin
    #(after_arrival(clk_period_ns - 0.05) * 1ns);
    if (watching && $isunknown(rpt_valid) && !unknown_seen) begin
      fail("rpt_valid is unknown after the core reset");
      unknown_seen = 1'b1;
    end
    if (watching && rpt_valid === 1'b1) reports.push_back(rpt_data);
  end

  // each report against its expected word, with the period and the offset judged on their own
  task automatic check_reports();
    logic [63:0] mask;
    logic [63:0] wanted;
    logic [63:0] word;
    logic [63:0] others;
    if (reports.size() != expect_count) begin
      fail($sformatf("%0d reports, expected %0d", reports.size(), expect_count));
    end
    for (int i = 0; i < expect_count && i < reports.size(); i++) begin
      mask = expect_mem[i][127:64];
      wanted = expect_mem[i][63:0];
      word = reports[i];
      others = mask & ~(PERIOD_BITS | OFFSET_BITS);
      $display("%s: report %h, row %0d, period %0d, offset %0d, %0d votes", pattern, word, word[63:56],
               word[14:11], word[39:20], word[19:15]);
      if (word[14:11] !== wanted[14:11]) begin
        fail($sformatf("report period %0d, expected %0d", word[14:11], wanted[14:11]));
      end
      if (word[39:20] !== wanted[39:20]) begin
        fail($sformatf("report offset %0d, expected %0d from the stamp of the last high cycle", word[39:20],
                       wanted[39:20]));
      end
      if ((word & others) !== (wanted & others)) begin
        fail($sformatf("report %h, expected %h under mask %h", word, wanted, others));
      end
    end
  endtask

  // The measurement must sit in the slot of the expected period and nowhere else in its row.
  task automatic check_history(logic [63:0] wanted);
    logic [63:0] pair;
    logic [31:0] slot_word;
    int          row = int'(wanted[63:56]);
    int          period = int'(wanted[14:11]);
    int          earlier = failures;
    apb_write_ok(CTRL, 32'h0);
    for (int bank = 0; bank < 8; bank++) begin
      read_table(bank, row, pair);
      for (int half = 0; half < 2; half++) begin
        int slot = 2 * bank + half;
        slot_word = half ? pair[63:32] : pair[31:0];
        if (slot == period && slot_word[31] !== 1'b1) begin
          fail($sformatf("history slot %0d of row %0d is empty, expected the measurement there", slot, row));
        end else if (slot == period && (slot_word[30:11] !== wanted[39:20] || slot_word[8:0] !== wanted[8:0])) begin
          fail($sformatf("history slot %0d of row %0d holds %h, expected offset %0d and quality %0d", slot, row,
                         slot_word, wanted[39:20], wanted[8:0]));
        end else if (slot != period && slot_word[31] !== 1'b0) begin
          fail($sformatf("measurement found in history slot %0d of row %0d, expected slot %0d", slot, row,
                         period));
        end
      end
    end
    if (failures == earlier) begin
      string periods = "periods";
      if (period == 1) periods = "period";
      $display("%s: row %0d holds the measurement in history slot %0d alone, so the pattern started %0d %s", pattern,
               row, period, period, periods);
    end
  endtask

  initial begin
    string       case_dir = "tests/cases/frame_ref";
    logic [63:0] mask;
    logic [63:0] wanted;
    longint      drain;

    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("pattern=%s", pattern));
    load_stimulus(case_dir);
    load_pattern({case_dir, "/", pattern});

    // the expected report must fix the fields that the checks read
    mask = expect_mem[0][127:64];
    wanted = expect_mem[0][63:0];
    if ((mask & (ROW_BITS | OFFSET_BITS | PERIOD_BITS | QUALITY_BITS)) !== (ROW_BITS | OFFSET_BITS | PERIOD_BITS
                                                                            | QUALITY_BITS)) begin
      fail($sformatf("expected report %h leaves row, offset, period or quality open (mask %h)", wanted, mask));
      finish();
    end

    // power-up
    #100ns;
    trst_n = 1'b1;
    presetn = 1'b1;
    rst_n = 1'b1;
    checks_from = $realtime;
    repeat (3) ptick();
    wait_tracker_ready();
    watching = 1'b1;
    run_setup(1'b1);
    wait_tracker_ready();

    // pattern and stimulus up to the expected reports
    fork
      play_case();
    join_none
    wait (playing);
    wait (reports.size() >= expect_count || !playing);
    if (reports.size() < expect_count) begin
      drain = case_cycles / 4;
      for (longint n = 0; n < drain && reports.size() < expect_count; n++) tick();
    end
    stop_playing();

    check_reports();
    check_history(wanted);
    finish();
  end

endmodule
