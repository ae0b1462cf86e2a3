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
  logic        busy;
  logic        h1_valid;
  logic        acc_done;
  logic        pair_valid;
  logic        cost_valid;
  logic [3:0]  h1_first;
  logic        h1_last;
  logic [3:0]  h1_negate;
  logic [3:0]  h1_minus_lo;
  logic [3:0]  h1_minus_hi;
  logic signed [9:0]  h1 [4];
  logic signed [9:0]  h1_next [4];
  logic signed [12:0] acc [16];
  logic signed [12:0] acc_next [16];
  logic [12:0] pair_sum [8];
  logic [12:0] pair_next [8];
  logic [1:0]  pair_signs [8];
  logic [17:0] total;

  // Gate the lane while no row is in flight
  // The data registers below load on every gated edge: each stage is read only
  // in the cycle after it is written, so the edges without a row are harmless.
  assign busy = row_valid | h1_valid | acc_done | pair_valid | cost_valid;

  venc_clock_gate u_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      acc_done <= 1'b0;
      pair_valid <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      h1_valid <= row_valid;
      acc_done <= h1_valid & h1_last;
      pair_valid <= acc_done;
      cost_valid <= pair_valid;
    end
  end

  // Residual and first butterfly of the row transform, as sums of the samples
  always_comb begin
    h1_next[0] = 10'({2'b00, row_src[7:0]}) + 10'({2'b00, row_src[15:8]})
               - 10'({2'b00, row_pred[7:0]}) - 10'({2'b00, row_pred[15:8]});
    h1_next[1] = 10'({2'b00, row_src[23:16]}) + 10'({2'b00, row_src[31:24]})
               - 10'({2'b00, row_pred[23:16]}) - 10'({2'b00, row_pred[31:24]});
    h1_next[2] = 10'({2'b00, row_src[7:0]}) - 10'({2'b00, row_src[15:8]})
               - 10'({2'b00, row_pred[7:0]}) + 10'({2'b00, row_pred[15:8]});
    h1_next[3] = 10'({2'b00, row_src[23:16]}) - 10'({2'b00, row_src[31:24]})
               - 10'({2'b00, row_pred[23:16]}) + 10'({2'b00, row_pred[31:24]});
  end

  // Decode the row's signs in the column sums ahead of the sums, one copy for each
  // row of sums to keep the fan-out of each sign register low
  always_ff @(posedge gclk) begin
    h1_last <= (row_index == 2'd3);
    for (int k = 0; k < 4; k++) begin
      logic negate;
      case (k)
        0: negate = 1'b0;
        1: negate = row_index[1];
        2: negate = row_index[1] ^ row_index[0];
        default: negate = row_index[0];
      endcase
      h1_first[k] <= (row_index == 2'd0);
      h1_negate[k] <= negate;
      h1_minus_lo[k] <= negate;
      h1_minus_hi[k] <= !negate;
    end
    for (int i = 0; i < 4; i++) begin
      h1[i] <= h1_next[i];
    end
  end

  // Second butterfly folded into the column accumulation
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic signed [12:0] base;
      logic signed [12:0] first_term;
      logic signed [12:0] second_term;
      logic minus;
      minus = ((n % 4) == 1 || (n % 4) == 2) ? h1_minus_hi[n / 4] : h1_minus_lo[n / 4];
      base = h1_first[n / 4] ? 13'sd0 : acc[n];
      first_term = 13'(h1[((n % 4) < 2) ? 0 : 2]) ^ {13{h1_negate[n / 4]}};
      second_term = 13'(h1[((n % 4) < 2) ? 1 : 3]) ^ {13{minus}};
      acc_next[n] = base + first_term + second_term
                  + 13'({12'd0, h1_negate[n / 4]}) + 13'({12'd0, minus});
    end
  end

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 16; n++) begin
      acc[n] <= acc_next[n];
    end
  end

  // Magnitudes in pairs, as one's complement plus the sign bits
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_next[p] = {1'b0, acc[2 * p][11:0] ^ {12{acc[2 * p][12]}}}
                   + {1'b0, acc[2 * p + 1][11:0] ^ {12{acc[2 * p + 1][12]}}};
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 8; p++) begin
      pair_sum[p] <= pair_next[p];
      pair_signs[p] <= {1'b0, acc[2 * p][12]} + {1'b0, acc[2 * p + 1][12]};
    end
  end

  // Sum, mode bits and halving
  always_comb begin
    total = {7'd0, cost_extra};
    for (int p = 0; p < 8; p++) begin
      total = total + {5'd0, pair_sum[p]} + {16'd0, pair_signs[p]};
    end
  end

  always_ff @(posedge gclk) begin
    cost <= total[17:1];
  end

endmodule
