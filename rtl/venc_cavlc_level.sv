// CAVLC level_prefix and level_suffix of one level

module venc_cavlc_level (
  input  logic [11:0] magnitude,
  input  logic        negative,
  input  logic        first_adjust,
  input  logic [2:0]  suffix_length,
  output logic [4:0]  code_len,
  output logic [12:0] code_bits,
  output logic [2:0]  suffix_next
);

  logic [11:0] base;
  logic [12:0] level_code;
  logic        escape;
  logic [3:0]  prefix;
  logic [5:0]  suffix_mask;
  logic [12:0] escape_offset;
  logic [2:0]  suffix_min;
  logic        grow;

  // Form levelCode, two less for the first level after fewer than three trailing ones
  assign base = magnitude - (first_adjust ? 12'd2 : 12'd1);
  assign level_code = {base, negative};

  // Find the escape and the level_prefix
  always_comb begin
    case (suffix_length)
      3'd0:    escape = level_code >= 13'd30;
      3'd1:    escape = level_code >= 13'd30;
      3'd2:    escape = level_code >= 13'd60;
      3'd3:    escape = level_code >= 13'd120;
      3'd4:    escape = level_code >= 13'd240;
      3'd5:    escape = level_code >= 13'd480;
      default: escape = level_code >= 13'd960;
    endcase
  end

  always_comb begin
    case (suffix_length)
      3'd0:    prefix = level_code[3:0];
      3'd1:    prefix = level_code[4:1];
      3'd2:    prefix = level_code[5:2];
      3'd3:    prefix = level_code[6:3];
      3'd4:    prefix = level_code[7:4];
      3'd5:    prefix = level_code[8:5];
      default: prefix = level_code[9:6];
    endcase
  end

  // Escape suffix: levelCode minus the first escaped code, behind a leading one
  always_comb begin
    case (suffix_length)
      3'd0:    escape_offset = 13'd4066;
      3'd1:    escape_offset = 13'd4066;
      3'd2:    escape_offset = 13'd4036;
      3'd3:    escape_offset = 13'd3976;
      3'd4:    escape_offset = 13'd3856;
      3'd5:    escape_offset = 13'd3616;
      default: escape_offset = 13'd3136;
    endcase
  end

  assign suffix_mask = 6'b111111 >> (3'd6 - suffix_length);

  // Assemble the code
  // With suffixLength 0 the codes 14 to 29 take prefix 14 and a four-bit suffix.
  always_comb begin
    if (escape) begin
      code_len = 5'd28;
      code_bits = level_code + escape_offset;
    end else if (suffix_length == 3'd0 && level_code >= 13'd14) begin
      code_len = 5'd19;
      code_bits = level_code + 13'd2;
    end else if (suffix_length == 3'd0) begin
      code_len = {1'b0, prefix} + 5'd1;
      code_bits = 13'd1;
    end else begin
      code_len = {1'b0, prefix} + {2'b0, suffix_length} + 5'd1;
      code_bits = {6'd0, (7'd1 << suffix_length) | {1'b0, level_code[5:0] & suffix_mask}};
    end
  end

  // Adapt suffixLength
  assign suffix_min = (suffix_length == 3'd0) ? 3'd1 : suffix_length;

  always_comb begin
    case (suffix_min)
      3'd1:    grow = magnitude > 12'd3;
      3'd2:    grow = magnitude > 12'd6;
      3'd3:    grow = magnitude > 12'd12;
      3'd4:    grow = magnitude > 12'd24;
      3'd5:    grow = magnitude > 12'd48;
      default: grow = 1'b0;
    endcase
  end

  assign suffix_next = suffix_min + {2'b0, grow};

endmodule
