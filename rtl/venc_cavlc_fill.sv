// CAVLC block fill

module venc_cavlc_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Coefficient words in scan order
  input  logic              word_valid,
  output logic              word_ready,
  input  logic [31:0]       word_data,
  input  logic              word_first,
  input  logic              word_last,
  input  logic [2:0]        word_kind,
  input  logic [3:0]        word_index,

  // Complete block, nonzero levels from the highest scan position down
  output logic              block_full,
  input  logic              block_take,
  output logic [15:0][20:0] block_entry,
  output logic [4:0]        block_total_coeff,
  output logic [1:0]        block_trailing_ones,
  output logic [3:0]        block_total_zeros,
  output logic [2:0]        block_kind,
  output logic [3:0]        block_index
);

  // Block kind bits: 0 one level a word (DC), 1 scan position 0 left out (AC), 2 chroma
  localparam int KIND_DC = 0;
  localparam int KIND_AC = 1;

  logic              consume;
  logic              clear;
  logic [4:0]        count_base;
  logic [1:0]        ones_base;
  logic [4:0]        run_base;
  logic [4:0]        zeros_base;

  logic              valid_0;
  logic              valid_1;
  logic [15:0]       level_0;
  logic [15:0]       level_1;
  logic              nonzero_0;
  logic              nonzero_1;
  logic [15:0]       abs_0;
  logic [15:0]       abs_1;
  logic [20:0]       entry_0;
  logic [20:0]       entry_1;

  logic [4:0]        count_mid;
  logic [1:0]        ones_mid;
  logic [4:0]        run_mid;
  logic [4:0]        zeros_mid;
  logic [4:0]        count_next;
  logic [1:0]        ones_next;
  logic [4:0]        run_next;
  logic [4:0]        zeros_next;

  logic [4:0]        total_coeff;
  logic [1:0]        trailing_ones;
  logic [4:0]        zero_run;
  logic [4:0]        zero_count;
  logic [15:0][20:0] entry;
  logic              entry_enable;
  logic              entry_clk;

  assign word_ready = ~block_full | block_take;
  assign consume = word_valid & word_ready;
  assign clear = block_take;

  // Start from an empty block once the last one is taken
  assign count_base = clear ? 5'd0 : total_coeff;
  assign ones_base = clear ? 2'd0 : trailing_ones;
  assign run_base = clear ? 5'd0 : zero_run;
  assign zeros_base = clear ? 5'd0 : zero_count;

  // Split the word into its two levels
  assign valid_0 = ~(word_kind[KIND_AC] & word_first);
  assign valid_1 = ~word_kind[KIND_DC];
  assign level_0 = word_data[15:0];
  assign level_1 = word_data[31:16];
  assign nonzero_0 = valid_0 & (level_0 != 16'd0);
  assign nonzero_1 = valid_1 & (level_1 != 16'd0);
  assign abs_0 = level_0[15] ? (16'd0 - level_0) : level_0;
  assign abs_1 = level_1[15] ? (16'd0 - level_1) : level_1;

  // Count the lower level
  always_comb begin
    count_mid = count_base;
    ones_mid = ones_base;
    run_mid = run_base;
    zeros_mid = zeros_base;
    if (nonzero_0) begin
      count_mid = count_base + 5'd1;
      ones_mid = (abs_0 != 16'd1) ? 2'd0 : (ones_base == 2'd3) ? 2'd3 : ones_base + 2'd1;
      run_mid = 5'd0;
    end else if (valid_0) begin
      run_mid = run_base + 5'd1;
      zeros_mid = zeros_base + 5'd1;
    end
  end

  assign entry_0 = {level_0[15], abs_0[11:0], run_base[3:0], zeros_base[3:0]};

  // Count the upper level
  always_comb begin
    count_next = count_mid;
    ones_next = ones_mid;
    run_next = run_mid;
    zeros_next = zeros_mid;
    if (nonzero_1) begin
      count_next = count_mid + 5'd1;
      ones_next = (abs_1 != 16'd1) ? 2'd0 : (ones_mid == 2'd3) ? 2'd3 : ones_mid + 2'd1;
      run_next = 5'd0;
    end else if (valid_1) begin
      run_next = run_mid + 5'd1;
      zeros_next = zeros_mid + 5'd1;
    end
  end

  assign entry_1 = {level_1[15], abs_1[11:0], run_mid[3:0], zeros_mid[3:0]};

  // Block state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_coeff <= 5'd0;
      trailing_ones <= 2'd0;
      zero_run <= 5'd0;
      zero_count <= 5'd0;
      block_full <= 1'b0;
      block_kind <= 3'd0;
      block_index <= 4'd0;
    end else begin
      if (consume) begin
        total_coeff <= count_next;
        trailing_ones <= ones_next;
        zero_run <= run_next;
        zero_count <= zeros_next;
        block_full <= word_last;
        if (word_first) begin
          block_kind <= word_kind;
          block_index <= word_index;
        end
      end else if (clear) begin
        total_coeff <= 5'd0;
        trailing_ones <= 2'd0;
        zero_run <= 5'd0;
        zero_count <= 5'd0;
        block_full <= 1'b0;
      end
    end
  end

  // Push nonzero levels, the newest at entry 0
  assign entry_enable = consume & (nonzero_0 | nonzero_1);

  venc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (nonzero_0 && nonzero_1) begin
      entry[0] <= entry_1;
      entry[1] <= entry_0;
      for (int i = 2; i < 16; i++) begin
        entry[i] <= entry[i - 2];
      end
    end else begin
      entry[0] <= nonzero_1 ? entry_1 : entry_0;
      for (int i = 1; i < 16; i++) begin
        entry[i] <= entry[i - 1];
      end
    end
  end

  assign block_entry = entry;
  assign block_total_coeff = total_coeff;
  assign block_trailing_ones = trailing_ones;
  assign block_total_zeros = 4'(zero_count - zero_run);

endmodule
