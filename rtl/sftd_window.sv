// Sample window: eight interleaved banks read as eight consecutive instants in one cycle.
// Word i is kept in bank i mod 8 at address (i div 8) mod 128, so any eight consecutive
// instants hit every bank once. Requests are registered before the banks, and the bank
// outputs are registered and then rotated, so read data returns four cycles after the
// request (WIN_LAT = 4) with output word l holding instant index + l.
module sftd_window
  import sftd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         wr_en,
  input  logic [15:0]  wr_index,
  input  logic [63:0]  wr_data,

  input  logic         sweep_rd_en,
  input  logic [15:0]  sweep_rd_index,
  input  logic         fetch_rd_req,
  input  logic [15:0]  fetch_rd_index,
  output logic         fetch_rd_gnt,

  output logic [511:0] rd_data,
  output logic         rd_sweep_valid,
  output logic         rd_fetch_valid,

  input  logic         bist_sel,
  input  bist_req_t    bist_req,
  output logic [7:0]   bist_fail
);

  localparam int BANKS = 8;

  // arbitration: write, then sweep, then fetch
  logic        read_go;
  logic        sweep_go;
  logic [15:0] read_index;

  assign fetch_rd_gnt = fetch_rd_req & ~wr_en & ~sweep_rd_en;
  assign sweep_go = sweep_rd_en & ~wr_en;
  assign read_go = sweep_go | fetch_rd_gnt;
  assign read_index = sweep_rd_en ? sweep_rd_index : fetch_rd_index;

  // request registers
  logic             bank_rd_en;
  logic [BANKS-1:0] bank_wr_en;
  logic [6:0]       bank_rd_addr [BANKS];
  logic [6:0]       bank_wr_addr;
  logic [63:0]      bank_wr_data;
  logic             sweep_1;
  logic             fetch_1;
  logic [2:0]       rotate_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_en <= 1'b0;
      bank_wr_en <= '0;
      sweep_1 <= 1'b0;
      fetch_1 <= 1'b0;
    end else begin
      bank_rd_en <= read_go;
      for (int b = 0; b < BANKS; b++) begin
        bank_wr_en[b] <= wr_en & (wr_index[2:0] == 3'(b));
      end
      sweep_1 <= sweep_go;
      fetch_1 <= fetch_rd_gnt;
    end
  end

  // a bank below the start bank holds its instant one row further on
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rd_addr[b] <= read_index[9:3] + 7'(3'(b) < read_index[2:0]);
    end
    bank_wr_addr <= wr_index[9:3];
    bank_wr_data <= wr_data;
    rotate_1 <= read_index[2:0];
  end

  // banks
  logic [63:0] bank_rd_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sftd_sram #(
      .DEPTH (128),
      .WIDTH (64),
      .INDEX (b)
    ) u_sram (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .rd_en     (bank_rd_en),
      .rd_addr   (bank_rd_addr[b]),
      .rd_data   (bank_rd_data[b]),
      .wr_en     (bank_wr_en[b]),
      .wr_addr   (bank_wr_addr),
      .wr_data   (bank_wr_data),
      .bist_sel  (bist_sel),
      .bist_bus  (bist_req),
      .bist_fail (bist_fail[b])
    );
  end

  // The banks hold their outputs between reads, so these registers need no enable.
  logic [63:0] bank_out [BANKS];
  logic        sweep_2;
  logic        fetch_2;
  logic        sweep_3;
  logic        fetch_3;
  logic [2:0]  rotate_2;
  logic [2:0]  rotate_3;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_out[b] <= bank_rd_data[b];
    end
    rotate_2 <= rotate_1;
    rotate_3 <= rotate_2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_2 <= 1'b0;
      fetch_2 <= 1'b0;
      sweep_3 <= 1'b0;
      fetch_3 <= 1'b0;
      rd_sweep_valid <= 1'b0;
      rd_fetch_valid <= 1'b0;
    end else begin
      sweep_2 <= sweep_1;
      fetch_2 <= fetch_1;
      sweep_3 <= sweep_2;
      fetch_3 <= fetch_2;
      rd_sweep_valid <= sweep_3;
      rd_fetch_valid <= fetch_3;
    end
  end

  // rotate to instant order
  always_ff @(posedge clk) begin
    for (int l = 0; l < BANKS; l++) begin
      rd_data[64*l +: 64] <= bank_out[3'(rotate_3 + 3'(l))];
    end
  end

  // ingest writes only while the correlator is idle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_en && sweep_rd_en));
    end
  end

endmodule
