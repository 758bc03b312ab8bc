// Reports of one cell on each stream against the planted cells, at the lane count of the build
`timescale 1ns / 10fs

module lanes_tb #(
  parameter int LANES = 32
);

  `include "sftd_bench.svh"

  defparam dut.LANES = LANES;

  // checks, with the first few lines of each kind shown
  localparam int SHOWN = 5;
  localparam int DRAIN_CYCLES = 100000;

  int failures = 0;
  int failures_of [string];

  function automatic void fail_check(string kind, string message);
    if (!failures_of.exists(kind)) failures_of[kind] = 0;
    if (failures_of[kind] < SHOWN) $display("FAIL %s: %s at %0.1f ns", kind, message, $realtime / 1ns);
    failures_of[kind]++;
    failures++;
  endfunction

  function automatic void fail(string message);
    fail_check("bench", message);
  endfunction

  // planted cells, one entry per cell and per SSB of an NR cell, with counts at 8, 16, 24 and 32 lanes
  localparam int MAX_CELLS = 16;

  logic [79:0] truth_mem [MAX_CELLS];
  int          cell_count = 0;
  int          column = -1;
  int          reports_of [MAX_CELLS];
  int          error_of [MAX_CELLS];

  function automatic int truth_stream(int c);
    return int'(truth_mem[c][79:76]);
  endfunction

  function automatic int truth_rat(int c);
    return int'(truth_mem[c][75:72]);
  endfunction

  function automatic int truth_pci(int c);
    return int'(truth_mem[c][71:60]);
  endfunction

  function automatic int truth_ssb(int c);
    return int'(truth_mem[c][59:56]);
  endfunction

  function automatic int truth_hf(int c);
    return int'(truth_mem[c][55:52]);
  endfunction

  function automatic int truth_offset(int c);
    return int'(truth_mem[c][51:32]);
  endfunction

  function automatic int truth_expected(int c);
    return int'(truth_mem[c][8*column +: 8]);
  endfunction

  function automatic string describe(int stream, int rat, int pci, int ssb);
    string name = rat ? "NR" : "LTE";
    if (rat) return $sformatf("stream %0d %s PCI %0d SSB %0d", stream, name, pci, ssb);
    return $sformatf("stream %0d %s PCI %0d", stream, name, pci);
  endfunction

  task automatic load_truth(string path);
    require_file(path);
    for (int i = 0; i < MAX_CELLS; i++) truth_mem[i] = '1;
    $readmemh(path, truth_mem);
    while (cell_count < MAX_CELLS && truth_mem[cell_count] !== '1) cell_count++;
    if (LANES % 8 == 0 && LANES >= 8 && LANES <= 32) column = 4 - LANES / 8;
    if (cell_count == 0 || column < 0) begin
      fail($sformatf("%s holds no cells or nothing for %0d lanes", path, LANES));
      finish();
    end
    for (int c = 0; c < cell_count; c++) begin
      reports_of[c] = 0;
      error_of[c] = 0;
    end
  endtask

  // frame_ref pulses, one cycle each
  logic [31:0] ref_mem [MAX_PULSES];

  task automatic load_refs(string path);
    require_file(path);
    for (int i = 0; i < MAX_PULSES; i++) ref_mem[i] = '1;
    $readmemh(path, ref_mem);
    for (int i = 0; i < MAX_PULSES && ref_mem[i] !== '1; i++) begin
      add_pulse(int'(ref_mem[i][31:16]), int'(ref_mem[i][15:0]), 1);
    end
    if (pulse_count == 0) begin
      fail($sformatf("%s holds no frame_ref pulse", path));
      finish();
    end
  endtask

  // each report against the cell of its stream
  int frame_len = 0;
  int largest_error = 0;
  int report_count = 0;

  task automatic check_report(logic [63:0] word);
    int stream = int'(word[55:54]);
    int rat = int'(word[53]);
    int pci = int'(word[52:43]);
    int ssb = int'(word[42:40]);
    int offset = int'(word[39:20]);
    int modulus = 16 * frame_len;
    int match = -1;
    bit same_cell = 1'b0;
    int error;
    int size;

    report_count++;
    for (int c = 0; c < cell_count; c++) begin
      if (truth_stream(c) == stream && truth_rat(c) == rat && truth_pci(c) == pci) begin
        same_cell = 1'b1;
        if (truth_ssb(c) == ssb) match = c;
      end
    end
    if (!same_cell) begin
      fail_check("cell", $sformatf("report %h: %s is not a cell of the case", word,
                                   describe(stream, rat, pci, ssb)));
      return;
    end
    if (match < 0) begin
      fail_check("ssb", $sformatf("report %h: %s, an SSB index that the cell does not send", word,
                                  describe(stream, rat, pci, ssb)));
      return;
    end

    reports_of[match]++;
    error = (offset - truth_offset(match)) % modulus;
    if (error < 0) error += modulus;
    if (error > modulus / 2) error -= modulus;
    size = error < 0 ? -error : error;
    if (size > largest_error) largest_error = size;
    if (size > error_of[match]) error_of[match] = size;
    if (size <= 4) return;

    if (size >= modulus / 2 - 4) begin
      fail_check("half frame", $sformatf({"report %h: %s at offset %0d, half a frame from its frame start %0d, ",
                                          "so half frame %0d, expected %0d"}, word, describe(stream, rat, pci, ssb),
                                         offset, truth_offset(match), 1 - truth_hf(match), truth_hf(match)));
    end else begin
      fail_check("offset", $sformatf("report %h: %s at offset %0d, %0d/16 sample from its frame start %0d", word,
                                     describe(stream, rat, pci, ssb), offset, error, truth_offset(match)));
    end
  endtask

  // Reports are sampled just before the registers' next clk edge. rpt_ready stays 1, so every cycle with
  // rpt_valid carries a new report.
  bit watching = 1'b0;
  bit unknown_seen = 1'b0;

  always @(posedge clk) begin
    #(after_arrival(clk_period_ns - 0.05) * 1ns);
    if (watching && $isunknown(rpt_valid) && !unknown_seen) begin
      fail_check("port", "rpt_valid is unknown after the core reset");
      unknown_seen = 1'b1;
    end
    if (watching && rpt_valid === 1'b1) begin
      if ($isunknown(rpt_data)) fail_check("port", $sformatf("report %h has unknown bits", rpt_data));
      else check_report(rpt_data);
    end
  end

  // every cell with a PSS inside a visit of its stream must be reported
  task automatic check_cells();
    for (int c = 0; c < cell_count; c++) begin
      string name = describe(truth_stream(c), truth_rat(c), truth_pci(c), truth_ssb(c));
      $display("%s: PSS inside a visit %0d, reports %0d, largest error %0d/16 sample", name, truth_expected(c),
               reports_of[c], error_of[c]);
      if (truth_expected(c) > 0 && reports_of[c] == 0) begin
        fail_check("missing", $sformatf("%s never reported, though %0d of its PSS fall inside a visit of its stream",
                                      name, truth_expected(c)));
      end
    end
  endtask

  task automatic show_counters();
    logic [31:0] peaks;
    logic [31:0] identified;
    logic [31:0] dropped;
    apb_read_ok(12'h060, peaks);
    apb_read_ok(12'h064, identified);
    apb_read_ok(12'h040, dropped);
    $display("counters: %0d peaks, %0d identified, %0d candidates dropped", peaks, identified, dropped);
  endtask

  task automatic finish();
    string kind;
    if (failures_of.first(kind)) begin
      do begin
        if (failures_of[kind] > SHOWN) $display("FAIL %s: %0d more", kind, failures_of[kind] - SHOWN);
      end while (failures_of.next(kind));
    end
    $display("lanes_tb, %0d lanes: %0d reports, largest offset error %0d/16 sample (limit 4)", LANES, report_count,
             largest_error);
    if (failures == 0) begin
      $display("PASS lanes_tb at %0d lanes", LANES);
      $finish;
    end else begin
      $display("FAIL lanes_tb at %0d lanes: %0d checks failed", LANES, failures);
      $fatal(1, "lanes_tb failed");
    end
  endtask

  // watchdog
  initial begin
    real limit_ns;
    wait (case_cycles > 0);
    limit_ns = (1.5 * real'(case_cycles) + real'(DRAIN_CYCLES)) * clk_period_ns + 2.0e5;
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: the run passed %0.0f ns", limit_ns));
    finish();
  end

  initial begin
    string case_dir = "tests/cases/lanes";
    int    frame_writes = 0;

    void'($value$plusargs("case=%s", case_dir));
    load_stimulus(case_dir);
    load_refs({case_dir, "/refs.hex"});
    load_truth({case_dir, "/truth.hex"});
    for (int i = 0; i < setup_count; i++) begin
      if (setup_mem[i][43:32] == 12'h00C) begin
        frame_len = int'(setup_mem[i][15:0]);
        frame_writes++;
      end
    end
    if (frame_writes != 1) begin
      fail("the setup must write FRAME_LEN once");
      finish();
    end
    $display("lanes_tb: %0d lanes, %0d cells, %0d instants, %0d cycles", LANES, cell_count, instant_count,
             case_cycles);

    // power-up
    #100ns;
    trst_n = 1'b1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (3) ptick();
    wait_tracker_ready();
    watching = 1'b1;
    run_setup(1'b1);
    wait_tracker_ready();

    // stimulus, then time for the jobs under way
    play_case();
    repeat (DRAIN_CYCLES) tick();

    check_cells();
    show_counters();
    finish();
  end

endmodule
