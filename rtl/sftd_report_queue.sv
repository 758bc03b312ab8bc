// Four-entry report queue whose head drives the report port from registers.
// rpt_ready arrives late in the cycle, so it only records that the head was taken and picks the next port
// register value from two that are ready; the entries shift one cycle later. A push that meets a full queue
// whose head is taken in the same cycle goes to a fifth entry, which the deferred shift brings into the four.
module sftd_report_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic        drop_inc,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  localparam int DEPTH = 4;

  logic [DEPTH:0] entry_valid;
  logic [63:0]    entry_data [DEPTH+1];
  logic           taken_q;

  // the queue as the port sees it, with the deferred shift applied
  logic [DEPTH:0] seen_valid;
  logic [63:0]    seen_data [DEPTH+1];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      seen_valid[i] = taken_q ? entry_valid[i + 1] : entry_valid[i];
      seen_data[i] = taken_q ? entry_data[i + 1] : entry_data[i];
    end
    seen_valid[DEPTH] = taken_q ? 1'b0 : entry_valid[DEPTH];
    seen_data[DEPTH] = entry_data[DEPTH];
  end

  // valid entries stay packed from entry 0, so a push goes to the first free one
  logic           full;
  logic           taken;
  logic [DEPTH:0] insert;

  assign full = seen_valid[DEPTH-1];
  assign taken = rpt_valid && rpt_ready;
  assign insert = {DEPTH+1{push}} & ~seen_valid & {seen_valid[DEPTH-1:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      taken_q <= 1'b0;
      drop_inc <= 1'b0;
    end else begin
      entry_valid[DEPTH-1:0] <= seen_valid[DEPTH-1:0] | insert[DEPTH-1:0];
      entry_valid[DEPTH] <= insert[DEPTH] && taken;
      taken_q <= taken;
      drop_inc <= push && full && !taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i <= DEPTH; i++) begin
      entry_data[i] <= insert[i] ? push_data : seen_data[i];
    end
  end

  // the port registers: the next head, as it stands with the head taken or kept
  logic        head_valid_kept;
  logic        head_valid_next;
  logic [63:0] head_data_kept;
  logic [63:0] head_data_next;

  assign head_valid_kept = seen_valid[0] | insert[0];
  assign head_valid_next = seen_valid[1] | insert[1];
  assign head_data_kept = insert[0] ? push_data : seen_data[0];
  assign head_data_next = insert[1] ? push_data : seen_data[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= taken ? head_valid_next : head_valid_kept;
    end
  end

  always_ff @(posedge clk) begin
    rpt_data <= taken ? head_data_next : head_data_kept;
  end

endmodule
