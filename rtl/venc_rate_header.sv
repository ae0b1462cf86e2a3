// Parameter set and slice header writer

module venc_rate_header
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic [2:0]  cfg_crop_bottom,
  input  logic [5:0]  slice_qp,

  // Chunks from the entropy coder
  input  logic        cv_valid,
  output logic        cv_ready,
  input  logic [31:0] cv_bits,
  input  logic [5:0]  cv_len,
  input  logic        cv_slice_end,
  input  mb_tag_t     cv_tag,

  // Bit fields to the accumulator
  output logic        field_valid,
  input  logic        field_ready,
  output logic [31:0] field_bits,
  output logic [5:0]  field_len,
  output logic        field_align,
  output logic        field_end,
  output logic [1:0]  field_flags,

  // Chunk taken into slice data
  output logic        chunk_taken
);

  typedef enum logic [4:0] {
    H_IDLE,
    H_MULTIPLY,
    H_SPS_HEADER,
    H_SPS_LEVEL,
    H_SPS_FIXED,
    H_SPS_WIDTH,
    H_SPS_HEIGHT,
    H_SPS_FLAGS,
    H_SPS_CROP,
    H_SPS_VUI,
    H_SPS_TRAIL,
    H_PPS,
    H_SEI_HEADER,
    H_SEI_COUNT,
    H_SEI_FLAGS,
    H_SEI_ALIGN,
    H_SEI_TRAIL,
    H_SLICE_HEADER,
    H_SLICE_FIRST_MB,
    H_SLICE_TYPE,
    H_SLICE_FRAME_NUM,
    H_SLICE_QP,
    H_SLICE_DEBLOCK,
    H_DATA,
    H_TRAIL
  } header_state_t;

  header_state_t state;
  header_state_t state_next;
  logic        slice_idr;
  logic        slice_params;
  logic        slice_sei;
  logic        slice_mmco5;
  logic        slice_frame_end;
  logic [7:0]  slice_frame_num;
  logic        idr_second;
  logic [7:0]  row_factor;
  logic [2:0]  step;
  logic [14:0] first_mb;
  logic        crop;

  logic        use_ue;
  logic [15:0] ue_code;
  logic [3:0]  ue_top;
  logic [6:0]  qp_delta;
  logic [5:0]  qp_code;
  logic [1:0]  sei_size;
  logic [31:0] lit_bits;
  logic [5:0]  lit_len;
  logic        step_field;
  logic        held_free;
  logic        advance;
  logic        held_valid;
  logic        held_clk;
  logic [31:0] held_bits;
  logic [5:0]  held_len;
  logic        held_align;
  logic        held_end;
  logic [1:0]  held_flags;

  // Most significant set bit
  function automatic logic [3:0] top_bit(input logic [15:0] value);
    top_bit = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        top_bit = i[3:0];
      end
    end
  endfunction

  assign crop = (cfg_crop_bottom != 3'd0);

  // Map slice_qp - 26 to its Exp-Golomb code number
  assign qp_delta = {1'b0, slice_qp} - 7'd26;
  assign qp_code = (qp_delta[6]) ? (6'd0 - {qp_delta[4:0], 1'b0}) : ((qp_delta == 7'd0) ? 6'd0 : {qp_delta[4:0], 1'b0} - 6'd1);

  // payloadSize of the recovery point: ue(W-1) plus four flag bits, rounded up
  assign sei_size = 2'((({2'd0, top_bit({8'd0, cfg_width})} << 1) + 6'd12) >> 3);

  // Exp-Golomb code of the selected value, which is the value plus one
  // W-1 and H-1 are coded straight from W and H to keep an adder off the path.
  always_comb begin
    use_ue = 1'b1;
    case (state)
      H_SPS_WIDTH: ue_code = {8'd0, cfg_width};
      H_SPS_HEIGHT: ue_code = {8'd0, cfg_height};
      H_SPS_CROP: ue_code = {12'd0, {1'b0, cfg_crop_bottom} + 4'd1};
      H_SEI_COUNT: ue_code = {8'd0, cfg_width};
      H_SLICE_FIRST_MB: ue_code = {1'b0, first_mb} + 16'd1;
      H_SLICE_QP: ue_code = {9'd0, {1'b0, qp_code} + 7'd1};
      default: begin
        use_ue = 1'b0;
        ue_code = 16'd0;
      end
    endcase
  end

  assign ue_top = top_bit(ue_code);

  // Fixed fields of each step
  always_comb begin
    lit_bits = 32'd0;
    lit_len = 6'd0;
    case (state)
      H_SPS_HEADER: begin
        lit_bits = 32'h67;
        lit_len = 6'd8;
      end
      // profile_idc 66, constraint_set0 and set1, level_idc 40
      H_SPS_LEVEL: begin
        lit_bits = 32'h42c028;
        lit_len = 6'd24;
      end
      // sps_id 0, log2_max_frame_num_minus4 4, POC type 2, one reference frame, no gaps
      H_SPS_FIXED: begin
        lit_bits = {19'd0, 13'b1_00101_011_010_0};
        lit_len = 6'd13;
      end
      // frame_mbs_only, direct_8x8_inference, cropping with left, right and top 0
      H_SPS_FLAGS: begin
        lit_bits = (crop) ? 32'b111111 : 32'b1100;
        lit_len = (crop) ? 6'd6 : 6'd4;
      end
      H_SPS_VUI: begin
        lit_bits = 32'd0;
        lit_len = 6'd1;
      end
      // PPS with its trailing bits
      H_PPS: begin
        lit_bits = 32'h68ce3c80;
        lit_len = 6'd32;
      end
      H_SEI_HEADER: begin
        lit_bits = {8'd0, 16'h0606, 6'd0, sei_size};
        lit_len = 6'd24;
      end
      // exact_match 1, broken_link 0, changing_slice_group_idc 0
      H_SEI_FLAGS: begin
        lit_bits = 32'b1000;
        lit_len = 6'd4;
      end
      H_SEI_TRAIL: begin
        lit_bits = 32'h80;
        lit_len = 6'd8;
      end
      H_SLICE_HEADER: begin
        lit_bits = (slice_idr) ? 32'h65 : 32'h61;
        lit_len = 6'd8;
      end
      // slice_type 7 or 5, then pic_parameter_set_id 0
      H_SLICE_TYPE: begin
        lit_bits = (slice_idr) ? 32'b0001000_1 : 32'b00110_1;
        lit_len = (slice_idr) ? 6'd8 : 6'd6;
      end
      // frame_num, then idr_pic_id 1 or 2 and the IDR marking, or the P flags and MMCO 5
      H_SLICE_FRAME_NUM: begin
        if (slice_idr) begin
          lit_bits = {19'd0, slice_frame_num, 2'b01, idr_second, 2'b00};
          lit_len = 6'd13;
        end else if (slice_mmco5) begin
          lit_bits = {15'd0, slice_frame_num, 2'b00, 7'b1_00110_1};
          lit_len = 6'd17;
        end else begin
          lit_bits = {21'd0, slice_frame_num, 3'b00_0};
          lit_len = 6'd11;
        end
      end
      // disable_deblocking_filter_idc 1
      H_SLICE_DEBLOCK: begin
        lit_bits = 32'b010;
        lit_len = 6'd3;
      end
      default: begin
        lit_bits = 32'd0;
        lit_len = 6'd0;
      end
    endcase
  end

  // Register each header field ahead of the accumulator
  assign step_field = (state != H_IDLE) & (state != H_MULTIPLY) & (state != H_DATA);
  assign held_free = ~held_valid | field_ready;
  assign advance = step_field & held_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_free) begin
      held_valid <= step_field;
    end
  end

  venc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_bits <= (use_ue) ? {16'd0, ue_code} : lit_bits;
    held_len <= (use_ue) ? {1'b0, ue_top, 1'b1} : lit_len;
    held_align <= (state == H_SPS_TRAIL) | (state == H_SEI_ALIGN) | (state == H_TRAIL);
    held_end <= (state == H_SPS_TRAIL) | (state == H_PPS) | (state == H_SEI_TRAIL) | (state == H_TRAIL);
    held_flags <= (state == H_TRAIL) ? {slice_frame_end, slice_idr} : 2'd0;
  end

  // Pass the slice data once the last header field has gone
  assign cv_ready = (state == H_DATA) & ~held_valid & field_ready;
  assign chunk_taken = cv_valid & cv_ready;
  assign field_valid = held_valid | ((state == H_DATA) & cv_valid);
  assign field_bits = (held_valid) ? held_bits : cv_bits;
  assign field_len = (held_valid) ? held_len : cv_len;
  assign field_align = held_valid & held_align;
  assign field_end = held_valid & held_end;
  assign field_flags = held_flags;

  // Step through the NAL units of a slice start
  always_comb begin
    state_next = state;
    case (state)
      H_IDLE: state_next = (cv_valid) ? H_MULTIPLY : H_IDLE;
      H_MULTIPLY: state_next = (step != 3'd7) ? H_MULTIPLY : ((slice_params) ? H_SPS_HEADER : H_SLICE_HEADER);
      H_SPS_HEADER: state_next = H_SPS_LEVEL;
      H_SPS_LEVEL: state_next = H_SPS_FIXED;
      H_SPS_FIXED: state_next = H_SPS_WIDTH;
      H_SPS_WIDTH: state_next = H_SPS_HEIGHT;
      H_SPS_HEIGHT: state_next = H_SPS_FLAGS;
      H_SPS_FLAGS: state_next = (crop) ? H_SPS_CROP : H_SPS_TRAIL;
      H_SPS_CROP: state_next = H_SPS_VUI;
      H_SPS_VUI: state_next = H_SPS_TRAIL;
      H_SPS_TRAIL: state_next = H_PPS;
      H_PPS: state_next = (slice_sei) ? H_SEI_HEADER : H_SLICE_HEADER;
      H_SEI_HEADER: state_next = H_SEI_COUNT;
      H_SEI_COUNT: state_next = H_SEI_FLAGS;
      H_SEI_FLAGS: state_next = H_SEI_ALIGN;
      H_SEI_ALIGN: state_next = H_SEI_TRAIL;
      H_SEI_TRAIL: state_next = H_SLICE_HEADER;
      H_SLICE_HEADER: state_next = H_SLICE_FIRST_MB;
      H_SLICE_FIRST_MB: state_next = H_SLICE_TYPE;
      H_SLICE_TYPE: state_next = H_SLICE_FRAME_NUM;
      H_SLICE_FRAME_NUM: state_next = H_SLICE_QP;
      H_SLICE_QP: state_next = H_SLICE_DEBLOCK;
      H_SLICE_DEBLOCK: state_next = H_DATA;
      H_DATA: state_next = (cv_valid & cv_slice_end) ? H_TRAIL : H_DATA;
      H_TRAIL: state_next = H_IDLE;
      default: state_next = H_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= H_IDLE;
      step <= 3'd0;
    end else if ((state == H_IDLE) | (state == H_MULTIPLY) | advance | chunk_taken) begin
      state <= state_next;
      step <= (state == H_MULTIPLY) ? step + 3'd1 : 3'd0;
    end
  end

  // Take the slice's parameters from its first chunk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_idr <= 1'b0;
      slice_params <= 1'b0;
      slice_sei <= 1'b0;
      slice_mmco5 <= 1'b0;
      slice_frame_num <= 8'd0;
      slice_frame_end <= 1'b0;
    end else if ((state == H_IDLE) & cv_valid) begin
      slice_idr <= cv_tag.idr;
      slice_params <= cv_tag.first_mb & (cv_tag.idr | cv_tag.refresh_start);
      slice_sei <= cv_tag.first_mb & cv_tag.refresh_start & ~cv_tag.idr;
      slice_mmco5 <= cv_tag.mmco5;
      slice_frame_num <= cv_tag.frame_num;
      slice_frame_end <= 1'b0;
    end else if (chunk_taken & cv_tag.last_mb) begin
      slice_frame_end <= 1'b1;
    end
  end

  // Alternate idr_pic_id between 1 and 2 after the last slice of each IDR picture
  // Only rst_n clears the choice, so that the IDR pictures of consecutive encodes
  // differ. Both codes are three bits long, which keeps the header length fixed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idr_second <= 1'b0;
    end else if (advance & (state == H_TRAIL) & slice_idr & slice_frame_end) begin
      idr_second <= ~idr_second;
    end
  end

  // first_mb_in_slice = mb_y * W by shift and add
  always_ff @(posedge clk) begin
    if (state == H_IDLE) begin
      row_factor <= cv_tag.mb_y;
      first_mb <= 15'd0;
    end else if (state == H_MULTIPLY) begin
      first_mb <= {first_mb[13:0], 1'b0} + ((row_factor[7]) ? {7'd0, cfg_width} : 15'd0);
      row_factor <= {row_factor[6:0], 1'b0};
    end
  end

endmodule
