// Chip-enable cycles of one SRAM macro in the peak and average windows, printed at the end of the run.
// The windows come as plusargs in ns; a cycle counts when its rising clk edge lies inside.
module sftd_access_probe (
  input logic clk,
  input logic ce
);
  real    peak_from_ns = 0.0;
  real    peak_to_ns = 0.0;
  real    average_from_ns = 0.0;
  real    average_to_ns = 0.0;
  longint peak_cycles = 0;
  longint peak_accesses = 0;
  longint average_cycles = 0;
  longint average_accesses = 0;

  initial begin
    void'($value$plusargs("peak_from_ns=%f", peak_from_ns));
    void'($value$plusargs("peak_to_ns=%f", peak_to_ns));
    void'($value$plusargs("average_from_ns=%f", average_from_ns));
    void'($value$plusargs("average_to_ns=%f", average_to_ns));
  end

  always @(posedge clk) begin
    if ($realtime >= peak_from_ns && $realtime < peak_to_ns) begin
      peak_cycles++;
      if (ce) peak_accesses++;
    end
    if ($realtime >= average_from_ns && $realtime < average_to_ns) begin
      average_cycles++;
      if (ce) average_accesses++;
    end
  end

  final begin
    $display("ACCESS %m %0d %0d %0d %0d", peak_cycles, peak_accesses, average_cycles, average_accesses);
  end
endmodule

bind sftd_sram sftd_access_probe u_access_probe (.clk(clk), .ce(mem_ce));
