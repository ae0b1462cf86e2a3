// CAVLC bit packer

module venc_cavlc_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pieces: two right-aligned codes, a first
  input  logic        piece_valid,
  output logic        piece_ready,
  input  logic [31:0] piece_a_bits,
  input  logic [5:0]  piece_a_len,
  input  logic [31:0] piece_b_bits,
  input  logic [5:0]  piece_b_len,
  input  logic        piece_mb_end,
  input  logic        piece_slice_end,
  input  logic        piece_parity,

  // Chunks to the rate unit
  output logic        cv_valid,
  input  logic        cv_ready,
  output logic [31:0] cv_bits,
  output logic [5:0]  cv_len,
  output logic        cv_mb_end,
  output logic        cv_slice_end,
  output logic        cv_parity
);

  // Piece register
  logic        held;
  logic [31:0] a_bits;
  logic [5:0]  a_len;
  logic [31:0] b_bits;
  logic [5:0]  b_len;
  logic        held_mb_end;
  logic        held_slice_end;
  logic        held_parity;
  logic        accept;

  assign piece_ready = ~held | accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      a_bits <= 32'd0;
      a_len <= 6'd0;
      b_bits <= 32'd0;
      b_len <= 6'd0;
      held_mb_end <= 1'b0;
      held_slice_end <= 1'b0;
      held_parity <= 1'b0;
    end else if (piece_ready) begin
      held <= piece_valid;
      if (piece_valid) begin
        a_bits <= piece_a_bits;
        a_len <= piece_a_len;
        b_bits <= piece_b_bits;
        b_len <= piece_b_len;
        held_mb_end <= piece_mb_end;
        held_slice_end <= piece_slice_end;
        held_parity <= piece_parity;
      end
    end
  end

  // Accumulator: the newest bits at the bottom, count bits valid
  logic [95:0] acc;
  logic [6:0]  count;
  logic        flush;
  logic        flush_slice_end;
  logic        acc_parity;
  logic        space;
  logic        emit_word;
  logic        emit_tail;
  logic        emit_end;
  logic [6:0]  count_after;
  logic [6:0]  piece_len;
  logic [63:0] piece_bits;
  logic [31:0] word_shift;
  logic [31:0] chunk_bits;
  logic [5:0]  chunk_len;
  logic        acc_clk;
  logic [1:0]  fill;

  assign space = fill != 2'd2;
  assign emit_word = space & (count >= 7'd32);
  assign emit_tail = space & flush & (count < 7'd32);
  assign emit_end = emit_tail | (emit_word & flush & (count == 7'd32));
  assign count_after = emit_word ? (count - 7'd32) : emit_tail ? 7'd0 : count;
  assign piece_len = {1'b0, a_len} + {1'b0, b_len};
  assign accept = held & (~flush | emit_end) & (({1'b0, count_after} + {1'b0, piece_len}) <= 8'd96);

  assign piece_bits = ({32'd0, a_bits} << b_len) | {32'd0, b_bits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 7'd0;
      flush <= 1'b0;
      flush_slice_end <= 1'b0;
      acc_parity <= 1'b0;
    end else begin
      count <= accept ? (count_after + piece_len) : count_after;
      if (accept) begin
        flush <= held_mb_end;
        flush_slice_end <= held_slice_end;
        acc_parity <= held_parity;
      end else if (emit_end) begin
        flush <= 1'b0;
      end
    end
  end

  venc_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= (acc << piece_len) | {32'd0, piece_bits};
  end

  // Oldest 32 bits, or the tail of the MB
  assign word_shift = 32'(acc >> (count - 7'd32));

  always_comb begin
    if (emit_word) begin
      chunk_bits = word_shift;
      chunk_len = 6'd32;
    end else begin
      chunk_bits = acc[31:0] & ~(32'hffffffff << count[4:0]);
      chunk_len = {1'b0, count[4:0]};
    end
  end

  // Two-entry chunk queue; it takes a chunk only with a free entry, so cv_ready reaches no further
  logic [1:0][40:0] queue;
  logic             head;
  logic             push;
  logic             pop;

  assign push = emit_word | emit_tail;
  assign pop = cv_valid & cv_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      head <= 1'b0;
      queue <= '0;
    end else begin
      fill <= fill + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        head <= ~head;
      end
      if (push) begin
        queue[head ^ (fill == 2'd1)] <= {chunk_bits, chunk_len, emit_end, emit_end & flush_slice_end, acc_parity};
      end
    end
  end

  assign cv_valid = fill != 2'd0;
  assign {cv_bits, cv_len, cv_mb_end, cv_slice_end, cv_parity} = queue[head];

endmodule
