// PSS coefficient store, loaded one word at a time between correlator reads
module sftd_coef
  import sftd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data,

  input  logic         load_req,
  input  logic [5:0]   load_addr,
  input  logic [255:0] load_data,
  output logic         load_done,

  input  logic         bist_sel,
  input  bist_req_t    bist_req,
  output logic         bist_fail
);

  // load waits for a cycle without a read
  logic load_pending;
  logic load_write;

  assign load_write = (load_req | load_pending) & ~rd_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_pending <= (load_req | load_pending) & rd_en;
      load_done <= load_write;
    end
  end

  sftd_sram #(
    .DEPTH (64),
    .WIDTH (256),
    .INDEX (10)
  ) u_sram (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_en     (load_write),
    .wr_addr   (load_addr),
    .wr_data   (load_data),
    .bist_sel  (bist_sel),
    .bist_bus  (bist_req),
    .bist_fail (bist_fail)
  );

endmodule
