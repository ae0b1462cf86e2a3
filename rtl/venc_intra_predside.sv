// Intra 16x16 and chroma row predictor

module venc_intra_predside (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    row_valid,
  input  logic [1:0]              row_kind,
  input  logic [2:0]              row_pair,
  input  logic [1:0]              row_index,
  input  logic [1:0]              row_mode,
  input  logic [15:0][7:0]        above_y,
  input  logic [15:0][7:0]        left_y,
  input  logic [1:0][7:0][7:0]    above_c,
  input  logic [1:0][7:0][7:0]    left_c,
  input  logic [7:0]              dc_y,
  input  logic signed [15:0]      base_y,
  input  logic signed [11:0]      slope_x_y,
  input  logic signed [11:0]      slope_y_y,
  input  logic [1:0][3:0][7:0]    dc_c,
  input  logic [1:0][15:0]        base_c,
  input  logic [1:0][11:0]        slope_x_c,
  input  logic [1:0][11:0]        slope_y_c,
  output logic [3:0][7:0][7:0]    pred,
  output logic [7:0][7:0]         pred_job
);

  // Kinds: 0 luma 16x16, 1 Cb, 2 Cr. Modes in the order of each kind's numbering.
  logic        gclk;
  logic        stage_valid;
  logic        pred_valid;
  logic        stage_luma;
  logic        stage_comp;
  logic [3:0]  stage_x0;
  logic signed [17:0] stage_base;
  logic signed [11:0] stage_slope;
  logic [7:0]  stage_left;
  logic [7:0]  stage_dc_lo;
  logic [7:0]  stage_dc_hi;
  logic [1:0]  stage_mode;
  logic [3:0][7:0][7:0] pred_next;
  logic [3:0]  row_y;
  logic [3:0]  row_x0;
  logic        row_comp;
  logic signed [15:0] row_p0;
  logic signed [11:0] row_bx;
  logic signed [11:0] row_cy;
  logic signed [17:0] row_base;
  logic [7:0][7:0] vertical;
  logic [7:0][7:0] plane;
  logic signed [17:0] value [8];

  venc_clock_gate u_gate (
    .clk(clk),
    .enable(row_valid | stage_valid | pred_valid),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Locate the row and start the plane sum
  always_comb begin
    row_comp = (row_kind == 2'd2);
    if (row_kind == 2'd0) begin
      row_x0 = {row_pair[1], 3'd0};
      row_y = {row_pair[2], row_pair[0], row_index};
      row_p0 = base_y;
      row_bx = slope_x_y;
      row_cy = slope_y_y;
    end else begin
      row_x0 = 4'd0;
      row_y = {1'b0, row_pair[0], row_index};
      row_p0 = $signed(base_c[row_comp]);
      row_bx = $signed(slope_x_c[row_comp]);
      row_cy = $signed(slope_y_c[row_comp]);
    end
    row_base = 18'(row_p0) + 18'(row_cy) * $signed({14'd0, row_y})
             + (row_x0[3] ? 18'(row_bx) * 18'sd8 : 18'sd0);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      stage_valid <= row_valid;
      pred_valid <= stage_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_valid) begin
      stage_luma <= (row_kind == 2'd0);
      stage_comp <= row_comp;
      stage_x0 <= row_x0;
      stage_base <= row_base;
      stage_slope <= row_bx;
      stage_mode <= row_mode;
      if (row_kind == 2'd0) begin
        stage_left <= left_y[row_y];
        stage_dc_lo <= dc_y;
        stage_dc_hi <= dc_y;
      end else begin
        stage_left <= left_c[row_comp][row_y[2:0]];
        stage_dc_lo <= dc_c[row_comp][{row_y[2], 1'b0}];
        stage_dc_hi <= dc_c[row_comp][{row_y[2], 1'b1}];
      end
    end
  end

  // Finish the plane samples and pick the other modes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      value[i] = (stage_base + 18'(stage_slope) * 18'(i)) >>> 5;
      if (value[i] < 0) begin
        plane[i] = 8'd0;
      end else if (value[i] > 255) begin
        plane[i] = 8'd255;
      end else begin
        plane[i] = value[i][7:0];
      end
      if (stage_luma) begin
        vertical[i] = above_y[stage_x0 + 4'(i)];
      end else begin
        vertical[i] = above_c[stage_comp][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (stage_luma) begin
        pred_next[0][i] = vertical[i];
        pred_next[1][i] = stage_left;
        pred_next[2][i] = stage_dc_lo;
      end else begin
        pred_next[0][i] = (i < 4) ? stage_dc_lo : stage_dc_hi;
        pred_next[1][i] = stage_left;
        pred_next[2][i] = vertical[i];
      end
      pred_next[3][i] = plane[i];
    end
  end

  // The outputs are read only in the cycle after they load
  always_ff @(posedge gclk) begin
    pred <= pred_next;
    pred_job <= pred_next[stage_mode];
  end

endmodule
