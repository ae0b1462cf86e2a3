// Bitstream FIFO and output

module venc_rate_fifo #(
  parameter int MARKS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Words from the packer
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic [1:0]  word_keep,
  input  logic [1:0]  word_flags,
  output logic        word_take,

  // Bitstream SRAMs, word address = {bank, row}
  output logic [3:0]  ram_p0_en,
  output logic [8:0]  ram_p0_addr,
  output logic [31:0] ram_p0_wdata,
  output logic [3:0]  ram_p1_en,
  output logic [8:0]  ram_p1_addr,
  input  logic [31:0] ram_p1_rdata [4],

  // Bitstream stream
  output logic        bs_valid,
  output logic [31:0] bs_data,
  output logic [3:0]  bs_keep,
  output logic        bs_last,
  input  logic        bs_ready,

  // Progress
  output logic        bs_word_sent,
  output logic [3:0]  bs_word_keep,
  output logic        frame_bs_done,
  output logic [15:0] frame_bs_index
);

  localparam int MARK_BITS = $clog2(MARKS);
  localparam logic [MARK_BITS:0] MARK_FULL = (MARK_BITS + 1)'(MARKS);

  // Flags of a NAL unit's last word
  localparam int FLAG_FRAME_END = 1;
  localparam int FLAG_IDR = 0;

  logic [11:0] write_ptr;
  logic [11:0] read_ptr;
  logic [11:0] used;
  logic        write;
  logic        read;

  logic [10:0]          mark_addr [MARKS];
  logic [1:0]           mark_keep [MARKS];
  logic [1:0]           mark_flags [MARKS];
  logic [MARK_BITS-1:0] mark_wr;
  logic [MARK_BITS-1:0] mark_rd;
  logic [MARK_BITS:0]   mark_count;
  logic                 mark_push;
  logic                 mark_pop;
  logic                 read_is_last;

  logic       rd1_valid;
  logic [1:0] rd1_bank;
  logic       rd1_last;
  logic [1:0] rd1_keep;
  logic [1:0] rd1_flags;
  logic       rd2_valid;
  logic [1:0] rd2_bank;
  logic       rd2_last;
  logic [1:0] rd2_keep;
  logic [1:0] rd2_flags;

  logic [31:0] pre_data [4];
  logic        pre_last [4];
  logic [1:0]  pre_keep [4];
  logic [1:0]  pre_flags [4];
  logic [1:0]  pre_wr;
  logic [1:0]  pre_rd;
  logic [2:0]  pre_count;
  logic [2:0]  reserved;
  logic [3:0]  pre_clk;
  logic        out_load;
  logic        out_clk;
  logic        sent;
  logic [1:0]  out_flags;

  // Write a word when both the FIFO and the mark list have room
  assign word_take = ~used[11] & (mark_count != MARK_FULL);
  assign write = word_valid & word_take;
  assign mark_push = write & word_last;

  assign ram_p0_en = (write) ? (4'b0001 << write_ptr[10:9]) : 4'd0;
  assign ram_p0_addr = write_ptr[8:0];
  assign ram_p0_wdata = word_data;

  // Read ahead into four prefetch entries
  // Only words written in earlier cycles are read, so port 1 never reads the
  // word that port 0 writes in the same cycle.
  assign reserved = pre_count + {2'd0, rd1_valid} + {2'd0, rd2_valid};
  assign read = (used != 12'd0) & (reserved < 3'd4);
  assign ram_p1_en = (read) ? (4'b0001 << read_ptr[10:9]) : 4'd0;
  assign ram_p1_addr = read_ptr[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 12'd0;
      read_ptr <= 12'd0;
      used <= 12'd0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 12'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 12'd1;
      end
      used <= used + {11'd0, write} - {11'd0, read};
    end
  end

  // Mark the last word of each NAL unit
  assign read_is_last = (mark_count != '0) & (mark_addr[mark_rd] == read_ptr[10:0]);
  assign mark_pop = read & read_is_last;

  for (genvar i = 0; i < MARKS; i++) begin : g_mark
    logic        mark_clk;
    logic [10:0] addr;
    logic [1:0]  keep;
    logic [1:0]  flags;

    venc_clock_gate u_mark_gate (
      .clk         (clk),
      .enable      (mark_push & (mark_wr == i)),
      .test_enable (scan_en),
      .gclk        (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      addr <= write_ptr[10:0];
      keep <= word_keep;
      flags <= word_flags;
    end

    assign mark_addr[i] = addr;
    assign mark_keep[i] = keep;
    assign mark_flags[i] = flags;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_wr <= '0;
      mark_rd <= '0;
      mark_count <= '0;
    end else begin
      if (mark_push) begin
        mark_wr <= mark_wr + 1'b1;
      end
      if (mark_pop) begin
        mark_rd <= mark_rd + 1'b1;
      end
      mark_count <= mark_count + {{MARK_BITS{1'b0}}, mark_push} - {{MARK_BITS{1'b0}}, mark_pop};
    end
  end

  // Follow each read through the SRAM latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else begin
      rd1_valid <= read;
      rd2_valid <= rd1_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd1_bank <= read_ptr[10:9];
    rd1_last <= read_is_last;
    rd1_keep <= mark_keep[mark_rd];
    rd1_flags <= mark_flags[mark_rd];
    rd2_bank <= rd1_bank;
    rd2_last <= rd1_last;
    rd2_keep <= rd1_keep;
    rd2_flags <= rd1_flags;
  end

  // Prefetch entries
  for (genvar i = 0; i < 4; i++) begin : g_pre
    venc_clock_gate u_pre_gate (
      .clk         (clk),
      .enable      (rd2_valid & (pre_wr == i)),
      .test_enable (scan_en),
      .gclk        (pre_clk[i])
    );

    logic [31:0] data;
    logic        last;
    logic [1:0]  keep;
    logic [1:0]  flags;

    always_ff @(posedge pre_clk[i]) begin
      data <= ram_p1_rdata[rd2_bank];
      last <= rd2_last;
      keep <= rd2_keep;
      flags <= rd2_flags;
    end

    assign pre_data[i] = data;
    assign pre_last[i] = last;
    assign pre_keep[i] = keep;
    assign pre_flags[i] = flags;
  end

  assign out_load = (pre_count != 3'd0) & (~bs_valid | bs_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_wr <= 2'd0;
      pre_rd <= 2'd0;
      pre_count <= 3'd0;
    end else begin
      if (rd2_valid) begin
        pre_wr <= pre_wr + 2'd1;
      end
      if (out_load) begin
        pre_rd <= pre_rd + 2'd1;
      end
      pre_count <= pre_count + {2'd0, rd2_valid} - {2'd0, out_load};
    end
  end

  // Output registers
  // bs_ready enters only the load enable here, so the stream holds each word
  // until it is taken and every other flop sees registered state.
  venc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    bs_data <= pre_data[pre_rd];
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_last <= 1'b0;
      bs_keep <= 4'd0;
      out_flags <= 2'd0;
    end else begin
      bs_last <= pre_last[pre_rd];
      out_flags <= (pre_last[pre_rd]) ? pre_flags[pre_rd] : 2'd0;
      if (pre_last[pre_rd]) begin
        bs_keep <= {1'b1, pre_keep[pre_rd] != 2'd0, pre_keep[pre_rd][1], pre_keep[pre_rd] == 2'd3};
      end else begin
        bs_keep <= 4'hf;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_valid <= 1'b0;
    end else if (~bs_valid | bs_ready) begin
      bs_valid <= (pre_count != 3'd0);
    end
  end

  // Report sent words and frames
  assign sent = bs_valid & bs_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_word_sent <= 1'b0;
      bs_word_keep <= 4'd0;
      frame_bs_done <= 1'b0;
      frame_bs_index <= 16'd0;
    end else begin
      bs_word_sent <= sent;
      bs_word_keep <= (sent) ? bs_keep : 4'd0;
      frame_bs_done <= sent & out_flags[FLAG_FRAME_END];
      if (sent & out_flags[FLAG_FRAME_END]) begin
        frame_bs_index <= (out_flags[FLAG_IDR]) ? 16'd0 : frame_bs_index + 16'd1;
      end
    end
  end

endmodule
