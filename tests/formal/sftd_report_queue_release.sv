// rtl/sftd_report_queue.sv of release 1.0 (bae4945), renamed, the reference of report_queue.sby
// Four-entry report queue whose first entry drives the report port
module sftd_report_queue_release (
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
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] insert;
  logic [63:0]      next_data [DEPTH];

  assign pop = entry_valid[0] && rpt_ready;

  // valid entries stay packed from entry 0, so a push lands on the first free entry after the shift
  always_comb begin
    if (pop) begin
      kept_valid = {1'b0, entry_valid[DEPTH-1:1]};
    end else begin
      kept_valid = entry_valid;
    end
  end

  assign insert = {DEPTH{push}} & ~kept_valid & {kept_valid[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      drop_inc <= 1'b0;
    end else begin
      entry_valid <= kept_valid | insert;
      drop_inc <= push && kept_valid[DEPTH-1];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      next_data[i] = pop ? entry_data[i + 1] : entry_data[i];
    end
    next_data[DEPTH-1] = entry_data[DEPTH-1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert[i]) begin
        entry_data[i] <= push_data;
      end else begin
        entry_data[i] <= next_data[i];
      end
    end
  end

  assign rpt_valid = entry_valid[0];
  assign rpt_data = entry_data[0];

endmodule
