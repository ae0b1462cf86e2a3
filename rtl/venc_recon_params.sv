// Reconstruction QP tables

module venc_recon_params (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [5:0]       qp,
  output logic [2:0][13:0] mf_luma,
  output logic [2:0][13:0] mf_chroma,
  output logic [2:0][4:0]  v_luma,
  output logic [2:0][4:0]  v_chroma,
  output logic [3:0]       q6_luma,
  output logic [3:0]       q6_chroma
);

  // Quantization multiplier by qp % 6 and position class
  function automatic logic [13:0] mf_of(input logic [2:0] rem, input int cls);
    logic [2:0][13:0] row;
    case (rem)
      3'd0: row = {14'd8066, 14'd5243, 14'd13107};
      3'd1: row = {14'd7490, 14'd4660, 14'd11916};
      3'd2: row = {14'd6554, 14'd4194, 14'd10082};
      3'd3: row = {14'd5825, 14'd3647, 14'd9362};
      3'd4: row = {14'd5243, 14'd3355, 14'd8192};
      default: row = {14'd4559, 14'd2893, 14'd7282};
    endcase
    return row[cls];
  endfunction

  // Dequantization scale (normAdjust4x4) by qp % 6 and position class
  function automatic logic [4:0] v_of(input logic [2:0] rem, input int cls);
    logic [2:0][4:0] row;
    case (rem)
      3'd0: row = {5'd13, 5'd16, 5'd10};
      3'd1: row = {5'd14, 5'd18, 5'd11};
      3'd2: row = {5'd16, 5'd20, 5'd13};
      3'd3: row = {5'd18, 5'd23, 5'd14};
      3'd4: row = {5'd20, 5'd25, 5'd16};
      default: row = {5'd23, 5'd29, 5'd18};
    endcase
    return row[cls];
  endfunction

  // Chroma QP for chroma_qp_index_offset 0
  function automatic logic [5:0] chroma_qp(input logic [5:0] q);
    logic [5:0] qc;
    if (q < 6'd30) begin
      qc = q;
    end else begin
      case (q)
        6'd30: qc = 6'd29;
        6'd31: qc = 6'd30;
        6'd32: qc = 6'd31;
        6'd33: qc = 6'd32;
        6'd34: qc = 6'd32;
        6'd35: qc = 6'd33;
        6'd36: qc = 6'd34;
        6'd37: qc = 6'd34;
        6'd38: qc = 6'd35;
        6'd39: qc = 6'd35;
        6'd40: qc = 6'd36;
        6'd41: qc = 6'd36;
        6'd42: qc = 6'd37;
        6'd43: qc = 6'd37;
        6'd44: qc = 6'd37;
        6'd45: qc = 6'd38;
        6'd46: qc = 6'd38;
        6'd47: qc = 6'd38;
        default: qc = 6'd39;
      endcase
    end
    return qc;
  endfunction

  logic [5:0] qp_c;
  logic [3:0] div_luma;
  logic [2:0] rem_luma;
  logic [3:0] div_chroma;
  logic [2:0] rem_chroma;
  logic       gclk;

  // Split both QPs into qp / 6 and qp % 6
  always_comb begin
    qp_c = chroma_qp(qp);
    div_luma = 4'(qp / 6'd6);
    rem_luma = 3'(qp % 6'd6);
    div_chroma = 4'(qp_c / 6'd6);
    rem_chroma = 3'(qp_c % 6'd6);
  end

  venc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Hold the tables of the MB
  always_ff @(posedge gclk) begin
    for (int c = 0; c < 3; c++) begin
      mf_luma[c] <= mf_of(rem_luma, c);
      mf_chroma[c] <= mf_of(rem_chroma, c);
      v_luma[c] <= v_of(rem_luma, c);
      v_chroma[c] <= v_of(rem_chroma, c);
    end
    q6_luma <= div_luma;
    q6_chroma <= div_chroma;
  end

endmodule
