// Reset pin into one clock domain, active-high output
module sftd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_sync;

  sftd_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (rst_sync)
  );

  // the tester drives the reset pin directly in scan mode
  assign rst = scan_mode ? ~rst_n : rst_sync;

endmodule
