// Peak event queue, eight entries, with drop on overflow
module sftd_peak_fifo #(
  parameter int WIDTH = 81,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             dropped,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]  entries [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                full;
  logic                write;
  logic                read;

  // a push that finds the queue full is lost even if an entry leaves in the same cycle
  assign full = (32'(count) == DEPTH);
  assign write = push & ~full;
  assign read = out_valid & out_ready;
  assign dropped = push & full;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(write) - (PTR_BITS+1)'(read);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_ptr] <= push_data;
    end
  end

  assign out_valid = (count != '0);
  assign out_data = entries[read_ptr];

endmodule
