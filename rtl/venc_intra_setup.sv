// Intra 16x16 and chroma predictor set-up

module venc_intra_setup (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    avail_above,
  input  logic                    avail_left,
  input  logic [15:0][7:0]        above_y,
  input  logic [15:0][7:0]        left_y,
  input  logic [7:0]              corner_y,
  input  logic [1:0][7:0][7:0]    above_c,
  input  logic [1:0][7:0][7:0]    left_c,
  input  logic [1:0][7:0]         corner_c,
  output logic                    luma_ready,
  output logic                    chroma_ready,
  output logic [7:0]              dc_y,
  output logic signed [15:0]      base_y,
  output logic signed [11:0]      slope_x_y,
  output logic signed [11:0]      slope_y_y,
  output logic [1:0][3:0][7:0]    dc_c,
  output logic [1:0][15:0]        base_c,
  output logic [1:0][11:0]        slope_x_c,
  output logic [1:0][11:0]        slope_y_c
);

  logic        gclk;
  logic        running;
  logic [4:0]  step;
  logic [1:0]  phase;
  logic [2:0]  index;
  logic [7:0]  sum_a0;
  logic [7:0]  sum_a1;
  logic [7:0]  sum_l0;
  logic [7:0]  sum_l1;
  logic [7:0]  diff_a_hi;
  logic [7:0]  diff_a_lo;
  logic [7:0]  diff_l_hi;
  logic [7:0]  diff_l_lo;
  logic [11:0] acc_above;
  logic [11:0] acc_left;
  logic signed [11:0] run_above;
  logic signed [11:0] run_left;
  logic signed [14:0] grad_above;
  logic signed [14:0] grad_left;
  logic [11:0] acc_above_next;
  logic [11:0] acc_left_next;
  logic signed [11:0] run_above_next;
  logic signed [11:0] run_left_next;
  logic signed [14:0] grad_above_next;
  logic signed [14:0] grad_left_next;
  logic        restart;
  logic [9:0]  part_above;
  logic [9:0]  part_left;
  logic        final_valid;
  logic [1:0]  final_phase;
  logic [11:0] final_sum_above;
  logic [11:0] final_sum_left;
  logic [9:0]  final_part_above;
  logic [9:0]  final_part_left;
  logic signed [14:0] final_grad_above;
  logic signed [14:0] final_grad_left;
  logic signed [11:0] final_run_above;
  logic signed [11:0] final_run_left;
  logic signed [14:0] total_grad_above;
  logic signed [14:0] total_grad_left;
  logic signed [13:0] total_a;
  logic        total_valid;
  logic [1:0]  total_phase;
  logic [8:0]  final_corner;
  logic        stage_valid;
  logic [1:0]  stage_phase;
  logic signed [11:0] stage_slope_x;
  logic signed [11:0] stage_slope_y;
  logic signed [13:0] stage_a;
  logic signed [17:0] scaled_h;
  logic signed [17:0] scaled_v;
  logic signed [11:0] slope_h;
  logic signed [11:0] slope_v;
  logic signed [15:0] plane_base;
  logic [7:0]  dc_luma;
  logic [3:0][7:0] dc_chroma;

  assign index = step[2:0];

  // Luma first (phase 0, eight steps), then Cb and Cr (phases 1 and 2, four steps each)
  always_comb begin
    phase = 2'd0;
    if (step >= 5'd8 && step < 5'd12) begin
      phase = 2'd1;
    end else if (step >= 5'd12) begin
      phase = 2'd2;
    end
  end

  venc_clock_gate u_gate (
    .clk(clk),
    .enable(running | start | final_valid | total_valid | stage_valid),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Select the pixels of this step
  always_comb begin
    int k;
    int comp;
    k = 0;
    comp = 0;
    sum_a0 = 8'd0;
    sum_a1 = 8'd0;
    sum_l0 = 8'd0;
    sum_l1 = 8'd0;
    diff_a_hi = 8'd0;
    diff_a_lo = 8'd0;
    diff_l_hi = 8'd0;
    diff_l_lo = 8'd0;
    if (phase == 2'd0) begin
      k = 8 - int'(index);
      sum_a0 = above_y[2*index];
      sum_a1 = above_y[2*index + 1];
      sum_l0 = left_y[2*index];
      sum_l1 = left_y[2*index + 1];
      diff_a_hi = above_y[7 + k];
      diff_l_hi = left_y[7 + k];
      diff_a_lo = (k == 8) ? corner_y : above_y[(7 - k) & 15];
      diff_l_lo = (k == 8) ? corner_y : left_y[(7 - k) & 15];
    end else begin
      comp = (phase == 2'd2) ? 1 : 0;
      k = 4 - int'(index[1:0]);
      sum_a0 = above_c[comp][2*index[1:0]];
      sum_a1 = above_c[comp][2*index[1:0] + 1];
      sum_l0 = left_c[comp][2*index[1:0]];
      sum_l1 = left_c[comp][2*index[1:0] + 1];
      diff_a_hi = above_c[comp][3 + k];
      diff_l_hi = left_c[comp][3 + k];
      diff_a_lo = (k == 4) ? corner_c[comp] : above_c[comp][(3 - k) & 7];
      diff_l_lo = (k == 4) ? corner_c[comp] : left_c[comp][(3 - k) & 7];
    end
  end

  // Accumulate sums and the weighted gradients as running suffix sums
  always_comb begin
    restart = (index == 3'd0) || (phase != 2'd0 && index[1:0] == 2'd0);
    acc_above_next = (restart ? 12'd0 : acc_above) + {4'd0, sum_a0} + {4'd0, sum_a1};
    acc_left_next = (restart ? 12'd0 : acc_left) + {4'd0, sum_l0} + {4'd0, sum_l1};
    run_above_next = (restart ? 12'sd0 : run_above)
                   + $signed({4'd0, diff_a_hi}) - $signed({4'd0, diff_a_lo});
    run_left_next = (restart ? 12'sd0 : run_left)
                  + $signed({4'd0, diff_l_hi}) - $signed({4'd0, diff_l_lo});
    grad_above_next = restart ? 15'sd0 : grad_above + 15'(run_above);
    grad_left_next = restart ? 15'sd0 : grad_left + 15'(run_left);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      step <= 5'd0;
    end else if (running) begin
      step <= step + 5'd1;
      if (step == 5'd15) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (running) begin
      acc_above <= acc_above_next;
      acc_left <= acc_left_next;
      run_above <= run_above_next;
      run_left <= run_left_next;
      grad_above <= grad_above_next;
      grad_left <= grad_left_next;
      if (phase != 2'd0 && index[1:0] == 2'd1) begin
        part_above <= acc_above_next[9:0];
        part_left <= acc_left_next[9:0];
      end
    end
  end

  // Hand the finished sums of a component to the final stages
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_phase <= 2'd0;
    end else begin
      final_valid <= running && (step == 5'd7 || step == 5'd11 || step == 5'd15);
      final_phase <= phase;
    end
  end

  always_ff @(posedge gclk) begin
    if (running && (step == 5'd7 || step == 5'd11 || step == 5'd15)) begin
      final_sum_above <= acc_above_next;
      final_sum_left <= acc_left_next;
      final_part_above <= part_above;
      final_part_left <= part_left;
      final_grad_above <= grad_above_next;
      final_grad_left <= grad_left_next;
      final_run_above <= run_above_next;
      final_run_left <= run_left_next;
      if (phase == 2'd0) begin
        final_corner <= {1'b0, above_y[15]} + {1'b0, left_y[15]};
      end else begin
        final_corner <= {1'b0, above_c[phase == 2'd2][7]} + {1'b0, left_c[phase == 2'd2][7]};
      end
    end
  end

  // Add the last running sum to the gradients
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_phase <= 2'd0;
    end else begin
      total_valid <= final_valid;
      total_phase <= final_phase;
    end
  end

  always_ff @(posedge gclk) begin
    if (final_valid) begin
      total_grad_above <= final_grad_above + 15'(final_run_above);
      total_grad_left <= final_grad_left + 15'(final_run_left);
      total_a <= $signed({1'b0, final_corner, 4'd0});
    end
  end

  // Plane slopes and DC values
  always_comb begin
    if (total_phase == 2'd0) begin
      scaled_h = 18'(total_grad_above) * 18'sd5 + 18'sd32;
      scaled_v = 18'(total_grad_left) * 18'sd5 + 18'sd32;
    end else begin
      scaled_h = 18'(total_grad_above) * 18'sd34 + 18'sd32;
      scaled_v = 18'(total_grad_left) * 18'sd34 + 18'sd32;
    end
    slope_h = 12'(scaled_h >>> 6);
    slope_v = 12'(scaled_v >>> 6);
  end

  always_comb begin
    logic [9:0] a0;
    logic [9:0] a1;
    logic [9:0] l0;
    logic [9:0] l1;
    a0 = final_part_above;
    a1 = final_sum_above[9:0] - final_part_above;
    l0 = final_part_left;
    l1 = final_sum_left[9:0] - final_part_left;
    if (avail_above && avail_left) begin
      dc_luma = 8'(({1'b0, final_sum_above} + {1'b0, final_sum_left} + 13'd16) >> 5);
    end else if (avail_left) begin
      dc_luma = 8'((final_sum_left + 12'd8) >> 4);
    end else if (avail_above) begin
      dc_luma = 8'((final_sum_above + 12'd8) >> 4);
    end else begin
      dc_luma = 8'd128;
    end
    if (avail_above && avail_left) begin
      dc_chroma[0] = 8'(({1'b0, a0} + {1'b0, l0} + 11'd4) >> 3);
      dc_chroma[3] = 8'(({1'b0, a1} + {1'b0, l1} + 11'd4) >> 3);
    end else if (avail_left) begin
      dc_chroma[0] = 8'((l0 + 10'd2) >> 2);
      dc_chroma[3] = 8'((l1 + 10'd2) >> 2);
    end else if (avail_above) begin
      dc_chroma[0] = 8'((a0 + 10'd2) >> 2);
      dc_chroma[3] = 8'((a1 + 10'd2) >> 2);
    end else begin
      dc_chroma[0] = 8'd128;
      dc_chroma[3] = 8'd128;
    end
    if (avail_above) begin
      dc_chroma[1] = 8'((a1 + 10'd2) >> 2);
    end else if (avail_left) begin
      dc_chroma[1] = 8'((l0 + 10'd2) >> 2);
    end else begin
      dc_chroma[1] = 8'd128;
    end
    if (avail_left) begin
      dc_chroma[2] = 8'((l1 + 10'd2) >> 2);
    end else if (avail_above) begin
      dc_chroma[2] = 8'((a0 + 10'd2) >> 2);
    end else begin
      dc_chroma[2] = 8'd128;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_phase <= 2'd0;
    end else begin
      stage_valid <= total_valid;
      stage_phase <= total_phase;
    end
  end

  always_ff @(posedge gclk) begin
    if (total_valid) begin
      stage_slope_x <= slope_h;
      stage_slope_y <= slope_v;
      stage_a <= total_a;
    end
    if (final_valid) begin
      if (final_phase == 2'd0) begin
        dc_y <= dc_luma;
      end else begin
        dc_c[final_phase == 2'd2] <= dc_chroma;
      end
    end
  end

  // Plane base a - k*b - k*c + 16, with k = 7 for luma and 3 for chroma
  always_comb begin
    if (stage_phase == 2'd0) begin
      plane_base = 16'(stage_a) - 16'(stage_slope_x) * 16'sd7 - 16'(stage_slope_y) * 16'sd7 + 16'sd16;
    end else begin
      plane_base = 16'(stage_a) - 16'(stage_slope_x) * 16'sd3 - 16'(stage_slope_y) * 16'sd3 + 16'sd16;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid) begin
      if (stage_phase == 2'd0) begin
        base_y <= plane_base;
        slope_x_y <= stage_slope_x;
        slope_y_y <= stage_slope_y;
      end else begin
        base_c[stage_phase == 2'd2] <= plane_base;
        slope_x_c[stage_phase == 2'd2] <= stage_slope_x;
        slope_y_c[stage_phase == 2'd2] <= stage_slope_y;
      end
    end
  end

  // Ready flags, cleared by the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_ready <= 1'b0;
      chroma_ready <= 1'b0;
    end else if (start) begin
      luma_ready <= 1'b0;
      chroma_ready <= 1'b0;
    end else if (stage_valid) begin
      if (stage_phase == 2'd0) begin
        luma_ready <= 1'b1;
      end
      if (stage_phase == 2'd2) begin
        chroma_ready <= 1'b1;
      end
    end
  end

endmodule
