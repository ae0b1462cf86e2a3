// Coded size bound and coded block pattern

module venc_recon_bound (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              in_valid,
  input  logic [1:0]        in_set,
  input  logic [1:0]        in_max_class,
  input  logic              in_dc,
  input  logic [1:0]        in_quadrant,
  input  logic [15:0][11:0] mag,
  output logic              busy,
  output logic [3:0]        cbp_i4,
  output logic              cbp_i16_ac,
  output logic [1:0]        cbp_chroma,
  output logic [12:0]       bound_i4,
  output logic [12:0]       bound_i16,
  output logic [12:0]       bound_chroma
);

  localparam logic [1:0] SET_I4 = 2'd0;
  localparam logic [1:0] SET_I16 = 2'd1;
  localparam logic [1:0] MAX_16 = 2'd0;
  localparam logic [1:0] MAX_15 = 2'd1;

  logic              pre_valid;
  logic [1:0]        pre_set;
  logic [1:0]        pre_max_class;
  logic              pre_dc;
  logic [1:0]        pre_quadrant;
  logic [15:0][4:0]  pre_base_q;
  logic [15:0]       pre_big_q;
  logic [15:0]       pre_nonzero_q;
  logic [4:0]        pre_over_q;
  logic [4:0]        pre_count_q;
  logic [15:0][4:0]  base;
  logic [15:0]       big;
  logic [15:0]       nonzero;
  logic [4:0]        over;
  logic              gclk_pre;
  logic              term_valid;
  logic [1:0]        term_set;
  logic [1:0]        term_max_class;
  logic              term_dc;
  logic [1:0]        term_quadrant;
  logic [15:0][4:0]  term_q;
  logic [4:0]        count_q;
  logic              sum_valid;
  logic [1:0]        sum_set;
  logic [8:0]        sum_q;
  logic [5:0]        count_term_q;
  logic              sum_any;
  logic              sum_dc;
  logic [1:0]        sum_quadrant;
  logic [2:0]        kmax;
  logic [15:0][4:0]  term;
  logic [4:0]        count;
  logic [8:0]        sum;
  logic [4:0]        max_count;
  logic [5:0]        count_term;
  logic [9:0]        bound;
  logic              chroma_dc_nonzero;
  logic              chroma_ac_nonzero;
  logic              gclk_term;
  logic              gclk_sum;

  // First stage: compare each level with the kmax thresholds, count the
  // nonzero levels and form each level's share without kmax
  always_comb begin
    over = '0;
    count = '0;
    for (int p = 0; p < 16; p++) begin
      over[0] = over[0] | (mag[p] > 12'd3);
      over[1] = over[1] | (mag[p] > 12'd6);
      over[2] = over[2] | (mag[p] > 12'd12);
      over[3] = over[3] | (mag[p] > 12'd24);
      over[4] = over[4] | (mag[p] > 12'd48);
      count = count + 5'(mag[p] != '0);
    end
    for (int p = 0; p < 16; p++) begin
      nonzero[p] = mag[p] != '0;
      big[p] = mag[p] >= 12'd13;
      base[p] = {mag[p][3:0], 1'b0} + ((mag[p] >= 12'd8) ? 5'd3 : 5'd0);
    end
  end

  venc_clock_gate u_gate_pre (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_pre)
  );

  always_ff @(posedge gclk_pre) begin
    pre_base_q <= base;
    pre_big_q <= big;
    pre_nonzero_q <= nonzero;
    pre_over_q <= over;
    pre_count_q <= count;
    pre_set <= in_set;
    pre_max_class <= in_max_class;
    pre_dc <= in_dc;
    pre_quadrant <= in_quadrant;
  end

  // Second stage: kmax from the thresholds, and each nonzero level's share
  always_comb begin
    kmax = 3'd1 + 3'(pre_over_q[0]) + 3'(pre_over_q[1]) + 3'(pre_over_q[2])
         + 3'(pre_over_q[3]) + 3'(pre_over_q[4]);
    for (int p = 0; p < 16; p++) begin
      logic [5:0] share;
      share = 6'(pre_base_q[p]) + 6'(kmax);
      if (!pre_nonzero_q[p]) begin
        term[p] = '0;
      end else if (pre_big_q[p] || share > 6'd28) begin
        term[p] = 5'd28;
      end else begin
        term[p] = share[4:0];
      end
    end
  end

  venc_clock_gate u_gate_term (
    .clk         (clk),
    .enable      (pre_valid),
    .test_enable (scan_en),
    .gclk        (gclk_term)
  );

  always_ff @(posedge gclk_term) begin
    term_q <= term;
    count_q <= pre_count_q;
    term_set <= pre_set;
    term_max_class <= pre_max_class;
    term_dc <= pre_dc;
    term_quadrant <= pre_quadrant;
  end

  // Sum the shares and find the count term
  always_comb begin
    sum = '0;
    for (int p = 0; p < 16; p++) begin
      sum = sum + 9'(term_q[p]);
    end
    case (term_max_class)
      MAX_16: max_count = 5'd16;
      MAX_15: max_count = 5'd15;
      default: max_count = 5'd4;
    endcase
    if (count_q < max_count) begin
      logic [4:0] fewer;
      fewer = (count_q < max_count - count_q) ? count_q : max_count - count_q;
      count_term = 6'd17 + 6'(fewer) * 6'd3;
    end else begin
      count_term = '0;
    end
  end

  venc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gclk        (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    sum_q <= sum;
    count_term_q <= count_term;
    sum_any <= count_q != '0;
    sum_set <= term_set;
    sum_dc <= term_dc;
    sum_quadrant <= term_quadrant;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      pre_valid <= in_valid;
      term_valid <= pre_valid;
      sum_valid <= term_valid;
    end
  end

  // Add the block's bound to its set, saturating at 8191
  always_comb begin
    bound = 10'd16 + 10'(sum_q) + 10'(count_term_q);
  end

  function automatic logic [12:0] saturate_add(input logic [12:0] total, input logic [9:0] more);
    logic [13:0] wide;
    wide = 14'(total) + 14'(more);
    return wide[13] ? 13'd8191 : wide[12:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_i4 <= '0;
      bound_i16 <= '0;
      bound_chroma <= '0;
      cbp_i4 <= '0;
      cbp_i16_ac <= 1'b0;
      chroma_dc_nonzero <= 1'b0;
      chroma_ac_nonzero <= 1'b0;
    end else if (clear) begin
      bound_i4 <= '0;
      bound_i16 <= '0;
      bound_chroma <= '0;
      cbp_i4 <= '0;
      cbp_i16_ac <= 1'b0;
      chroma_dc_nonzero <= 1'b0;
      chroma_ac_nonzero <= 1'b0;
    end else if (sum_valid) begin
      case (sum_set)
        SET_I4: begin
          bound_i4 <= saturate_add(bound_i4, bound);
          if (sum_any) begin
            cbp_i4[sum_quadrant] <= 1'b1;
          end
        end
        SET_I16: begin
          bound_i16 <= saturate_add(bound_i16, bound);
          if (sum_any && !sum_dc) begin
            cbp_i16_ac <= 1'b1;
          end
        end
        default: begin
          bound_chroma <= saturate_add(bound_chroma, bound);
          if (sum_any && sum_dc) begin
            chroma_dc_nonzero <= 1'b1;
          end
          if (sum_any && !sum_dc) begin
            chroma_ac_nonzero <= 1'b1;
          end
        end
      endcase
    end
  end

  always_comb begin
    if (chroma_ac_nonzero) begin
      cbp_chroma = 2'd2;
    end else if (chroma_dc_nonzero) begin
      cbp_chroma = 2'd1;
    end else begin
      cbp_chroma = 2'd0;
    end
    busy = pre_valid | term_valid | sum_valid;
  end

endmodule
