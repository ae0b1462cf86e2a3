// Luma and chroma DC paths

module venc_recon_dc (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              acc_load,
  input  logic              acc_chroma,
  input  logic [3:0]        acc_blk,
  input  logic [15:0]       w00,
  input  logic [1:0]        inject_sel,
  output logic [15:0][15:0] inject_coef,
  input  logic              read_load,
  input  logic              read_chroma,
  input  logic [3:0]        read_blk,
  input  logic              value_load,
  input  logic [1:0]        value_sel,
  input  logic [15:0][20:0] residual,
  input  logic [3:0]        q6_luma,
  input  logic [3:0]        q6_chroma,
  output logic [19:0]       read_value
);

  localparam logic [1:0] SEL_LUMA = 2'd0;
  localparam logic [1:0] SEL_CB = 2'd1;

  logic [15:0][16:0] luma_acc;
  logic [3:0][14:0]  cb_acc;
  logic [3:0][14:0]  cr_acc;
  logic [15:0][20:0] luma_value;
  logic [7:0][18:0]  chroma_value;
  logic [20:0]       value_q;
  logic              value_chroma_q;
  logic              gclk_luma_acc;
  logic              gclk_chroma_acc;
  logic              gclk_luma_value;
  logic              gclk_chroma_value;
  logic              gclk_read;

  // Raster position of a luma block in the 4x4 grid of blocks
  function automatic logic [3:0] position(input logic [3:0] blk);
    return {blk[3], blk[1], blk[2], blk[0]};
  endfunction

  // Negative entries of the 4x4 Hadamard matrix
  function automatic logic negative(input logic [1:0] row, input logic [1:0] col);
    case (row)
      2'd0: return 1'b0;
      2'd1: return col[1];
      2'd2: return col[1] ^ col[0];
      default: return col[0];
    endcase
  endfunction

  // Accumulate the Hadamard transform of the luma DC coefficients
  venc_clock_gate u_gate_luma_acc (
    .clk         (clk),
    .enable      (clear | (acc_load & ~acc_chroma)),
    .test_enable (scan_en),
    .gclk        (gclk_luma_acc)
  );

  always_ff @(posedge gclk_luma_acc) begin
    for (int p = 0; p < 16; p++) begin
      logic [3:0] at;
      at = position(acc_blk);
      if (clear) begin
        luma_acc[p] <= '0;
      end else if (negative(2'(p / 4), at[3:2]) ^ negative(2'(p % 4), at[1:0])) begin
        luma_acc[p] <= luma_acc[p] - 17'(signed'(w00));
      end else begin
        luma_acc[p] <= luma_acc[p] + 17'(signed'(w00));
      end
    end
  end

  // Accumulate the 2x2 transform of the chroma DC coefficients
  venc_clock_gate u_gate_chroma_acc (
    .clk         (clk),
    .enable      (clear | (acc_load & acc_chroma)),
    .test_enable (scan_en),
    .gclk        (gclk_chroma_acc)
  );

  always_ff @(posedge gclk_chroma_acc) begin
    for (int k = 0; k < 4; k++) begin
      logic minus;
      minus = ((k / 2 == 1) && acc_blk[1]) ^ ((k % 2 == 1) && acc_blk[0]);
      if (clear) begin
        cb_acc[k] <= '0;
        cr_acc[k] <= '0;
      end else if (acc_blk[2]) begin
        cr_acc[k] <= minus ? cr_acc[k] - 15'(signed'(w00)) : cr_acc[k] + 15'(signed'(w00));
      end else begin
        cb_acc[k] <= minus ? cb_acc[k] - 15'(signed'(w00)) : cb_acc[k] + 15'(signed'(w00));
      end
    end
  end

  // Present the DC transform as a block of coefficients
  // Chroma DC takes positions 0, 1, 4 and 5, so the inverse transform in
  // Hadamard mode leaves its 2x2 result at positions 0, 2, 8 and 10.
  always_comb begin
    inject_coef = '0;
    if (inject_sel == SEL_LUMA) begin
      for (int p = 0; p < 16; p++) begin
        inject_coef[p] = 16'(signed'(luma_acc[p]) >>> 1);
      end
    end else if (inject_sel == SEL_CB) begin
      for (int k = 0; k < 4; k++) begin
        inject_coef[4 * (k / 2) + (k % 2)] = 16'(signed'(cb_acc[k]));
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        inject_coef[4 * (k / 2) + (k % 2)] = 16'(signed'(cr_acc[k]));
      end
    end
  end

  // Keep the inverse DC transforms; each is scaled when a block of the second pass reads it
  venc_clock_gate u_gate_luma_value (
    .clk         (clk),
    .enable      (value_load && (value_sel == SEL_LUMA)),
    .test_enable (scan_en),
    .gclk        (gclk_luma_value)
  );

  always_ff @(posedge gclk_luma_value) begin
    luma_value <= residual;
  end

  venc_clock_gate u_gate_chroma_value (
    .clk         (clk),
    .enable      (value_load && (value_sel != SEL_LUMA)),
    .test_enable (scan_en),
    .gclk        (gclk_chroma_value)
  );

  always_ff @(posedge gclk_chroma_value) begin
    for (int k = 0; k < 4; k++) begin
      if (value_sel == SEL_CB) begin
        chroma_value[k] <= residual[8 * (k / 2) + 2 * (k % 2)][18:0];
      end else begin
        chroma_value[4 + k] <= residual[8 * (k / 2) + 2 * (k % 2)][18:0];
      end
    end
  end

  venc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    if (read_chroma) begin
      value_q <= 21'(signed'(chroma_value[read_blk[2:0]]));
    end else begin
      value_q <= luma_value[position(read_blk)];
    end
    value_chroma_q <= read_chroma;
  end

  // Scale the value as the decoder does
  // Luma: (g * 2^(q6 + 4) + 32) >> 6. Chroma: (g * 2^q6) >> 1.
  always_comb begin
    logic signed [26:0] g;
    g = 27'(signed'(value_q));
    if (value_chroma_q) begin
      if (q6_chroma == 4'd0) begin
        read_value = 20'(g >>> 1);
      end else begin
        read_value = 20'(g <<< (q6_chroma - 4'd1));
      end
    end else begin
      case (q6_luma)
        4'd0: read_value = 20'((g + 27'sd2) >>> 2);
        4'd1: read_value = 20'((g + 27'sd1) >>> 1);
        default: read_value = 20'(g <<< (q6_luma - 4'd2));
      endcase
    end
  end

endmodule
