// Inverse quantizer

module venc_recon_dequant (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load_scale,
  input  logic              scale_chroma,
  input  logic              scale_dc,
  input  logic [2:0][4:0]   v_luma,
  input  logic [2:0][4:0]   v_chroma,
  input  logic [3:0]        q6_luma,
  input  logic [3:0]        q6_chroma,
  input  logic              load_product,
  input  logic              product_chroma,
  input  logic              product_dc,
  input  logic              product_insert,
  input  logic [15:0][11:0] mag,
  input  logic [15:0]       sign,
  input  logic              load_coef,
  input  logic [19:0]       dc_value,
  output logic [15:0][19:0] coef
);

  logic [2:0][4:0]   v_q;
  logic [15:0][15:0] product_q;
  logic [15:0]       sign_q;
  logic [3:0]        shift_q;
  logic              insert_q;
  logic [15:0][16:0] signed_coef;
  logic [19:0]       coef0_q;
  logic [15:1][16:0] coef_q;
  logic              gclk_scale;
  logic              gclk_product;
  logic              gclk_coef;

  function automatic int class_of(input int p);
    int i;
    int j;
    i = p / 4;
    j = p % 4;
    if ((i % 2 == 0) && (j % 2 == 0)) begin
      return 0;
    end else if ((i % 2 == 1) && (j % 2 == 1)) begin
      return 1;
    end
    return 2;
  endfunction

  venc_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (load_scale),
    .test_enable (scan_en),
    .gclk        (gclk_scale)
  );

  // Select the scales of the job entering the level stage
  always_ff @(posedge gclk_scale) begin
    for (int c = 0; c < 3; c++) begin
      if (scale_dc) begin
        v_q[c] <= scale_chroma ? v_chroma[0] : v_luma[0];
      end else begin
        v_q[c] <= scale_chroma ? v_chroma[c] : v_luma[c];
      end
    end
  end

  venc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (scan_en),
    .gclk        (gclk_product)
  );

  // Multiply each level by its scale
  // DC levels are shifted after their own transform, so they leave here unshifted.
  always_ff @(posedge gclk_product) begin
    for (int p = 0; p < 16; p++) begin
      product_q[p] <= 16'(mag[p]) * 16'(v_q[class_of(p)]);
    end
    sign_q <= sign;
    shift_q <= product_dc ? 4'd0 : (product_chroma ? q6_chroma : q6_luma);
    insert_q <= product_insert;
  end

  // Shift by qp / 6 and apply the sign
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [15:0] shifted;
      shifted = product_q[p] << shift_q;
      signed_coef[p] = sign_q[p] ? -{1'b0, shifted} : {1'b0, shifted};
    end
  end

  venc_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (load_coef),
    .test_enable (scan_en),
    .gclk        (gclk_coef)
  );

  // Insert the dequantized DC of Intra 16x16 and chroma blocks
  always_ff @(posedge gclk_coef) begin
    coef0_q <= insert_q ? dc_value : {{3{signed_coef[0][16]}}, signed_coef[0]};
    for (int p = 1; p < 16; p++) begin
      coef_q[p] <= signed_coef[p];
    end
  end

  always_comb begin
    coef[0] = coef0_q;
    for (int p = 1; p < 16; p++) begin
      coef[p] = {{3{coef_q[p][16]}}, coef_q[p]};
    end
  end

endmodule
