// Bitstream bit accumulator

module venc_rate_bitpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bit fields, right aligned
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_bits,
  input  logic [5:0]  in_len,
  input  logic        in_align,
  input  logic        in_end,
  input  logic [1:0]  in_flags,

  // Whole bytes, first byte in [15:8]
  output logic [1:0]  out_count,
  output logic [15:0] out_bytes,
  output logic        out_last,
  output logic [1:0]  out_flags,
  input  logic        out_ready
);

  logic        op_valid;
  logic [31:0] op_bits;
  logic [5:0]  op_len;
  logic        op_align;
  logic        op_end;
  logic [1:0]  op_flags;
  logic [31:0] len_mask;
  logic        op_load;
  logic        op_clk;

  logic [63:0] acc;
  logic [6:0]  fill;
  logic        end_pending;
  logic [1:0]  end_flags;
  logic        absorb;
  logic [6:0]  len_eff;
  logic [31:0] bits_eff;
  logic [6:0]  shift;
  logic [63:0] placed;
  logic [63:0] merged;
  logic [1:0]  taken;
  logic [63:0] acc_next;
  logic [6:0]  fill_next;
  logic        acc_load;
  logic        acc_clk;

  // Hold one field ahead of the accumulator
  assign absorb = op_valid & (fill <= 7'd32) & ~end_pending;
  assign in_ready = ~op_valid | absorb;
  assign op_load = in_valid & in_ready;
  assign len_mask = (in_len[5]) ? 32'hffff_ffff : ~(32'hffff_ffff << in_len[4:0]);

  venc_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gclk        (op_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (in_ready) begin
      op_valid <= in_valid;
    end
  end

  always_ff @(posedge op_clk) begin
    op_bits <= in_bits & len_mask;
    op_len <= in_len;
    op_align <= in_align;
    op_end <= in_end;
    op_flags <= in_flags;
  end

  // Place the field below the bits already held
  // Trailing bits are a one followed by zeros up to the next byte boundary.
  assign len_eff = (op_align) ? (7'd8 - {4'd0, fill[2:0]}) : {1'b0, op_len};
  assign bits_eff = (op_align) ? {24'd0, 8'h80 >> fill[2:0]} : op_bits;
  assign shift = 7'd64 - fill - len_eff;
  assign placed = {32'd0, bits_eff} << shift;
  assign merged = (absorb) ? (acc | placed) : acc;

  // Offer up to two whole bytes a cycle
  assign out_count = (fill >= 7'd16) ? 2'd2 : ((fill >= 7'd8) ? 2'd1 : 2'd0);
  assign out_bytes = acc[63:48];
  assign out_last = end_pending & (fill[6:3] == {2'd0, out_count}) & (out_count != 2'd0);
  assign out_flags = end_flags;
  assign taken = (out_ready) ? out_count : 2'd0;

  always_comb begin
    case (taken)
      2'd1: acc_next = {merged[55:0], 8'd0};
      2'd2: acc_next = {merged[47:0], 16'd0};
      default: acc_next = merged;
    endcase
  end

  assign fill_next = fill + ((absorb) ? len_eff : 7'd0) - {2'd0, taken, 3'd0};
  assign acc_load = absorb | (taken != 2'd0);

  venc_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_load),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 64'd0;
    end else begin
      acc <= acc_next;
    end
  end

  // Track fill and the end of the NAL unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 7'd0;
      end_pending <= 1'b0;
      end_flags <= 2'd0;
    end else begin
      fill <= fill_next;
      if (absorb & op_end) begin
        end_pending <= 1'b1;
        end_flags <= op_flags;
      end else if (out_last & out_ready) begin
        end_pending <= 1'b0;
      end
    end
  end

endmodule
