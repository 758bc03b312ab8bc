// Symbol fetch: 32 window reads of eight instants, one stream picked, written to the FFT input memory.
// Grants are kept four cycles apart so that the four memory writes of one read end before the next
// read returns. The fetch reports the symbol late when the deadline instant was written before it ended.
module sftd_iddet_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [15:0]  first_instant,
  input  logic [15:0]  deadline,
  input  logic [1:0]   stream,
  input  logic [15:0]  cur_index,
  output logic         done,
  output logic         late,

  output logic         fetch_rd_req,
  output logic [15:0]  fetch_rd_index,
  input  logic         fetch_rd_gnt,
  input  logic [511:0] rd_data,
  input  logic         rd_fetch_valid,

  output logic         load_en,
  output logic [6:0]   load_pair,
  output logic [63:0]  load_data
);

  logic        running_q;
  logic [5:0]  granted_q;
  logic [5:0]  returned_q;
  logic [1:0]  spacing_q;
  logic [15:0] deadline_q;

  // requests
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      fetch_rd_req <= 1'b0;
      fetch_rd_index <= 16'd0;
      granted_q <= 6'd0;
      spacing_q <= 2'd0;
    end else if (start) begin
      running_q <= 1'b1;
      fetch_rd_req <= 1'b0;
      fetch_rd_index <= first_instant;
      granted_q <= 6'd0;
      spacing_q <= 2'd0;
    end else begin
      if (spacing_q != 2'd0) begin
        spacing_q <= spacing_q - 2'd1;
      end
      if (fetch_rd_req & fetch_rd_gnt) begin
        fetch_rd_req <= 1'b0;
        fetch_rd_index <= fetch_rd_index + 16'd8;
        granted_q <= granted_q + 6'd1;
        spacing_q <= 2'd2;
      end else if (running_q & !fetch_rd_req & (granted_q != 6'd32) & (spacing_q == 2'd0)) begin
        fetch_rd_req <= 1'b1;
      end
      if (done) begin
        running_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      deadline_q <= deadline;
    end
  end

  // returned samples of the job's stream: I in the low byte, Q in the high byte. The window data is
  // registered here first, without an enable, because it arrives from across the block.
  logic [15:0] arrived_q [8];
  logic        arrived_valid_q;
  logic [15:0] samples_q [8];
  logic [2:0]  write_q;
  logic        writing_q;
  logic [4:0]  read_number_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      arrived_q[l] <= rd_data[64 * l + 16 * stream +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived_valid_q <= 1'b0;
    end else begin
      arrived_valid_q <= rd_fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived_valid_q) begin
      samples_q <= arrived_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      returned_q <= 6'd0;
      writing_q <= 1'b0;
      write_q <= 3'd0;
      read_number_q <= 5'd0;
    end else if (arrived_valid_q) begin
      returned_q <= returned_q + 6'd1;
      read_number_q <= returned_q[4:0];
      writing_q <= 1'b1;
      write_q <= 3'd0;
    end else if (writing_q) begin
      write_q <= write_q + 3'd1;
      if (write_q == 3'd3) begin
        writing_q <= 1'b0;
      end
    end
  end

  // each write holds two consecutive samples as 16-bit points, value << 6
  function automatic logic [31:0] to_point(input logic [15:0] sample);
    begin
      to_point = {{2{sample[15]}}, sample[15:8], 6'd0, {2{sample[7]}}, sample[7:0], 6'd0};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      load_en <= 1'b0;
    end else begin
      load_en <= writing_q;
    end
  end

  always_ff @(posedge clk) begin
    load_pair <= {read_number_q, write_q[1:0]};
    load_data <= {to_point(samples_q[2 * write_q[1:0] + 1]), to_point(samples_q[2 * write_q[1:0]])};
  end

  // completion once the last write has gone out
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      late <= 1'b0;
    end else begin
      done <= running_q & !done & (returned_q == 6'd32) & !writing_q & !load_en;
      late <= (cur_index - deadline_q) < 16'h8000;
    end
  end

endmodule
