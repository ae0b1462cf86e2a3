// CAVLC residual block coder, two syntax elements a cycle

module venc_cavlc_block (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Block from the fill
  input  logic              block_take,
  output logic              block_free,
  input  logic [15:0][20:0] block_entry,
  input  logic [4:0]        block_total_coeff,
  input  logic [1:0]        block_trailing_ones,
  input  logic [3:0]        block_total_zeros,
  input  logic [2:0]        block_kind,
  input  logic [2:0]        block_nc_class,

  // Pieces to the packer
  input  logic              enable,
  input  logic              piece_ready,
  output logic              piece_valid,
  output logic [31:0]       piece_a_bits,
  output logic [5:0]        piece_a_len,
  output logic [31:0]       piece_b_bits,
  output logic [5:0]        piece_b_len,
  output logic              block_done
);

  localparam int KIND_DC = 0;
  localparam int KIND_AC = 1;
  localparam int KIND_CHROMA = 2;

  logic              busy;
  logic [3:0]        step;
  logic [2:0]        suffix_length;
  logic [24:0]       run_bits;
  logic [4:0]        run_len;
  logic [4:0]        total_coeff;
  logic [1:0]        trailing_ones;
  logic [3:0]        total_zeros;
  logic [2:0]        kind;
  logic [2:0]        nc_class;
  logic [15:0][20:0] entry;
  logic              entry_clk;
  logic              entry_enable;

  logic              advance;
  logic              last_step;
  logic [4:0]        max_coeff;
  logic              has_zeros;
  logic [4:0]        last_element;
  logic [4:0]        element_a;
  logic [4:0]        element_b;
  logic [4:0]        rank_a;
  logic [4:0]        rank_b;
  logic [20:0]       entry_a;
  logic [20:0]       entry_b;
  logic              a_token;
  logic              a_level;
  logic              a_zeros;
  logic              b_level;
  logic              b_zeros;
  logic [2:0]        suffix_init;
  logic [2:0]        suffix_a;
  logic [2:0]        suffix_after_a;
  logic [2:0]        suffix_after_b;
  logic [2:0]        suffix_end;
  logic [2:0]        suffix_least;
  logic [2:0]        suffix_grown;
  logic [2:0][2:0]   suffix_option;
  logic              a_adapts;
  logic [1:0]        pick;
  logic [2:0][4:0]   option_len;
  logic [2:0][12:0]  option_bits;
  logic [2:0][2:0]   option_next;

  logic [4:0]        token_len;
  logic [15:0]       token_bits;
  logic [3:0]        zeros_code_len;
  logic [8:0]        zeros_code_bits;
  logic [31:0]       zeros_bits;
  logic [5:0]        zeros_len;
  logic [4:0]        level_a_len;
  logic [12:0]       level_a_bits;
  logic [4:0]        level_b_len;
  logic [12:0]       level_b_bits;
  logic [5:0]        coeff_a_len;
  logic [12:0]       coeff_a_bits;
  logic [5:0]        coeff_b_len;
  logic [12:0]       coeff_b_bits;
  logic [3:0]        run_a_len;
  logic [10:0]       run_a_bits;
  logic [3:0]        run_b_len;
  logic [10:0]       run_b_bits;
  logic [3:0]        run_a_used;
  logic [3:0]        run_b_used;
  logic [24:0]       run_bits_next;

  assign max_coeff = (kind[KIND_CHROMA] & kind[KIND_DC]) ? 5'd4 : kind[KIND_AC] ? 5'd15 : 5'd16;
  assign has_zeros = (total_coeff != 5'd0) & (total_coeff != max_coeff);
  assign last_element = total_coeff + {4'd0, has_zeros};

  // Elements of this step: 0 coeff_token, 1..TotalCoeff levels, then total_zeros with the runs
  assign element_a = {step, 1'b0};
  assign element_b = {step, 1'b1};
  assign rank_a = element_a - 5'd1;
  assign rank_b = element_b - 5'd1;
  assign last_step = element_b >= last_element;

  assign a_token = step == 4'd0;
  assign a_level = ~a_token & (element_a <= total_coeff);
  assign a_zeros = ~a_token & ~a_level & has_zeros;
  assign b_level = element_b <= total_coeff;
  assign b_zeros = ~b_level & has_zeros & (element_b == last_element);

  // Entry 0 holds rank 0 in step 0; later steps take entries 1 and 2 and shift by two
  assign entry_a = entry[1];
  assign entry_b = a_token ? entry[0] : entry[2];

  // coeff_token and total_zeros
  venc_cavlc_coeff_token u_coeff_token (
    .nc_class      (nc_class),
    .total_coeff   (total_coeff),
    .trailing_ones (trailing_ones),
    .code_len      (token_len),
    .code_bits     (token_bits)
  );

  venc_cavlc_total_zeros u_total_zeros (
    .chroma_dc   (kind[KIND_CHROMA] & kind[KIND_DC]),
    .total_coeff (total_coeff[3:0]),
    .total_zeros (total_zeros),
    .code_len    (zeros_code_len),
    .code_bits   (zeros_code_bits)
  );

  assign zeros_bits = ({23'd0, zeros_code_bits} << run_len) | {7'd0, run_bits};
  assign zeros_len = {2'd0, zeros_code_len} + {1'b0, run_len};

  // Levels, the second one with the suffixLength that the first one leaves
  assign suffix_init = (block_total_coeff > 5'd10 && block_trailing_ones != 2'd3) ? 3'd1 : 3'd0;
  assign suffix_a = suffix_length;

  venc_cavlc_level u_level_a (
    .magnitude     (entry_a[19:8]),
    .negative      (entry_a[20]),
    .first_adjust  ((rank_a == {3'd0, trailing_ones}) && (trailing_ones != 2'd3)),
    .suffix_length (suffix_a),
    .code_len      (level_a_len),
    .code_bits     (level_a_bits),
    .suffix_next   (suffix_after_a)
  );

  // The second level is coded for each suffixLength that the first can leave,
  // then picked, which keeps the first level's coder off the second one's path.
  assign suffix_grown = (suffix_least == 3'd6) ? 3'd6 : suffix_least + 3'd1;
  assign suffix_least = (suffix_a == 3'd0) ? 3'd1 : suffix_a;
  assign suffix_option = {suffix_grown, suffix_least, suffix_a};
  assign a_adapts = a_level & (rank_a >= {3'd0, trailing_ones});
  assign pick = ~a_adapts ? 2'd0 : (suffix_after_a == suffix_least) ? 2'd1 : 2'd2;

  for (genvar i = 0; i < 3; i++) begin : g_level_b
    venc_cavlc_level u_level_b (
      .magnitude     (entry_b[19:8]),
      .negative      (entry_b[20]),
      .first_adjust  ((rank_b == {3'd0, trailing_ones}) && (trailing_ones != 2'd3)),
      .suffix_length (suffix_option[i]),
      .code_len      (option_len[i]),
      .code_bits     (option_bits[i]),
      .suffix_next   (option_next[i])
    );
  end

  assign level_b_len = option_len[pick];
  assign level_b_bits = option_bits[pick];
  assign suffix_after_b = option_next[pick];
  assign suffix_end = (b_level && rank_b >= {3'd0, trailing_ones}) ? suffix_after_b : suffix_option[pick];

  // Trailing ones are sign bits
  assign coeff_a_len = (rank_a < {3'd0, trailing_ones}) ? 6'd1 : {1'b0, level_a_len};
  assign coeff_a_bits = (rank_a < {3'd0, trailing_ones}) ? {12'd0, entry_a[20]} : level_a_bits;
  assign coeff_b_len = (rank_b < {3'd0, trailing_ones}) ? 6'd1 : {1'b0, level_b_len};
  assign coeff_b_bits = (rank_b < {3'd0, trailing_ones}) ? {12'd0, entry_b[20]} : level_b_bits;

  // run_before of each level but the lowest, while zeros are left
  venc_cavlc_run_before u_run_a (
    .zeros_left (entry_a[3:0]),
    .run        (entry_a[7:4]),
    .code_len   (run_a_len),
    .code_bits  (run_a_bits)
  );

  venc_cavlc_run_before u_run_b (
    .zeros_left (entry_b[3:0]),
    .run        (entry_b[7:4]),
    .code_len   (run_b_len),
    .code_bits  (run_b_bits)
  );

  assign run_a_used = (a_level && entry_a[3:0] != 4'd0 && rank_a != total_coeff - 5'd1) ? run_a_len : 4'd0;
  assign run_b_used = (b_level && entry_b[3:0] != 4'd0 && rank_b != total_coeff - 5'd1) ? run_b_len : 4'd0;

  always_comb begin
    run_bits_next = run_bits << run_a_used;
    run_bits_next = run_bits_next | ({14'd0, run_a_bits} & ~(25'h1ffffff << run_a_used));
    run_bits_next = run_bits_next << run_b_used;
    run_bits_next = run_bits_next | ({14'd0, run_b_bits} & ~(25'h1ffffff << run_b_used));
  end

  // Assemble the two pieces
  always_comb begin
    if (a_token) begin
      piece_a_bits = {16'd0, token_bits};
      piece_a_len = {1'b0, token_len};
    end else if (a_level) begin
      piece_a_bits = {19'd0, coeff_a_bits};
      piece_a_len = coeff_a_len;
    end else begin
      piece_a_bits = zeros_bits;
      piece_a_len = a_zeros ? zeros_len : 6'd0;
    end
    if (b_level) begin
      piece_b_bits = {19'd0, coeff_b_bits};
      piece_b_len = coeff_b_len;
    end else begin
      piece_b_bits = zeros_bits;
      piece_b_len = b_zeros ? zeros_len : 6'd0;
    end
  end

  assign piece_valid = busy & enable;
  assign advance = piece_valid & piece_ready;
  assign block_done = advance & last_step;
  assign block_free = ~busy | block_done;

  // Step state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      suffix_length <= 3'd0;
      run_bits <= 25'd0;
      run_len <= 5'd0;
      total_coeff <= 5'd0;
      trailing_ones <= 2'd0;
      total_zeros <= 4'd0;
      kind <= 3'd0;
      nc_class <= 3'd0;
    end else begin
      if (block_take) begin
        busy <= 1'b1;
        step <= 4'd0;
        suffix_length <= suffix_init;
        run_bits <= 25'd0;
        run_len <= 5'd0;
        total_coeff <= block_total_coeff;
        trailing_ones <= block_trailing_ones;
        total_zeros <= block_total_zeros;
        kind <= block_kind;
        nc_class <= block_nc_class;
      end else if (advance) begin
        busy <= ~last_step;
        step <= step + 4'd1;
        suffix_length <= suffix_end;
        run_bits <= run_bits_next;
        run_len <= run_len + {1'b0, run_a_used} + {1'b0, run_b_used};
      end
    end
  end

  // Levels shift by two after every step but the first
  assign entry_enable = block_take | (advance & ~a_token);

  venc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (block_take) begin
      entry <= block_entry;
    end else begin
      for (int i = 0; i < 14; i++) begin
        entry[i] <= entry[i + 2];
      end
    end
  end

endmodule
