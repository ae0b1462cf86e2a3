// Writeback stream

module venc_writeback
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Descriptors from stage 2, in MB order
  input  logic        wbd_valid,
  output logic        wbd_ready,
  input  wb_desc_t    wbd,

  // Writeback SRAM, port 1
  output logic        wbram_p1_en,
  output logic [8:0]  wbram_p1_addr,
  input  logic [31:0] wbram_p1_rdata,

  // PCM sample reads of the entropy coder
  input  logic        pcm_rd_req,
  output logic        pcm_rd_gnt,
  input  logic [8:0]  pcm_rd_addr,

  // Writeback stream
  output logic        wb_valid,
  output logic [63:0] wb_data,
  output logic        wb_last,
  input  logic        wb_ready,

  // Progress
  output logic        wb_bank_release,
  output logic        wb_mb_sent,
  output logic        wb_frame_done,
  output logic [15:0] wb_frame_index
);

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_READ,
    WB_FLUSH
  } wb_state_t;

  wb_state_t   state;
  logic [7:0]  mb_x;
  logic [7:0]  mb_y;
  logic [15:0] frame_index;
  logic        frame_last;
  logic        bank;
  logic [1:0]  luma_base;
  logic        chroma_src;
  logic [6:0]  word;
  logic [6:0]  sram_word;
  logic        header_word;
  logic        word_end;
  logic [7:0]  word_addr;
  logic        issue;
  logic        take;
  logic        start;
  logic        next_valid;
  logic        next_clk;
  logic        desc_clk;
  wb_desc_t    next_desc;

  logic        rd1_valid;
  logic        rd1_header;
  logic        rd1_end;
  logic        rd1_frame_end;
  logic        rd2_valid;
  logic        rd2_header;
  logic        rd2_end;
  logic        rd2_frame_end;
  logic [1:0]  inflight;

  logic [31:0] slot_data [6];
  logic [5:0]  slot_load;
  logic [5:0]  slot_clk;
  logic [2:0]  entry_last;
  logic [2:0]  entry_frame_last;
  logic [1:0]  write_entry;
  logic        write_half;
  logic [1:0]  read_entry;
  logic [7:0][31:0] out_words;
  logic [3:0]  out_last;
  logic [3:0]  out_frame_ends;
  logic [2:0]  slot_count;
  logic        out_load;
  logic        out_clk;
  logic        out_frame_last;

  // Hold the next descriptor until the last word of the MB is issued
  assign wbd_ready = ~next_valid;
  assign take = wbd_valid & ~next_valid;
  assign start = next_valid & ((state == WB_IDLE) | (issue & word_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b1;
    end else if (start) begin
      next_valid <= 1'b0;
    end
  end

  venc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_desc <= wbd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WB_IDLE;
      word <= 7'd0;
    end else begin
      if (issue) begin
        word <= word + 7'd1;
      end
      if (start) begin
        word <= 7'd0;
      end
      case (state)
        WB_FLUSH: begin
          if (~wb_valid & (slot_count == 3'd0) & (inflight == 2'd0)) begin
            state <= WB_IDLE;
          end
        end
        default: begin
          if (start & ~next_desc.tag.skip) begin
            state <= WB_READ;
          end else if (start & next_desc.tag.last_mb) begin
            state <= WB_FLUSH;
          end else if (start | (issue & word_end)) begin
            state <= WB_IDLE;
          end
        end
      endcase
    end
  end

  venc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    mb_x <= next_desc.tag.mb_x;
    mb_y <= next_desc.tag.mb_y;
    frame_index <= next_desc.tag.frame_index;
    frame_last <= next_desc.tag.last_mb;
  end

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      chroma_src <= 1'b0;
      luma_base <= 2'd0;
    end else begin
      bank <= next_desc.bank;
      chroma_src <= next_desc.chroma_src;
      case (next_desc.luma_sel)
        LUMA_I16: luma_base <= 2'd1;
        LUMA_SRC: luma_base <= 2'd2;
        default: luma_base <= 2'd0;
      endcase
    end
  end

  // Two header words, then luma words 0..63 and chroma words 0..31 of the bank
  // The header words pass through the read pipeline without the SRAM, so the
  // header beat costs two cycles like any other. PCM reads always win the port.
  assign inflight = {1'b0, rd1_valid} + {1'b0, rd2_valid};
  assign header_word = (word[6:1] == 6'd0);
  assign issue = (state == WB_READ) & (header_word | ~pcm_rd_req) & ({1'b0, slot_count} + {2'd0, inflight} < 4'd6);
  assign word_end = (word == 7'd97);
  assign sram_word = word - 7'd2;
  assign word_addr = (sram_word[6]) ? {2'b11, chroma_src, sram_word[4:0]} : {luma_base, sram_word[5:0]};

  assign pcm_rd_gnt = pcm_rd_req;
  assign wbram_p1_en = pcm_rd_req | (issue & ~header_word);
  assign wbram_p1_addr = (pcm_rd_req) ? pcm_rd_addr : {bank, word_addr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd1_header <= 1'b0;
      rd1_end <= 1'b0;
      rd1_frame_end <= 1'b0;
      rd2_valid <= 1'b0;
      rd2_header <= 1'b0;
      rd2_end <= 1'b0;
      rd2_frame_end <= 1'b0;
    end else begin
      rd1_valid <= issue;
      rd1_header <= issue & header_word;
      rd1_end <= issue & word_end;
      rd1_frame_end <= issue & word_end & frame_last;
      rd2_valid <= rd1_valid;
      rd2_header <= rd1_header;
      rd2_end <= rd1_end;
      rd2_frame_end <= rd1_frame_end;
    end
  end

  // Three beats of word slots, low word first
  // Three beats cover the two reads in flight and one beat waiting, so a word
  // can be issued every cycle while the stream takes a beat every two.
  for (genvar i = 0; i < 6; i++) begin : g_slot
    logic [31:0] data;

    assign slot_load[i] = rd2_valid & (write_entry == 2'(i / 2)) & (write_half == 1'(i % 2));

    venc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gclk        (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      if (!rd2_header) begin
        data <= wbram_p1_rdata;
      end else if (i % 2 == 1) begin
        data <= 32'd0;
      end else begin
        data <= {frame_index, mb_y, mb_x};
      end
    end

    assign slot_data[i] = data;
  end

  assign out_load = (slot_count >= 3'd2) & (~wb_valid | wb_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= 2'd0;
      write_half <= 1'b0;
      read_entry <= 2'd0;
      slot_count <= 3'd0;
      entry_last <= 3'd0;
      entry_frame_last <= 3'd0;
    end else begin
      if (rd2_valid) begin
        write_half <= ~write_half;
      end
      if (rd2_valid & write_half) begin
        write_entry <= (write_entry == 2'd2) ? 2'd0 : write_entry + 2'd1;
        entry_last[write_entry] <= rd2_end;
        entry_frame_last[write_entry] <= rd2_frame_end;
      end
      if (out_load) begin
        read_entry <= (read_entry == 2'd2) ? 2'd0 : read_entry + 2'd1;
      end
      slot_count <= slot_count + {2'd0, rd2_valid} - ((out_load) ? 3'd2 : 3'd0);
    end
  end

  // Output registers
  // wb_ready enters only the load enable, so each beat is held until taken.
  // read_entry counts 0 to 2. The views below give its unused value 3 a beat of zeros, so
  // that no read passes the end of the three entries.
  assign out_words = {64'd0, slot_data[5], slot_data[4], slot_data[3], slot_data[2], slot_data[1], slot_data[0]};
  assign out_last = {1'b0, entry_last};
  assign out_frame_ends = {1'b0, entry_frame_last};

  venc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    wb_data <= {out_words[{read_entry, 1'b1}], out_words[{read_entry, 1'b0}]};
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_last <= 1'b0;
      out_frame_last <= 1'b0;
    end else begin
      wb_last <= out_last[read_entry];
      out_frame_last <= out_frame_ends[read_entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (~wb_valid | wb_ready) begin
      wb_valid <= (slot_count >= 3'd2);
    end
  end

  // A beat is loaded from one of the three entries
  always_ff @(posedge clk) begin
    if (rst_n && out_load) begin
      assert (read_entry <= 2'd2)
        else $error("venc_writeback: beat loaded from entry %0d of three", read_entry);
    end
  end

  // Release the bank and report MB and frame ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_bank_release <= 1'b0;
      wb_mb_sent <= 1'b0;
      wb_frame_done <= 1'b0;
      wb_frame_index <= 16'd0;
    end else begin
      wb_bank_release <= rd2_end;
      wb_mb_sent <= wb_valid & wb_ready & wb_last;
      wb_frame_done <= (wb_valid & wb_ready & wb_last & out_frame_last)
                     | ((state == WB_FLUSH) & ~wb_valid & (slot_count == 3'd0) & (inflight == 2'd0));
      if (start & next_desc.tag.last_mb) begin
        wb_frame_index <= next_desc.tag.frame_index;
      end
    end
  end

endmodule
