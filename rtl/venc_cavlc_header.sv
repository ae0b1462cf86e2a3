// CAVLC MB header

module venc_cavlc_header (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [1:0]        kind,
  input  logic              p_slice,
  input  logic              last_in_slice,
  input  logic [12:0]       skip_run,
  input  logic [15:0]       i4_prev_flag,
  input  logic [15:0][2:0]  i4_rem,
  input  logic [1:0]        i16_mode,
  input  logic [1:0]        chroma_mode,
  input  logic [3:0]        cbp_luma,
  input  logic [1:0]        cbp_chroma,
  input  logic [5:0]        qp,
  input  logic [5:0]        qp_prev,
  input  logic [2:0]        bit_position,

  input  logic              piece_ready,
  output logic              piece_valid,
  output logic [31:0]       piece_a_bits,
  output logic [5:0]        piece_a_len,
  output logic [31:0]       piece_b_bits,
  output logic [5:0]        piece_b_len,
  output logic              done,
  output logic              qp_coded
);

  localparam logic [1:0] MB_SKIP = 2'd0;
  localparam logic [1:0] MB_I4 = 2'd1;
  localparam logic [1:0] MB_I16 = 2'd2;
  localparam logic [1:0] MB_PCM = 2'd3;

  logic       busy;
  logic [2:0] step;
  logic [2:0] step_next;
  logic       last_step;
  logic       advance;

  // Exp-Golomb code of a value below 2^14 - 1: length, then the code
  function automatic logic [19:0] exp_golomb(input logic [13:0] value);
    logic [13:0] code;
    logic [4:0]  width;
    code = value + 14'd1;
    width = 5'd1;
    for (int i = 1; i < 14; i++) begin
      if (code[i]) begin
        width = 5'(2 * i + 1);
      end
    end
    exp_golomb = {1'b0, width, code};
  endfunction

  // Prediction mode fields of four 4x4 blocks: length, then the bits
  function automatic logic [20:0] mode_fields(input logic [3:0] flag, input logic [3:0][2:0] rem);
    logic [15:0] bits;
    logic [4:0]  width;
    bits = 16'd0;
    width = 5'd0;
    for (int i = 0; i < 4; i++) begin
      if (flag[i]) begin
        bits = {bits[14:0], 1'b1};
        width = width + 5'd1;
      end else begin
        bits = {bits[11:0], 1'b0, rem[i]};
        width = width + 5'd4;
      end
    end
    mode_fields = {width, bits};
  endfunction

  // codeNum of an Intra coded_block_pattern (Table 9-4)
  function automatic logic [5:0] cbp_code(input logic [5:0] cbp);
    case (cbp)
      6'd0:    cbp_code = 6'd3;
      6'd1:    cbp_code = 6'd29;
      6'd2:    cbp_code = 6'd30;
      6'd3:    cbp_code = 6'd17;
      6'd4:    cbp_code = 6'd31;
      6'd5:    cbp_code = 6'd18;
      6'd6:    cbp_code = 6'd37;
      6'd7:    cbp_code = 6'd8;
      6'd8:    cbp_code = 6'd32;
      6'd9:    cbp_code = 6'd38;
      6'd10:   cbp_code = 6'd19;
      6'd11:   cbp_code = 6'd9;
      6'd12:   cbp_code = 6'd20;
      6'd13:   cbp_code = 6'd10;
      6'd14:   cbp_code = 6'd11;
      6'd15:   cbp_code = 6'd2;
      6'd16:   cbp_code = 6'd16;
      6'd17:   cbp_code = 6'd33;
      6'd18:   cbp_code = 6'd34;
      6'd19:   cbp_code = 6'd21;
      6'd20:   cbp_code = 6'd35;
      6'd21:   cbp_code = 6'd22;
      6'd22:   cbp_code = 6'd39;
      6'd23:   cbp_code = 6'd4;
      6'd24:   cbp_code = 6'd36;
      6'd25:   cbp_code = 6'd40;
      6'd26:   cbp_code = 6'd23;
      6'd27:   cbp_code = 6'd5;
      6'd28:   cbp_code = 6'd24;
      6'd29:   cbp_code = 6'd6;
      6'd30:   cbp_code = 6'd7;
      6'd31:   cbp_code = 6'd1;
      6'd32:   cbp_code = 6'd41;
      6'd33:   cbp_code = 6'd42;
      6'd34:   cbp_code = 6'd43;
      6'd35:   cbp_code = 6'd25;
      6'd36:   cbp_code = 6'd44;
      6'd37:   cbp_code = 6'd26;
      6'd38:   cbp_code = 6'd46;
      6'd39:   cbp_code = 6'd12;
      6'd40:   cbp_code = 6'd45;
      6'd41:   cbp_code = 6'd47;
      6'd42:   cbp_code = 6'd27;
      6'd43:   cbp_code = 6'd13;
      6'd44:   cbp_code = 6'd28;
      6'd45:   cbp_code = 6'd14;
      6'd46:   cbp_code = 6'd15;
      default: cbp_code = 6'd0;
    endcase
  endfunction

  logic [4:0]  mb_type;
  logic [6:0]  qp_delta;
  logic [6:0]  qp_wrapped;
  logic [5:0]  qp_code;
  logic        coded_cbp;
  logic [19:0] skip_field;
  logic [19:0] type_field;
  logic [19:0] chroma_field;
  logic [19:0] cbp_field;
  logic [19:0] qp_field;
  logic [20:0] modes_low;
  logic [20:0] modes_high;
  logic        skip_coded;

  // mb_type, five more in P slices
  always_comb begin
    case (kind)
      MB_I4:   mb_type = 5'd0;
      MB_I16:  mb_type = 5'd1 + {3'd0, i16_mode} + {1'b0, cbp_chroma, 2'd0} + ((cbp_luma != 4'd0) ? 5'd12 : 5'd0);
      default: mb_type = 5'd25;
    endcase
  end

  // mb_qp_delta wrapped into -26..25, then its se(v) codeNum
  assign qp_delta = {1'b0, qp} - {1'b0, qp_prev};

  always_comb begin
    if ($signed(qp_delta) > 7'sd25) begin
      qp_wrapped = qp_delta - 7'd52;
    end else if ($signed(qp_delta) < -7'sd26) begin
      qp_wrapped = qp_delta + 7'd52;
    end else begin
      qp_wrapped = qp_delta;
    end
  end

  assign qp_code = $signed(qp_wrapped) > 7'sd0 ? 6'({qp_wrapped[5:0], 1'b0} - 7'd1) : 6'(7'd0 - {qp_wrapped[5:0], 1'b0});

  assign coded_cbp = (cbp_luma != 4'd0) | (cbp_chroma != 2'd0);
  assign skip_coded = (kind == MB_SKIP) ? last_in_slice : p_slice;
  assign skip_field = exp_golomb({1'b0, skip_run});
  assign type_field = exp_golomb({9'd0, mb_type + (p_slice ? 5'd5 : 5'd0)});
  assign chroma_field = exp_golomb({12'd0, chroma_mode});
  assign cbp_field = exp_golomb({8'd0, cbp_code({cbp_chroma, cbp_luma})});
  assign qp_field = exp_golomb({8'd0, qp_code});
  assign modes_low = step[1] ? mode_fields(i4_prev_flag[11:8], i4_rem[11:8]) : mode_fields(i4_prev_flag[3:0], i4_rem[3:0]);
  assign modes_high = step[1] ? mode_fields(i4_prev_flag[15:12], i4_rem[15:12]) : mode_fields(i4_prev_flag[7:4], i4_rem[7:4]);

  // Steps: 0 skip run and mb_type, 1 and 2 Intra 4x4 modes (1 PCM alignment), 3 chroma mode, cbp, 4 qp delta
  always_comb begin
    piece_a_bits = 32'd0;
    piece_a_len = 6'd0;
    piece_b_bits = 32'd0;
    piece_b_len = 6'd0;
    step_next = step + 3'd1;
    last_step = 1'b0;
    case (step)
      3'd0: begin
        if (skip_coded) begin
          {piece_a_len, piece_a_bits} = {skip_field[19:14], 18'd0, skip_field[13:0]};
        end
        if (kind != MB_SKIP) begin
          {piece_b_len, piece_b_bits} = {type_field[19:14], 18'd0, type_field[13:0]};
        end
        last_step = kind == MB_SKIP;
        step_next = (kind == MB_I16) ? 3'd3 : 3'd1;
      end
      3'd1: begin
        if (kind == MB_PCM) begin
          piece_a_len = {3'd0, 3'd0 - bit_position};
          last_step = 1'b1;
        end else begin
          {piece_a_len, piece_a_bits} = {1'b0, modes_low[20:16], 16'd0, modes_low[15:0]};
          {piece_b_len, piece_b_bits} = {1'b0, modes_high[20:16], 16'd0, modes_high[15:0]};
        end
      end
      3'd2: begin
        {piece_a_len, piece_a_bits} = {1'b0, modes_low[20:16], 16'd0, modes_low[15:0]};
        {piece_b_len, piece_b_bits} = {1'b0, modes_high[20:16], 16'd0, modes_high[15:0]};
      end
      3'd3: begin
        {piece_a_len, piece_a_bits} = {chroma_field[19:14], 18'd0, chroma_field[13:0]};
        if (kind == MB_I4) begin
          {piece_b_len, piece_b_bits} = {cbp_field[19:14], 18'd0, cbp_field[13:0]};
          last_step = ~coded_cbp;
        end else begin
          {piece_b_len, piece_b_bits} = {qp_field[19:14], 18'd0, qp_field[13:0]};
          last_step = 1'b1;
        end
      end
      default: begin
        {piece_a_len, piece_a_bits} = {qp_field[19:14], 18'd0, qp_field[13:0]};
        last_step = 1'b1;
      end
    endcase
  end

  assign qp_coded = (kind == MB_I16) | ((kind == MB_I4) & coded_cbp);
  assign piece_valid = busy;
  assign advance = busy & piece_ready;
  assign done = advance & last_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 3'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 3'd0;
    end else if (advance) begin
      busy <= ~last_step;
      step <= step_next;
    end
  end

endmodule
