// Inverse 4x4 core transform

module venc_recon_inverse (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load_mode,
  input  logic              hadamard,
  input  logic              load_rows,
  input  logic              load_cols,
  input  logic [15:0][19:0] coef,
  output logic [15:0][20:0] residual
);

  logic              hadamard_rows_q;
  logic              hadamard_cols_q;
  logic [15:0][19:0] row_out;
  logic [15:0][19:0] row_q;
  logic [15:0][20:0] col_out;
  logic              gclk_mode;
  logic              gclk_rows;
  logic              gclk_cols;

  // One inverse butterfly; with hadamard set the odd inputs are not halved
  function automatic logic [3:0][21:0] butterfly(input logic signed [21:0] x0, input logic signed [21:0] x1,
                                                  input logic signed [21:0] x2, input logic signed [21:0] x3,
                                                  input logic plain);
    logic signed [21:0] e0, e1, e2, e3;
    logic [3:0][21:0]   out;
    e0 = x0 + x2;
    e1 = x0 - x2;
    e2 = (plain ? x1 : (x1 >>> 1)) - x3;
    e3 = x1 + (plain ? x3 : (x3 >>> 1));
    out[0] = e0 + e3;
    out[1] = e1 + e2;
    out[2] = e1 - e2;
    out[3] = e0 - e3;
    return out;
  endfunction

  venc_clock_gate u_gate_mode (
    .clk         (clk),
    .enable      (load_mode),
    .test_enable (scan_en),
    .gclk        (gclk_mode)
  );

  always_ff @(posedge gclk_mode) begin
    hadamard_rows_q <= hadamard;
  end

  // Transform the rows
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0][21:0] out;
      out = butterfly(22'(signed'(coef[4 * i + 0])), 22'(signed'(coef[4 * i + 1])),
                      22'(signed'(coef[4 * i + 2])), 22'(signed'(coef[4 * i + 3])), hadamard_rows_q);
      for (int j = 0; j < 4; j++) begin
        row_out[4 * i + j] = out[j][19:0];
      end
    end
  end

  venc_clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (load_rows),
    .test_enable (scan_en),
    .gclk        (gclk_rows)
  );

  always_ff @(posedge gclk_rows) begin
    row_q <= row_out;
    hadamard_cols_q <= hadamard_rows_q;
  end

  // Transform the columns
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0][21:0] out;
      out = butterfly(22'(signed'(row_q[0 + j])), 22'(signed'(row_q[4 + j])),
                      22'(signed'(row_q[8 + j])), 22'(signed'(row_q[12 + j])), hadamard_cols_q);
      for (int i = 0; i < 4; i++) begin
        col_out[4 * i + j] = out[i][20:0];
      end
    end
  end

  venc_clock_gate u_gate_cols (
    .clk         (clk),
    .enable      (load_cols),
    .test_enable (scan_en),
    .gclk        (gclk_cols)
  );

  always_ff @(posedge gclk_cols) begin
    residual <= col_out;
  end

endmodule
