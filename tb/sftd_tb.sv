// Self-checking testbench of the sftd block, driven and observed only at its ports
module sftd_tb;

  // clocks
  real  clk_period_ns = 0.7407;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  bit   tck_run = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // The pclk and tck offsets are odd in picoseconds, so at the nominal clk period their edges never meet a
  // clk edge and every crossing in the bench has a defined order.
  initial begin
    #3.105ns;
    forever #5ns pclk = ~pclk;
  end

  initial begin
    #7.305ns;
    forever begin
      #20ns;
      tck = tck_run ? ~tck : 1'b0;
    end
  end

  // pins
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b1;
  logic        smp_in_valid = 1'b0;
  logic [95:0] smp_in_data = '0;
  logic        frame_ref = 1'b0;
  logic        fwd_valid;
  logic [63:0] fwd_data;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        jtag_tdo_en;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME_LEN = 12'h00C;
  localparam logic [11:0] PHASE_SCALE = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;
  localparam logic [11:0] VOTE = 12'h018;
  localparam logic [11:0] STREAM_CFG = 12'h020;
  localparam logic [11:0] CNT_CAND_DROP = 12'h040;
  localparam logic [11:0] CNT_RPT_DROP = 12'h050;
  localparam logic [11:0] CNT_OVERRUN = 12'h054;
  localparam logic [11:0] CNT_BUSY = 12'h058;
  localparam logic [11:0] CNT_CYCLES = 12'h05C;
  localparam logic [11:0] CNT_PEAKS = 12'h060;
  localparam logic [11:0] CNT_IDENT = 12'h064;
  localparam logic [11:0] CNT_CLEAR = 12'h07C;
  localparam logic [11:0] COEF_DATA = 12'h080;
  localparam logic [11:0] COEF_LOAD = 12'h0A0;
  localparam logic [11:0] TABLE_SEL = 12'h100;
  localparam logic [11:0] TABLE_DATA_LO = 12'h104;
  localparam logic [11:0] TABLE_DATA_HI = 12'h108;
  localparam logic [11:0] TABLE_CMD = 12'h10C;

  localparam logic [31:0] ID_VALUE = 32'h5F7D0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h05F7D001;
  localparam logic [31:0] FRAME_LEN_RESET = 32'd38400;
  localparam logic [31:0] PHASE_SCALE_RESET = 32'd2983;
  localparam logic [31:0] THRESHOLD_RESET = 32'h04000;
  localparam logic [31:0] VOTE_RESET = 32'h110;
  localparam logic [31:0] STREAM_CFG_RESET = 32'h4;

  localparam int MAX_INSTANTS = 65536;
  localparam int MAX_SETUP = 8192;
  localparam int MAX_REFS = 1024;
  localparam int MAX_EXPECT = 4096;

  // run state
  string test_name = "";
  string case_root = "tests/cases";
  int    errors = 0;
  real   watchdog_ns = 2.0e5;
  bit    checks_on = 1'b0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, now_ns());
    errors++;
    if (errors >= 25) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%s: %s at %0.3f ns", test_name, message, now_ns());
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    forever begin
      #10us;
      if (now_ns() > watchdog_ns) begin
        fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------
  // Scaling of the forward path

  logic [2:0] shift_cfg [4] = '{3'd4, 3'd4, 3'd4, 3'd4};

  function automatic logic [7:0] scale_sample(logic [11:0] x, logic [2:0] s);
    int value;
    int y;
    value = int'($signed(x));
    if (s == 3'd0) begin
      y = value;
    end else begin
      y = (value + (1 << (int'(s) - 1))) >>> int'(s);
    end
    if (y > 127) y = 127;
    if (y < -128) y = -128;
    return 8'(y);
  endfunction

  function automatic logic [63:0] scale_word(logic [95:0] data, bit reset_shift);
    logic [63:0] word;
    logic [2:0]  s;
    for (int k = 0; k < 4; k++) begin
      s = reset_shift ? 3'd4 : shift_cfg[k];
      word[16*k +: 8] = scale_sample(data[24*k +: 12], s);
      word[16*k+8 +: 8] = scale_sample(data[24*k+12 +: 12], s);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // clk-side monitor: forward path, reports and quiet outputs during a core reset
  //
  // The bench drives inputs just after rising edges and samples everything at falling edges, where the
  // simulator gives every process the same settled values. cyc counts rising clk edges, so a value sampled
  // with cyc = n is the one in the cycle after rising edge n.

  int unsigned cyc = 0;
  logic [31:0] rst_hist = '1;
  int unsigned strobe_seq = 0;
  int unsigned strobe_cycle = 0;
  logic [63:0] strobe_expect = '0;
  logic [63:0] strobe_expect_reset = '0;
  int unsigned strobes_driven = 0;
  int unsigned fwd_seen_seq = 0;
  int unsigned fwd_closed_seq = 0;
  int          fwd_count = 0;
  int          fwd_checked = 0;
  int          latency_min = 1000;
  int          latency_max = -1;
  logic [63:0] fwd_last = '0;
  bit          rpt_hold = 1'b0;
  logic [63:0] rpt_hold_data = '0;

  // reports against the case's expected list
  logic [127:0] expect_mem [MAX_EXPECT];
  bit           expect_matched [MAX_EXPECT];
  int           expect_count = 0;
  bit           reports_allowed = 1'b0;
  int           reports_seen = 0;
  int unsigned  report_cycles [$];
  real          report_times [$];
  logic [63:0]  report_words [$];

  // strobes of a case, for the power window
  int          current_instant = -1;
  int unsigned strobe_cycle_of [MAX_INSTANTS];
  real         strobe_time_of [MAX_INSTANTS];

  // rst_n low at any falling-edge sample from cycle (cyc - high) to (cyc - low)
  function automatic bit rst_low_between(int low, int high);
    for (int j = low; j <= high; j++) begin
      if (j >= 0 && j < 32 && !rst_hist[j]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void take_report(logic [63:0] word);
    bit found = 1'b0;
    reports_seen++;
    report_cycles.push_back(cyc);
    report_times.push_back(now_ns());
    report_words.push_back(word);
    if (!reports_allowed) begin
      fail($sformatf("report %h while none may come", word));
      return;
    end
    for (int i = 0; i < expect_count; i++) begin
      if (!expect_matched[i] && ((word & expect_mem[i][127:64]) == (expect_mem[i][63:0] & expect_mem[i][127:64])))
      begin
        expect_matched[i] = 1'b1;
        found = 1'b1;
        break;
      end
    end
    if (!found) fail($sformatf("report %h matches no expected entry", word));
  endfunction

  function automatic void check_clk_outputs();
    bit          quiet;
    bit          near_reset;
    bit          maydrop;
    int unsigned age;
    int          latency;

    // rst_n low at the rising edges that began the last two cycles: the core is in reset
    quiet = !rst_hist[2] && !rst_hist[3];
    near_reset = rst_low_between(0, 16);

    // a strobe presented in this cycle is captured at the next rising edge
    if (smp_in_valid) begin
      strobe_seq++;
      strobe_cycle = cyc;
      strobe_expect = scale_word(smp_in_data, 1'b0);
      strobe_expect_reset = scale_word(smp_in_data, 1'b1);
      if (current_instant >= 0 && current_instant < MAX_INSTANTS) begin
        strobe_cycle_of[current_instant] = cyc;
        strobe_time_of[current_instant] = now_ns();
      end
    end
    age = cyc - strobe_cycle;

    // forward path
    if (fwd_valid) begin
      fwd_count++;
      maydrop = rst_low_between(0, int'(age) + 3);
      if (quiet) begin
        fail("fwd_valid while the core is in reset");
      end else if (strobe_seq == 0 || fwd_seen_seq == strobe_seq || age > 64) begin
        fail($sformatf("fwd_valid with no strobe waiting, fwd_data %h", fwd_data));
      end else begin
        fwd_seen_seq = strobe_seq;
        latency = int'(age);
        if (fwd_data !== strobe_expect && !(maydrop && fwd_data === strobe_expect_reset)) begin
          fail($sformatf("fwd_data %h, expected %h", fwd_data, strobe_expect));
        end
        if (!maydrop) begin
          fwd_checked++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != 5) fail($sformatf("forward latency %0d cycles, specified 5", latency));
        end
      end
    end else if (fwd_data !== fwd_last && !near_reset) begin
      fail($sformatf("fwd_data changed from %h to %h without fwd_valid", fwd_last, fwd_data));
    end
    fwd_last = fwd_data;
    if (strobe_seq != 0 && fwd_seen_seq != strobe_seq && fwd_closed_seq != strobe_seq && age == 12) begin
      fwd_closed_seq = strobe_seq;
      if (!rst_low_between(0, 15)) fail("strobe not forwarded");
    end

    // reports: taken at the rising edge after a cycle with rpt_valid and rpt_ready
    if (rpt_valid && quiet) fail("rpt_valid while the core is in reset");
    if (rpt_hold && !near_reset && (rpt_valid !== 1'b1 || rpt_data !== rpt_hold_data)) begin
      fail($sformatf("report %h withdrawn or changed before rpt_ready", rpt_hold_data));
    end
    rpt_hold = rpt_valid && !rpt_ready;
    rpt_hold_data = rpt_data;
    if (rpt_valid && rpt_ready && !quiet) take_report(rpt_data);
  endfunction

  always @(posedge clk) cyc <= cyc + 1;

  always @(negedge clk) begin
    rst_hist = {rst_hist[30:0], rst_n};
    if (checks_on) check_clk_outputs();
  end

  // ---------------------------------------------------------------------------------------------------------
  // pclk-side monitor: APB outputs held at 0 while the APB side is in reset

  logic [7:0] presetn_hist = '1;
  logic [7:0] rst_n_pclk_hist = '1;
  real        last_pclk_ns = 0.0;

  always @(posedge pclk) last_pclk_ns = now_ns();

  always @(negedge pclk) begin
    presetn_hist = {presetn_hist[6:0], presetn};
    rst_n_pclk_hist = {rst_n_pclk_hist[6:0], rst_n};
    if (checks_on && !presetn_hist[2] && !presetn_hist[3]) begin
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0) begin
        fail("apb_ready, apb_slverr and apb_rdata must be 0 while the APB side is in reset");
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------
  // Sample strobes

  // The bench drives its inputs a little after a rising edge of their clock. Driven at the edge itself, the
  // simulator may let the design take the new value at that same edge.
  task automatic tick();
    @(posedge clk);
    #0.05ns;
  endtask

  task automatic ptick();
    @(posedge pclk);
    #1ns;
  endtask

  // drives one strobe; called right after a rising clk edge
  task automatic drive_strobe(logic [95:0] data);
    smp_in_valid <= 1'b1;
    smp_in_data <= data;
    strobes_driven++;
  endtask

  function automatic logic [95:0] random_sample_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  // background traffic of random samples at 3.84 Msps
  bit background_on = 1'b0;
  bit background_busy = 1'b0;

  task automatic background_traffic();
    int n = 0;
    background_busy = 1'b1;
    while (background_on) begin
      tick();
      drive_strobe(random_sample_word());
      tick();
      smp_in_valid <= 1'b0;
      smp_in_data <= random_sample_word();
      repeat (((n % 16) < 9 ? 352 : 351) - 2) tick();
      n++;
    end
    background_busy = 1'b0;
  endtask

  task automatic start_background();
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    while (background_busy) tick();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Resets

  real min_reset_ns = 60.0;

  // keeps a pin edge at least 1 ns away from any pclk edge, so the APB side takes it at a known edge
  task automatic away_from_pclk();
    real phase = now_ns() - last_pclk_ns;
    if (phase < 1.0 || phase > 9.0) #2ns;
  endtask

  task automatic assert_resets(bit core, bit apb);
    if (core) begin
      rst_n = 1'b0;
      for (int k = 0; k < 4; k++) shift_cfg[k] = 3'd4;
    end
    if (apb) presetn = 1'b0;
  endtask

  task automatic release_resets(bit core, bit apb);
    away_from_pclk();
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  // a pulse of the minimum length, started just after a clk edge
  task automatic pulse_resets(bit core, bit apb);
    tick();
    #0.103ns;
    assert_resets(core, apb);
    #(min_reset_ns * 1ns);
    release_resets(core, apb);
  endtask

  // waits for the second pclk edge after a reset pin rose: an access driven now has its setup phase in
  // the first cycle after the reset ends
  task automatic wait_reset_end_pclk();
    ptick();
    ptick();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // APB master

  bit apb_aborted = 1'b0;
  int apb_waits = 0;

  function automatic bit is_core_register(logic [11:0] addr);
    return !(addr == ID || (addr >= COEF_DATA && addr <= COEF_DATA + 12'h01C));
  endfunction

  // One process drives the bus, so the access code exists once however often the runs call it. With aligned
  // set, the caller is at a rising pclk edge and the setup phase starts at once.
  bit          apb_request = 1'b0;
  bit          apb_request_write = 1'b0;
  bit          apb_request_aligned = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_response_rdata = '0;
  bit          apb_response_err = 1'b0;

  initial begin : apb_master
    int waits;
    bit core_held;
    forever begin
      wait (apb_request);
      if (!apb_request_aligned) ptick();
      apb_sel <= 1'b1;
      apb_enable <= 1'b0;
      apb_write <= apb_request_write;
      apb_addr <= apb_request_addr;
      apb_wdata <= apb_request_write ? apb_request_wdata : $urandom;
      ptick();
      apb_enable <= 1'b1;
      apb_response_rdata = '0;
      apb_response_err = 1'b0;
      apb_aborted = 1'b0;
      waits = 0;
      forever begin
        @(negedge pclk);

        // the master shares presetn with the slave and drops the access
        if (!presetn) begin
          apb_aborted = 1'b1;
          ptick();
          break;
        end

        core_held = !rst_n && rst_n_pclk_hist[3:0] == 4'b0000 && presetn_hist[5:0] == 6'h3F;
        if (waits == 0 && core_held && is_core_register(apb_request_addr) && !(apb_ready && apb_slverr)) begin
          fail($sformatf("access to 0x%03h during a core reset did not end at once with apb_slverr", apb_request_addr));
        end
        if (apb_ready) begin
          apb_response_rdata = apb_rdata;
          apb_response_err = apb_slverr;
          ptick();
          break;
        end
        waits++;
        if (waits == 20000) begin
          fail($sformatf("APB access to 0x%03h never ended", apb_request_addr));
          apb_response_err = 1'b1;
          ptick();
          break;
        end
        ptick();
      end
      apb_waits = waits;
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
      apb_write <= 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, input bit aligned = 1'b0);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_aligned = aligned;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_response_rdata;
    err = apb_response_err;
  endtask

  task automatic note_write(logic [11:0] addr, logic [31:0] data);
    if (addr >= STREAM_CFG && addr <= STREAM_CFG + 12'h00C) shift_cfg[2'((addr - STREAM_CFG) >> 2)] = data[2:0];
  endtask

  task automatic apb_write_ok(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err || apb_aborted) fail($sformatf("write of %h to 0x%03h ended with apb_slverr", data, addr));
    else note_write(addr, data);
  endtask

  task automatic apb_read_ok(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, '0, data, err);
    if (err || apb_aborted) fail($sformatf("read of 0x%03h ended with apb_slverr", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read_ok(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("0x%03h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    end
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] addr, logic [31:0] data = '0);
    logic [31:0] rdata;
    bit          err;
    apb_access(write, addr, data, rdata, err);
    if (!err) fail($sformatf("%s of 0x%03h did not end with apb_slverr", write ? "write" : "read", addr));
  endtask

  task automatic wait_tracker_ready();
    logic [31:0] status;
    for (int n = 0; n < 200; n++) begin
      apb_read_ok(STATUS, status);
      if (status[0]) return;
    end
    fail("STATUS.ready never came");
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // TAP master

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t  tap_state = TAP_RESET;
  int unsigned tap_edge_cyc = 0;
  int unsigned tap_capture_cyc = 0;
  int unsigned tap_update_cyc = 0;

  function automatic tap_state_t tap_next(tap_state_t s, bit tms);
    case (s)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // TMS and TDI change on the falling edge; TDO, launched on the rising edge, is read there too. One process
  // drives the TAP pins.
  bit tap_request = 1'b0;
  bit tap_request_tms = 1'b0;
  bit tap_request_tdi = 1'b0;
  bit tap_response_tdo = 1'b0;

  initial begin : tap_master
    forever begin
      wait (tap_request);
      @(negedge tck);
      tap_response_tdo = jtag_tdo;
      if (jtag_tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        fail($sformatf("jtag_tdo_en is %b in TAP state %s", jtag_tdo_en, tap_state.name()));
      end
      jtag_tms = tap_request_tms;
      jtag_tdi = tap_request_tdi;
      @(posedge tck);
      tap_state = tap_next(tap_state, tap_request_tms);
      tap_edge_cyc = cyc;
      tap_request = 1'b0;
    end
  end

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tap_request_tms = tms;
    tap_request_tdi = tdi;
    tap_request = 1'b1;
    wait (!tap_request);
    tdo = tap_response_tdo;
  endtask

  task automatic tap_idle(int count);
    bit tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    if (tap_state != TAP_RESET) fail("TAP model not in Test-Logic-Reset");
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_load_ir(logic [3:0] code);
    bit         tdo;
    logic [3:0] captured;
    if (tap_state != TAP_IDLE) fail("TAP not in Run-Test/Idle before an IR scan");
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, specified 0001", captured));
  endtask

  task automatic tap_scan_dr(input int length, input logic [31:0] din, output logic [31:0] dout);
    bit tdo;
    dout = '0;
    if (tap_state != TAP_IDLE) fail("TAP not in Run-Test/Idle before a DR scan");
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_capture_cyc = tap_edge_cyc;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, din[i], tdo);
      dout[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_update_cyc = tap_edge_cyc;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_check_idcode();
    logic [31:0] value;
    tap_scan_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h, specified %h", value, IDCODE_VALUE));
  endtask

  // IDCODE read in two halves with a pause between them, and the IR loaded through Pause-IR
  task automatic tap_check_pause_states();
    bit          tdo;
    logic [31:0] value = '0;
    if (tap_state != TAP_IDLE) fail("TAP not in Run-Test/Idle before a paused scan");
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (tap_state != TAP_IDLE) fail("TAP model lost in the paused IR scan");
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 16; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (tap_state != TAP_IDLE) fail("TAP model lost in the paused DR scan");
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE read through Pause-DR is %h", value));
  endtask

  // BYPASS captures 0 and delays TDI by one bit
  task automatic tap_check_bypass();
    logic [31:0] value;
    logic [7:0]  pattern = 8'b1011_0011;
    tap_scan_dr(9, {23'h0, 1'b0, pattern}, value);
    if (value[8:0] !== {pattern, 1'b0}) fail($sformatf("bypass register shifted out %b", value[8:0]));
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Case files

  logic [43:0]  setup_mem [MAX_SETUP];
  logic [95:0]  stim_mem [MAX_INSTANTS];
  logic [15:0]  gap_mem [MAX_INSTANTS];
  logic [31:0]  ref_mem [MAX_REFS];
  int           setup_count = 0;
  int           instant_count = 0;
  int           ref_count = 0;
  real          case_cycles = 0.0;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string dir = {case_root, "/", name, "/"};
    string files [5] = '{"setup.hex", "stim.hex", "gaps.hex", "refs.hex", "expect.hex"};
    foreach (files[f]) begin
      if (!file_exists({dir, files[f]})) begin
        fail($sformatf("case file %s%s is missing", dir, files[f]));
        finish_run();
      end
    end
    for (int i = 0; i < MAX_SETUP; i++) setup_mem[i] = '1;
    for (int i = 0; i < MAX_INSTANTS; i++) gap_mem[i] = '0;
    for (int i = 0; i < MAX_REFS; i++) ref_mem[i] = '1;
    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = '1;
    $readmemh({dir, "setup.hex"}, setup_mem);
    $readmemh({dir, "stim.hex"}, stim_mem);
    $readmemh({dir, "gaps.hex"}, gap_mem);
    $readmemh({dir, "refs.hex"}, ref_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);

    setup_count = 0;
    while (setup_count < MAX_SETUP && setup_mem[setup_count] !== 44'hFFF_FFFFFFFF) setup_count++;
    instant_count = 0;
    case_cycles = 0.0;
    while (instant_count < MAX_INSTANTS && gap_mem[instant_count] !== 16'h0) begin
      case_cycles += real'(gap_mem[instant_count]);
      if (gap_mem[instant_count] < 16'd200) fail($sformatf("gap of instant %0d below 200 cycles", instant_count));
      instant_count++;
    end
    ref_count = 0;
    while (ref_count < MAX_REFS && ref_mem[ref_count] !== 32'hFFFF_FFFF) begin
      if (ref_mem[ref_count][15:0] >= gap_mem[ref_mem[ref_count][31:16]]) fail("frame_ref phase not below its gap");
      if (ref_count > 0 && ref_mem[ref_count][31:16] <= ref_mem[ref_count-1][31:16]) fail("refs.hex not in order");
      ref_count++;
    end
    expect_count = 0;
    while (expect_count < MAX_EXPECT && expect_mem[expect_count] !== '1) expect_count++;
    if (setup_count == 0 || instant_count == 0 || setup_count == MAX_SETUP || expect_count == MAX_EXPECT) begin
      fail($sformatf("case %s could not be read", name));
      finish_run();
    end
    note($sformatf("case %s: %0d setup writes, %0d instants (%0.0f cycles), %0d frame references, %0d reports",
                   name, setup_count, instant_count, case_cycles, ref_count, expect_count));
  endtask

  task automatic open_expectations();
    for (int i = 0; i < MAX_EXPECT; i++) expect_matched[i] = 1'b0;
    reports_allowed = 1'b1;
  endtask

  function automatic int unmatched_count();
    int n = 0;
    for (int i = 0; i < expect_count; i++) if (!expect_matched[i]) n++;
    return n;
  endfunction

  function automatic void list_unmatched();
    for (int i = 0; i < expect_count; i++) begin
      if (!expect_matched[i]) begin
        fail($sformatf("expected report %h (mask %h) never came", expect_mem[i][63:0], expect_mem[i][127:64]));
      end
    end
  endfunction

  task automatic run_setup();
    for (int i = 0; i < setup_count; i++) apb_write_ok(setup_mem[i][43:32], setup_mem[i][31:0]);
  endtask

  // the coefficient part of the setup again, as a reload while the correlator runs
  task automatic reload_coefficients();
    for (int i = 0; i < setup_count; i++) begin
      if (setup_mem[i][43:32] >= COEF_DATA && setup_mem[i][43:32] <= COEF_LOAD) begin
        apb_write_ok(setup_mem[i][43:32], setup_mem[i][31:0]);
      end
    end
  endtask

  // plays instants first..last with their frame references; enters and leaves just after a rising clk edge
  bit stop_playing = 1'b0;
  int played_last = -1;

  task automatic play_case(int first, int last);
    int ref_index = 0;
    int gap;
    bit pulse;
    while (ref_index < ref_count && int'(ref_mem[ref_index][31:16]) < first) ref_index++;
    for (int i = first; i <= last && i < instant_count && !stop_playing; i++) begin
      gap = int'(gap_mem[i]);
      current_instant <= i;
      for (int c = 0; c < gap; c++) begin
        if (c == 0) begin
          drive_strobe(stim_mem[i]);
        end else begin
          smp_in_valid <= 1'b0;
          if (c == 1) smp_in_data <= random_sample_word();
        end
        pulse = ref_index < ref_count && int'(ref_mem[ref_index][31:16]) == i && int'(ref_mem[ref_index][15:0]) == c;
        frame_ref <= pulse;
        if (pulse) ref_index++;
        tick();
      end
      played_last = i;
    end
    smp_in_valid <= 1'b0;
    frame_ref <= 1'b0;
    current_instant <= -1;
  endtask

  // waits until every expected report has come, or for the given number of cycles
  task automatic drain_reports(int cycles);
    for (int n = 0; n < cycles / 64 && unmatched_count() > 0; n++) repeat (64) tick();
    repeat (200) tick();
  endtask

  task automatic print_counters();
    logic [31:0] value [10];
    for (int i = 0; i < 10; i++) apb_read_ok(CNT_CAND_DROP + 12'(4 * i), value[i]);
    note($sformatf("counters: cand_drop %0d cand_full %0d peak_drop %0d cell_full %0d rpt_drop %0d overrun %0d busy %0d cycles %0d peaks %0d ident %0d",
                   value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]));
  endtask

  // a whole case from a core reset, with every report checked
  task automatic run_case_whole(string name);
    load_case(name);
    set_watchdog_for_case(1.0);
    run_setup();
    wait_tracker_ready();
    open_expectations();
    tick();
    play_case(0, instant_count - 1);
    drain_reports(200000);
    list_unmatched();
    check_overruns();
    print_counters();
  endtask

  task automatic check_overruns();
    logic [31:0] overruns;
    apb_read_ok(CNT_OVERRUN, overruns);
    if (overruns != 0) fail($sformatf("CNT_OVERRUN is %0d with strobes 200 or more cycles apart", overruns));
  endtask

  task automatic set_watchdog_for_case(real passes);
    watchdog_ns = now_ns() + passes * case_cycles * clk_period_ns * 1.3 + 4.0e5;
  endtask

  `include "sftd_tb_tests.svh"

endmodule
