// Behavioural model of the 256x64 SRAM macro, simulation only
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  sram_model #(.DEPTH(256), .WIDTH(64)) u_model (.*);

endmodule
