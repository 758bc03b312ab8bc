// The report queue against release 1.0's: the same reports, valid flags and drop counts at the ports in
// every cycle after the first, which resets both. Report data is compared while a report is valid, since it is free otherwise.
module report_queue_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        rpt_ready
);

  logic        drop_now;
  logic        valid_now;
  logic [63:0] data_now;
  logic        drop_released;
  logic        valid_released;
  logic [63:0] data_released;

  sftd_report_queue u_now (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (push_data),
    .drop_inc  (drop_now),
    .rpt_valid (valid_now),
    .rpt_ready (rpt_ready),
    .rpt_data  (data_now)
  );

  sftd_report_queue_release u_released (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (push_data),
    .drop_inc  (drop_released),
    .rpt_valid (valid_released),
    .rpt_ready (rpt_ready),
    .rpt_data  (data_released)
  );

  // the first cycle resets both
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  always_comb begin
    if (started) begin
      assert (valid_now == valid_released);
      assert (drop_now == drop_released);
      if (valid_released) begin
        assert (data_now == data_released);
      end
    end
  end

endmodule
