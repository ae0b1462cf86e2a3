// CAVLC nC context and neighbour counts

module venc_cavlc_context (
  input  logic        clk,
  input  logic        rst_n,

  // MB boundaries
  input  logic        mb_start,
  input  logic [7:0]  mb_x,
  input  logic        mb_pcm,
  input  logic        left_available,
  input  logic        above_available,
  input  logic        above_needed,
  output logic        above_ready,
  input  logic        mb_end,
  output logic        write_idle,

  // Blocks
  input  logic        block_take,
  input  logic [2:0]  block_kind,
  input  logic [3:0]  block_index,
  input  logic [4:0]  block_total_coeff,
  output logic [2:0]  block_nc_class,

  // Neighbour SRAM through the arbiter
  output logic        nbr_rd_req,
  input  logic        nbr_rd_gnt,
  output logic [7:0]  nbr_rd_addr,
  input  logic [31:0] nbr_rdata,
  output logic        nbr_wr_req,
  input  logic        nbr_wr_gnt,
  output logic [7:0]  nbr_wr_addr,
  output logic [31:0] nbr_wr_data,
  output logic [3:0]  nbr_wr_mask
);

  localparam int KIND_DC = 0;
  localparam int KIND_CHROMA = 2;

  // Counts of this MB: luma by blkIdx, then Cb and Cr blocks 0..3
  logic [23:0][4:0] count;
  // Right column of the left MB: luma 5, 7, 13, 15, then Cb 1, 3, Cr 1, 3
  logic [7:0][4:0]  left_count;
  // Bottom row of the MB above: luma 10, 11, 14, 15, then Cb 2, 3, Cr 2, 3
  logic [7:0][4:0]  above_count;
  logic             left_valid;
  logic             above_valid;

  logic [1:0]       read_left;
  logic [1:0]       read_pending;
  logic             read_word;
  logic [1:0]       read_return;
  logic             read_return_word_q;
  logic             read_return_word_qq;
  logic [7:0]       column;

  logic [1:0]       write_left;
  logic [31:0]      write_luma_word;
  logic [31:0]      write_chroma_word;
  logic [6:0]       write_column;

  // Start an MB: PCM counts are 16, skipped and uncoded blocks 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      left_count <= '0;
      left_valid <= 1'b0;
      above_valid <= 1'b0;
      column <= 8'd0;
    end else begin
      if (mb_start) begin
        for (int i = 0; i < 24; i++) begin
          count[i] <= mb_pcm ? 5'd16 : 5'd0;
        end
        left_valid <= left_available;
        above_valid <= above_available;
        column <= mb_x;
      end else if (block_take && !block_kind[KIND_DC]) begin
        count[{block_kind[KIND_CHROMA], block_index}] <= block_total_coeff;
      end
      if (mb_end) begin
        left_count <= {count[23], count[21], count[19], count[17], count[15], count[13], count[7], count[5]};
      end
    end
  end

  // Read the MB above: word 2x + 1 (luma, Cb), then word 2x (Cr)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_left <= 2'd0;
      read_pending <= 2'd0;
      read_return <= 2'd0;
      read_return_word_q <= 1'b0;
      read_return_word_qq <= 1'b0;
      above_count <= '0;
    end else begin
      if (mb_start) begin
        read_left <= (above_available && above_needed) ? 2'd2 : 2'd0;
        read_pending <= (above_available && above_needed) ? 2'd2 : 2'd0;
      end else if (nbr_rd_req && nbr_rd_gnt) begin
        read_left <= read_left - 2'd1;
      end
      read_return <= {read_return[0], nbr_rd_req & nbr_rd_gnt};
      read_return_word_q <= read_word;
      read_return_word_qq <= read_return_word_q;
      if (read_return[1]) begin
        read_pending <= read_pending - 2'd1;
        if (read_return_word_qq) begin
          above_count[7] <= nbr_rdata[25:21];
          above_count[6] <= nbr_rdata[20:16];
        end else begin
          above_count[0] <= nbr_rdata[4:0];
          above_count[1] <= nbr_rdata[9:5];
          above_count[2] <= nbr_rdata[14:10];
          above_count[3] <= nbr_rdata[19:15];
          above_count[4] <= nbr_rdata[24:20];
          above_count[5] <= nbr_rdata[29:25];
        end
      end
    end
  end

  // The previous MB's write goes first, since with one MB column both use one address
  assign read_word = read_left == 2'd1;
  assign nbr_rd_req = (read_left != 2'd0) & (write_left == 2'd0);
  assign nbr_rd_addr = {column[6:0], ~read_word};
  assign above_ready = read_pending == 2'd0;

  // Write this MB's bottom counts: word 2x + 1 whole, word 2x bytes 2 and 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_left <= 2'd0;
      write_luma_word <= 32'd0;
      write_chroma_word <= 32'd0;
      write_column <= 7'd0;
    end else begin
      if (mb_end) begin
        write_left <= 2'd2;
        write_column <= column[6:0];
        write_luma_word <= {2'd0, count[19], count[18], count[15], count[14], count[11], count[10]};
        write_chroma_word <= {6'd0, count[23], count[22], 16'd0};
      end else if (nbr_wr_req && nbr_wr_gnt) begin
        write_left <= write_left - 2'd1;
      end
    end
  end

  assign nbr_wr_req = write_left != 2'd0;
  assign nbr_wr_addr = {write_column, write_left == 2'd2};
  assign nbr_wr_data = (write_left == 2'd2) ? write_luma_word : write_chroma_word;
  assign nbr_wr_mask = (write_left == 2'd2) ? 4'b1111 : 4'b1100;
  assign write_idle = write_left == 2'd0;

  // nC from the left and upper neighbours of the block
  logic [1:0]  block_x;
  logic [1:0]  block_y;
  logic [4:0]  count_a;
  logic [4:0]  count_b;
  logic        available_a;
  logic        available_b;
  logic [4:0]  mean;
  logic [4:0]  nc;

  always_comb begin
    if (block_kind[KIND_CHROMA]) begin
      block_x = {1'b0, block_index[0]};
      block_y = {1'b0, block_index[1]};
    end else begin
      block_x = {block_index[2], block_index[0]};
      block_y = {block_index[3], block_index[1]};
    end
  end

  always_comb begin
    count_a = 5'd0;
    count_b = 5'd0;
    available_a = 1'b1;
    available_b = 1'b1;
    if (block_kind[KIND_CHROMA]) begin
      if (block_x[0]) begin
        count_a = count[{2'b10, block_index[2], block_index[1], 1'b0}];
      end else begin
        count_a = left_count[{1'b1, block_index[2], block_index[1]}];
        available_a = left_valid;
      end
      if (block_y[0]) begin
        count_b = count[{2'b10, block_index[2], 1'b0, block_index[0]}];
      end else begin
        count_b = above_count[{1'b1, block_index[2], block_index[0]}];
        available_b = above_valid;
      end
    end else begin
      if (block_x != 2'd0) begin
        count_a = count[luma_block(block_x - 2'd1, block_y)];
      end else begin
        count_a = left_count[{1'b0, block_y}];
        available_a = left_valid;
      end
      if (block_y != 2'd0) begin
        count_b = count[luma_block(block_x, block_y - 2'd1)];
      end else begin
        count_b = above_count[{1'b0, block_x}];
        available_b = above_valid;
      end
    end
  end

  function automatic logic [4:0] luma_block(input logic [1:0] x, input logic [1:0] y);
    luma_block = {1'b0, y[1], x[1], y[0], x[0]};
  endfunction

  assign mean = 5'(({1'b0, count_a} + {1'b0, count_b} + 6'd1) >> 1);

  always_comb begin
    if (available_a && available_b) begin
      nc = mean;
    end else if (available_a) begin
      nc = count_a;
    end else if (available_b) begin
      nc = count_b;
    end else begin
      nc = 5'd0;
    end
  end

  always_comb begin
    if (block_kind[KIND_CHROMA] && block_kind[KIND_DC]) begin
      block_nc_class = 3'd4;
    end else if (nc < 5'd2) begin
      block_nc_class = 3'd0;
    end else if (nc < 5'd4) begin
      block_nc_class = 3'd1;
    end else if (nc < 5'd8) begin
      block_nc_class = 3'd2;
    end else begin
      block_nc_class = 3'd3;
    end
  end

endmodule
