// Forward 4x4 core transform

module venc_recon_fwd (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              accept,
  input  logic [143:0]      resid,
  input  logic              load_coef,
  input  logic              inject,
  input  logic [15:0][15:0] inject_coef,
  output logic [15:0][15:0] coef
);

  logic [15:0][11:0] row_out;
  logic [15:0][11:0] row_q;
  logic [15:0][14:0] col_out;
  logic              gclk_row;
  logic              gclk_coef;

  // Transform the rows of the residual
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [8:0]  x0, x1, x2, x3;
      logic signed [10:0] e0, e1, e2, e3;
      x0 = resid[9 * (4 * i + 0) +: 9];
      x1 = resid[9 * (4 * i + 1) +: 9];
      x2 = resid[9 * (4 * i + 2) +: 9];
      x3 = resid[9 * (4 * i + 3) +: 9];
      e0 = 11'(x0) + 11'(x3);
      e1 = 11'(x1) + 11'(x2);
      e2 = 11'(x1) - 11'(x2);
      e3 = 11'(x0) - 11'(x3);
      row_out[4 * i + 0] = 12'(e0) + 12'(e1);
      row_out[4 * i + 1] = {e3, 1'b0} + 12'(e2);
      row_out[4 * i + 2] = 12'(e0) - 12'(e1);
      row_out[4 * i + 3] = 12'(e3) - {e2, 1'b0};
    end
  end

  venc_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    row_q <= row_out;
  end

  // Transform the columns
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [11:0] x0, x1, x2, x3;
      logic signed [13:0] e0, e1, e2, e3;
      x0 = row_q[0 + j];
      x1 = row_q[4 + j];
      x2 = row_q[8 + j];
      x3 = row_q[12 + j];
      e0 = 14'(x0) + 14'(x3);
      e1 = 14'(x1) + 14'(x2);
      e2 = 14'(x1) - 14'(x2);
      e3 = 14'(x0) - 14'(x3);
      col_out[0 + j] = 15'(e0) + 15'(e1);
      col_out[4 + j] = {e3, 1'b0} + 15'(e2);
      col_out[8 + j] = 15'(e0) - 15'(e1);
      col_out[12 + j] = 15'(e3) - {e2, 1'b0};
    end
  end

  venc_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (load_coef),
    .test_enable (scan_en),
    .gclk        (gclk_coef)
  );

  // Take the DC transform in place of a block when injected
  always_ff @(posedge gclk_coef) begin
    for (int p = 0; p < 16; p++) begin
      if (inject) begin
        coef[p] <= inject_coef[p];
      end else begin
        coef[p] <= {col_out[p][14], col_out[p]};
      end
    end
  end

endmodule
