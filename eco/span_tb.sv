// Frame reference pulses against each tracker state that can hold back a period's sweep
module span_tb;
  import sftd_pkg::*;

  // clock
  real  clk_period_ns = 0.7407;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // ingest and tracker, joined as in the block
  logic        rst = 1'b1;
  logic        smp_in_valid = 1'b0;
  logic        frame_ref = 1'b0;
  logic        ref_pulse;
  logic        meas_valid = 1'b0;
  logic        meas_ready;
  logic [9:0]  meas_pci = '0;
  logic        track_en = 1'b1;
  logic        tbl_req = 1'b0;
  logic        tbl_ack;
  logic        tracker_ready;

  sftd_ingest u_ingest (
    .clk             (clk),
    .rst             (rst),
    .smp_in_valid    (smp_in_valid),
    .smp_in_data     (96'd0),
    .frame_ref       (frame_ref),
    .cfg_shift       ({NUM_STREAMS{SHIFT_RESET}}),
    .cfg_phase_scale (PHASE_SCALE_RESET),
    .corr_busy       (1'b0),
    .fwd_valid       (),
    .fwd_data        (),
    .win_wr_en       (),
    .win_wr_index    (),
    .win_wr_data     (),
    .sweep_start     (),
    .sweep_index     (),
    .cur_index       (),
    .win_fill        (),
    .ref_seen        (),
    .ref16           (),
    .ref_pulse       (ref_pulse),
    .cnt_overrun_inc ()
  );

  sftd_tracker u_tracker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .meas_valid        (meas_valid),
    .meas_ready        (meas_ready),
    .meas_stream       (2'd1),
    .meas_rat          (1'b0),
    .meas_pci          (meas_pci),
    .meas_ssb          (3'd0),
    .meas_offset       (20'd1000),
    .meas_quality      (9'd300),
    .ref_pulse         (ref_pulse),
    .cfg_track_en      (track_en),
    .cfg_vote_tol      (VOTE_TOL_RESET),
    .cfg_vote_min      (VOTE_MIN_RESET),
    .cfg_frame_len     (FRAME_LEN_RESET),
    .tbl_req           (tbl_req),
    .tbl_write         (1'b0),
    .tbl_sel           (4'd8),
    .tbl_row           (8'd0),
    .tbl_wdata         (64'd0),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (),
    .ready             (tracker_ready),
    .rpt_valid         (),
    .rpt_ready         (1'b1),
    .rpt_data          (),
    .cnt_cell_full_inc (),
    .cnt_rpt_drop_inc  (),
    .bist_sel          (1'b0),
    .bist_req          ('0),
    .bist_fail         ()
  );

  // Edges are counted as the span probe counts them. Values are taken before each edge, so the pin cycle
  // and the probe's pulse cycle compare directly.
  longint cycle = 0;
  longint pin_cycle = -1;
  longint pulse_cycle = -1;
  longint taken_cycle = -1;
  longint ack_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (frame_ref && pin_cycle < 0) pin_cycle = cycle;
    if (ref_pulse && pin_cycle >= 0 && pulse_cycle < 0) pulse_cycle = cycle;
    if (meas_valid && meas_ready) begin
      meas_valid <= 1'b0;
      taken_cycle = cycle;
    end
    if (tbl_req && tbl_ack) begin
      tbl_req <= 1'b0;
      ack_cycle = cycle;
    end
  end

  // inputs change a little after a rising edge
  task automatic tick();
    @(posedge clk);
    #0.05ns;
  endtask

  int failures = 0;

  // Waits past the longest span, then reports the trial. Every trial pulse must come out of ingest.
  task automatic finish_trial(string name, int offset);
    repeat (1100) tick();
    $display("TRIAL %s offset %0d pin %0d pulse %0d taken %0d acked %0d", name, offset, pin_cycle, pulse_cycle,
             taken_cycle, ack_cycle);
    if (pulse_cycle < 0) begin
      $display("FAIL %s: no ref_pulse from the pin pulse at cycle %0d", name, pin_cycle);
      failures++;
    end
    if (meas_valid || tbl_req) begin
      $display("FAIL %s: the request was never taken", name);
      failures++;
    end
    pin_cycle = -1;
    pulse_cycle = -1;
    taken_cycle = -1;
    ack_cycle = -1;
  endtask

  // a pulse of the given width, and a request of the given kind that many cycles after its first cycle
  task automatic trial(string name, int width, int offset, bit lookup, bit table_read);
    for (int c = 0; c <= offset || c < width; c++) begin
      frame_ref <= (c < width);
      if (c == offset && lookup) begin
        meas_valid <= 1'b1;
        meas_pci <= meas_pci + 10'd1;
      end
      if (c == offset && table_read) tbl_req <= 1'b1;
      tick();
    end
    frame_ref <= 1'b0;
    finish_trial(name, offset);
  endtask

  initial begin
    // reset, the clear, and one strobe so that ingest stamps the pulses
    repeat (8) tick();
    rst <= 1'b0;
    tick();
    smp_in_valid <= 1'b1;
    tick();
    smp_in_valid <= 1'b0;
    while (!tracker_ready) tick();
    repeat (20) tick();

    // idle tracker, one-cycle and three-cycle pulses
    trial("idle", 1, 0, 1'b0, 1'b0);
    trial("wide", 3, 0, 1'b0, 1'b0);

    // a 256-row lookup that misses and allocates, taken in each cycle around the pulse's arrival
    for (int offset = 0; offset <= 8; offset++) trial("lookup", 1, offset, 1'b1, 1'b0);

    // a table access with track_en at 0
    track_en <= 1'b0;
    for (int offset = 0; offset <= 8; offset++) trial("table", 1, offset, 1'b0, 1'b1);
    track_en <= 1'b1;

    // a pulse and a strobe in the first cycle after a reset, so the sweep waits for the clear
    rst <= 1'b1;
    repeat (8) tick();
    rst <= 1'b0;
    frame_ref <= 1'b1;
    smp_in_valid <= 1'b1;
    tick();
    frame_ref <= 1'b0;
    smp_in_valid <= 1'b0;
    finish_trial("clear", 0);

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d trials", failures);
    $finish;
  end

endmodule
