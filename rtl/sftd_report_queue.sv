// Four-entry report queue whose first entry drives the report port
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

  logic [DEPTH-1:0] entry_valid;
  logic [63:0]      entry_data [DEPTH];

  logic             pop;

  // rpt_ready arrives late in the cycle, after the sync controller's channel, and selects the next
  // content of every entry. Each entry's next value is therefore computed for both outcomes, held and
  // popped, from registered state alone, and pop picks one of the two in front of the flops.
  logic [DEPTH-1:0] valid_held;
  logic [DEPTH-1:0] valid_popped;
  logic [DEPTH-1:0] insert_held;
  logic [DEPTH-1:0] insert_popped;
  logic             drop_held;
  logic             drop_popped;
  logic [63:0]      data_held [DEPTH];
  logic [63:0]      data_popped [DEPTH];

  assign pop = entry_valid[0] && rpt_ready;

  // valid entries stay packed from entry 0, so a push lands on the first free entry after the shift
  assign valid_held = entry_valid;
  assign valid_popped = {1'b0, entry_valid[DEPTH-1:1]};
  assign insert_held = {DEPTH{push}} & ~valid_held & {valid_held[DEPTH-2:0], 1'b1};
  assign insert_popped = {DEPTH{push}} & ~valid_popped & {valid_popped[DEPTH-2:0], 1'b1};
  assign drop_held = push && valid_held[DEPTH-1];
  assign drop_popped = push && valid_popped[DEPTH-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      drop_inc <= 1'b0;
    end else begin
      entry_valid <= pop ? (valid_popped | insert_popped) : (valid_held | insert_held);
      drop_inc <= pop ? drop_popped : drop_held;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      data_held[i] = insert_held[i] ? push_data : entry_data[i];
      data_popped[i] = insert_popped[i] ? push_data : (i < DEPTH - 1 ? entry_data[i + 1] : entry_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_data[i] <= pop ? data_popped[i] : data_held[i];
    end
  end

  assign rpt_valid = entry_valid[0];
  assign rpt_data = entry_data[0];

endmodule
