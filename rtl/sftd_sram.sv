// SRAM macro wrapper with the memory BIST multiplexer and comparator, and the macro's clock gate.
// The macro is picked by its size. While bist_sel is set, the BIST bus drives the macro and the
// functional side is cut off. BIST read data is compared in two registered steps, a mismatch
// flag per 16-bit group and then the sticky fail bit, which keeps the path after the macro short.
// The macro's clock runs only in cycles in which its chip enable is set, functional or BIST (the
// specification, section Power, Memory clock gates): the gate's enable is the chip enable itself, so
// the macro sees exactly the edges at which it acts. In scan shift scan_en opens the gate.
module sftd_sram
  import sftd_pkg::*;
#(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  // macro number in the BIST status, a label only
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0,
  /* verilator lint_on UNUSEDPARAM */
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  input  logic                  rd_en,
  input  logic [ADDR_WIDTH-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data,

  input  logic                  wr_en,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,

  input  logic                  bist_sel,
  input  bist_req_t             bist_bus,
  output logic                  bist_fail
);

  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  // local copy of the BIST bus
  logic      sel_q;
  bist_req_t bist_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
      bist_q <= '0;
    end else begin
      sel_q <= bist_sel;
      bist_q <= bist_bus;
    end
  end

  // macro inputs
  logic                  mem_ce;
  logic                  mem_we;
  logic [ADDR_WIDTH-1:0] mem_addr;
  logic [WIDTH-1:0]      mem_wd;
  logic [WIDTH-1:0]      mem_rd;

  always_comb begin
    if (sel_q) begin
      mem_ce = bist_q.ce;
      mem_we = bist_q.we;
      mem_addr = bist_q.addr[ADDR_WIDTH-1:0];
      mem_wd = {WIDTH{bist_q.data}};
    end else begin
      mem_ce = rd_en | wr_en;
      mem_we = wr_en;
      mem_addr = wr_en ? wr_addr : rd_addr;
      mem_wd = wr_data;
    end

    // scan never writes a macro
    if (scan_mode) begin
      mem_ce = 1'b0;
    end
  end

  // the macro's clock, gated by its chip enable; the x4 cell drives the macro's clock pin directly
  logic mem_clk;

  sftd_clock_gate #(
    .DRIVE (4)
  ) u_macro_gate (
    .clk         (clk),
    .enable      (mem_ce),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk     (mem_clk),
      .ce_in   (mem_ce),
      .we_in   (mem_we),
      .addr_in (mem_addr),
      .wd_in   (mem_wd),
      .rd_out  (mem_rd)
    );
  end else if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk     (mem_clk),
      .ce_in   (mem_ce),
      .we_in   (mem_we),
      .addr_in (mem_addr),
      .wd_in   (mem_wd),
      .rd_out  (mem_rd)
    );
  end else if (DEPTH == 256 && WIDTH == 34) begin : g_256x34
    fakeram7_256x34 u_macro (
      .clk     (mem_clk),
      .ce_in   (mem_ce),
      .we_in   (mem_we),
      .addr_in (mem_addr),
      .wd_in   (mem_wd),
      .rd_out  (mem_rd)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (mem_clk),
      .ce_in   (mem_ce),
      .we_in   (mem_we),
      .addr_in (mem_addr),
      .wd_in   (mem_wd),
      .rd_out  (mem_rd)
    );
  end

  assign rd_data = sel_q ? '0 : mem_rd;

  // BIST compare
  logic                        cmp_q;
  logic                        expect_q;
  logic [GROUPS*GROUP_WIDTH-1:0] rd_padded;
  logic [GROUPS*GROUP_WIDTH-1:0] expect_padded;
  logic [GROUPS-1:0]           mismatch_q;
  logic                        fail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      cmp_q <= sel_q & bist_q.ce & ~bist_q.we & bist_q.cmp & ~scan_mode;
      expect_q <= bist_q.expected;
    end
  end

  // pad bits compare equal
  assign rd_padded = {{(GROUPS * GROUP_WIDTH - WIDTH){expect_q}}, mem_rd};
  assign expect_padded = {(GROUPS * GROUP_WIDTH){expect_q}};

  always_ff @(posedge clk) begin
    if (rst || bist_q.clear) begin
      mismatch_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        mismatch_q[g] <= cmp_q & (|(rd_padded[g*GROUP_WIDTH +: GROUP_WIDTH] ^ expect_padded[g*GROUP_WIDTH +: GROUP_WIDTH]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_q.clear) begin
      fail_q <= 1'b0;
    end else if (|mismatch_q) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // one access per cycle on the functional side
  assert property (@(posedge clk) disable iff (rst) !(rd_en && wr_en));

endmodule
