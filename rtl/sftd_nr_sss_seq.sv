// NR SSS sign bits d(n) for eight consecutive N_ID1 with one m0 (3GPP TS 38.211, section 7.4.2.3.1)
module sftd_nr_sss_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       init,
  input  logic       x1_restart,
  input  logic       step_x0,
  input  logic       step_x1,
  output logic [7:0] signs
);

  // state bit k holds x(i + k), and both start from x(0) = 1, x(1..6) = 0
  localparam logic [6:0] SEED = 7'b0000001;

  logic [6:0] x0;
  logic [6:0] x1;
  logic       x1_next;

  // x0(i+7) = x0(i+4) + x0(i), x1(i+7) = x1(i+1) + x1(i)
  always_ff @(posedge clk) begin
    if (rst | init) begin
      x0 <= SEED;
    end else if (step_x0) begin
      x0 <= {x0[4] ^ x0[0], x0[6:1]};
    end
  end

  assign x1_next = x1[1] ^ x1[0];

  always_ff @(posedge clk) begin
    if (rst | init | x1_restart) begin
      x1 <= SEED;
    end else if (step_x1) begin
      x1 <= {x1_next, x1[6:1]};
    end
  end

  assign signs = {x1_next, x1} ^ {8{x0[0]}};

endmodule
