// Runs of the sftd testbench, included in the module sftd_tb

  // ---------------------------------------------------------------------------------------------------------
  // Shared steps

  // Every run starts with all three resets from time zero for their minimum lengths only, tck stopped.
  // trst_n falls 1 ps in, because the TAP's asynchronous clear acts on an edge in simulation and a random
  // start state would otherwise stay.
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    tck_run = 1'b0;
    #1ps;
    trst_n = 1'b0;
    #10ns;
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    #10ns;
    checks_on = 1'b1;
    #((min_reset_ns - 20.0) * 1ns);
    release_resets(1'b1, 1'b1);
    tck_run = 1'b1;
    wait_reset_end_pclk();
  endtask

  task automatic table_write(int macro, int row, logic [63:0] data);
    apb_write_ok(TABLE_SEL, 32'((macro << 8) | row));
    apb_write_ok(TABLE_DATA_LO, data[31:0]);
    apb_write_ok(TABLE_DATA_HI, data[63:32]);
    apb_write_ok(TABLE_CMD, 32'h1);
  endtask

  task automatic table_read(input int macro, input int row, output logic [63:0] data);
    apb_write_ok(TABLE_SEL, 32'((macro << 8) | row));
    apb_write_ok(TABLE_CMD, 32'h0);
    apb_read_ok(TABLE_DATA_LO, data[31:0]);
    apb_read_ok(TABLE_DATA_HI, data[63:32]);
  endtask

  // the macros work for the core: a history row written and read back over APB
  task automatic check_table_path(int macro, int row);
    logic [63:0] pattern = {$urandom, $urandom};
    logic [63:0] data;
    table_write(macro, row, pattern);
    table_read(macro, row, data);
    if (data !== pattern) fail($sformatf("table %0d row %0d reads %h after writing %h", macro, row, data, pattern));
  endtask

  // the setup without the coefficient loads, which a core reset keeps
  task automatic run_setup_registers();
    for (int i = 0; i < setup_count; i++) begin
      if (!(setup_mem[i][43:32] >= COEF_DATA && setup_mem[i][43:32] <= COEF_LOAD)) begin
        apb_write_ok(setup_mem[i][43:32], setup_mem[i][31:0]);
      end
    end
  endtask

  function automatic logic [31:0] setup_value(logic [11:0] addr, logic [31:0] otherwise);
    logic [31:0] value = otherwise;
    for (int i = 0; i < setup_count; i++) if (setup_mem[i][43:32] == addr) value = setup_mem[i][31:0];
    return value;
  endfunction

  // A strobe driven in the cycle in which rst_n rises is sampled at the first clk edge after the rise. The
  // core reset synchronizer ignores it, and only in scan mode, where the pin acts directly, is it taken.
  task automatic strobe_at_reset_release(output int forwarded);
    int count_before;
    tick();
    #0.103ns;
    assert_resets(1'b1, 1'b0);
    repeat (100) tick();
    drive_strobe(random_sample_word());
    #0.103ns;
    rst_n = 1'b1;
    count_before = fwd_count;
    tick();
    smp_in_valid <= 1'b0;
    repeat (12) tick();
    forwarded = fwd_count - count_before;
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Reset sweep over one register access

  logic [31:0] model_frame_len = FRAME_LEN_RESET;
  logic [31:0] model_threshold = THRESHOLD_RESET;
  logic [31:0] model_vote = VOTE_RESET;

  // The reset pulse starts in clk cycle 'offset' after the setup edge of an access in flight, and an access
  // follows in the first cycle after the reset ends. Every third step the access in flight is a coefficient
  // load, which crosses by its own handshake.
  task automatic reset_sweep_step(bit core, bit apb, int offset);
    logic [31:0] rdata;
    logic [31:0] first_rdata;
    logic [31:0] value;
    logic [31:0] new_frame_len = model_frame_len ^ 32'h2;
    logic [31:0] new_threshold = 32'($urandom) & 32'hFFFFF;
    logic [11:0] first_addr;
    bit          err;
    bit          first_err;
    bit          aborted = 1'b0;
    bit          inflight_done = 1'b0;
    bit          coef = (offset % 3) == 2;
    bit          write = coef || (offset % 2) == 0;
    bit          first_write = (offset % 4) < 2;

    fork
      begin
        if (coef) apb_access(1'b1, COEF_LOAD, 32'd63, rdata, err);
        else apb_access(write, FRAME_LEN, new_frame_len, rdata, err);
        aborted = apb_aborted;
        inflight_done = 1'b1;
      end
      begin
        ptick();
        repeat (offset) tick();
        #0.103ns;
        assert_resets(core, apb);
        #(min_reset_ns * 1ns);
        if (!inflight_done) fail($sformatf("access in flight still open at the end of the reset (offset %0d)", offset));
        release_resets(core, apb);
      end
    join
    wait_reset_end_pclk();

    // access in the first cycle after the reset ends
    first_addr = first_write ? THRESHOLD : VOTE;
    apb_access(first_write, first_addr, new_threshold, first_rdata, first_err, 1'b1);
    if (first_err || apb_aborted) begin
      fail($sformatf("access to 0x%03h in the first cycle after the reset failed (offset %0d)", first_addr, offset));
    end

    // what the access in flight may have done
    if (!coef && !write && !aborted && !err && rdata !== model_frame_len) begin
      fail($sformatf("read in flight returned %h, expected %h (offset %0d)", rdata, model_frame_len, offset));
    end
    if (core) begin
      model_frame_len = FRAME_LEN_RESET;
      model_threshold = THRESHOLD_RESET;
      model_vote = VOTE_RESET;
    end else if (!coef && write) begin
      apb_read_ok(FRAME_LEN, value);
      if (!aborted && !err && value !== new_frame_len) begin
        fail($sformatf("write in flight ended without error but FRAME_LEN is %h (offset %0d)", value, offset));
      end
      if (value !== new_frame_len && value !== model_frame_len) begin
        fail($sformatf("FRAME_LEN is %h, neither the old %h nor the new %h (offset %0d)", value, model_frame_len,
                       new_frame_len, offset));
      end
      model_frame_len = value;
    end
    if (first_write) begin
      model_threshold = new_threshold;
    end else if (first_rdata !== model_vote && !first_err) begin
      fail($sformatf("VOTE read in the first cycle returned %h, expected %h", first_rdata, model_vote));
    end

    // every register holds what the model says
    if (core) wait_tracker_ready();
    apb_expect(FRAME_LEN, model_frame_len);
    apb_expect(THRESHOLD, model_threshold);
    apb_expect(VOTE, model_vote);
  endtask

  task automatic reset_sweep(bit core, bit apb);
    int unsigned start;
    int          span;
    apb_read_ok(FRAME_LEN, model_frame_len);
    apb_read_ok(THRESHOLD, model_threshold);
    apb_read_ok(VOTE, model_vote);
    start = cyc;
    apb_write_ok(FRAME_LEN, model_frame_len);
    span = int'(cyc - start) + 8;
    note($sformatf("reset sweep over %0d clk cycles of a register access", span));
    for (int offset = 0; offset < span; offset++) reset_sweep_step(core, apb, offset);
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // A case interrupted by a reset in mid-traffic and then played again from the start

  string reset_case = "";

  task automatic case_reset_replay(bit core, bit apb);
    logic [31:0] value;
    bit          err;
    int          stop_at;
    load_case(reset_case);
    set_watchdog_for_case(2.0);
    run_setup();
    wait_tracker_ready();
    open_expectations();

    // first pass up to the first report, or two thirds of the case
    stop_at = instant_count * 2 / 3;
    fork
      begin
        tick();
        play_case(0, instant_count - 1);
      end
      begin
        wait (reports_seen > 0 || played_last >= stop_at);
        stop_playing = 1'b1;
      end
    join
    stop_playing = 1'b0;
    note($sformatf("reset after instant %0d with %0d reports seen", played_last, reports_seen));

    // reset in mid-traffic: one more strobe and a frame reference while it is low
    #0.103ns;
    assert_resets(core, apb);
    fork
      begin
        repeat (4) tick();
        reports_allowed = 1'b0;
        repeat (16) tick();
        drive_strobe(stim_mem[played_last + 1]);
        tick();
        smp_in_valid <= 1'b0;
        repeat (10) tick();
        frame_ref <= 1'b1;
        tick();
        frame_ref <= 1'b0;
      end
      #(min_reset_ns * 1ns);
    join
    release_resets(core, apb);
    wait_reset_end_pclk();
    apb_access(1'b0, CTRL, '0, value, err, 1'b1);
    if (err || apb_aborted) fail("CTRL read in the first cycle after the reset failed");
    else if (value !== 32'h0) fail($sformatf("CTRL reads %h after the core reset", value));

    // nothing from old samples, candidates or history may come out
    wait_tracker_ready();
    apb_expect(STATUS, 32'h1, 32'h7);
    repeat (20000) tick();

    // second pass from instant 0, every report checked; the coefficient memory kept its words
    run_setup_registers();
    wait_tracker_ready();
    open_expectations();
    tick();
    play_case(0, instant_count - 1);
    drain_reports(200000);
    list_unmatched();
    check_overruns();
    print_counters();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Runs

  // The instant whose strobe starts the identification job behind a report: the latest PSS of the reported
  // cell that fits the report's frame offset against any frame reference, plus the class's ready instant.
  // Returns -1 when none fits. The PCI field is 10 bits wide (NR PCIs reach 1007), so the report word holds
  // the SSB index at [42:40] and the offset at [39:20].
  function automatic int job_start_instant(logic [63:0] word, real report_time);
    real  frame = real'(setup_value(FRAME_LEN, FRAME_LEN_RESET) & 32'hFFFF);
    int   stream = int'(word[55:54]);
    bit   tdd = setup_value(STREAM_CFG + 12'(4 * stream), STREAM_CFG_RESET) >> 4;
    real  d0;
    real  ready;
    real  pss;
    int   job;
    int   latest = -1;
    if (word[53]) begin
      case (word[42:40])
        3'd0: d0 = 568.0;
        3'd1: d0 = 2214.0;
        3'd2: d0 = 4408.0;
        default: d0 = 6054.0;
      endcase
      ready = 1078.0;
    end else if (tdd) begin
      d0 = 4408.0;
      ready = frame / 2.0 - 568.0;
    end else begin
      d0 = 1664.0;
      ready = 257.0;
    end
    for (int j = 0; j < ref_count; j++) begin
      int  ref_instant = int'(ref_mem[j][31:16]);
      real ref_time = real'(ref_instant) + real'(ref_mem[j][15:0]) / real'(gap_mem[ref_instant]);
      for (int m = -3; m <= 3; m++) begin
        for (int half = 0; half < 2; half++) begin
          pss = ref_time + real'(word[39:20]) / 16.0 + real'(m) * frame + d0 + real'(half) * frame / 2.0;
          job = int'(pss + ready + 0.5);
          if (job >= 0 && job < instant_count && strobe_time_of[job] < report_time && job > latest) latest = job;
        end
      end
    end
    return latest;
  endfunction

  // all four streams at 3.84 Msps, identification and voting active
  task automatic test_workload();
    logic [31:0] busy;
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    real         cycles;
    real         load;
    real         expected_load;
    real         busy_per_strobe;
    real         average_gap;
    int unsigned strobes_at_clear;
    int unsigned strobes_at_read;
    int          best = -1;
    int          best_instant = 0;
    int          best_other = -1;
    real         from_ns;
    real         to_ns;

    load_case("workload");
    set_watchdog_for_case(1.0);
    run_setup();
    wait_tracker_ready();
    open_expectations();
    fork
      begin
        tick();
        play_case(0, instant_count - 1);
      end
      begin
        wait (played_last >= 8);
        apb_write_ok(CNT_CLEAR, 32'h1);
        strobes_at_clear = strobes_driven;
        wait (played_last >= instant_count - 8);
        apb_read_ok(CNT_CYCLES, cycles_before);
        apb_read_ok(CNT_BUSY, busy);
        apb_read_ok(CNT_CYCLES, cycles_after);
        strobes_at_read = strobes_driven;
      end
    join
    drain_reports(200000);
    list_unmatched();
    check_overruns();
    print_counters();

    // search load
    cycles = (real'(cycles_before) + real'(cycles_after)) / 2.0;
    load = 100.0 * real'(busy) / cycles;
    average_gap = case_cycles / real'(instant_count);
    expected_load = 100.0 * 192.0 / average_gap;
    busy_per_strobe = real'(busy) / real'(strobes_at_read - strobes_at_clear);
    note($sformatf("search load %0.3f%% over %0.0f cycles, %0.2f busy cycles a strobe", load, cycles, busy_per_strobe));
    if (busy_per_strobe < 191.0 || busy_per_strobe > 193.5) begin
      fail($sformatf("the correlator is busy %0.2f cycles a strobe, specified 192", busy_per_strobe));
    end
    if (load > expected_load + 0.3 || load < expected_load - 0.3) begin
      fail($sformatf("search load %0.3f%% against %0.3f%% from the strobe spacing", load, expected_load));
    end
    $display("FIGURE search_load_pct %0.2f", load);

    // forward path
    if (fwd_checked < instant_count) fail($sformatf("only %0d of %0d strobes checked on the forward path", fwd_checked, instant_count));
    $display("FIGURE fwd_latency_cycles %0d", latency_max);
    $display("FIGURE fwd_latency_spread_cycles %0d", latency_max - latency_min);
    if (latency_max != latency_min) fail("forward latency differs between samples");

    // Power window. The sweep of a strobe captured at edge E runs from about E + 2 for 192 cycles, and the
    // window keeps 20 cycles clear of both ends. It ends just after a report, so the vote that made the
    // report lies inside it. Another cell's identification must be under way at the same time: its job
    // started at a strobe derived from its report (the PSS start, then the class's ready instant) and it
    // had not reported yet.
    for (int r = 0; r < reports_seen; r++) begin
      note($sformatf("report %h at %0.1f ns, its job from instant %0d", report_words[r], report_times[r],
                     job_start_instant(report_words[r], report_times[r])));
    end
    for (int r = 0; r < reports_seen; r++) begin
      for (int i = 0; i < instant_count; i++) begin
        int unsigned captured = strobe_cycle_of[i] + 1;
        if (report_cycles[r] >= captured + 120 && report_cycles[r] + 2 <= captured + 180) begin
          if (best < 0) begin
            best = r;
            best_instant = i;
          end
          for (int other = 0; other < reports_seen; other++) begin
            int job = job_start_instant(report_words[other], report_times[other]);
            if (other != r && job >= 0 && strobe_time_of[job] < report_times[r] - 100.0 * clk_period_ns &&
                report_times[other] > report_times[r] + 2.0 * clk_period_ns && best_other < 0) begin
              best = r;
              best_instant = i;
              best_other = other;
            end
          end
        end
      end
    end
    if (best < 0) begin
      fail("no report came during a correlation sweep, so no window holds a vote");
    end else begin
      to_ns = report_times[best] + 2.0 * clk_period_ns;
      from_ns = report_times[best] - 100.0 * clk_period_ns;
      if (best_other < 0) begin
        fail($sformatf("no identification was under way during the vote of report %h, the window lacks the FFT",
                       report_words[best]));
      end else begin
        note($sformatf("power window in the sweep of instant %0d, ending at report %h, while the job of report %h runs",
                       best_instant, report_words[best], report_words[best_other]));
      end
      if (from_ns < strobe_time_of[best_instant] + 20.0 * clk_period_ns ||
          to_ns > strobe_time_of[best_instant] + 181.0 * clk_period_ns) begin
        fail("power window outside the sweep");
      end
      $display("FIGURE peak_from_ns %0.1f", from_ns);
      $display("FIGURE peak_to_ns %0.1f", to_ns);
    end
  endtask

  // every register's reset value and read and write behaviour, then coefficient loads and report
  // back-pressure while the correlator runs
  task automatic check_register_values(bit after_reset);
    apb_expect(ID, ID_VALUE);
    apb_expect(CTRL, 32'h0);
    if (after_reset) apb_expect(STATUS, 32'h1);
    apb_expect(FRAME_LEN, FRAME_LEN_RESET);
    apb_expect(PHASE_SCALE, PHASE_SCALE_RESET);
    apb_expect(THRESHOLD, THRESHOLD_RESET);
    apb_expect(VOTE, VOTE_RESET);
    for (int k = 0; k < 4; k++) apb_expect(STREAM_CFG + 12'(4 * k), STREAM_CFG_RESET);
    apb_expect(TABLE_SEL, 32'h0);
    apb_expect(TABLE_DATA_LO, 32'h0);
    apb_expect(TABLE_DATA_HI, 32'h0);
  endtask

  task automatic check_read_write(logic [11:0] addr, logic [31:0] mask, logic [31:0] first, logic [31:0] second,
                                  logic [31:0] restore);
    apb_write_ok(addr, first | ~mask);
    apb_expect(addr, first & mask);
    apb_write_ok(addr, second | ~mask);
    apb_expect(addr, second & mask);
    apb_write_ok(addr, restore);
  endtask

  task automatic test_apb_coef();
    logic [31:0] value;
    logic [31:0] cycles_first;
    logic [31:0] cycles_second;
    logic [63:0] table_data;
    logic [63:0] pattern [9];
    logic [11:0] unmapped [10] = '{12'h01C, 12'h030, 12'h03C, 12'h068, 12'h078, 12'h0A4, 12'h0FC, 12'h110, 12'h200,
                                   12'hFFC};
    int unsigned start;
    int          elapsed;
    int          drops;
    bit          err;

    wait_tracker_ready();

    // reset values
    check_register_values(1'b1);
    for (int w = 0; w < 8; w++) apb_expect(COEF_DATA + 12'(4 * w), 32'h0);
    for (int i = 0; i < 10; i++) begin
      if (CNT_CAND_DROP + 12'(4 * i) != CNT_CYCLES) apb_expect(CNT_CAND_DROP + 12'(4 * i), 32'h0);
    end

    // read and write, bits outside the fields read 0
    check_read_write(CTRL, 32'h3, 32'h1, 32'h2, 32'h0);
    check_read_write(FRAME_LEN, 32'hFFFF, 32'h5556, 32'hAAAA, FRAME_LEN_RESET);
    check_read_write(PHASE_SCALE, 32'hFFFF, 32'h5555, 32'hAAAA, PHASE_SCALE_RESET);
    check_read_write(THRESHOLD, 32'hFFFFF, 32'h55555, 32'hAAAAA, THRESHOLD_RESET);
    check_read_write(VOTE, 32'h1FFF, 32'h1555, 32'h0AAA, VOTE_RESET);
    for (int k = 0; k < 4; k++) check_read_write(STREAM_CFG + 12'(4 * k), 32'h17, 32'h13, 32'h04, STREAM_CFG_RESET);
    for (int w = 0; w < 8; w++) check_read_write(COEF_DATA + 12'(4 * w), 32'hFFFFFFFF, 32'h5A5A5A5A ^ w, 32'hA5A5A5A5 ^ w, 32'h0);
    check_read_write(TABLE_SEL, 32'hFFF, 32'h5A5, 32'hA5A, 32'h0);
    check_read_write(TABLE_DATA_LO, 32'hFFFFFFFF, 32'h5555AAAA, 32'hAAAA5555, 32'h0);
    check_read_write(TABLE_DATA_HI, 32'hFFFFFFFF, 32'h3C3CC3C3, 32'hC3C33C3C, 32'h0);
    check_register_values(1'b1);

    // read-only, write-only and unmapped addresses
    apb_expect_error(1'b1, ID, 32'h0);
    apb_expect_error(1'b1, STATUS, 32'h0);
    for (int i = 0; i < 10; i++) apb_expect_error(1'b1, CNT_CAND_DROP + 12'(4 * i), 32'hFFFF);
    apb_expect(ID, ID_VALUE);
    apb_expect(CNT_CAND_DROP, 32'h0);
    apb_expect_error(1'b0, CNT_CLEAR);
    apb_expect_error(1'b0, COEF_LOAD);
    apb_expect_error(1'b0, TABLE_CMD);
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFFFFFF);
    end
    check_register_values(1'b1);

    // cycle counter and clear
    apb_read_ok(CNT_CYCLES, cycles_first);
    start = cyc;
    repeat (2000) tick();
    apb_read_ok(CNT_CYCLES, cycles_second);
    elapsed = int'(cyc - start);
    if (int'(cycles_second - cycles_first) < elapsed - 200 || int'(cycles_second - cycles_first) > elapsed + 200) begin
      fail($sformatf("CNT_CYCLES advanced %0d in about %0d cycles", cycles_second - cycles_first, elapsed));
    end
    apb_expect(CNT_BUSY, 32'h0);
    start = cyc;
    apb_write_ok(CNT_CLEAR, 32'h0);
    apb_read_ok(CNT_CYCLES, value);
    if (int'(value) > int'(cyc - start)) fail($sformatf("CNT_CYCLES is %0d after a clear %0d cycles ago", value, cyc - start));

    // coefficient load ends only when the word is written
    apb_write_ok(COEF_LOAD, 32'd48);
    if (apb_waits == 0) fail("COEF_LOAD ended without waiting for the coefficient handshake");

    // tables: every macro, first, middle and last row
    foreach (pattern[m]) pattern[m] = {$urandom, $urandom};
    for (int m = 0; m < 9; m++) begin
      table_write(m, 0, pattern[m]);
      table_write(m, 255, ~pattern[m]);
      table_write(m, 37 + m, pattern[m] ^ 64'h0123_4567_89AB_CDEF);
    end
    for (int m = 0; m < 9; m++) begin
      table_read(m, 0, table_data);
      if (table_data !== pattern[m]) fail($sformatf("table %0d row 0 reads %h, written %h", m, table_data, pattern[m]));
      table_read(m, 255, table_data);
      if (table_data !== ~pattern[m]) fail($sformatf("table %0d row 255 reads %h", m, table_data));
      table_read(m, 37 + m, table_data);
      if (table_data !== (pattern[m] ^ 64'h0123_4567_89AB_CDEF)) fail($sformatf("table %0d row %0d reads %h", m, 37 + m, table_data));
    end
    apb_write_ok(TABLE_SEL, 32'h900);
    apb_expect_error(1'b1, TABLE_CMD, 32'h0);
    apb_write_ok(TABLE_SEL, 32'hF00);
    apb_expect_error(1'b1, TABLE_CMD, 32'h1);
    apb_write_ok(TABLE_SEL, 32'h000);
    apb_write_ok(CTRL, 32'h2);
    apb_expect_error(1'b1, TABLE_CMD, 32'h0);
    apb_write_ok(CTRL, 32'h0);

    // a core reset clears every valid bit of the tracker macros; a TABLE_CMD in the first cycle after it waits
    pulse_resets(1'b1, 1'b0);
    wait_reset_end_pclk();
    apb_access(1'b1, TABLE_CMD, 32'h0, value, err, 1'b1);
    if (err || apb_aborted) fail("TABLE_CMD in the first cycle after a core reset failed");
    if (apb_waits < 10) fail($sformatf("TABLE_CMD ended after %0d wait cycles, during the tracker's clear", apb_waits));
    apb_expect(CTRL, 32'h0);
    apb_expect(TABLE_SEL, 32'h0);
    apb_read_ok(TABLE_DATA_HI, value);
    if (value[31]) fail("history bank 0 row 0 slot 1 still valid after a core reset");
    for (int m = 0; m < 9; m++) begin
      table_read(m, 0, table_data);
      if (table_data[63] || (m < 8 && table_data[31])) fail($sformatf("table %0d row 0 still valid after a core reset: %h", m, table_data));
      table_read(m, 255, table_data);
      if (table_data[63] || (m < 8 && table_data[31])) fail($sformatf("table %0d row 255 still valid after a core reset: %h", m, table_data));
    end

    // traffic with coefficient reloads, register reads and reports held back by rpt_ready
    load_case(reset_case);
    set_watchdog_for_case(1.0);
    run_setup();
    wait_tracker_ready();
    open_expectations();
    tick();
    rpt_ready <= 1'b0;
    fork
      begin
        tick();
        play_case(0, instant_count - 1);
      end
      begin
        wait (played_last >= 300);
        while (played_last < instant_count - 40) begin
          reload_coefficients();
          apb_read_ok(STATUS, value);
          apb_read_ok(CNT_PEAKS, value);
        end
      end
    join

    // hold rpt_ready low until every report has been made and all but four dropped
    drops = 0;
    for (int n = 0; n < 400 && drops + 4 < expect_count; n++) begin
      apb_read_ok(CNT_RPT_DROP, value);
      drops = int'(value);
      repeat (500) tick();
    end
    tick();
    rpt_ready <= 1'b1;
    repeat (5000) tick();
    apb_read_ok(CNT_RPT_DROP, value);
    drops = int'(value);
    note($sformatf("%0d reports taken after the back-pressure, %0d dropped, %0d expected", reports_seen, drops, expect_count));
    if (expect_count > 4 && drops == 0) fail("no report was dropped while the queue was full");
    if (expect_count > 4 && reports_seen < 4) fail("fewer than four reports waited in the queue");
    if (unmatched_count() != drops) begin
      fail($sformatf("%0d expected reports never came but CNT_RPT_DROP is %0d", unmatched_count(), drops));
      list_unmatched();
    end
    apb_write_ok(CNT_CLEAR, 32'h1);
    apb_expect(CNT_RPT_DROP, 32'h0);
    check_overruns();

    // strobes 100 cycles apart: window writes are dropped and counted, the forward path goes on
    for (int n = 0; n < 24; n++) begin
      tick();
      drive_strobe(random_sample_word());
      tick();
      smp_in_valid <= 1'b0;
      repeat (98) tick();
    end
    repeat (400) tick();
    apb_read_ok(CNT_OVERRUN, value);
    if (value == 0 || value > 24) fail($sformatf("CNT_OVERRUN is %0d after 24 strobes 100 cycles apart", value));
  endtask

  // rst_n alone
  task automatic test_reset_core();
    logic [31:0] value;
    bit          err;
    int          forwarded;
    wait_tracker_ready();

    // configuration that the reset must clear, and a staged coefficient word that it must keep
    apb_write_ok(FRAME_LEN, 32'd2400);
    apb_write_ok(THRESHOLD, 32'h00123);
    apb_write_ok(VOTE, 32'h305);
    apb_write_ok(STREAM_CFG, 32'h12);
    apb_write_ok(CTRL, 32'h2);
    apb_write_ok(COEF_DATA, 32'h1234_5678);
    start_background();

    // a long core reset in traffic, with accesses and a frame reference while it is low
    tick();
    #0.103ns;
    assert_resets(1'b1, 1'b0);
    #40ns;
    apb_expect(ID, ID_VALUE);
    apb_expect(COEF_DATA, 32'h1234_5678);
    apb_write_ok(COEF_DATA + 12'h004, 32'h9ABC_DEF0);
    apb_expect_error(1'b0, CTRL);
    apb_expect_error(1'b1, CTRL, 32'h3);
    apb_expect_error(1'b0, STATUS);
    apb_expect_error(1'b1, TABLE_CMD, 32'h0);
    apb_expect_error(1'b1, COEF_LOAD, 32'h30);
    apb_expect_error(1'b1, CNT_CLEAR, 32'h0);
    tick();
    frame_ref <= 1'b1;
    tick();
    frame_ref <= 1'b0;
    #200ns;
    release_resets(1'b1, 1'b0);
    wait_reset_end_pclk();
    apb_access(1'b0, CTRL, '0, value, err, 1'b1);
    if (err || apb_aborted || value !== 32'h0) fail($sformatf("CTRL read in the first cycle after the core reset: %h", value));
    wait_tracker_ready();
    check_register_values(1'b1);
    apb_expect(COEF_DATA, 32'h1234_5678);
    apb_expect(COEF_DATA + 12'h004, 32'h9ABC_DEF0);
    apb_expect(CNT_CAND_DROP, 32'h0);

    // frame references: ignored in reset and before the first strobe after it
    stop_background();
    pulse_resets(1'b1, 1'b0);
    repeat (10) tick();
    frame_ref <= 1'b1;
    tick();
    frame_ref <= 1'b0;
    wait_tracker_ready();
    apb_expect(STATUS, 32'h1, 32'h7);
    tick();
    drive_strobe(random_sample_word());
    tick();
    smp_in_valid <= 1'b0;
    repeat (20) tick();
    frame_ref <= 1'b1;
    tick();
    frame_ref <= 1'b0;
    apb_expect(STATUS, 32'h3, 32'h7);

    // the synchronizer ignores a strobe at the first edge after rst_n rises
    strobe_at_reset_release(forwarded);
    if (forwarded != 0) fail("a strobe at the first clk edge after rst_n rose was taken");
    wait_tracker_ready();

    // the reset started in every cycle of a register access, with traffic
    start_background();
    reset_sweep(1'b1, 1'b0);
    stop_background();

    case_reset_replay(1'b1, 1'b0);
  endtask

  // presetn alone
  task automatic test_reset_apb();
    logic [31:0] value;
    bit          err;
    int          pulses = 0;
    wait_tracker_ready();

    // configuration that the APB reset must keep, and a staged coefficient word that it clears
    apb_write_ok(FRAME_LEN, 32'd2400);
    apb_write_ok(THRESHOLD, 32'h00123);
    apb_write_ok(VOTE, 32'h305);
    apb_write_ok(STREAM_CFG + 12'h008, 32'h11);
    apb_write_ok(COEF_DATA + 12'h01C, 32'h1234_5678);
    start_background();

    // a long APB reset in traffic; the bus is ignored while it is low
    tick();
    #0.103ns;
    assert_resets(1'b0, 1'b1);
    repeat (4) ptick();
    apb_sel <= 1'b1;
    apb_write <= 1'b1;
    apb_addr <= CTRL;
    apb_wdata <= 32'h3;
    ptick();
    apb_enable <= 1'b1;
    repeat (6) ptick();
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    #200ns;
    release_resets(1'b0, 1'b1);
    wait_reset_end_pclk();
    apb_access(1'b0, FRAME_LEN, '0, value, err, 1'b1);
    if (err || apb_aborted || value !== 32'd2400) fail($sformatf("FRAME_LEN read in the first cycle after the APB reset: %h", value));
    apb_expect(ID, ID_VALUE);
    apb_expect(CTRL, 32'h0);
    apb_expect(THRESHOLD, 32'h00123);
    apb_expect(VOTE, 32'h305);
    apb_expect(STREAM_CFG + 12'h008, 32'h11);
    apb_expect(COEF_DATA + 12'h01C, 32'h0);
    apb_expect(STATUS, 32'h1, 32'h1);

    // the reset started in every cycle of a register access, with traffic
    reset_sweep(1'b0, 1'b1);
    stop_background();

    // a whole case with APB resets in it: forwarded samples and reports unchanged
    load_case(reset_case);
    set_watchdog_for_case(1.0);
    pulse_resets(1'b1, 1'b0);
    wait_reset_end_pclk();
    wait_tracker_ready();
    run_setup();
    wait_tracker_ready();
    open_expectations();
    fork
      begin
        tick();
        play_case(0, instant_count - 1);
      end
      begin
        for (int p = 1; p <= 4; p++) begin
          wait (played_last >= instant_count * p / 5);
          fork
            apb_access(1'b0, STATUS, '0, value, err);
            begin
              ptick();
              repeat (7 * p) tick();
              #0.103ns;
              assert_resets(1'b0, 1'b1);
              #(min_reset_ns * 1ns);
              release_resets(1'b0, 1'b1);
            end
          join
          wait_reset_end_pclk();
          apb_access(1'b0, CTRL, '0, value, err, 1'b1);
          if (err || apb_aborted || value !== setup_value(CTRL, 32'h0)) fail($sformatf("CTRL reads %h after an APB reset", value));
          apb_expect(FRAME_LEN, setup_value(FRAME_LEN, FRAME_LEN_RESET));
          apb_expect(THRESHOLD, setup_value(THRESHOLD, THRESHOLD_RESET));
          apb_expect(STREAM_CFG, setup_value(STREAM_CFG, STREAM_CFG_RESET));
          pulses++;
        end
      end
    join
    drain_reports(200000);
    list_unmatched();
    check_overruns();
    print_counters();
    if (pulses != 4) fail("APB resets in traffic did not all run");
  endtask

  // both resets together, and trst_n with tck stopped
  task automatic test_reset_all();
    logic [31:0] value;
    bit          tdo;
    int          forwarded;

    // TAP after the start-up reset
    tap_idle(1);
    tap_check_idcode();

    // scan mode lets rst_n act directly
    tap_load_ir(4'h8);
    tap_check_bypass();
    strobe_at_reset_release(forwarded);
    if (forwarded != 1) fail("in scan mode a strobe at the first clk edge after rst_n rose was not taken");

    // macros to BIST, scan mode again, then trst_n in the middle of a DR shift with tck stopped
    tap_load_ir(4'h9);
    tap_scan_dr(32, 32'h2, value);
    tap_load_ir(4'h8);
    start_background();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tck_run = 1'b0;
    #100ns;
    if (jtag_tdo_en !== 1'b1) fail("jtag_tdo_en is not 1 in Shift-DR");
    trst_n = 1'b0;
    #5ns;
    if (jtag_tdo_en !== 1'b0) fail("jtag_tdo_en stays 1 while trst_n is low and tck stopped");
    #5ns;
    jtag_tms = 1'b1;
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    #100ns;
    tck_run = 1'b1;
    tap_idle(1);
    tap_check_idcode();
    stop_background();

    // scan mode and bist_sel are off: the reset synchronizer is back, and the macros serve the core
    strobe_at_reset_release(forwarded);
    if (forwarded != 0) fail("scan mode still on after trst_n: a strobe at the first edge after rst_n rose was taken");
    pulse_resets(1'b0, 1'b1);
    wait_reset_end_pclk();
    wait_tracker_ready();
    check_table_path(3, 17);
    check_table_path(8, 200);

    // both resets in every cycle of a register access, with traffic
    start_background();
    reset_sweep(1'b1, 1'b1);
    stop_background();

    case_reset_replay(1'b1, 1'b1);
  endtask

  // memory BIST through the TAP

  // Instance path of every macro, in the order of the BIST status bits. A fault planted with
  // +sram_fault=TEXT lands in each macro whose path contains TEXT.
  localparam string MACRO_PATHS [21] = '{
    "u_window.g_bank[0].u_sram.g_128x64.u_macro", "u_window.g_bank[1].u_sram.g_128x64.u_macro",
    "u_window.g_bank[2].u_sram.g_128x64.u_macro", "u_window.g_bank[3].u_sram.g_128x64.u_macro",
    "u_window.g_bank[4].u_sram.g_128x64.u_macro", "u_window.g_bank[5].u_sram.g_128x64.u_macro",
    "u_window.g_bank[6].u_sram.g_128x64.u_macro", "u_window.g_bank[7].u_sram.g_128x64.u_macro",
    "u_iddet.u_fft.u_mem0.g_128x64.u_macro", "u_iddet.u_fft.u_mem1.g_128x64.u_macro",
    "u_coef.u_sram.g_64x256.u_macro", "u_cand.u_mem.g_256x34.u_macro",
    "u_tracker.u_cell_table.g_256x64.u_macro",
    "u_tracker.g_history[0].u_bank.g_256x64.u_macro", "u_tracker.g_history[1].u_bank.g_256x64.u_macro",
    "u_tracker.g_history[2].u_bank.g_256x64.u_macro", "u_tracker.g_history[3].u_bank.g_256x64.u_macro",
    "u_tracker.g_history[4].u_bank.g_256x64.u_macro", "u_tracker.g_history[5].u_bank.g_256x64.u_macro",
    "u_tracker.g_history[6].u_bank.g_256x64.u_macro", "u_tracker.g_history[7].u_bank.g_256x64.u_macro"
  };

  function automatic logic [20:0] faulty_macros(string text);
    logic [20:0] found = '0;
    for (int m = 0; m < 21; m++) begin
      for (int i = 0; i + text.len() <= MACRO_PATHS[m].len(); i++) begin
        if (MACRO_PATHS[m].substr(i, i + text.len() - 1) == text) found[m] = 1'b1;
      end
    end
    return found;
  endfunction

  // table rows written before TAP operations must read back unchanged after them (word 5 may hold a
  // planted fault)
  logic [63:0] kept_pattern [3];
  int          kept_macro [3] = '{8, 0, 4};
  int          kept_row [3] = '{3, 250, 6};

  task automatic write_kept_rows();
    foreach (kept_pattern[k]) begin
      kept_pattern[k] = {$urandom, $urandom};
      table_write(kept_macro[k], kept_row[k], kept_pattern[k]);
    end
  endtask

  task automatic check_kept_rows(string after);
    logic [63:0] data;
    foreach (kept_pattern[k]) begin
      table_read(kept_macro[k], kept_row[k], data);
      if (data !== kept_pattern[k]) begin
        fail($sformatf("table %0d row %0d reads %h after %s, written %h", kept_macro[k], kept_row[k], data, after,
                       kept_pattern[k]));
      end
    end
  endtask

  // TAP instructions and scans that must not hand the macros to BIST or start a run
  task automatic tap_traffic();
    logic [31:0] value;
    tap_load_ir(4'h1);
    tap_check_idcode();
    tap_load_ir(4'hF);
    tap_check_bypass();
    tap_scan_dr(32, 32'hFFFF_FFFF, value);
    tap_load_ir(4'h9);
    tap_scan_dr(32, 32'hFFFF_FFFC, value);
    tap_scan_dr(32, 32'h0, value);
    tap_load_ir(4'h8);
    tap_check_bypass();
    tap_load_ir(4'h1);
    tap_check_idcode();
  endtask

  task automatic test_mbist(bit with_fault);
    logic [31:0] value;
    logic [31:0] first;
    logic [20:0] expected = '0;
    string       fault_path = "";
    int          polls = 0;
    int unsigned start_cyc;
    int unsigned cycles;
    int          forwarded_before;

    if (with_fault) begin
      if (!$value$plusargs("sram_fault=%s", fault_path) || fault_path.len() == 0) begin
        fail("mbist_fault needs +sram_fault=<instance path text>");
        finish_run();
      end
      expected = faulty_macros(fault_path);
      if (expected == '0) begin
        fail($sformatf("+sram_fault=%s names no macro", fault_path));
        finish_run();
      end
    end

    wait_tracker_ready();
    check_table_path(5, 99);
    start_background();
    tap_idle(1);
    tap_check_idcode();
    tap_load_ir(4'h1);
    tap_check_idcode();
    tap_check_pause_states();
    tap_load_ir(4'hF);
    tap_check_bypass();
    tap_load_ir(4'h3);
    tap_check_bypass();

    // hand the macros over, start, and see done low while the run goes on
    tap_load_ir(4'h9);
    tap_scan_dr(32, 32'h2, value);
    forwarded_before = fwd_count;
    tap_scan_dr(32, 32'h3, value);
    start_cyc = tap_update_cyc;
    tap_scan_dr(32, 32'h2, value);
    if (value[0]) fail($sformatf("BIST done %0d cycles after the start", tap_capture_cyc - start_cyc));
    tap_idle(50);
    do begin
      tap_scan_dr(32, 32'h2, value);
      polls++;
    end while (!value[0] && polls < 40);
    cycles = tap_capture_cyc - start_cyc;
    note($sformatf("BIST status %h after %0d clk cycles", value, cycles));
    if (!value[0]) fail("BIST never reported done");
    if (value[31:23] !== 9'h0) fail($sformatf("BIST status bits 31 to 23 are %h", value[31:23]));
    if (with_fault) begin
      if (!value[1]) fail("BIST passed with a stuck bit");
      if (value[22:2] !== expected) fail($sformatf("BIST fail bits %b, expected %b", value[22:2], expected));
    end else begin
      if (value[22:1] !== '0) fail($sformatf("BIST failed: status %h", value));
      $display("FIGURE mbist_cycles %0d", cycles);
      if (cycles > 50000) fail($sformatf("BIST took %0d cycles, limit 50000", cycles));
    end
    if (fwd_count - forwarded_before < 5) fail("forwarded samples stopped during BIST");

    // Done and the fail bits hold through further status scans, so no second run starts. A run lasts longer
    // than the time between two captures.
    first = value;
    for (int n = 0; n < 4; n++) begin
      tap_scan_dr(32, 32'h2, value);
      if (value !== first) fail($sformatf("BIST status %h after %h, with no start", value, first));
    end

    // the macros back to the core after a core reset; Test-Logic-Reset clears bist_sel and selects IDCODE
    if (with_fault) begin
      tap_reset_by_tms();
      tap_check_idcode();
    end else begin
      tap_scan_dr(32, 32'h0, value);
    end
    stop_background();
    pulse_resets(1'b1, 1'b0);
    wait_reset_end_pclk();
    wait_tracker_ready();
    check_table_path(5, 99);
    check_table_path(8, 1);

    // later TAP work leaves the macros to the core
    write_kept_rows();
    tap_traffic();
    check_kept_rows("TAP scans with bist_sel low");
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // Run selection

  // Each run has its own process, since the simulator inlines every task into the process that calls it.
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", reset_case));
    min_reset_ns = 64.0 * clk_period_ns > 60.0 ? 64.0 * clk_period_ns : 60.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    case (test_name)
      "workload", "lte_fdd", "lte_tdd", "nr_ssb", "two_streams", "alias_vote", "apb_coef", "reset_core",
      "reset_apb", "reset_all", "mbist", "mbist_fault": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (reset_case == "") reset_case = test_name;
    start_up();
    started = 1'b1;
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lte_fdd" || test_name == "lte_tdd" || test_name == "nr_ssb" || test_name == "two_streams" ||
        test_name == "alias_vote") begin
      run_case_whole(test_name);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_coef") begin
      test_apb_coef();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_all") begin
      test_reset_all();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist" || test_name == "mbist_fault") begin
      test_mbist(test_name == "mbist_fault");
      finish_run();
    end
  end
