// CAVLC coder, stage 3

module venc_cavlc
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_slice_rows,

  // MB descriptors from the intra unit
  input  logic        mbd_valid,
  output logic        mbd_ready,
  input  mb_desc_t    mbd,
  output logic        cv_region_release,

  // Coefficient SRAM, port 1
  output logic        coef_p1_en,
  output logic [8:0]  coef_p1_addr,
  input  logic [31:0] coef_p1_rdata,

  // I_PCM samples through the writeback arbiter
  output logic        pcm_rd_req,
  input  logic        pcm_rd_gnt,
  output logic [8:0]  pcm_rd_addr,
  input  logic [31:0] wbram_p1_rdata,

  // Neighbour SRAM through the control arbiter
  output logic        nbr_s3_rd_req,
  input  logic        nbr_s3_rd_gnt,
  output logic [7:0]  nbr_s3_rd_addr,
  output logic        nbr_s3_wr_req,
  input  logic        nbr_s3_wr_gnt,
  output logic [7:0]  nbr_s3_wr_addr,
  output logic [31:0] nbr_s3_wr_data,
  output logic [3:0]  nbr_s3_wr_mask,
  input  logic [31:0] nbr_rdata,

  // Bit chunks to the rate unit
  output logic        cv_valid,
  input  logic        cv_ready,
  output logic [31:0] cv_bits,
  output logic [5:0]  cv_len,
  output logic        cv_mb_end,
  output logic        cv_slice_end,
  output mb_tag_t     cv_tag
);

  // Block kind bits: 0 DC, 1 AC, 2 chroma
  localparam logic [2:0] BLOCK_LUMA = 3'b000;
  localparam logic [2:0] BLOCK_LUMA_DC = 3'b001;
  localparam logic [2:0] BLOCK_LUMA_AC = 3'b010;
  localparam logic [2:0] BLOCK_CHROMA_DC = 3'b101;
  localparam logic [2:0] BLOCK_CHROMA_AC = 3'b110;

  typedef enum logic [1:0] {
    MB_IDLE,
    MB_HEADER,
    MB_BODY,
    MB_FLUSH
  } mb_state_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_LUMA,
    READ_LUMA_DC,
    READ_CHROMA_DC,
    READ_CHROMA_AC,
    READ_PCM
  } read_state_t;

  mb_state_t   state;
  read_state_t read_state;

  // MB order and slices
  logic        accept;
  logic        out_of_reset;
  logic        parity;
  logic [1:0]  tag_free;
  mb_tag_t     tag_store [2];
  logic [7:0]  row;
  logic [7:0]  row_next;
  logic        row_next_last;
  logic        row_last;
  logic        row_before_last;
  logic        single_row;
  logic [7:0]  width_last;
  logic        first_in_slice;
  logic        last_in_slice_next;
  logic [12:0] mb_count;
  logic [12:0] mb_address;
  logic [12:0] skip_count;
  logic [12:0] skip_base;
  logic [5:0]  qp_prev;
  logic [2:0]  bit_position;
  logic [2:0]  header_position;
  logic [2:0]  written_len;
  logic        header_start;
  logic        header_done;
  logic        qp_coded;
  logic        body_done;
  logic        flush_done;
  logic        piece_ready;
  logic        piece_write;
  logic        write_idle;
  logic        pcm_take;
  logic [6:0]  pcm_count;
  logic [4:0]  blocks_issued;
  logic [4:0]  blocks_done;
  logic        block_done;
  logic        chunk_parity;
  logic        above_ready;
  logic        piece_valid;
  logic [31:0] piece_a_bits;
  logic [5:0]  piece_a_len;
  logic [31:0] piece_b_bits;
  logic [5:0]  piece_b_len;
  logic        piece_mb_end;

  // This MB
  mb_kind_t    kind;
  logic        p_slice;
  logic        last_in_slice;
  logic [12:0] skip_run;
  logic [15:0] i4_prev_flag;
  logic [15:0][2:0] i4_rem;
  logic [1:0]  i16_mode;
  logic [1:0]  chroma_mode;
  logic [3:0]  cbp_luma;
  logic [1:0]  cbp_chroma;
  logic [5:0]  qp;
  logic [1:0]  luma_region;
  logic        chroma_region;
  logic        wb_bank;
  logic        desc_clk;

  // Take no descriptor while in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign mbd_ready = out_of_reset & (state == MB_IDLE) & tag_free[parity];
  assign accept = mbd_valid & mbd_ready;

  // Find the slice row; a slice is cfg_slice_rows whole MB rows
  // The row comparisons are registered, since the configuration is static while
  // the block is busy and the descriptor arrives late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_last <= 1'b0;
      row_before_last <= 1'b0;
      single_row <= 1'b0;
      width_last <= 8'd0;
    end else begin
      row_last <= row == cfg_slice_rows - 8'd1;
      row_before_last <= row + 8'd1 == cfg_slice_rows - 8'd1;
      single_row <= cfg_slice_rows <= 8'd1;
      width_last <= cfg_width - 8'd1;
    end
  end

  always_comb begin
    if (mbd.tag.first_mb) begin
      row_next = 8'd0;
      row_next_last = single_row;
    end else if (mbd.tag.mb_x == 8'd0) begin
      row_next = row_last ? 8'd0 : row + 8'd1;
      row_next_last = row_last ? single_row : row_before_last;
    end else begin
      row_next = row;
      row_next_last = row_last;
    end
  end

  assign first_in_slice = (mbd.tag.mb_x == 8'd0) & (mbd.tag.first_mb | row_last);
  assign last_in_slice_next = (mbd.tag.mb_x == width_last) & (row_next_last | mbd.tag.last_mb);
  assign mb_address = mbd.tag.first_mb ? 13'd0 : mb_count;
  assign skip_base = first_in_slice ? 13'd0 : skip_count;

  // Bit length of an Exp-Golomb code
  function automatic logic [4:0] golomb_width(input logic [13:0] value);
    logic [13:0] code;
    code = value + 14'd1;
    golomb_width = 5'd1;
    for (int i = 1; i < 14; i++) begin
      if (code[i]) begin
        golomb_width = 5'(2 * i + 1);
      end
    end
  endfunction

  // Slice header length modulo 8, for the I_PCM alignment
  // The slice header is written by the rate unit; its fields are fixed except
  // first_mb_in_slice and slice_qp_delta. The other fields and the NAL header
  // take 32 bits in an IDR slice, 28 in a P slice and 34 with MMCO 5.
  logic [6:0] slice_qp_offset;
  logic [5:0] slice_qp_code;

  assign slice_qp_offset = {1'b0, mbd.qp} - 7'd26;
  assign slice_qp_code = $signed(slice_qp_offset) > 7'sd0 ? 6'({slice_qp_offset[5:0], 1'b0} - 7'd1)
                                                         : 6'(7'd0 - {slice_qp_offset[5:0], 1'b0});

  always_comb begin
    header_position = 3'(golomb_width({1'b0, mb_address}) + golomb_width({8'd0, slice_qp_code}));
    if (!mbd.tag.idr) begin
      header_position = header_position + (mbd.tag.mmco5 ? 3'd2 : 3'd4);
    end
  end

  // Take the descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      row <= 8'd0;
      mb_count <= 13'd0;
      skip_count <= 13'd0;
      kind <= MB_SKIP;
      p_slice <= 1'b0;
      last_in_slice <= 1'b0;
      skip_run <= 13'd0;
      qp <= 6'd0;
    end else begin
      if (accept) begin
        row <= row_next;
        mb_count <= mb_address + 13'd1;
        kind <= mbd.kind;
        p_slice <= ~mbd.tag.idr;
        last_in_slice <= last_in_slice_next;
        qp <= mbd.qp;
        if (mbd.kind == MB_SKIP) begin
          skip_count <= skip_base + 13'd1;
          skip_run <= skip_base + 13'd1;
        end else begin
          skip_count <= 13'd0;
          skip_run <= skip_base;
        end
      end
      if (state == MB_FLUSH && flush_done) begin
        parity <= ~parity;
      end
    end
  end

  venc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    i4_prev_flag <= mbd.i4_prev_flag;
    i4_rem <= mbd.i4_rem;
    i16_mode <= mbd.i16_mode;
    chroma_mode <= mbd.chroma_mode;
    cbp_luma <= mbd.cbp_luma;
    cbp_chroma <= mbd.cbp_chroma;
    luma_region <= mbd.luma_region;
    chroma_region <= mbd.chroma_region;
    wb_bank <= mbd.wb_bank;
  end

  // Tag of each MB until its last chunk leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_free <= 2'b11;
    end else begin
      if (accept) begin
        tag_free[parity] <= 1'b0;
      end
      if (cv_valid && cv_ready && cv_mb_end) begin
        tag_free[chunk_parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_store[parity] <= mbd.tag;
    end
  end

  assign cv_tag = tag_store[chunk_parity];

  // MB sequence

  assign header_start = accept;
  assign body_done = (kind == MB_PCM) ? (pcm_count == 7'd96)
                                      : ((read_state == READ_IDLE) & (blocks_done == blocks_issued));
  assign flush_done = piece_ready & write_idle & above_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MB_IDLE;
    end else begin
      case (state)
        MB_IDLE: begin
          if (accept) begin
            state <= MB_HEADER;
          end
        end
        MB_HEADER: begin
          if (header_done) begin
            state <= MB_BODY;
          end
        end
        MB_BODY: begin
          if (body_done) begin
            state <= MB_FLUSH;
          end
        end
        default: begin
          if (flush_done) begin
            state <= MB_IDLE;
          end
        end
      endcase
    end
  end

  // QP of the last MB that carried mb_qp_delta, from the slice QP on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qp_prev <= 6'd0;
    end else if (accept && first_in_slice) begin
      qp_prev <= mbd.qp;
    end else if (header_done && qp_coded) begin
      qp_prev <= qp;
    end
  end

  // Bit position in the slice NAL unit, modulo 8
  // The length of each piece is added a cycle after it is written, to keep the
  // block coder's length outputs off this adder; the header adds the piece in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_len <= 3'd0;
      bit_position <= 3'd0;
    end else begin
      written_len <= piece_write ? (piece_a_len[2:0] + piece_b_len[2:0]) : 3'd0;
      if (accept && first_in_slice) begin
        bit_position <= header_position;
      end else begin
        bit_position <= bit_position + written_len;
      end
    end
  end

  // Coefficient and PCM reads
  logic [3:0]  read_block;
  logic [2:0]  read_word;
  logic [6:0]  read_pcm;
  logic        read_i16;
  logic        credit;
  logic        issue;
  logic        issue_pcm;
  logic        quadrant_skip;
  logic        tag_first;
  logic        tag_last;
  logic [2:0]  tag_kind;
  logic [3:0]  tag_index;
  logic [3:0]  dc_block;
  logic [1:0]  in_flight;
  logic [2:0]  queue_count;
  logic        release_pending;
  read_state_t chroma_state;

  assign credit = ({1'b0, queue_count} + {2'd0, in_flight}) < 4'd4;
  assign chroma_state = (cbp_chroma != 2'd0) ? READ_CHROMA_DC : READ_IDLE;
  assign quadrant_skip = (read_state == READ_LUMA) & ~read_i16 & ~cbp_luma[read_block[3:2]];

  // Luma DC levels are read in the zigzag order of the 4x4 DC array
  always_comb begin
    case (read_block)
      4'd0:    dc_block = 4'd0;
      4'd1:    dc_block = 4'd1;
      4'd2:    dc_block = 4'd2;
      4'd3:    dc_block = 4'd8;
      4'd4:    dc_block = 4'd3;
      4'd5:    dc_block = 4'd4;
      4'd6:    dc_block = 4'd5;
      4'd7:    dc_block = 4'd6;
      4'd8:    dc_block = 4'd9;
      4'd9:    dc_block = 4'd10;
      4'd10:   dc_block = 4'd11;
      4'd11:   dc_block = 4'd12;
      4'd12:   dc_block = 4'd7;
      4'd13:   dc_block = 4'd13;
      4'd14:   dc_block = 4'd14;
      default: dc_block = 4'd15;
    endcase
  end

  always_comb begin
    coef_p1_addr = {luma_region, read_block, read_word};
    tag_first = read_word == 3'd0;
    tag_last = read_word == 3'd7;
    tag_kind = read_i16 ? BLOCK_LUMA_AC : BLOCK_LUMA;
    tag_index = read_block;
    case (read_state)
      READ_LUMA_DC: begin
        coef_p1_addr = {luma_region, dc_block, 3'd0};
        tag_first = read_block == 4'd0;
        tag_last = read_block == 4'd15;
        tag_kind = BLOCK_LUMA_DC;
        tag_index = 4'd0;
      end
      READ_CHROMA_DC: begin
        coef_p1_addr = {2'b11, chroma_region, read_block[2:0], 3'd0};
        tag_first = read_block[1:0] == 2'd0;
        tag_last = read_block[1:0] == 2'd3;
        tag_kind = BLOCK_CHROMA_DC;
        tag_index = {1'b0, read_block[2], 2'd0};
      end
      READ_CHROMA_AC: begin
        coef_p1_addr = {2'b11, chroma_region, read_block[2:0], read_word};
        tag_kind = BLOCK_CHROMA_AC;
        tag_index = {1'b0, read_block[2:0]};
      end
      default: begin
      end
    endcase
  end

  assign coef_p1_en = credit & ~quadrant_skip & (read_state != READ_IDLE) & (read_state != READ_PCM);
  assign pcm_rd_req = credit & (read_state == READ_PCM);
  assign pcm_rd_addr = read_pcm[6] ? {wb_bank, 3'b111, read_pcm[4:0]} : {wb_bank, 2'b10, read_pcm[5:0]};
  assign issue_pcm = pcm_rd_req & pcm_rd_gnt;
  assign issue = coef_p1_en | issue_pcm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_block <= 4'd0;
      read_word <= 3'd0;
      read_pcm <= 7'd0;
      read_i16 <= 1'b0;
      blocks_issued <= 5'd0;
    end else if (accept) begin
      read_block <= 4'd0;
      read_word <= 3'd0;
      read_pcm <= 7'd0;
      read_i16 <= mbd.kind == MB_I16;
      blocks_issued <= 5'd0;
      case (mbd.kind)
        MB_I4: begin
          if (mbd.cbp_luma != 4'd0) begin
            read_state <= READ_LUMA;
          end else if (mbd.cbp_chroma != 2'd0) begin
            read_state <= READ_CHROMA_DC;
          end else begin
            read_state <= READ_IDLE;
          end
        end
        MB_I16: read_state <= READ_LUMA_DC;
        MB_PCM: read_state <= READ_PCM;
        default: read_state <= READ_IDLE;
      endcase
    end else begin
      if (coef_p1_en && tag_first) begin
        blocks_issued <= blocks_issued + 5'd1;
      end
      case (read_state)
        READ_LUMA: begin
          if (quadrant_skip) begin
            read_block <= read_block + 4'd4;
            if (read_block[3:2] == 2'd3) begin
              read_state <= chroma_state;
              read_block <= 4'd0;
            end
          end else if (coef_p1_en) begin
            read_word <= read_word + 3'd1;
            if (read_word == 3'd7) begin
              read_block <= read_block + 4'd1;
              if (read_block == 4'd15) begin
                read_state <= chroma_state;
              end
            end
          end
        end
        READ_LUMA_DC: begin
          if (coef_p1_en) begin
            read_block <= read_block + 4'd1;
            if (read_block == 4'd15) begin
              read_state <= (cbp_luma != 4'd0) ? READ_LUMA : chroma_state;
            end
          end
        end
        READ_CHROMA_DC: begin
          if (coef_p1_en) begin
            read_block <= read_block + 4'd1;
            if (read_block == 4'd7) begin
              read_block <= 4'd0;
              read_state <= (cbp_chroma == 2'd2) ? READ_CHROMA_AC : READ_IDLE;
            end
          end
        end
        READ_CHROMA_AC: begin
          if (coef_p1_en) begin
            read_word <= read_word + 3'd1;
            if (read_word == 3'd7) begin
              read_block <= read_block + 4'd1;
              if (read_block == 4'd7) begin
                read_state <= READ_IDLE;
              end
            end
          end
        end
        READ_PCM: begin
          if (issue_pcm) begin
            read_pcm <= read_pcm + 7'd1;
            if (read_pcm == 7'd95) begin
              read_state <= READ_IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Read data returns two cycles after the read
  logic [1:0]  return_valid;
  logic [1:0]  return_pcm;
  logic [1:0][8:0] return_tag;
  logic [8:0]  issue_tag;

  assign issue_tag = issue_pcm ? {read_pcm == 7'd95, 8'd0} : {tag_last, tag_first, tag_kind, tag_index};
  assign in_flight = {1'b0, return_valid[0]} + {1'b0, return_valid[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      return_pcm <= 2'b00;
      return_tag <= '0;
    end else begin
      return_valid <= {return_valid[0], issue};
      return_pcm <= {return_pcm[0], issue_pcm};
      return_tag <= {return_tag[0], issue_tag};
    end
  end

  // Release the coefficient region once every read of the MB has returned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      cv_region_release <= 1'b0;
    end else begin
      cv_region_release <= 1'b0;
      if (accept) begin
        release_pending <= 1'b1;
      end else if (release_pending && read_state == READ_IDLE && return_valid == 2'b00) begin
        release_pending <= 1'b0;
        cv_region_release <= 1'b1;
      end
    end
  end

  // Read queue of four words: two in flight and the credit check keep it from overflowing
  logic [3:0][41:0] queue;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_push;
  logic        queue_pop;
  logic [41:0] queue_out;
  logic        queue_clk;
  logic        queue_valid;
  logic        head_pcm;
  logic        fill_ready;

  assign queue_push = return_valid[1];
  assign queue_valid = queue_count != 3'd0;
  assign queue_out = queue[queue_head];
  assign head_pcm = queue_out[41];
  assign pcm_take = queue_valid & head_pcm & (state == MB_BODY) & piece_ready;
  assign queue_pop = pcm_take | (queue_valid & ~head_pcm & fill_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  venc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_tail] <= {return_pcm[1], return_tag[1], return_pcm[1] ? wbram_p1_rdata : coef_p1_rdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcm_count <= 7'd0;
    end else if (accept) begin
      pcm_count <= 7'd0;
    end else if (pcm_take) begin
      pcm_count <= pcm_count + 7'd1;
    end
  end

  // Block fill, nC context and block coder
  logic              block_full;
  logic              block_take;
  logic              block_free;
  logic [15:0][20:0] block_entry;
  logic [4:0]        block_total_coeff;
  logic [1:0]        block_trailing_ones;
  logic [3:0]        block_total_zeros;
  logic [2:0]        block_kind;
  logic [3:0]        block_index;
  logic [2:0]        block_nc_class;

  venc_cavlc_fill u_fill (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .word_valid          (queue_valid & ~head_pcm),
    .word_ready          (fill_ready),
    .word_data           (queue_out[31:0]),
    .word_first          (queue_out[39]),
    .word_last           (queue_out[40]),
    .word_kind           (queue_out[38:36]),
    .word_index          (queue_out[35:32]),
    .block_full          (block_full),
    .block_take          (block_take),
    .block_entry         (block_entry),
    .block_total_coeff   (block_total_coeff),
    .block_trailing_ones (block_trailing_ones),
    .block_total_zeros   (block_total_zeros),
    .block_kind          (block_kind),
    .block_index         (block_index)
  );

  assign block_take = block_full & block_free & above_ready;

  venc_cavlc_context u_context (
    .clk               (clk),
    .rst_n             (rst_n),
    .mb_start          (accept),
    .mb_x              (mbd.tag.mb_x),
    .mb_pcm            (mbd.kind == MB_PCM),
    .left_available    (mbd.tag.mb_x != 8'd0),
    .above_available   (row_next != 8'd0),
    .above_needed      ((mbd.kind == MB_I4) | (mbd.kind == MB_I16)),
    .above_ready       (above_ready),
    .mb_end            ((state == MB_FLUSH) & flush_done),
    .write_idle        (write_idle),
    .block_take        (block_take),
    .block_kind        (block_kind),
    .block_index       (block_index),
    .block_total_coeff (block_total_coeff),
    .block_nc_class    (block_nc_class),
    .nbr_rd_req        (nbr_s3_rd_req),
    .nbr_rd_gnt        (nbr_s3_rd_gnt),
    .nbr_rd_addr       (nbr_s3_rd_addr),
    .nbr_rdata         (nbr_rdata),
    .nbr_wr_req        (nbr_s3_wr_req),
    .nbr_wr_gnt        (nbr_s3_wr_gnt),
    .nbr_wr_addr       (nbr_s3_wr_addr),
    .nbr_wr_data       (nbr_s3_wr_data),
    .nbr_wr_mask       (nbr_s3_wr_mask)
  );

  logic        coder_valid;
  logic [31:0] coder_a_bits;
  logic [5:0]  coder_a_len;
  logic [31:0] coder_b_bits;
  logic [5:0]  coder_b_len;

  venc_cavlc_block u_block (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .block_take          (block_take),
    .block_free          (block_free),
    .block_entry         (block_entry),
    .block_total_coeff   (block_total_coeff),
    .block_trailing_ones (block_trailing_ones),
    .block_total_zeros   (block_total_zeros),
    .block_kind          (block_kind),
    .block_nc_class      (block_nc_class),
    .enable              (state == MB_BODY),
    .piece_ready         (piece_ready),
    .piece_valid         (coder_valid),
    .piece_a_bits        (coder_a_bits),
    .piece_a_len         (coder_a_len),
    .piece_b_bits        (coder_b_bits),
    .piece_b_len         (coder_b_len),
    .block_done          (block_done)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_done <= 5'd0;
    end else if (accept) begin
      blocks_done <= 5'd0;
    end else if (block_done) begin
      blocks_done <= blocks_done + 5'd1;
    end
  end

  // MB header
  logic        header_valid;
  logic [31:0] header_a_bits;
  logic [5:0]  header_a_len;
  logic [31:0] header_b_bits;
  logic [5:0]  header_b_len;

  venc_cavlc_header u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (header_start),
    .kind          (kind),
    .p_slice       (p_slice),
    .last_in_slice (last_in_slice),
    .skip_run      (skip_run),
    .i4_prev_flag  (i4_prev_flag),
    .i4_rem        (i4_rem),
    .i16_mode      (i16_mode),
    .chroma_mode   (chroma_mode),
    .cbp_luma      (cbp_luma),
    .cbp_chroma    (cbp_chroma),
    .qp            (qp),
    .qp_prev       (qp_prev),
    .bit_position  (bit_position + written_len),
    .piece_ready   (piece_ready),
    .piece_valid   (header_valid),
    .piece_a_bits  (header_a_bits),
    .piece_a_len   (header_a_len),
    .piece_b_bits  (header_b_bits),
    .piece_b_len   (header_b_len),
    .done          (header_done),
    .qp_coded      (qp_coded)
  );

  // Pieces of the MB in order: header, blocks or PCM samples, end of MB

  always_comb begin
    piece_valid = 1'b0;
    piece_a_bits = 32'd0;
    piece_a_len = 6'd0;
    piece_b_bits = 32'd0;
    piece_b_len = 6'd0;
    piece_mb_end = 1'b0;
    case (state)
      MB_HEADER: begin
        piece_valid = header_valid;
        piece_a_bits = header_a_bits;
        piece_a_len = header_a_len;
        piece_b_bits = header_b_bits;
        piece_b_len = header_b_len;
      end
      MB_BODY: begin
        if (kind == MB_PCM) begin
          piece_valid = queue_valid & head_pcm;
          piece_a_bits = {queue_out[7:0], queue_out[15:8], queue_out[23:16], queue_out[31:24]};
          piece_a_len = 6'd32;
        end else begin
          piece_valid = coder_valid;
          piece_a_bits = coder_a_bits;
          piece_a_len = coder_a_len;
          piece_b_bits = coder_b_bits;
          piece_b_len = coder_b_len;
        end
      end
      MB_FLUSH: begin
        piece_valid = write_idle & above_ready;
        piece_mb_end = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign piece_write = piece_valid & piece_ready;

  venc_cavlc_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece_a_bits    (piece_a_bits),
    .piece_a_len     (piece_a_len),
    .piece_b_bits    (piece_b_bits),
    .piece_b_len     (piece_b_len),
    .piece_mb_end    (piece_mb_end),
    .piece_slice_end (last_in_slice),
    .piece_parity    (parity),
    .cv_valid        (cv_valid),
    .cv_ready        (cv_ready),
    .cv_bits         (cv_bits),
    .cv_len          (cv_len),
    .cv_mb_end       (cv_mb_end),
    .cv_slice_end    (cv_slice_end),
    .cv_parity       (chunk_parity)
  );

endmodule
