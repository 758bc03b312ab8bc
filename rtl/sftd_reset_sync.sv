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

  // The tester drives the reset pin directly in scan mode. The bypass is a kit cell, so that synthesis
  // cannot merge it into logic where scan_mode no longer blocks the raw pin in functional modes.
  logic pin_reset;
  logic test_off;

  assign pin_reset = ~rst_n;
  assign test_off = ~scan_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (test_off),
    .B2 (rst_sync),
    .Y  (rst)
  );

endmodule
