// SAD of one MB against its reference

module venc_input_sad (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [63:0] src_beat,
  input  logic [63:0] ref_beat,
  input  logic [15:0] threshold,
  output logic        below
);

  logic        a_gclk;
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [7:0]  a_diff [8];
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [9:0]  b_sum [2];
  logic        c_last;
  logic [16:0] sad;

  // Stage A: absolute byte differences
  venc_clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (a_gclk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_diff
    logic [7:0] src_byte;
    logic [7:0] ref_byte;

    assign src_byte = src_beat[8*i +: 8];
    assign ref_byte = ref_beat[8*i +: 8];

    always_ff @(posedge a_gclk) begin
      a_diff[i] <= (src_byte > ref_byte) ? (src_byte - ref_byte) : (ref_byte - src_byte);
    end
  end

  // Stage B: eight differences to two sums
  always_ff @(posedge clk) begin
    b_sum[0] <= ({2'd0, a_diff[0]} + {2'd0, a_diff[1]}) + ({2'd0, a_diff[2]} + {2'd0, a_diff[3]});
    b_sum[1] <= ({2'd0, a_diff[4]} + {2'd0, a_diff[5]}) + ({2'd0, a_diff[6]} + {2'd0, a_diff[7]});
  end

  // Stage C: accumulate over the MB
  always_ff @(posedge clk) begin
    if (b_valid) begin
      sad <= (b_first ? 17'd0 : sad) + {7'd0, b_sum[0]} + {7'd0, b_sum[1]};
    end
  end

  // Track the beat flags through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      c_last <= 1'b0;
      below <= 1'b0;
    end else begin
      a_valid <= beat_valid;
      a_first <= beat_first;
      a_last <= beat_last;
      b_valid <= a_valid;
      b_first <= a_first;
      b_last <= a_last;
      c_last <= b_valid & b_last;
      if (c_last) begin
        below <= (sad < {1'b0, threshold});
      end
    end
  end

endmodule
