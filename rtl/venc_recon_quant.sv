// Quantizer

module venc_recon_quant (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load_control,
  input  logic              chroma,
  input  logic              dc,
  input  logic              ac,
  input  logic [2:0][13:0]  mf_luma,
  input  logic [2:0][13:0]  mf_chroma,
  input  logic [3:0]        q6_luma,
  input  logic [3:0]        q6_chroma,
  input  logic              load_product,
  input  logic              load_level,
  input  logic [15:0][15:0] coef,
  output logic [15:0][11:0] mag,
  output logic [15:0]       sign
);

  logic [2:0][13:0] mf_q;
  logic [24:0]      round_q;
  logic [4:0]       shift_q;
  logic             ac_q;
  logic [4:0]       shift_level_q;
  logic             ac_level_q;
  logic [3:0]       q6;
  logic [23:0]      third;
  logic             gclk_control;
  logic             gclk_product;
  logic             gclk_level;

  // Position class of a raster position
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

  // Find floor(2^qbits / 3) for qbits = 15 + q6
  always_comb begin
    q6 = chroma ? q6_chroma : q6_luma;
    case (q6)
      4'd0: third = 24'd10922;
      4'd1: third = 24'd21845;
      4'd2: third = 24'd43690;
      4'd3: third = 24'd87381;
      4'd4: third = 24'd174762;
      4'd5: third = 24'd349525;
      4'd6: third = 24'd699050;
      4'd7: third = 24'd1398101;
      default: third = 24'd2796202;
    endcase
  end

  venc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (load_control),
    .test_enable (scan_en),
    .gclk        (gclk_control)
  );

  // Select the multipliers, rounding and shift of the job entering the product stage
  // DC coefficients take class 0, twice the rounding and one more bit of shift.
  always_ff @(posedge gclk_control) begin
    for (int c = 0; c < 3; c++) begin
      if (dc) begin
        mf_q[c] <= chroma ? mf_chroma[0] : mf_luma[0];
      end else begin
        mf_q[c] <= chroma ? mf_chroma[c] : mf_luma[c];
      end
    end
    round_q <= dc ? {third, 1'b0} : {1'b0, third};
    shift_q <= 5'd15 + 5'(q6) + 5'(dc);
    ac_q <= ac;
  end

  venc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (scan_en),
    .gclk        (gclk_product)
  );

  venc_clock_gate u_gate_level (
    .clk         (clk),
    .enable      (load_level),
    .test_enable (scan_en),
    .gclk        (gclk_level)
  );

  always_ff @(posedge gclk_product) begin
    shift_level_q <= shift_q;
    ac_level_q <= ac_q;
  end

  // Quantize all sixteen positions
  for (genvar p = 0; p < 16; p++) begin : g_lane
    venc_recon_quant_lane u_lane (
      .clk_product (gclk_product),
      .clk_level   (gclk_level),
      .coef        (coef[p]),
      .mf          (mf_q[class_of(p)]),
      .round       (round_q),
      .shift       (shift_level_q),
      .zero        ((p == 0) && ac_level_q),
      .mag         (mag[p]),
      .sign        (sign[p])
    );
  end

endmodule
