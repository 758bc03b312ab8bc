// Behavioural models of the kit cells that the RTL instantiates, for the window-probe build only:
// the integrated clock gates (latch open while CLK is low, GCLK = CLK & latched (ENA | SE)) and the AO22.
module sftd_probe_icg (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  sftd_probe_icg u (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx2_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  sftd_probe_icg u (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx4_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  sftd_probe_icg u (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module AO22x1_ASAP7_75t_L (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
