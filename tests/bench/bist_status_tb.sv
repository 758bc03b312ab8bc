// BIST done and fail read through the TAP while each status bit reaches tck on its own delay
`timescale 1ns / 1ps

module bist_status_tb;

  import sftd_pkg::*;

  // times in ps, tck at 25 MHz
  localparam longint TCK_PS = 40000;
  localparam int PHASES = 160;
  localparam longint PHASE_STEP_PS = TCK_PS / PHASES;

  // One scan of the MBIST register from Run-Test/Idle back to it takes 37 tck cycles, and the register
  // captures at the third rising edge, the one that leaves Capture-DR.
  localparam int LOOP_CYCLES = 37;
  localparam int CAPTURE_CYCLE = 3;
  localparam longint LOOP_PS = LOOP_CYCLES * TCK_PS;
  localparam int PLACEMENTS = LOOP_CYCLES * PHASES;

  // the first capture this many tck cycles after the last status bit must show the new state
  localparam int SETTLE_CYCLES = 8;

  // Skews of the fail bits behind done, negative where done comes last. 740 ps is one clk period,
  // the most that the constraints leave between the bits, and 10 ns a quarter of tck.
  localparam int SKEW_COUNT = 9;
  localparam longint SKEWS_PS [SKEW_COUNT] = '{0, 740, -740, 2500, -2500, 5000, -5000, 10000, -10000};

  // fail bits of a run, macro 12 alone first
  localparam int PATTERN_COUNT = 6;
  localparam logic [NUM_MACROS-1:0] PATTERNS [PATTERN_COUNT] = '{
    21'h001000, 21'h1FFFFF, 21'h000001, 21'h100000, 21'h0AAAAA, 21'h000000
  };

  // a core reset comes one to eight tck periods after the end of a run, in steps of a quarter period
  localparam int HOLD_STEPS = 29;

  localparam int MAX_FAIL_LINES = 10;

  // TAP pins and the BIST status from the clk side
  logic                  tck = 1'b0;
  logic                  trst_n = 1'b0;
  logic                  jtag_tms = 1'b1;
  logic                  jtag_tdi = 1'b0;
  logic                  jtag_tdo;
  logic                  jtag_tdo_en;
  logic                  scan_mode;
  logic                  bist_sel;
  logic                  bist_start;
  logic                  bist_done = 1'b0;
  logic [NUM_MACROS-1:0] bist_fail = '0;

  sftd_tap dut (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (jtag_tms),
    .tdi        (jtag_tdi),
    .tdo        (jtag_tdo),
    .tdo_en     (jtag_tdo_en),
    .scan_mode  (scan_mode),
    .bist_sel   (bist_sel),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  `include "jtag_tasks.svh"

  initial begin
    forever #(TCK_PS / 2 * 1ps) tck = ~tck;
  end

  // $realtime goes through a variable, because the simulator rounds it to the time unit inside an expression
  function automatic longint now_ps();
    real time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps < now_ps()) begin
      $display("FAIL bench: asked to wait for %0d ps at %0d ps", time_ps, now_ps());
      $fatal(1);
    end
    if (time_ps > now_ps()) begin
      #((time_ps - now_ps()) * 1ps);
    end
  endtask

  function automatic string ns(longint time_ps);
    return $sformatf("%0.3f ns", real'(time_ps) / 1000.0);
  endfunction

  function automatic string order(longint skew_ps);
    if (skew_ps > 0) begin
      return $sformatf("fail %s after done", ns(skew_ps));
    end else if (skew_ps < 0) begin
      return $sformatf("done %s after fail", ns(-skew_ps));
    end
    return "no skew";
  endfunction

  // status transitions as the controller makes them
  typedef enum int {
    END_OF_RUN,
    START_OF_RUN,
    CORE_RESET
  } kind_t;

  localparam string KIND_NAMES [3] = '{"end of run", "start of run", "core reset"};

  class Transition;
    kind_t                 kind;
    int                    skew_index;
    int                    placement;
    logic [NUM_MACROS-1:0] finished;
    logic                  settled_done;
    bit                    settled_check;
    longint                edge_ps;
    longint                first_ps;
    longint                last_ps;
    longint                hold_ps;
    bit                    settled_seen;

    function new(kind_t kind, int skew_index, int placement, logic [NUM_MACROS-1:0] finished,
                 bit settled_check);
      this.kind = kind;
      this.skew_index = skew_index;
      this.placement = placement;
      this.finished = finished;
      this.settled_done = (kind == END_OF_RUN);
      this.settled_check = settled_check;
    endfunction

    function string describe();
      string name = KIND_NAMES[kind];
      if (kind == CORE_RESET) begin
        name = $sformatf("core reset %s after the end of a run", ns(hold_ps));
      end
      return $sformatf("%s, %s, F 0x%06h, clk edge %0d cycles and %s into the scan", name,
                       order(SKEWS_PS[skew_index]), finished, placement / PHASES,
                       ns(PHASE_STEP_PS / 2 + (placement % PHASES) * PHASE_STEP_PS));
    endfunction
  endclass

  Transition transitions [$];

  // checks
  int     violations = 0;
  int     violations_by [3][SKEW_COUNT];
  int     transitions_by [3];
  longint captures = 0;
  longint done_captures = 0;

  function automatic void violation(Transition transition, longint capture_ps, logic [31:0] value, string what);
    violations++;
    if (transition != null) begin
      violations_by[transition.kind][transition.skew_index]++;
    end
    if (violations <= MAX_FAIL_LINES) begin
      $display("FAIL %s: capture at %s read 0x%08h, %s", transition == null ? "before the first run" :
               transition.describe(), ns(capture_ps), value, what);
    end
  endfunction

  // Every capture with done 1 shows the fail bits of the run that has finished, and the first capture
  // after a transition has settled shows its new done.
  function automatic void check_capture(longint capture_ps, logic [31:0] value);
    Transition             latest = null;
    logic [NUM_MACROS-1:0] finished = '0;
    logic [31:0]           expected;

    while (transitions.size() > 1 && transitions[1].first_ps < capture_ps) begin
      void'(transitions.pop_front());
    end
    if (transitions.size() > 0 && transitions[0].first_ps < capture_ps) begin
      latest = transitions[0];
      finished = latest.finished;
    end

    captures++;
    expected = {9'd0, finished, |finished, 1'b1};
    if (value[31:23] !== '0) begin
      violation(latest, capture_ps, value, "bits 31 to 23 are not 0");
    end else if (value[0] === 1'b1) begin
      done_captures++;
      if (value !== expected) begin
        violation(latest, capture_ps, value, $sformatf("expected 0x%08h with done", expected));
      end
    end

    if (latest != null && !latest.settled_seen && capture_ps >= latest.last_ps + SETTLE_CYCLES * TCK_PS) begin
      latest.settled_seen = 1'b1;
      if (latest.settled_check && value[0] !== latest.settled_done) begin
        violation(latest, capture_ps, value, $sformatf("done still %b at %0d tck cycles after the last bit arrived",
                                                       value[0], SETTLE_CYCLES));
      end
    end
  endfunction

  // capture loop, the tester repeating the MBIST scan with bist_sel kept
  longint loop_origin_ps = 0;
  bit     looping = 1'b0;
  longint last_check_ps = 0;

  initial begin
    logic [31:0] value;
    longint      loop_start_ps;

    #50ns;
    trst_n = 1'b1;
    tap_idle(2);
    tap_instruction(4'h9);
    tap_data(32, 32'h00000002, value);

    // the update lands on the edge at which the scan returns
    #1ns;
    if (bist_sel !== 1'b1 || scan_mode !== 1'b0 || jtag_errors != 0) begin
      $display("FAIL the TAP did not take the MBIST instruction and bist_sel");
      $fatal(1);
    end

    @(posedge tck);
    loop_origin_ps = now_ps();
    looping = 1'b1;
    forever begin
      loop_start_ps = now_ps();
      tap_data(32, 32'h00000002, value);
      if (now_ps() != loop_start_ps + LOOP_PS) begin
        $display("FAIL bench: a scan took %0d ps", now_ps() - loop_start_ps);
        $fatal(1);
      end
      check_capture(loop_start_ps + CAPTURE_CYCLE * TCK_PS, value);
      last_check_ps = now_ps();
    end
  end

  // times on the capture loop
  function automatic longint within_loop(int placement);
    return (placement / PHASES) * TCK_PS + PHASE_STEP_PS / 2 + (placement % PHASES) * PHASE_STEP_PS;
  endfunction

  function automatic longint place_after(longint after_ps, int placement);
    longint loops = 0;
    if (after_ps >= loop_origin_ps + within_loop(placement)) begin
      loops = (after_ps - loop_origin_ps - within_loop(placement)) / LOOP_PS + 1;
    end
    return loop_origin_ps + loops * LOOP_PS + within_loop(placement);
  endfunction

  function automatic longint capture_after(longint after_ps);
    longint first_ps = loop_origin_ps + CAPTURE_CYCLE * TCK_PS;
    longint loops = 0;
    if (after_ps > first_ps) begin
      loops = (after_ps - first_ps + LOOP_PS - 1) / LOOP_PS;
    end
    return first_ps + loops * LOOP_PS;
  endfunction

  // Each bit has its own delay from the clk edge, and each fail bit lags done (or leads it, for a negative
  // skew) by between half the skew and all of it. Delays are multiples of 10 ps and the clk edges fall on odd
  // multiples of 125 ps after a tck edge, so no bit changes on a tck edge, where the order would be the
  // simulator's choice.
  function automatic longint bit_delay(longint skew_ps, int index);
    longint span = skew_ps < 0 ? -skew_ps : skew_ps;
    if (index == NUM_MACROS) begin
      return skew_ps < 0 ? span : 0;
    end
    if (skew_ps < 0) begin
      return (span * index / (2 * NUM_MACROS)) / 10 * 10;
    end
    return (span * (2 * NUM_MACROS - index) / (2 * NUM_MACROS)) / 10 * 10;
  endfunction

  // Plays a transition from its clk edge, bit by bit, to done_value and fail_value.
  task automatic play(Transition transition, longint edge_ps, logic done_value, logic [NUM_MACROS-1:0] fail_value);
    longint delay [NUM_MACROS + 1];
    bit     pending [NUM_MACROS + 1];
    longint next_ps;
    int     left;

    for (int index = 0; index <= NUM_MACROS; index++) begin
      delay[index] = bit_delay(SKEWS_PS[transition.skew_index], index);
      pending[index] = 1'b1;
    end
    transition.edge_ps = edge_ps;
    transition.first_ps = edge_ps + delay[0];
    transition.last_ps = edge_ps + delay[0];
    foreach (delay[index]) begin
      if (edge_ps + delay[index] < transition.first_ps) transition.first_ps = edge_ps + delay[index];
      if (edge_ps + delay[index] > transition.last_ps) transition.last_ps = edge_ps + delay[index];
    end
    transitions.push_back(transition);
    transitions_by[transition.kind]++;

    left = NUM_MACROS + 1;
    while (left > 0) begin
      next_ps = -1;
      for (int index = 0; index <= NUM_MACROS; index++) begin
        if (pending[index] && (next_ps < 0 || delay[index] < next_ps)) begin
          next_ps = delay[index];
        end
      end
      wait_until(edge_ps + next_ps);
      for (int index = 0; index <= NUM_MACROS; index++) begin
        if (pending[index] && delay[index] == next_ps) begin
          if (index == NUM_MACROS) begin
            bist_done = done_value;
          end else begin
            bist_fail[index] = fail_value[index];
          end
          pending[index] = 1'b0;
          left--;
        end
      end
    end
  endtask

  // trials
  initial begin
    Transition transition;
    Transition run_end;
    longint    after_ps;
    longint    hold_ps;
    logic [NUM_MACROS-1:0] pattern;

    wait (looping);
    after_ps = now_ps();

    for (int skew_index = 0; skew_index < SKEW_COUNT; skew_index++) begin
      for (int pattern_index = 0; pattern_index < PATTERN_COUNT; pattern_index++) begin
        pattern = PATTERNS[pattern_index];
        for (int placement = 0; placement < PLACEMENTS; placement++) begin

          // end of a run, then the start of the next
          transition = new(END_OF_RUN, skew_index, placement, pattern, 1'b1);
          play(transition, place_after(after_ps, placement), 1'b1, pattern);
          after_ps = capture_after(transition.last_ps + SETTLE_CYCLES * TCK_PS);

          transition = new(START_OF_RUN, skew_index, placement, pattern, 1'b1);
          play(transition, place_after(after_ps, placement), 1'b0, '0);
          after_ps = capture_after(transition.last_ps + SETTLE_CYCLES * TCK_PS);

          // end of a run, and a core reset one to eight tck cycles later
          run_end = new(END_OF_RUN, skew_index, placement, pattern, 1'b0);
          play(run_end, place_after(after_ps, placement), 1'b1, pattern);
          hold_ps = TCK_PS + (placement % HOLD_STEPS) * TCK_PS / 4;
          transition = new(CORE_RESET, skew_index, placement, pattern, 1'b1);
          transition.hold_ps = hold_ps;
          play(transition, run_end.edge_ps + hold_ps, 1'b0, '0);
          after_ps = capture_after(transition.last_ps + SETTLE_CYCLES * TCK_PS);
        end
      end
    end

    wait (last_check_ps > after_ps);
    finish();
  end

  // violations by transition and skew, then the verdict
  task automatic finish();
    string counts;
    int    total;
    for (int kind = 0; kind < 3; kind++) begin
      counts = "";
      total = 0;
      for (int skew_index = 0; skew_index < SKEW_COUNT; skew_index++) begin
        if (violations_by[kind][skew_index] > 0) begin
          counts = {counts, counts == "" ? " (" : ", ",
                    $sformatf("%0d with %s", violations_by[kind][skew_index], order(SKEWS_PS[skew_index]))};
          total += violations_by[kind][skew_index];
        end
      end
      $display("%s: %0d transitions and %0d violations%s", KIND_NAMES[kind], transitions_by[kind], total,
               counts == "" ? "" : {counts, ")"});
    end
    if (jtag_errors != 0) begin
      $display("FAIL %0d scans without jtag_tdo_en or with a wrong instruction capture", jtag_errors);
      violations += jtag_errors;
    end
    if (violations == 0) begin
      $display("PASS bist_status: %0d captures, %0d with done", captures, done_captures);
      $finish;
    end else begin
      $display("FAIL bist_status: %0d violations in %0d captures, %0d with done", violations, captures, done_captures);
      $fatal(1);
    end
  endtask

endmodule
