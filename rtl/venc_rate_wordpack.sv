// Bitstream word packer

module venc_rate_wordpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bytes after emulation prevention
  input  logic [1:0]  avail,
  output logic        in_ready,
  input  logic [1:0]  in_count,
  input  logic [23:0] in_bytes,
  input  logic        in_last,
  input  logic [1:0]  in_flags,

  // Words to the FIFO
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic [1:0]  word_keep,
  output logic [1:0]  word_flags,
  input  logic        word_take
);

  logic [23:0] pend;
  logic [1:0]  pend_count;
  logic        flush;
  logic [1:0]  flush_flags;
  logic        nal_start;
  logic        word_free;
  logic        start_word;
  logic        bytes_in;
  logic [2:0]  total;
  logic [47:0] joined;

  logic        word_load;
  logic        word_clk;
  logic [31:0] load_data;
  logic        load_last;
  logic [1:0]  load_keep;
  logic [1:0]  load_flags;

  // Accept bytes only between start code and flush
  assign word_free = ~word_valid | word_take;
  assign start_word = nal_start & (avail != 2'd0) & word_free;
  assign in_ready = ~nal_start & ~flush & word_free;
  assign bytes_in = in_ready & (in_count != 2'd0);

  // Join pending and new bytes
  assign total = {1'b0, pend_count} + {1'b0, in_count};
  assign joined = {pend, 24'd0} | ({in_bytes, 24'd0} >> {pend_count, 3'd0});

  // Choose the next word
  always_comb begin
    word_load = 1'b0;
    load_data = joined[47:16];
    load_last = 1'b0;
    load_keep = 2'd3;
    load_flags = in_flags;
    if (flush & word_free) begin
      word_load = 1'b1;
      load_data = {pend, 8'd0};
      load_last = 1'b1;
      load_keep = pend_count - 2'd1;
      load_flags = flush_flags;
    end else if (start_word) begin
      word_load = 1'b1;
      load_data = 32'h0000_0001;
    end else if (bytes_in & in_last) begin
      word_load = 1'b1;
      load_last = (total <= 3'd4);
      load_keep = (total <= 3'd4) ? total[1:0] - 2'd1 : 2'd3;
    end else if (bytes_in & (total >= 3'd4)) begin
      word_load = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_free) begin
      word_valid <= word_load;
    end
  end

  venc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= load_data;
    word_last <= load_last;
    word_keep <= load_keep;
    word_flags <= load_flags;
  end

  // Keep the bytes left over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= 24'd0;
      pend_count <= 2'd0;
      flush <= 1'b0;
      flush_flags <= 2'd0;
      nal_start <= 1'b1;
    end else if (flush & word_free) begin
      pend <= 24'd0;
      pend_count <= 2'd0;
      flush <= 1'b0;
      nal_start <= 1'b1;
    end else if (start_word) begin
      nal_start <= 1'b0;
    end else if (bytes_in) begin
      if (total >= 3'd4) begin
        pend <= {joined[15:0], 8'd0};
        pend_count <= total[1:0];
      end else begin
        pend <= joined[47:24];
        pend_count <= total[1:0];
      end
      if (in_last & (total <= 3'd4)) begin
        pend <= 24'd0;
        pend_count <= 2'd0;
        nal_start <= 1'b1;
      end
      if (in_last & (total > 3'd4)) begin
        flush <= 1'b1;
        flush_flags <= in_flags;
      end
    end
  end

endmodule
