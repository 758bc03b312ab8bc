// Span from the frame reference pulse that starts a period to the last cycle of its tracker sweep
module sftd_span_probe (
  input logic clk,
  input logic rst,
  input logic ref_pulse,
  input logic sweep_pending,
  input logic sweeping
);
  // Cycles are numbered by rising clk edges from time zero, so a bench that counts the same edges can
  // match its pin cycles against these lines.
  longint cycle = 0;
  longint pulse_cycle = -1;
  longint first_cycle = -1;
  longint longest = -1;
  int     absorbed = 0;
  int     sweeps = 0;
  int     cut = 0;
  bit     was_sweeping = 1'b0;
  bit     reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (was_sweeping || pulse_cycle >= 0) cut++;
      reset_seen = 1'b1;
      pulse_cycle = -1;
      first_cycle = -1;
      absorbed = 0;
      was_sweeping = 1'b0;
    end else if (reset_seen) begin
      // the previous cycle was the last one of the sweep
      if (!sweeping && was_sweeping) begin
        $display("SPAN pulse %0d first %0d last %0d span %0d absorbed %0d", pulse_cycle, first_cycle, cycle - 1,
                 cycle - 1 - pulse_cycle, absorbed);
        if (cycle - 1 - pulse_cycle > longest) longest = cycle - 1 - pulse_cycle;
        sweeps++;
        pulse_cycle = -1;
        first_cycle = -1;
        absorbed = 0;
      end
      was_sweeping = sweeping;

      if (sweeping && first_cycle < 0) first_cycle = cycle;

      if (ref_pulse && !sweep_pending) pulse_cycle = cycle;
      else if (ref_pulse) absorbed++;
    end
  end

  final begin
    $display("SPAN_TOTAL sweeps %0d longest %0d cut %0d", sweeps, longest, cut);
  end
endmodule

bind sftd_tracker sftd_span_probe u_span_probe (
  .clk           (clk),
  .rst           (rst),
  .ref_pulse     (ref_pulse),
  .sweep_pending (sweep_pending),
  .sweeping      (state == ST_SWEEP)
);
