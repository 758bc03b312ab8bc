// Core reset in mid-traffic after a cell has taken row 0 of the tracker
module reset_row0_tb;

  // clocks
  real  clk_period_ns = 0.7407;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // The odd offset keeps pclk edges away from clk edges, so every crossing has one order.
  initial begin
    #3.105ns;
    forever #5ns pclk = ~pclk;
  end

  // pins
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        smp_in_valid = 1'b0;
  logic [95:0] smp_in_data = '0;
  logic        frame_ref = 1'b0;
  logic        fwd_valid;
  logic [63:0] fwd_data;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        jtag_tdo;
  logic        jtag_tdo_en;
  logic [15:0] scan_out;

  sftd dut (
    .clk          (clk),
    .pclk         (pclk),
    .tck          (1'b0),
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
    .rpt_ready    (1'b1),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .jtag_tms     (1'b1),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (jtag_tdo),
    .jtag_tdo_en  (jtag_tdo_en),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  // registers
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] COEF_DATA = 12'h080;
  localparam logic [11:0] COEF_LOAD = 12'h0A0;
  localparam logic [11:0] TABLE_SEL = 12'h100;
  localparam logic [11:0] TABLE_DATA_LO = 12'h104;
  localparam logic [11:0] TABLE_DATA_HI = 12'h108;
  localparam logic [11:0] TABLE_CMD = 12'h10C;
  localparam int          CELL_TABLE = 8;

  // report word fields
  localparam logic [63:0] ROW_BITS = 64'hFF << 56;
  localparam logic [63:0] VOTES_BITS = 64'h1F << 15;

  localparam int MAX_INSTANTS = 8192;
  localparam int MAX_SETUP = 1024;
  localparam int MAX_REFS = 64;
  localparam int MAX_EXPECT = 64;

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

  // case files
  logic [43:0]  setup_mem [MAX_SETUP];
  logic [95:0]  stim_mem [MAX_INSTANTS];
  logic [15:0]  gap_mem [MAX_INSTANTS];
  logic [31:0]  ref_mem [MAX_REFS];
  logic [127:0] expect_mem [MAX_EXPECT];
  int           setup_count = 0;
  int           instant_count = 0;
  int           ref_count = 0;
  longint       case_cycles = 0;

  task automatic load_case(string dir);
    int fd;
    string files [5] = '{"setup.hex", "stim.hex", "gaps.hex", "refs.hex", "expect.hex"};
    foreach (files[f]) begin
      fd = $fopen({dir, "/", files[f]}, "r");
      if (fd == 0) begin
        fail($sformatf("case file %s/%s is missing", dir, files[f]));
        finish();
      end
      $fclose(fd);
    end
    for (int i = 0; i < MAX_SETUP; i++) setup_mem[i] = '1;
    for (int i = 0; i < MAX_INSTANTS; i++) gap_mem[i] = '0;
    for (int i = 0; i < MAX_REFS; i++) ref_mem[i] = '1;
    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = '1;
    $readmemh({dir, "/setup.hex"}, setup_mem);
    $readmemh({dir, "/stim.hex"}, stim_mem);
    $readmemh({dir, "/gaps.hex"}, gap_mem);
    $readmemh({dir, "/refs.hex"}, ref_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);
    while (setup_count < MAX_SETUP && setup_mem[setup_count] !== '1) setup_count++;
    while (instant_count < MAX_INSTANTS && gap_mem[instant_count] !== '0) begin
      case_cycles += longint'(gap_mem[instant_count]);
      instant_count++;
    end
    while (ref_count < MAX_REFS && ref_mem[ref_count] !== '1) ref_count++;
    if (setup_count == 0 || instant_count == 0 || ref_count == 0 || expect_mem[0] === '1) begin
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

  // APB master
  task automatic ptick();
    @(posedge pclk);
    #1ns;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits = 0;
    apb_sel <= 1'b1;
    apb_write <= write;
    apb_addr <= addr;
    apb_wdata <= wdata;
    ptick();
    apb_enable <= 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_ready) break;
      waits++;
      if (waits == 20000) begin
        fail($sformatf("APB access to 0x%03h never ended", addr));
        finish();
      end
    end
    rdata = apb_rdata;
    error = apb_slverr;
    ptick();
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_write_ok(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of %h to 0x%03h ended with apb_slverr", data, addr));
  endtask

  task automatic apb_read_ok(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with apb_slverr", addr));
  endtask

  // Reads that end with apb_slverr are repeated, since the core answers so until its reset has ended.
  task automatic wait_tracker_ready();
    logic [31:0] status;
    bit          error;
    for (int n = 0; n < 200; n++) begin
      apb_access(1'b0, STATUS, '0, status, error);
      if (!error && status[0]) return;
    end
    fail("STATUS.ready never came");
    finish();
  endtask

  function automatic bit is_coefficient_write(logic [11:0] addr);
    return addr >= COEF_DATA && addr <= COEF_LOAD;
  endfunction

  // The coefficient memory keeps its words through a core reset, so a replay writes only the registers.
  task automatic run_setup(bit with_coefficients);
    for (int i = 0; i < setup_count; i++) begin
      if (with_coefficients || !is_coefficient_write(setup_mem[i][43:32])) begin
        apb_write_ok(setup_mem[i][43:32], setup_mem[i][31:0]);
      end
    end
  endtask

  // reports, each taken in its one cycle with rpt_valid and sampled at the falling edge
  logic [63:0] reports [$];
  int          report_count = 0;

  always @(negedge clk) begin
    if (rpt_valid) begin
      reports.push_back(rpt_data);
      report_count++;
    end
  end

  // samples and frame references, driven a little after a rising clk edge
  bit halt = 1'b0;
  bit playing = 1'b0;

  task automatic tick();
    @(posedge clk);
    #0.05ns;
  endtask

  task automatic play_case();
    int  next_ref = 0;
    bit  pulse;
    playing = 1'b1;
    tick();
    for (int i = 0; i < instant_count && !halt; i++) begin
      for (int c = 0; c < int'(gap_mem[i]) && !halt; c++) begin
        smp_in_valid <= (c == 0);
        if (c == 0) smp_in_data <= stim_mem[i];
        pulse = next_ref < ref_count && int'(ref_mem[next_ref][31:16]) == i && int'(ref_mem[next_ref][15:0]) == c;
        frame_ref <= pulse;
        if (pulse) next_ref++;
        tick();
      end
    end
    smp_in_valid <= 1'b0;
    frame_ref <= 1'b0;
    playing = 1'b0;
  endtask

  task automatic stop_playing();
    halt = 1'b1;
    wait (!playing);
    halt = 1'b0;
  endtask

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
    logic [31:0] low;
    logic [31:0] high;
    bit          valid;
    int          earlier = failures;
    for (int macro = 0; macro <= CELL_TABLE; macro++) begin
      apb_write_ok(TABLE_SEL, 32'(macro << 8));
      apb_write_ok(TABLE_CMD, 32'h0);
      apb_read_ok(TABLE_DATA_LO, low);
      apb_read_ok(TABLE_DATA_HI, high);
      valid = macro == CELL_TABLE ? high[31] : (low[31] | high[31]);
      if (valid) fail($sformatf("row 0 of macro %0d holds %h%h after the core reset", macro, high, low));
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
