// Behavioural model of the 256x34 SRAM macro, simulation only
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  sram_model #(.DEPTH(256), .WIDTH(34)) u_model (.*);

endmodule
