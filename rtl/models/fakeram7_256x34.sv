// Behavioural model of the 256x34 SRAM macro, simulation only
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [256];
  bit fault;

  // fault hook for the BIST test
  // With +sram_fault=<text> every instance whose path contains the text reads bit 0 of word 5 as 1.
  initial begin : fault_hook
    string pattern;
    string path;
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern) && pattern.len() > 0) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          fault = 1'b1;
        end
      end
    end
    if (fault) begin
      $display("%m: bit 0 of word 5 stuck at 1");
    end
  end

  // read before write, output held between reads
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | {{33{1'b0}}, fault && addr_in == 8'd5};
      end
    end
  end

endmodule
