// FFT twiddle factors W = cos - j sin of 2*pi*k/256, k = 0..127, scaled by 16384, as magnitude and sign,
// two cycles after the index
module sftd_twiddle_rom (
  input  logic        clk,
  input  logic [6:0]  index,
  output logic [14:0] wr_magnitude,
  output logic        wr_negative,
  output logic [14:0] wi_magnitude,
  output logic        wi_negative
);

  // round(16384 * cos(2*pi*m/256)), half away from zero, m = 0..64
  function automatic logic [14:0] cos_quarter(input logic [6:0] m);
    begin
      case (m)
        7'd0: cos_quarter = 15'd16384;
        7'd1: cos_quarter = 15'd16379;
        7'd2: cos_quarter = 15'd16364;
        7'd3: cos_quarter = 15'd16340;
        7'd4: cos_quarter = 15'd16305;
        7'd5: cos_quarter = 15'd16261;
        7'd6: cos_quarter = 15'd16207;
        7'd7: cos_quarter = 15'd16143;
        7'd8: cos_quarter = 15'd16069;
        7'd9: cos_quarter = 15'd15986;
        7'd10: cos_quarter = 15'd15893;
        7'd11: cos_quarter = 15'd15791;
        7'd12: cos_quarter = 15'd15679;
        7'd13: cos_quarter = 15'd15557;
        7'd14: cos_quarter = 15'd15426;
        7'd15: cos_quarter = 15'd15286;
        7'd16: cos_quarter = 15'd15137;
        7'd17: cos_quarter = 15'd14978;
        7'd18: cos_quarter = 15'd14811;
        7'd19: cos_quarter = 15'd14635;
        7'd20: cos_quarter = 15'd14449;
        7'd21: cos_quarter = 15'd14256;
        7'd22: cos_quarter = 15'd14053;
        7'd23: cos_quarter = 15'd13842;
        7'd24: cos_quarter = 15'd13623;
        7'd25: cos_quarter = 15'd13395;
        7'd26: cos_quarter = 15'd13160;
        7'd27: cos_quarter = 15'd12916;
        7'd28: cos_quarter = 15'd12665;
        7'd29: cos_quarter = 15'd12406;
        7'd30: cos_quarter = 15'd12140;
        7'd31: cos_quarter = 15'd11866;
        7'd32: cos_quarter = 15'd11585;
        7'd33: cos_quarter = 15'd11297;
        7'd34: cos_quarter = 15'd11003;
        7'd35: cos_quarter = 15'd10702;
        7'd36: cos_quarter = 15'd10394;
        7'd37: cos_quarter = 15'd10080;
        7'd38: cos_quarter = 15'd9760;
        7'd39: cos_quarter = 15'd9434;
        7'd40: cos_quarter = 15'd9102;
        7'd41: cos_quarter = 15'd8765;
        7'd42: cos_quarter = 15'd8423;
        7'd43: cos_quarter = 15'd8076;
        7'd44: cos_quarter = 15'd7723;
        7'd45: cos_quarter = 15'd7366;
        7'd46: cos_quarter = 15'd7005;
        7'd47: cos_quarter = 15'd6639;
        7'd48: cos_quarter = 15'd6270;
        7'd49: cos_quarter = 15'd5897;
        7'd50: cos_quarter = 15'd5520;
        7'd51: cos_quarter = 15'd5139;
        7'd52: cos_quarter = 15'd4756;
        7'd53: cos_quarter = 15'd4370;
        7'd54: cos_quarter = 15'd3981;
        7'd55: cos_quarter = 15'd3590;
        7'd56: cos_quarter = 15'd3196;
        7'd57: cos_quarter = 15'd2801;
        7'd58: cos_quarter = 15'd2404;
        7'd59: cos_quarter = 15'd2006;
        7'd60: cos_quarter = 15'd1606;
        7'd61: cos_quarter = 15'd1205;
        7'd62: cos_quarter = 15'd804;
        7'd63: cos_quarter = 15'd402;
        7'd64: cos_quarter = 15'd0;
        default: cos_quarter = 15'd0;
      endcase
    end
  endfunction

  // quarter-wave symmetry
  logic       upper_half;
  logic [6:0] cos_index;
  logic [6:0] sin_index;

  always_ff @(posedge clk) begin
    upper_half <= index > 7'd64;
    cos_index <= (index > 7'd64) ? 7'd0 - index : index;
    sin_index <= (index > 7'd64) ? index - 7'd64 : 7'd64 - index;
  end

  always_ff @(posedge clk) begin
    wr_magnitude <= cos_quarter(cos_index);
    wr_negative <= upper_half;
    wi_magnitude <= cos_quarter(sin_index);
  end

  // the sine is never negative over the first half turn
  assign wi_negative = 1'b1;

endmodule
