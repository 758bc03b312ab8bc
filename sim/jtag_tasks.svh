// TAP access from the tester side, included into a testbench

int jtag_errors = 0;

// TMS and TDI change on the falling edge of tck, and TDO is read there too
task automatic tap_cycle(input bit tms_value, input bit tdi_value, output logic tdo_value);
  @(negedge tck);
  tdo_value = jtag_tdo;
  jtag_tms = tms_value;
  jtag_tdi = tdi_value;
  @(posedge tck);
endtask

task automatic tap_idle(input int cycles);
  logic unused;
  repeat (cycles) begin
    tap_cycle(1'b0, 1'b0, unused);
  end
endtask

// From Run-Test/Idle through one scan of the instruction or a data register and back. The update takes
// effect at the rising edge at which the task returns.
task automatic tap_scan(input bit instruction, input int width, input logic [31:0] data_in,
                        output logic [31:0] data_out);
  logic unused;
  logic bit_out;
  data_out = '0;
  tap_cycle(1'b1, 1'b0, unused);
  if (instruction) begin
    tap_cycle(1'b1, 1'b0, unused);
  end
  tap_cycle(1'b0, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
  for (int i = 0; i < width; i++) begin
    tap_cycle(i == width - 1, data_in[i], bit_out);
    data_out[i] = bit_out;
    if (jtag_tdo_en !== 1'b1) begin
      jtag_errors++;
    end
  end
  tap_cycle(1'b1, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
endtask

task automatic tap_instruction(input logic [3:0] code);
  logic [31:0] captured;
  tap_scan(1'b1, 4, {28'd0, code}, captured);
  if (captured[3:0] !== 4'b0001) begin
    jtag_errors++;
  end
endtask

task automatic tap_data(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
  tap_scan(1'b0, width, data_in, data_out);
endtask
