// CAVLC total_zeros code

module venc_cavlc_total_zeros (
  input  logic       chroma_dc,
  input  logic [3:0] total_coeff,
  input  logic [3:0] total_zeros,
  output logic [3:0] code_len,
  output logic [8:0] code_bits
);

  logic [12:0] table_4x4;
  logic [12:0] table_dc;
  logic [7:0]  index;

  assign index = {total_coeff, total_zeros};

  // Tables 9-7 and 9-8, 4x4 blocks
  always_comb begin
    case (index)
      {4'd1, 4'd0}:   table_4x4 = {4'd1, 9'b1};
      {4'd1, 4'd1}:   table_4x4 = {4'd3, 9'b011};
      {4'd1, 4'd2}:   table_4x4 = {4'd3, 9'b010};
      {4'd1, 4'd3}:   table_4x4 = {4'd4, 9'b0011};
      {4'd1, 4'd4}:   table_4x4 = {4'd4, 9'b0010};
      {4'd1, 4'd5}:   table_4x4 = {4'd5, 9'b00011};
      {4'd1, 4'd6}:   table_4x4 = {4'd5, 9'b00010};
      {4'd1, 4'd7}:   table_4x4 = {4'd6, 9'b000011};
      {4'd1, 4'd8}:   table_4x4 = {4'd6, 9'b000010};
      {4'd1, 4'd9}:   table_4x4 = {4'd7, 9'b0000011};
      {4'd1, 4'd10}:  table_4x4 = {4'd7, 9'b0000010};
      {4'd1, 4'd11}:  table_4x4 = {4'd8, 9'b00000011};
      {4'd1, 4'd12}:  table_4x4 = {4'd8, 9'b00000010};
      {4'd1, 4'd13}:  table_4x4 = {4'd9, 9'b000000011};
      {4'd1, 4'd14}:  table_4x4 = {4'd9, 9'b000000010};
      {4'd1, 4'd15}:  table_4x4 = {4'd9, 9'b000000001};
      {4'd2, 4'd0}:   table_4x4 = {4'd3, 9'b111};
      {4'd2, 4'd1}:   table_4x4 = {4'd3, 9'b110};
      {4'd2, 4'd2}:   table_4x4 = {4'd3, 9'b101};
      {4'd2, 4'd3}:   table_4x4 = {4'd3, 9'b100};
      {4'd2, 4'd4}:   table_4x4 = {4'd3, 9'b011};
      {4'd2, 4'd5}:   table_4x4 = {4'd4, 9'b0101};
      {4'd2, 4'd6}:   table_4x4 = {4'd4, 9'b0100};
      {4'd2, 4'd7}:   table_4x4 = {4'd4, 9'b0011};
      {4'd2, 4'd8}:   table_4x4 = {4'd4, 9'b0010};
      {4'd2, 4'd9}:   table_4x4 = {4'd5, 9'b00011};
      {4'd2, 4'd10}:  table_4x4 = {4'd5, 9'b00010};
      {4'd2, 4'd11}:  table_4x4 = {4'd6, 9'b000011};
      {4'd2, 4'd12}:  table_4x4 = {4'd6, 9'b000010};
      {4'd2, 4'd13}:  table_4x4 = {4'd6, 9'b000001};
      {4'd2, 4'd14}:  table_4x4 = {4'd6, 9'b000000};
      {4'd3, 4'd0}:   table_4x4 = {4'd4, 9'b0101};
      {4'd3, 4'd1}:   table_4x4 = {4'd3, 9'b111};
      {4'd3, 4'd2}:   table_4x4 = {4'd3, 9'b110};
      {4'd3, 4'd3}:   table_4x4 = {4'd3, 9'b101};
      {4'd3, 4'd4}:   table_4x4 = {4'd4, 9'b0100};
      {4'd3, 4'd5}:   table_4x4 = {4'd4, 9'b0011};
      {4'd3, 4'd6}:   table_4x4 = {4'd3, 9'b100};
      {4'd3, 4'd7}:   table_4x4 = {4'd3, 9'b011};
      {4'd3, 4'd8}:   table_4x4 = {4'd4, 9'b0010};
      {4'd3, 4'd9}:   table_4x4 = {4'd5, 9'b00011};
      {4'd3, 4'd10}:  table_4x4 = {4'd5, 9'b00010};
      {4'd3, 4'd11}:  table_4x4 = {4'd6, 9'b000001};
      {4'd3, 4'd12}:  table_4x4 = {4'd5, 9'b00001};
      {4'd3, 4'd13}:  table_4x4 = {4'd6, 9'b000000};
      {4'd4, 4'd0}:   table_4x4 = {4'd5, 9'b00011};
      {4'd4, 4'd1}:   table_4x4 = {4'd3, 9'b111};
      {4'd4, 4'd2}:   table_4x4 = {4'd4, 9'b0101};
      {4'd4, 4'd3}:   table_4x4 = {4'd4, 9'b0100};
      {4'd4, 4'd4}:   table_4x4 = {4'd3, 9'b110};
      {4'd4, 4'd5}:   table_4x4 = {4'd3, 9'b101};
      {4'd4, 4'd6}:   table_4x4 = {4'd3, 9'b100};
      {4'd4, 4'd7}:   table_4x4 = {4'd4, 9'b0011};
      {4'd4, 4'd8}:   table_4x4 = {4'd3, 9'b011};
      {4'd4, 4'd9}:   table_4x4 = {4'd4, 9'b0010};
      {4'd4, 4'd10}:  table_4x4 = {4'd5, 9'b00010};
      {4'd4, 4'd11}:  table_4x4 = {4'd5, 9'b00001};
      {4'd4, 4'd12}:  table_4x4 = {4'd5, 9'b00000};
      {4'd5, 4'd0}:   table_4x4 = {4'd4, 9'b0101};
      {4'd5, 4'd1}:   table_4x4 = {4'd4, 9'b0100};
      {4'd5, 4'd2}:   table_4x4 = {4'd4, 9'b0011};
      {4'd5, 4'd3}:   table_4x4 = {4'd3, 9'b111};
      {4'd5, 4'd4}:   table_4x4 = {4'd3, 9'b110};
      {4'd5, 4'd5}:   table_4x4 = {4'd3, 9'b101};
      {4'd5, 4'd6}:   table_4x4 = {4'd3, 9'b100};
      {4'd5, 4'd7}:   table_4x4 = {4'd3, 9'b011};
      {4'd5, 4'd8}:   table_4x4 = {4'd4, 9'b0010};
      {4'd5, 4'd9}:   table_4x4 = {4'd5, 9'b00001};
      {4'd5, 4'd10}:  table_4x4 = {4'd4, 9'b0001};
      {4'd5, 4'd11}:  table_4x4 = {4'd5, 9'b00000};
      {4'd6, 4'd0}:   table_4x4 = {4'd6, 9'b000001};
      {4'd6, 4'd1}:   table_4x4 = {4'd5, 9'b00001};
      {4'd6, 4'd2}:   table_4x4 = {4'd3, 9'b111};
      {4'd6, 4'd3}:   table_4x4 = {4'd3, 9'b110};
      {4'd6, 4'd4}:   table_4x4 = {4'd3, 9'b101};
      {4'd6, 4'd5}:   table_4x4 = {4'd3, 9'b100};
      {4'd6, 4'd6}:   table_4x4 = {4'd3, 9'b011};
      {4'd6, 4'd7}:   table_4x4 = {4'd3, 9'b010};
      {4'd6, 4'd8}:   table_4x4 = {4'd4, 9'b0001};
      {4'd6, 4'd9}:   table_4x4 = {4'd3, 9'b001};
      {4'd6, 4'd10}:  table_4x4 = {4'd6, 9'b000000};
      {4'd7, 4'd0}:   table_4x4 = {4'd6, 9'b000001};
      {4'd7, 4'd1}:   table_4x4 = {4'd5, 9'b00001};
      {4'd7, 4'd2}:   table_4x4 = {4'd3, 9'b101};
      {4'd7, 4'd3}:   table_4x4 = {4'd3, 9'b100};
      {4'd7, 4'd4}:   table_4x4 = {4'd3, 9'b011};
      {4'd7, 4'd5}:   table_4x4 = {4'd2, 9'b11};
      {4'd7, 4'd6}:   table_4x4 = {4'd3, 9'b010};
      {4'd7, 4'd7}:   table_4x4 = {4'd4, 9'b0001};
      {4'd7, 4'd8}:   table_4x4 = {4'd3, 9'b001};
      {4'd7, 4'd9}:   table_4x4 = {4'd6, 9'b000000};
      {4'd8, 4'd0}:   table_4x4 = {4'd6, 9'b000001};
      {4'd8, 4'd1}:   table_4x4 = {4'd4, 9'b0001};
      {4'd8, 4'd2}:   table_4x4 = {4'd5, 9'b00001};
      {4'd8, 4'd3}:   table_4x4 = {4'd3, 9'b011};
      {4'd8, 4'd4}:   table_4x4 = {4'd2, 9'b11};
      {4'd8, 4'd5}:   table_4x4 = {4'd2, 9'b10};
      {4'd8, 4'd6}:   table_4x4 = {4'd3, 9'b010};
      {4'd8, 4'd7}:   table_4x4 = {4'd3, 9'b001};
      {4'd8, 4'd8}:   table_4x4 = {4'd6, 9'b000000};
      {4'd9, 4'd0}:   table_4x4 = {4'd6, 9'b000001};
      {4'd9, 4'd1}:   table_4x4 = {4'd6, 9'b000000};
      {4'd9, 4'd2}:   table_4x4 = {4'd4, 9'b0001};
      {4'd9, 4'd3}:   table_4x4 = {4'd2, 9'b11};
      {4'd9, 4'd4}:   table_4x4 = {4'd2, 9'b10};
      {4'd9, 4'd5}:   table_4x4 = {4'd3, 9'b001};
      {4'd9, 4'd6}:   table_4x4 = {4'd2, 9'b01};
      {4'd9, 4'd7}:   table_4x4 = {4'd5, 9'b00001};
      {4'd10, 4'd0}:  table_4x4 = {4'd5, 9'b00001};
      {4'd10, 4'd1}:  table_4x4 = {4'd5, 9'b00000};
      {4'd10, 4'd2}:  table_4x4 = {4'd3, 9'b001};
      {4'd10, 4'd3}:  table_4x4 = {4'd2, 9'b11};
      {4'd10, 4'd4}:  table_4x4 = {4'd2, 9'b10};
      {4'd10, 4'd5}:  table_4x4 = {4'd2, 9'b01};
      {4'd10, 4'd6}:  table_4x4 = {4'd4, 9'b0001};
      {4'd11, 4'd0}:  table_4x4 = {4'd4, 9'b0000};
      {4'd11, 4'd1}:  table_4x4 = {4'd4, 9'b0001};
      {4'd11, 4'd2}:  table_4x4 = {4'd3, 9'b001};
      {4'd11, 4'd3}:  table_4x4 = {4'd3, 9'b010};
      {4'd11, 4'd4}:  table_4x4 = {4'd1, 9'b1};
      {4'd11, 4'd5}:  table_4x4 = {4'd3, 9'b011};
      {4'd12, 4'd0}:  table_4x4 = {4'd4, 9'b0000};
      {4'd12, 4'd1}:  table_4x4 = {4'd4, 9'b0001};
      {4'd12, 4'd2}:  table_4x4 = {4'd2, 9'b01};
      {4'd12, 4'd3}:  table_4x4 = {4'd1, 9'b1};
      {4'd12, 4'd4}:  table_4x4 = {4'd3, 9'b001};
      {4'd13, 4'd0}:  table_4x4 = {4'd3, 9'b000};
      {4'd13, 4'd1}:  table_4x4 = {4'd3, 9'b001};
      {4'd13, 4'd2}:  table_4x4 = {4'd1, 9'b1};
      {4'd13, 4'd3}:  table_4x4 = {4'd2, 9'b01};
      {4'd14, 4'd0}:  table_4x4 = {4'd2, 9'b00};
      {4'd14, 4'd1}:  table_4x4 = {4'd2, 9'b01};
      {4'd14, 4'd2}:  table_4x4 = {4'd1, 9'b1};
      {4'd15, 4'd0}:  table_4x4 = {4'd1, 9'b0};
      {4'd15, 4'd1}:  table_4x4 = {4'd1, 9'b1};
      default:        table_4x4 = '0;
    endcase
  end

  // Table 9-9 (a), chroma DC of 4:2:0
  always_comb begin
    case (index)
      {4'd1, 4'd0}: table_dc = {4'd1, 9'b1};
      {4'd1, 4'd1}: table_dc = {4'd2, 9'b01};
      {4'd1, 4'd2}: table_dc = {4'd3, 9'b001};
      {4'd1, 4'd3}: table_dc = {4'd3, 9'b000};
      {4'd2, 4'd0}: table_dc = {4'd1, 9'b1};
      {4'd2, 4'd1}: table_dc = {4'd2, 9'b01};
      {4'd2, 4'd2}: table_dc = {4'd2, 9'b00};
      {4'd3, 4'd0}: table_dc = {4'd1, 9'b1};
      {4'd3, 4'd1}: table_dc = {4'd1, 9'b0};
      default:      table_dc = '0;
    endcase
  end

  assign {code_len, code_bits} = chroma_dc ? table_dc : table_4x4;

endmodule
