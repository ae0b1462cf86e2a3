// SATD cost lane

module venc_satd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        row_valid,
  input  logic [1:0]  row_index,
  input  logic [31:0] row_src,
  input  logic [31:0] row_pred,
  input  logic [10:0] cost_extra,
  output logic [16:0] cost
);

  logic        gclk;
  logic        cost_valid;
  logic        busy;
  logic        h1_valid;
  logic [1:0]  h1_index;
  logic signed [9:0] h1 [4];
  logic        acc_done;
  logic signed [12:0] acc [16];
  logic        part_valid;
  logic [13:0] part [4];
  logic [2:0]  part_signs [4];
  logic signed [8:0] diff [4];
  logic signed [10:0] hrow [4];
  logic signed [12:0] acc_next [16];
  logic [13:0] part_next [4];
  logic [2:0]  signs_next [4];
  logic [17:0] total;
  logic [3:0]  negate;
  logic [11:0] mag [16];

  // Gate the lane while no row is in flight
  assign busy = row_valid | h1_valid | acc_done | part_valid | cost_valid;

  venc_clock_gate u_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Residual and first butterfly of the row transform
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      diff[i] = $signed({1'b0, row_src[8*i +: 8]}) - $signed({1'b0, row_pred[8*i +: 8]});
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h1_index <= 2'd0;
    end else begin
      h1_valid <= row_valid;
      h1_index <= row_index;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_valid) begin
      h1[0] <= diff[0] + diff[1];
      h1[1] <= diff[2] + diff[3];
      h1[2] <= diff[0] - diff[1];
      h1[3] <= diff[2] - diff[3];
    end
  end

  // Second butterfly and column accumulation
  always_comb begin
    hrow[0] = h1[0] + h1[1];
    hrow[1] = h1[0] - h1[1];
    hrow[2] = h1[2] - h1[3];
    hrow[3] = h1[2] + h1[3];
    negate[0] = 1'b0;
    negate[1] = h1_index[1];
    negate[2] = h1_index[1] ^ h1_index[0];
    negate[3] = h1_index[0];
    for (int n = 0; n < 16; n++) begin
      if (h1_index == 2'd0) begin
        acc_next[n] = negate[n/4] ? -hrow[n%4] : hrow[n%4];
      end else begin
        acc_next[n] = negate[n/4] ? acc[n] - hrow[n%4] : acc[n] + hrow[n%4];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= h1_valid & (h1_index == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    if (h1_valid) begin
      for (int n = 0; n < 16; n++) begin
        acc[n] <= acc_next[n];
      end
    end
  end

  // Magnitudes as one's complement plus a sign count
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      mag[n] = acc[n][11:0] ^ {12{acc[n][12]}};
    end
    for (int g = 0; g < 4; g++) begin
      part_next[g] = ({2'b00, mag[4*g]} + {2'b00, mag[4*g + 1]}) + ({2'b00, mag[4*g + 2]} + {2'b00, mag[4*g + 3]});
      signs_next[g] = {2'b00, acc[4*g][12]} + {2'b00, acc[4*g + 1][12]} + {2'b00, acc[4*g + 2][12]} + {2'b00, acc[4*g + 3][12]};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= acc_done;
    end
  end

  always_ff @(posedge gclk) begin
    if (acc_done) begin
      for (int g = 0; g < 4; g++) begin
        part[g] <= part_next[g];
        part_signs[g] <= signs_next[g];
      end
    end
  end

  // Sum, mode bits and halving
  assign total = ({4'd0, part[0]} + {4'd0, part[1]}) + ({4'd0, part[2]} + {4'd0, part[3]})
               + ({15'd0, part_signs[0]} + {15'd0, part_signs[1]})
               + ({15'd0, part_signs[2]} + {15'd0, part_signs[3]})
               + {7'd0, cost_extra};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= part_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (part_valid) begin
      cost <= total[17:1];
    end
  end

endmodule
