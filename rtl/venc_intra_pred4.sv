// Intra 4x4 predictor

module venc_intra_pred4 (
  input  logic [3:0]        mode,
  input  logic [12:0][7:0]  edge_pix,
  input  logic [12:0][7:0]  tap3,
  input  logic [9:0][7:0]   tap2,
  input  logic [7:0]        dc,
  output logic [15:0][7:0]  pred
);

  // Index of the horizontal-up taps, clamped where the sample is a plain copy
  function automatic int up_index(input int x, input int y);
    int index;
    index = 2 - y - x/2;
    if (index < 0) begin
      index = 0;
    end
    return index;
  endfunction

  // Select each sample from the edge and its filtered forms
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        case (mode)
          4'd0: pred[4*y + x] = edge_pix[5 + x];
          4'd1: pred[4*y + x] = edge_pix[3 - y];
          4'd2: pred[4*y + x] = dc;
          4'd3: pred[4*y + x] = tap3[6 + x + y];
          4'd4: pred[4*y + x] = tap3[4 + x - y];
          4'd5: begin
            if (2*x - y >= 0 && ((2*x - y) % 2) == 0) begin
              pred[4*y + x] = tap2[4 + x - y/2];
            end else if (2*x - y > 0) begin
              pred[4*y + x] = tap3[4 + x - y/2];
            end else if (2*x - y == -1) begin
              pred[4*y + x] = tap3[4];
            end else begin
              pred[4*y + x] = tap3[5 - y];
            end
          end
          4'd6: begin
            if (2*y - x >= 0 && ((2*y - x) % 2) == 0) begin
              pred[4*y + x] = tap2[3 - y + x/2];
            end else if (2*y - x > 0) begin
              pred[4*y + x] = tap3[4 - y + x/2];
            end else if (2*y - x == -1) begin
              pred[4*y + x] = tap3[4];
            end else begin
              pred[4*y + x] = tap3[3 + x];
            end
          end
          4'd7: begin
            if ((y % 2) == 0) begin
              pred[4*y + x] = tap2[5 + x + y/2];
            end else begin
              pred[4*y + x] = tap3[6 + x + y/2];
            end
          end
          default: begin
            if (x + 2*y > 5) begin
              pred[4*y + x] = edge_pix[0];
            end else if (x + 2*y == 5) begin
              pred[4*y + x] = tap3[0];
            end else if (((x + 2*y) % 2) == 0) begin
              pred[4*y + x] = tap2[up_index(x, y)];
            end else begin
              pred[4*y + x] = tap3[up_index(x, y)];
            end
          end
        endcase
      end
    end
  end

endmodule
