// Quantizer lane

module venc_recon_quant_lane (
  input  logic        clk_product,
  input  logic        clk_level,
  input  logic [15:0] coef,
  input  logic [13:0] mf,
  input  logic [24:0] round,
  input  logic [4:0]  shift,
  input  logic        zero,
  output logic [11:0] mag,
  output logic        sign
);

  logic [14:0] ones;
  logic [6:0]  low_extra;
  logic [6:0]  high_extra;
  logic [25:0] low_q;
  logic [21:0] high_q;
  logic        sign_q;
  logic [28:0] product;
  logic [13:0] scaled;

  // Multiply |coef| by both halves of mf, with the rounding in the low half
  // |coef| is taken as (coef ^ sign) + sign, so a negative coefficient adds one more
  // row of each half of mf.
  always_comb begin
    ones = coef[14:0] ^ {15{coef[15]}};
    low_extra = coef[15] ? mf[6:0] : '0;
    high_extra = coef[15] ? mf[13:7] : '0;
  end

  always_ff @(posedge clk_product) begin
    low_q <= 26'(ones) * 26'(mf[6:0]) + 26'(low_extra) + 26'(round);
    high_q <= 22'(ones) * 22'(mf[13:7]) + 22'(high_extra);
    sign_q <= coef[15];
  end

  // Add the halves, shift by qbits and saturate
  always_comb begin
    product = 29'(low_q) + {high_q, 7'd0};
    scaled = 14'(product >> shift);
  end

  always_ff @(posedge clk_level) begin
    if (zero) begin
      mag <= '0;
    end else if (scaled > 14'd2063) begin
      mag <= 12'd2063;
    end else begin
      mag <= scaled[11:0];
    end
    sign <= sign_q & ~zero & (scaled != '0);
  end

endmodule
