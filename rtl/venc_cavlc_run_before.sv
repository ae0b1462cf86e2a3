// CAVLC run_before code

module venc_cavlc_run_before (
  input  logic [3:0]  zeros_left,
  input  logic [3:0]  run,
  output logic [3:0]  code_len,
  output logic [10:0] code_bits
);

  logic [2:0] column;

  assign column = (zeros_left > 4'd6) ? 3'd7 : zeros_left[2:0];

  // Table 9-10
  always_comb begin
    case ({column, run})
      {3'd1, 4'd0}:  {code_len, code_bits} = {4'd1, 11'b1};
      {3'd1, 4'd1}:  {code_len, code_bits} = {4'd1, 11'b0};
      {3'd2, 4'd0}:  {code_len, code_bits} = {4'd1, 11'b1};
      {3'd2, 4'd1}:  {code_len, code_bits} = {4'd2, 11'b01};
      {3'd2, 4'd2}:  {code_len, code_bits} = {4'd2, 11'b00};
      {3'd3, 4'd0}:  {code_len, code_bits} = {4'd2, 11'b11};
      {3'd3, 4'd1}:  {code_len, code_bits} = {4'd2, 11'b10};
      {3'd3, 4'd2}:  {code_len, code_bits} = {4'd2, 11'b01};
      {3'd3, 4'd3}:  {code_len, code_bits} = {4'd2, 11'b00};
      {3'd4, 4'd0}:  {code_len, code_bits} = {4'd2, 11'b11};
      {3'd4, 4'd1}:  {code_len, code_bits} = {4'd2, 11'b10};
      {3'd4, 4'd2}:  {code_len, code_bits} = {4'd2, 11'b01};
      {3'd4, 4'd3}:  {code_len, code_bits} = {4'd3, 11'b001};
      {3'd4, 4'd4}:  {code_len, code_bits} = {4'd3, 11'b000};
      {3'd5, 4'd0}:  {code_len, code_bits} = {4'd2, 11'b11};
      {3'd5, 4'd1}:  {code_len, code_bits} = {4'd2, 11'b10};
      {3'd5, 4'd2}:  {code_len, code_bits} = {4'd3, 11'b011};
      {3'd5, 4'd3}:  {code_len, code_bits} = {4'd3, 11'b010};
      {3'd5, 4'd4}:  {code_len, code_bits} = {4'd3, 11'b001};
      {3'd5, 4'd5}:  {code_len, code_bits} = {4'd3, 11'b000};
      {3'd6, 4'd0}:  {code_len, code_bits} = {4'd2, 11'b11};
      {3'd6, 4'd1}:  {code_len, code_bits} = {4'd3, 11'b000};
      {3'd6, 4'd2}:  {code_len, code_bits} = {4'd3, 11'b001};
      {3'd6, 4'd3}:  {code_len, code_bits} = {4'd3, 11'b011};
      {3'd6, 4'd4}:  {code_len, code_bits} = {4'd3, 11'b010};
      {3'd6, 4'd5}:  {code_len, code_bits} = {4'd3, 11'b101};
      {3'd6, 4'd6}:  {code_len, code_bits} = {4'd3, 11'b100};
      {3'd7, 4'd0}:  {code_len, code_bits} = {4'd3, 11'b111};
      {3'd7, 4'd1}:  {code_len, code_bits} = {4'd3, 11'b110};
      {3'd7, 4'd2}:  {code_len, code_bits} = {4'd3, 11'b101};
      {3'd7, 4'd3}:  {code_len, code_bits} = {4'd3, 11'b100};
      {3'd7, 4'd4}:  {code_len, code_bits} = {4'd3, 11'b011};
      {3'd7, 4'd5}:  {code_len, code_bits} = {4'd3, 11'b010};
      {3'd7, 4'd6}:  {code_len, code_bits} = {4'd3, 11'b001};
      {3'd7, 4'd7}:  {code_len, code_bits} = {4'd4, 11'b0001};
      {3'd7, 4'd8}:  {code_len, code_bits} = {4'd5, 11'b00001};
      {3'd7, 4'd9}:  {code_len, code_bits} = {4'd6, 11'b000001};
      {3'd7, 4'd10}: {code_len, code_bits} = {4'd7, 11'b0000001};
      {3'd7, 4'd11}: {code_len, code_bits} = {4'd8, 11'b00000001};
      {3'd7, 4'd12}: {code_len, code_bits} = {4'd9, 11'b000000001};
      {3'd7, 4'd13}: {code_len, code_bits} = {4'd10, 11'b0000000001};
      {3'd7, 4'd14}: {code_len, code_bits} = {4'd11, 11'b00000000001};
      default:       {code_len, code_bits} = '0;
    endcase
  end

endmodule
