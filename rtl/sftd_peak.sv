// Peak detector: compares each new magnitude with the two before it on the same stream and PSS.
// The groups finish a PSS in the same cycle, so their magnitudes are taken one group per cycle.
// The two previous magnitudes of every stream and PSS sit in a ring that advances once per
// magnitude, because every sweep visits them in the same order (PSS, then group). With fewer than
// four groups each visit of the streams has a ring of its own.
module sftd_peak #(
  parameter int GROUPS = 4,
  parameter int STRIDE = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 result_valid,
  input  logic [2:0]           result_pss,
  input  logic [15:0]          result_index,
  input  logic [1:0]           result_slot,
  input  logic                 result_enable,
  input  logic [20*GROUPS-1:0] magnitudes,
  input  logic [19:0]          cfg_threshold,
  output logic                 event_valid,
  output logic [1:0]           event_stream,
  output logic [2:0]           event_pss,
  output logic [15:0]          event_index,
  output logic [19:0]          event_m0,
  output logic [19:0]          event_m1,
  output logic [19:0]          event_m2
);

  localparam int DEPTH = 6 * GROUPS;

  // one group per cycle
  logic       visit_active;
  logic [1:0] visit_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_active <= 1'b0;
      visit_group <= 2'd0;
    end else if (result_valid) begin
      visit_active <= 1'b1;
      visit_group <= 2'd0;
    end else if (visit_active) begin
      visit_active <= (32'(visit_group) != GROUPS - 1);
      visit_group <= visit_group + 2'd1;
    end
  end

  logic [19:0] current;
  logic [1:0]  slot;
  logic [1:0]  stream;

  assign current = magnitudes[20*visit_group +: 20];
  assign slot = (STRIDE > 1) ? result_slot : 2'd0;
  assign stream = visit_group + 2'(GROUPS * 32'(slot));

  // history rings, one per slot, head at entry 0
  logic [19:0] earlier [STRIDE][DEPTH];
  logic [19:0] middle [STRIDE][DEPTH];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STRIDE; s++) begin
      if (visit_active && 32'(slot) == s) begin
        for (int k = 0; k < DEPTH - 1; k++) begin
          earlier[s][k] <= earlier[s][k+1];
          middle[s][k] <= middle[s][k+1];
        end
        earlier[s][DEPTH-1] <= middle[s][0];
        middle[s][DEPTH-1] <= current;
      end
    end
  end

  // compare
  logic        check_valid;
  logic [1:0]  check_stream;
  logic [19:0] check_m0;
  logic [19:0] check_m1;
  logic [19:0] check_m2;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= visit_active;
    end
  end

  logic [19:0] head_m0;
  logic [19:0] head_m1;

  always_comb begin
    head_m0 = earlier[0][0];
    head_m1 = middle[0][0];
    for (int s = 1; s < STRIDE; s++) begin
      if (32'(slot) == s) begin
        head_m0 = earlier[s][0];
        head_m1 = middle[s][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    check_stream <= stream;
    check_m0 <= head_m0;
    check_m1 <= head_m1;
    check_m2 <= current;
  end

  logic is_peak;

  assign is_peak = check_valid & result_enable & (check_m1 >= cfg_threshold) & (check_m1 >= check_m0) & (check_m1 > check_m2);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= is_peak;
    end
  end

  // the centre magnitude is the previous sweep's
  always_ff @(posedge clk) begin
    event_stream <= check_stream;
    event_pss <= result_pss;
    event_index <= result_index - 16'd256;
    event_m0 <= check_m0;
    event_m1 <= check_m1;
    event_m2 <= check_m2;
  end

endmodule
