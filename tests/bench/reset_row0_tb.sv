// Core reset in mid-traffic after a cell has taken row 0 of the tracker
// The fine time precision keeps the clk periods of both grades (740.7 and 666.7 ps) exact.
`timescale 1ns / 10fs

module reset_row0_tb;

  `include "sftd_bench.svh"

  // report word fields
  localparam logic [63:0] ROW_BITS = 64'hFF << 56;
  localparam logic [63:0] VOTES_BITS = 64'h1F << 15;

  // checks
  int failures = 0;

  function automatic void fail(string message);
    $display("FAIL %s at %0.1f ns", message, $realtime / 1ns);
    failures++;
  endfunction

  task automatic finish();
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d checks", failures);
      $fatal(1);
    end
  endtask

  // case files, with the frame_ref pulses one cycle each
  logic [31:0] ref_mem [MAX_PULSES];

  task automatic load_case(string dir);
    load_stimulus(dir);
    require_file({dir, "/refs.hex"});
    for (int i = 0; i < MAX_PULSES; i++) ref_mem[i] = '1;
    $readmemh({dir, "/refs.hex"}, ref_mem);
    for (int i = 0; i < MAX_PULSES && ref_mem[i] !== '1; i++) begin
      add_pulse(int'(ref_mem[i][31:16]), int'(ref_mem[i][15:0]), 1);
    end
    load_expect({dir, "/expect.hex"});
    if (pulse_count == 0 || expect_count == 0) begin
      fail($sformatf("case %s could not be read", dir));
      finish();
    end
  endtask

  // watchdog
  initial begin
    real limit_ns;
    wait (case_cycles > 0);
    limit_ns = 3.0 * real'(case_cycles) * clk_period_ns + 1.0e6;
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: the run passed %0.0f ns", limit_ns));
    finish();
  end

  // reports, each taken in its one cycle with rpt_valid and sampled at the falling edge
  logic [63:0] reports [$];
  int          report_count = 0;

  always @(negedge clk) begin
    if (rpt_valid) begin
      reports.push_back(rpt_data);
      report_count++;
    end
  end

  // first report against the case's first expected report
  function automatic void check_report(string pass, logic [63:0] word);
    logic [63:0] mask = expect_mem[0][127:64];
    logic [63:0] wanted = expect_mem[0][63:0];
    if ((word & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: first report %h (row %0d, votes %0d, period %0d), expected %h (row %0d, votes %0d, period %0d)",
                     pass, word, word[63:56], word[19:15], word[14:11], wanted, wanted[63:56], wanted[19:15],
                     wanted[14:11]));
    end else begin
      $display("%s: first report %h, row %0d with %0d votes in period %0d", pass, word, word[63:56], word[19:15],
               word[14:11]);
    end
  endfunction

  // row 0 of every tracker macro, read through TABLE_DATA
  task automatic check_row0_cleared();
    logic [63:0] word;
    bit          valid;
    int          earlier = failures;
    for (int macro = 0; macro <= CELL_TABLE; macro++) begin
      read_table(macro, 0, word);
      valid = macro == CELL_TABLE ? word[63] : (word[31] | word[63]);
      if (valid) fail($sformatf("row 0 of macro %0d holds %h after the core reset", macro, word));
    end
    if (failures == earlier) $display("row 0 of the cell table and of every history bank is clear after the core reset");
  endtask

  initial begin
    string case_dir = "tests/cases/reset_row0";
    logic [63:0] mask;
    logic [63:0] wanted;
    longint      drain;

    void'($value$plusargs("case=%s", case_dir));
    load_case(case_dir);

    // the case must make row 0 hold more than one vote before the reset
    mask = expect_mem[0][127:64];
    wanted = expect_mem[0][63:0];
    if ((mask & (ROW_BITS | VOTES_BITS)) !== (ROW_BITS | VOTES_BITS) || wanted[63:56] != 0 || wanted[19:15] < 2) begin
      fail($sformatf("case %s: its first report %h (mask %h) is not a known report of row 0 with 2 or more votes",
                     case_dir, wanted, mask));
      finish();
    end

    // power-up
    #100ns;
    trst_n = 1'b1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (3) ptick();
    wait_tracker_ready();
    run_setup(1'b1);
    wait_tracker_ready();

    // first pass, up to the first report
    fork
      play_case();
    join_none
    wait (playing);
    wait (report_count > 0 || !playing);
    if (report_count == 0) begin
      stop_playing();
      fail("first pass: the case gave no report");
      finish();
    end
    check_report("first pass", reports[0]);

    // Core reset 96 cycles after the third strobe from here, in the middle of that instant's sweep, with
    // samples still coming while it is asserted. Every report from then on counts as the replay's.
    repeat (3) begin
      wait (smp_in_valid);
      wait (!smp_in_valid);
    end
    repeat (96) tick();
    #0.103ns;
    rst_n = 1'b0;
    reports.delete();
    report_count = 0;
    #100ns;
    stop_playing();
    rst_n = 1'b1;
    ptick();
    ptick();
    wait_tracker_ready();
    check_row0_cleared();

    // replay from instant 0
    run_setup(1'b0);
    wait_tracker_ready();
    fork
      play_case();
    join_none
    wait (playing);
    wait (report_count > 0 || !playing);
    if (report_count == 0) begin
      drain = case_cycles / 4;
      for (longint n = 0; n < drain && report_count == 0; n++) tick();
    end
    stop_playing();
    if (report_count == 0) fail("replay: no report");
    else check_report("replay", reports[0]);
    finish();
  end

endmodule
