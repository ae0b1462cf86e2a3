// Emulation prevention

module venc_rate_emul (
  input  logic        clk,
  input  logic        rst_n,

  // Bytes taken this cycle, first byte in [15:8]
  input  logic [1:0]  in_count,
  input  logic [15:0] in_bytes,
  input  logic        in_last,

  // Bytes with 0x03 inserted, first byte in [23:16], unused bytes zero
  output logic [1:0]  out_count,
  output logic [23:0] out_bytes
);

  logic [1:0] zeros;
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic       use0;
  logic       use1;
  logic       insert0;
  logic       insert1;
  logic [1:0] zeros0;
  logic [1:0] zeros1;

  assign byte0 = in_bytes[15:8];
  assign byte1 = in_bytes[7:0];
  assign use0 = (in_count != 2'd0);
  assign use1 = (in_count == 2'd2);

  // Count zero bytes through the first byte
  assign insert0 = use0 & (zeros == 2'd2) & (byte0[7:2] == 6'd0);

  always_comb begin
    if (!use0) begin
      zeros0 = zeros;
    end else if (byte0 != 8'd0) begin
      zeros0 = 2'd0;
    end else if (insert0) begin
      zeros0 = 2'd1;
    end else if (zeros == 2'd2) begin
      zeros0 = 2'd2;
    end else begin
      zeros0 = zeros + 2'd1;
    end
  end

  // Count zero bytes through the second byte
  assign insert1 = use1 & (zeros0 == 2'd2) & (byte1[7:2] == 6'd0);

  always_comb begin
    if (!use1) begin
      zeros1 = zeros0;
    end else if (byte1 != 8'd0) begin
      zeros1 = 2'd0;
    end else if (insert1) begin
      zeros1 = 2'd1;
    end else if (zeros0 == 2'd2) begin
      zeros1 = 2'd2;
    end else begin
      zeros1 = zeros0 + 2'd1;
    end
  end

  // Order the bytes with at most one 0x03
  // After an inserted 0x03 the zero count restarts, so two bytes in one cycle
  // never need two insertions.
  always_comb begin
    out_count = in_count + {1'b0, insert0 | insert1};
    if (insert0) begin
      out_bytes = {8'h03, byte0, (use1) ? byte1 : 8'd0};
    end else if (insert1) begin
      out_bytes = {byte0, 8'h03, byte1};
    end else begin
      out_bytes = {(use0) ? byte0 : 8'd0, (use1) ? byte1 : 8'd0, 8'd0};
    end
  end

  // Restart the count at each NAL unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zeros <= 2'd0;
    end else if (use0 & in_last) begin
      zeros <= 2'd0;
    end else begin
      zeros <= zeros1;
    end
  end

endmodule
