// Radix-2 butterfly with rounding twiddle product and halving, five register stages
module sftd_fft_butterfly (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [6:0]         in_addr,
  input  logic signed [15:0] in_ur,
  input  logic signed [15:0] in_ui,
  input  logic signed [15:0] in_vr,
  input  logic signed [15:0] in_vi,
  input  logic [14:0]        in_wr_magnitude,
  input  logic               in_wr_negative,
  input  logic [14:0]        in_wi_magnitude,
  input  logic               in_wi_negative,
  output logic               busy,
  output logic               out_valid,
  output logic [6:0]         out_addr,
  output logic signed [15:0] out_top_r,
  output logic signed [15:0] out_top_i,
  output logic signed [15:0] out_bottom_r,
  output logic signed [15:0] out_bottom_i
);

  // stage 0: the twiddle sign moves onto a copy of the bottom point for each of the four products,
  // and each copy is also kept times three for the radix-4 digits of the twiddle magnitude
  logic               valid_0;
  logic [6:0]         addr_0;
  logic signed [15:0] ur_0;
  logic signed [15:0] ui_0;
  logic signed [16:0] vr_wr;
  logic signed [16:0] vi_wi;
  logic signed [16:0] vr_wi;
  logic signed [16:0] vi_wr;
  logic signed [16:0] factor [4];
  logic signed [18:0] factor_3 [4];
  logic [14:0]        magnitude [4];

  assign vr_wr = in_wr_negative ? -17'(in_vr) : 17'(in_vr);
  assign vi_wi = in_wi_negative ? -17'(in_vi) : 17'(in_vi);
  assign vr_wi = in_wi_negative ? -17'(in_vr) : 17'(in_vr);
  assign vi_wr = in_wr_negative ? -17'(in_vi) : 17'(in_vi);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr_0 <= in_addr;
    ur_0 <= in_ur;
    ui_0 <= in_ui;
    factor[0] <= vr_wr;
    factor[1] <= vi_wi;
    factor[2] <= vr_wi;
    factor[3] <= vi_wr;
    factor_3[0] <= 19'(vr_wr) + (19'(vr_wr) <<< 1);
    factor_3[1] <= 19'(vi_wi) + (19'(vi_wi) <<< 1);
    factor_3[2] <= 19'(vr_wi) + (19'(vr_wi) <<< 1);
    factor_3[3] <= 19'(vi_wr) + (19'(vi_wr) <<< 1);
    magnitude[0] <= in_wr_magnitude;
    magnitude[1] <= in_wi_magnitude;
    magnitude[2] <= in_wi_magnitude;
    magnitude[3] <= in_wr_magnitude;
  end

  // one radix-4 digit times the factor: 0, 1, 2 or 3 times
  function automatic logic signed [18:0] digit_product(input logic [1:0] digit, input logic signed [16:0] value,
                                                       input logic signed [18:0] value_3);
    begin
      case (digit)
        2'd0: digit_product = 19'sd0;
        2'd1: digit_product = 19'(value);
        2'd2: digit_product = 19'(value) <<< 1;
        default: digit_product = value_3;
      endcase
    end
  endfunction

  // stage 1: products with each nibble of the magnitude, two digits each
  logic               valid_1;
  logic [6:0]         addr_1;
  logic signed [15:0] ur_1;
  logic signed [15:0] ui_1;
  logic signed [20:0] nibble_product [4][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    addr_1 <= addr_0;
    ur_1 <= ur_0;
    ui_1 <= ui_0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        logic [3:0] nibble;
        nibble = (k == 3) ? {1'b0, magnitude[p][14:12]} : magnitude[p][4 * k +: 4];
        nibble_product[p][k] <= (21'(digit_product(nibble[3:2], factor[p], factor_3[p])) <<< 2)
                              + 21'(digit_product(nibble[1:0], factor[p], factor_3[p]));
      end
    end
  end

  // stage 2: the four products
  logic               valid_2;
  logic [6:0]         addr_2;
  logic signed [15:0] ur_2;
  logic signed [15:0] ui_2;
  logic signed [32:0] product [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    addr_2 <= addr_1;
    ur_2 <= ur_1;
    ui_2 <= ui_1;
    for (int p = 0; p < 4; p++) begin
      product[p] <= 33'(nibble_product[p][0]) + (33'(nibble_product[p][1]) <<< 4) + (33'(nibble_product[p][2]) <<< 8)
                  + (33'(nibble_product[p][3]) <<< 12);
    end
  end

  // stage 3: t = (v * W + 8192) >>> 14, where products 0 and 1 are vr * wr and vi * wi and products
  // 2 and 3 are vr * wi and vi * wr, signs included
  logic               valid_3;
  logic [6:0]         addr_3;
  logic signed [15:0] ur_3;
  logic signed [15:0] ui_3;
  logic signed [17:0] tr_3;
  logic signed [17:0] ti_3;
  logic signed [33:0] tr_sum;
  logic signed [33:0] ti_sum;

  assign tr_sum = 34'(product[0]) - 34'(product[1]) + 34'sd8192;
  assign ti_sum = 34'(product[2]) + 34'(product[3]) + 34'sd8192;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    addr_3 <= addr_2;
    ur_3 <= ur_2;
    ui_3 <= ui_2;
    tr_3 <= tr_sum[31:14];
    ti_3 <= ti_sum[31:14];
  end

  assign busy = valid_0 | valid_1 | valid_2 | valid_3;

  // stage 4: sum and difference, halved
  logic signed [18:0] top_r;
  logic signed [18:0] top_i;
  logic signed [18:0] bottom_r;
  logic signed [18:0] bottom_i;

  assign top_r = 19'(ur_3) + 19'(tr_3);
  assign top_i = 19'(ui_3) + 19'(ti_3);
  assign bottom_r = 19'(ur_3) - 19'(tr_3);
  assign bottom_i = 19'(ui_3) - 19'(ti_3);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    out_addr <= addr_3;
    out_top_r <= top_r[16:1];
    out_top_i <= top_i[16:1];
    out_bottom_r <= bottom_r[16:1];
    out_bottom_i <= bottom_i[16:1];
  end

endmodule
