// The first tck edge after trst_n rises, bound into the TAP
// Nothing times the release of trst_n against tck, so each flop that trst_n clears may still be held at that
// edge or may take its next value. We prove that the next value equals the reset value for every such flop
// but state bit 0 and tdo, so any mix of the two outcomes leaves the TAP in Test-Logic-Reset or
// Run-Test/Idle with IDCODE selected and jtag_tdo_en at 0.
module tap_release_check (
  input logic       tck,
  input logic       trst_n,
  input logic [3:0] state,
  input logic [3:0] ir,
  input logic       scan_mode,
  input logic       bist_sel,
  input logic       bist_start,
  input logic       tdo_en
);

  // reset values
  localparam logic [3:0] STATE_RESET = 4'h0;
  localparam logic [3:0] IR_RESET = 4'h1;

  // held is 1 while the TAP flops hold their reset values, and after_release between the first edge after the
  // release and the next one
  logic held = 1'b0;
  logic after_release = 1'b0;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      held <= 1'b1;
      after_release <= 1'b0;
    end else begin
      held <= 1'b0;
      after_release <= held;
    end
  end

  always_comb begin
    if (trst_n && after_release) begin
      assert (state[3:1] == STATE_RESET[3:1]);
      assert (ir == IR_RESET);
      assert (scan_mode == 1'b0);
      assert (bist_sel == 1'b0);
      assert (bist_start == 1'b0);
      assert (tdo_en == 1'b0);
    end
  end

endmodule

bind sftd_tap tap_release_check u_release_check (
  .tck        (tck),
  .trst_n     (trst_n),
  .state      (state),
  .ir         (ir),
  .scan_mode  (scan_mode),
  .bist_sel   (bist_sel),
  .bist_start (bist_start),
  .tdo_en     (tdo_en)
);
