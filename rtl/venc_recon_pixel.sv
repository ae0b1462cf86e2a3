// Reconstruction and clipping

module venc_recon_pixel (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic [15:0][20:0] residual,
  input  logic [127:0]      pred,
  output logic [127:0]      recon,
  output logic [127:0]      pix
);

  logic gclk;

  // Round the residual, add the prediction and clip to 0..255
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic signed [14:0] rounded;
      logic signed [15:0] sum;
      rounded = 15'((signed'(residual[p]) + 21'sd32) >>> 6);
      sum = 16'(rounded) + 16'(pred[8 * p +: 8]);
      if (sum < 16'sd0) begin
        recon[8 * p +: 8] = 8'd0;
      end else if (sum > 16'sd255) begin
        recon[8 * p +: 8] = 8'd255;
      end else begin
        recon[8 * p +: 8] = sum[7:0];
      end
    end
  end

  venc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    pix <= recon;
  end

endmodule
