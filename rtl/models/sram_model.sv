// Behavioural model behind the kit's fakeram SRAM macros, simulation only
module sram_model #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  ce_in,
  input  logic                  we_in,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic [WIDTH-1:0]      wd_in,
  output logic [WIDTH-1:0]      rd_out
);

  logic [WIDTH-1:0] mem [DEPTH];
  bit fault;

  // fault hook for the BIST test
  // With +sram_fault=<text> every macro whose path contains the text reads bit 0 of word 5 as 1.
  // The text is matched against the macro's own path, so this model's level is taken out of %m first.
  initial begin : fault_hook
    string pattern;
    string path;
    int last_dot;
    int model_dot;
    fault = 1'b0;

    path = $sformatf("%m");
    last_dot = -1;
    model_dot = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        model_dot = last_dot;
        last_dot = i;
      end
    end
    if (model_dot >= 0) begin
      path = {path.substr(0, model_dot - 1), path.substr(last_dot, path.len() - 1)};
    end

    if ($value$plusargs("sram_fault=%s", pattern) && pattern.len() > 0) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          fault = 1'b1;
        end
      end
    end
    if (fault) begin
      $display("%s: bit 0 of word 5 stuck at 1", path);
    end
  end

  // read before write, output held between reads
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | {{(WIDTH - 1){1'b0}}, fault && addr_in == ADDR_WIDTH'(5)};
      end
    end
  end

endmodule
