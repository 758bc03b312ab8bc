// Bounds of the average-power window of the workload run, printed at the end of the run:
//   the end of the coefficient load, the clock edge that completes the last APB write to COEF_LOAD
//   before the first sample strobe, and the end of the run.
// It is bound into the locked testbench for a measurement build only; the bench itself is unchanged.
module sftd_window_probe;
  localparam logic [11:0] COEF_LOAD = 12'h0A0;

  real coef_load_end_ns = -1.0;
  int  coef_loads = 0;
  bit  strobe_seen = 1'b0;

  always @(posedge sftd_tb.pclk) begin
    if (!strobe_seen && sftd_tb.apb_sel && sftd_tb.apb_enable && sftd_tb.apb_ready && sftd_tb.apb_write &&
        sftd_tb.apb_addr == COEF_LOAD) begin
      coef_load_end_ns = $realtime;
      coef_loads++;
    end
  end

  always @(posedge sftd_tb.clk) begin
    if (sftd_tb.smp_in_valid) strobe_seen = 1'b1;
  end

  final begin
    $display("WINDOW coef_loads %0d", coef_loads);
    $display("WINDOW coef_load_end_ns %0.3f", coef_load_end_ns);
    $display("WINDOW run_end_ns %0.3f", $realtime);
  end
endmodule

bind sftd_tb sftd_window_probe u_window_probe ();
