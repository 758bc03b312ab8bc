// Correlator bank: sweep control, coefficient and sample distribution, lane groups, peak detection.
// A sweep searches one new window position of every served stream against the six PSS in
// 192 beats, one window read of eight instants per beat. Window data and coefficients are
// registered once near the macros and again at each group, and each group returns one
// magnitude per PSS to the peak detector, whose events queue for the timing unit.
module sftd_corr #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         sweep_start,
  input  logic [15:0]  sweep_index,
  output logic         sweep_rd_en,
  output logic [15:0]  sweep_rd_index,
  input  logic [511:0] rd_data,
  input  logic         rd_sweep_valid,
  output logic         coef_rd_en,
  output logic [5:0]   coef_rd_addr,
  input  logic [255:0] coef_rd_data,
  output logic         corr_busy,

  input  logic         peak_enable,
  input  logic [19:0]  cfg_threshold,
  output logic         peak_valid,
  input  logic         peak_ready,
  output logic [1:0]   peak_stream,
  output logic [2:0]   peak_pss,
  output logic [15:0]  peak_index,
  output logic [19:0]  peak_m0,
  output logic [19:0]  peak_m1,
  output logic [19:0]  peak_m2,
  output logic         cnt_peak_drop_inc,
  output logic         cnt_peak_inc
);

  localparam int GROUPS = LANES / 8;
  // With fewer than four groups the streams are visited in turn, 1,024 instants at a time, so that a
  // visit searches its streams at every position: group g serves stream
  // (g + GROUPS * floor(i / 1024)) mod 4 in the sweep of instant i. The schedule repeats after
  // STRIDE = 4 / gcd(GROUPS, 4) visits, so three groups take four visits and search each stream in
  // three of them.
  localparam int STRIDE = (GROUPS == 3) ? 4 : 4 / GROUPS;
  localparam int VISIT_BITS = 10;
  localparam int BEATS = 192;
  localparam logic [1:0] SLOT_MASK = 2'(STRIDE - 1);

  // Sweep timing from the cycle s of sweep_start (beat b = 32p + j is issued in cycle s+b):
  //   corr_busy is 1 in cycles s to s+191, from sweep_start itself in cycle s, so a window
  //   write (issued only while corr_busy = 0) never meets a sweep read.
  //   Window data of beat b is back in s+b+4, the coefficient word of beats 4m to 4m+3 is
  //   read in s+4m+2, and the lanes take both in s+b+5.
  //   The magnitude of PSS p is ready in s+32p+42. Groups are checked one per cycle, so the
  //   event of group g is issued (cnt_peak_inc) in s+32p+45+g and reaches peak_valid one
  //   cycle later. Events leave in the order sweep, PSS, group.
  //   An event that finds all eight queue entries taken is dropped (cnt_peak_drop_inc with
  //   cnt_peak_inc), even if an entry leaves in that cycle.

  // sweep control
  logic        start;
  logic        busy;
  logic [7:0]  beat_count;
  logic [7:0]  beat;
  logic        beat_valid;
  logic [15:0] base_index;
  logic [15:0] next_index;
  logic [15:0] issue_index;
  logic        issue_enable;
  logic [1:0]  issue_slot;
  logic [1:0]  start_slot;
  logic        history_ready;

  assign start = sweep_start & ~busy;
  assign beat = start ? 8'd0 : beat_count;
  assign beat_valid = start | busy;
  assign corr_busy = sweep_start | busy;
  assign start_slot = sweep_index[VISIT_BITS +: 2] & SLOT_MASK;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      beat_count <= 8'd0;
    end else if (start) begin
      busy <= 1'b1;
      beat_count <= 8'd1;
    end else if (busy) begin
      busy <= (beat_count != 8'(BEATS - 1));
      beat_count <= beat_count + 8'd1;
    end
  end

  // read addresses
  assign sweep_rd_en = beat_valid;
  assign sweep_rd_index = start ? sweep_index - 16'd255 : next_index;

  always_ff @(posedge clk) begin
    if (start) begin
      base_index <= sweep_index - 16'd255;
      next_index <= sweep_index - 16'd247;
    end else if (busy) begin
      next_index <= (beat[4:0] == 5'd31) ? base_index : next_index + 16'd8;
    end
  end

  // The first two sweeps of a visit find the magnitudes of an earlier visit in the peak detector's
  // history, so they issue no peak.
  if (STRIDE > 1) begin : g_history_ready
    assign history_ready = (sweep_index[VISIT_BITS-1:0] >= 10'd2);
  end else begin : g_history_ready_full
    assign history_ready = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_enable <= 1'b0;
    end else if (start) begin
      issue_enable <= peak_enable & history_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_index <= sweep_index;
      issue_slot <= start_slot;
    end
  end

  // beat pipeline
  logic       valid_1;
  logic [2:0] pss_1;
  logic [4:0] tap_1;
  logic [1:0] slot_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    pss_1 <= beat[7:5];
    tap_1 <= beat[4:0];
    slot_1 <= start ? start_slot : issue_slot;
  end

  logic       valid_2;
  logic       first_2;
  logic       last_2;
  logic [1:0] slice_2;
  logic [2:0] pss_2;
  logic [1:0] slot_2;
  logic       first_3;
  logic       last_3;
  logic [1:0] slice_3;
  logic [2:0] pss_3;
  logic [1:0] slot_3;
  logic       valid_4;
  logic       first_4;
  logic       last_4;
  logic [1:0] slice_4;
  logic [2:0] pss_4;
  logic [1:0] slot_4;
  logic       valid_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= valid_1 & (tap_1 == 5'd0);
      last_2 <= valid_1 & (tap_1 == 5'd31);
      valid_3 <= valid_2;
      first_3 <= first_2;
      last_3 <= last_2;
      valid_4 <= valid_3;
      first_4 <= first_3;
      last_4 <= last_3;
    end
  end

  always_ff @(posedge clk) begin
    slice_2 <= tap_1[1:0];
    pss_2 <= pss_1;
    slot_2 <= slot_1;
    slice_3 <= slice_2;
    pss_3 <= pss_2;
    slot_3 <= slot_2;
    slice_4 <= slice_3;
    pss_4 <= pss_3;
    slot_4 <= slot_3;
  end

  // coefficient reads, one word per four beats
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_rd_en <= 1'b0;
    end else begin
      coef_rd_en <= valid_1 & (tap_1[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    coef_rd_addr <= {pss_1, tap_1[4:2]};
  end

  // The macro holds its output between reads, so this register needs no enable.
  logic [255:0] coef_word;

  always_ff @(posedge clk) begin
    coef_word <= coef_rd_data;
  end

  logic [63:0] coef_slice;

  assign coef_slice = coef_word[64*slice_4 +: 64];

  // group clock enable, with one cycle of margin at each end
  logic       group_enable;
  logic [3:0] group_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_enable <= 1'b0;
      group_tail <= 4'd0;
    end else begin
      group_enable <= valid_2 | (group_tail != 4'd0);
      if (valid_2) begin
        group_tail <= 4'd8;
      end else if (group_tail != 4'd0) begin
        group_tail <= group_tail - 4'd1;
      end
    end
  end

  // lane groups
  logic [20*GROUPS-1:0] magnitudes;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0]   stream;
    logic [127:0] samples;

    assign stream = 2'(g) + 2'(GROUPS * 32'(slot_4));

    for (genvar l = 0; l < 8; l++) begin : g_sample
      assign samples[16*l +: 16] = rd_data[64*l + 16*stream +: 16];
    end

    sftd_corr_group u_group (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .clock_enable (group_enable),
      .samples      (samples),
      .coefs        (coef_slice),
      .beat_first   (first_4),
      .beat_last    (last_4),
      .magnitude    (magnitudes[20*g +: 20])
    );
  end

  // results
  logic [6:0]  result_delay;
  logic        result_valid;
  logic [2:0]  result_pss;
  logic [15:0] result_index;
  logic        result_enable;
  logic [1:0]  result_slot;

  assign result_valid = result_delay[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_delay <= 7'd0;
    end else begin
      result_delay <= {result_delay[5:0], last_4};
    end
  end

  always_ff @(posedge clk) begin
    if (last_4) begin
      result_pss <= pss_4;
    end
  end

  // a sweep's results outlast its issue, so they take a copy of its instant at PSS 0
  always_ff @(posedge clk) begin
    if (rst) begin
      result_enable <= 1'b0;
    end else if (result_valid && result_pss == 3'd0) begin
      result_enable <= issue_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_pss == 3'd0) begin
      result_index <= issue_index;
      result_slot <= issue_slot;
    end
  end

  // peak detection and queue
  logic        event_valid;
  logic [1:0]  event_stream;
  logic [2:0]  event_pss;
  logic [15:0] event_index;
  logic [19:0] event_m0;
  logic [19:0] event_m1;
  logic [19:0] event_m2;

  sftd_peak #(
    .GROUPS (GROUPS),
    .STRIDE (STRIDE)
  ) u_peak (
    .clk           (clk),
    .rst           (rst),
    .result_valid  (result_valid),
    .result_pss    (result_pss),
    .result_index  (result_index),
    .result_slot   (result_slot),
    .result_enable (result_enable),
    .magnitudes    (magnitudes),
    .cfg_threshold (cfg_threshold),
    .event_valid   (event_valid),
    .event_stream  (event_stream),
    .event_pss     (event_pss),
    .event_index   (event_index),
    .event_m0      (event_m0),
    .event_m1      (event_m1),
    .event_m2      (event_m2)
  );

  sftd_peak_fifo #(
    .WIDTH (81),
    .DEPTH (8)
  ) u_peak_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (event_valid),
    .push_data ({event_stream, event_pss, event_index, event_m0, event_m1, event_m2}),
    .dropped   (cnt_peak_drop_inc),
    .out_valid (peak_valid),
    .out_ready (peak_ready),
    .out_data  ({peak_stream, peak_pss, peak_index, peak_m0, peak_m1, peak_m2})
  );

  assign cnt_peak_inc = event_valid;

  // protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sweep_start && busy));
      assert (rd_sweep_valid == valid_4);
    end
  end

endmodule
