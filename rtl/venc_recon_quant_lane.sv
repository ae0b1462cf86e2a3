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

  localparam int W = 29;

  logic [15:0][W-1:0] rows;
  logic [10:0][W-1:0] level1;
  logic [7:0][W-1:0]  level2;
  logic [5:0][W-1:0]  level3;
  logic [3:0][W-1:0]  level4;
  logic [2:0][W-1:0]  level5;
  logic [1:0][W-1:0]  level6;
  logic [W-1:0]       sum_q;
  logic [W-1:0]       carry_q;
  logic               sign_q;
  logic [W-1:0]       product;
  logic [13:0]        scaled;

  function automatic logic [1:0][W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b,
                                                 input logic [W-1:0] c);
    logic [1:0][W-1:0] out;
    logic [W-1:0]      majority;
    majority = (a & b) | (a & c) | (b & c);
    out[0] = a ^ b ^ c;
    out[1] = {majority[W-2:0], 1'b0};
    return out;
  endfunction

  // Form the partial products of |coef| * mf
  // |coef| is taken as (coef ^ sign) + sign, so the sign adds one more row of mf.
  always_comb begin
    logic [14:0] ones;
    ones = coef[14:0] ^ {15{coef[15]}};
    for (int k = 0; k < 14; k++) begin
      rows[k] = mf[k] ? (W'(ones) << k) : '0;
    end
    rows[14] = coef[15] ? W'(mf) : '0;
    rows[15] = W'(round);
  end

  // Reduce the rows to sum and carry
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      level1[2 * i +: 2] = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[10] = rows[15];
    for (int i = 0; i < 3; i++) begin
      level2[2 * i +: 2] = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      level3[2 * i +: 2] = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[3:2] = compress(level3[3], level3[4], level3[5]);
    level5[1:0] = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    level6 = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk_product) begin
    sum_q <= level6[0];
    carry_q <= level6[1];
    sign_q <= coef[15];
  end

  // Add, shift by qbits and saturate
  always_comb begin
    product = sum_q + carry_q;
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
