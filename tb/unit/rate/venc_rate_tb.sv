// Unit bench of the rate unit
`timescale 1ns/1ps

module venc_rate_tb;
  import venc_pkg::*;

  localparam int MAX_CHUNKS = 200000;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_WORDS = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Case files
  logic [31:0]  meta [16];
  logic [103:0] chunks [MAX_CHUNKS];
  logic [55:0]  rows [MAX_ROWS];
  logic [39:0]  words [MAX_WORDS];
  string        dir;
  int           chunk_count;
  int           row_count;
  int           word_count;
  int           frame_count;
  int           lookahead;
  int           stall;
  int           gap;
  int           errors = 0;

  // Unit ports
  logic        qp_req;
  mb_tag_t     qp_req_tag;
  logic        qp_ack;
  logic [5:0]  qp_value;
  logic        cv_valid;
  logic        cv_ready;
  logic [31:0] cv_bits;
  logic [5:0]  cv_len;
  logic        cv_mb_end;
  logic        cv_slice_end;
  mb_tag_t     cv_tag;
  logic        bs_valid;
  logic [31:0] bs_data;
  logic [3:0]  bs_keep;
  logic        bs_last;
  logic        bs_ready;
  logic        bs_word_sent;
  logic [3:0]  bs_word_keep;
  logic        frame_bs_done;
  logic [15:0] frame_bs_index;

  logic [7:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic [7:0]  cfg_slice_rows;
  logic [5:0]  cfg_qp_init;
  logic [5:0]  cfg_qp_min;
  logic [5:0]  cfg_qp_max;
  logic [23:0] cfg_slice_budget;
  logic [2:0]  cfg_crop_bottom;

  logic        ram_p0_en [4];
  logic        ram_p0_we [4];
  logic [3:0]  ram_p0_wmask [4];
  logic [8:0]  ram_p0_addr [4];
  logic [31:0] ram_p0_wdata [4];
  logic [31:0] ram_p0_rdata [4];
  logic        ram_p1_en [4];
  logic [8:0]  ram_p1_addr [4];
  logic [31:0] ram_p1_rdata [4];

  int acked_rows = 0;
  int fed_row = -1;
  int received = 0;
  int sent_words = 0;
  int frames_seen = 0;
  int expected_index = 0;
  int fifo_peak = 0;
  longint cycle = 0;

  always #4.8075 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  venc_rate dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_slice_rows   (cfg_slice_rows),
    .cfg_qp_init      (cfg_qp_init),
    .cfg_qp_min       (cfg_qp_min),
    .cfg_qp_max       (cfg_qp_max),
    .cfg_slice_budget (cfg_slice_budget),
    .cfg_crop_bottom  (cfg_crop_bottom),
    .qp_req           (qp_req),
    .qp_req_tag       (qp_req_tag),
    .qp_ack           (qp_ack),
    .qp_value         (qp_value),
    .cv_valid         (cv_valid),
    .cv_ready         (cv_ready),
    .cv_bits          (cv_bits),
    .cv_len           (cv_len),
    .cv_mb_end        (cv_mb_end),
    .cv_slice_end     (cv_slice_end),
    .cv_tag           (cv_tag),
    .bs_ram0_p0_en    (ram_p0_en[0]),
    .bs_ram0_p0_we    (ram_p0_we[0]),
    .bs_ram0_p0_wmask (ram_p0_wmask[0]),
    .bs_ram0_p0_addr  (ram_p0_addr[0]),
    .bs_ram0_p0_wdata (ram_p0_wdata[0]),
    .bs_ram0_p1_en    (ram_p1_en[0]),
    .bs_ram0_p1_addr  (ram_p1_addr[0]),
    .bs_ram0_p1_rdata (ram_p1_rdata[0]),
    .bs_ram1_p0_en    (ram_p0_en[1]),
    .bs_ram1_p0_we    (ram_p0_we[1]),
    .bs_ram1_p0_wmask (ram_p0_wmask[1]),
    .bs_ram1_p0_addr  (ram_p0_addr[1]),
    .bs_ram1_p0_wdata (ram_p0_wdata[1]),
    .bs_ram1_p1_en    (ram_p1_en[1]),
    .bs_ram1_p1_addr  (ram_p1_addr[1]),
    .bs_ram1_p1_rdata (ram_p1_rdata[1]),
    .bs_ram2_p0_en    (ram_p0_en[2]),
    .bs_ram2_p0_we    (ram_p0_we[2]),
    .bs_ram2_p0_wmask (ram_p0_wmask[2]),
    .bs_ram2_p0_addr  (ram_p0_addr[2]),
    .bs_ram2_p0_wdata (ram_p0_wdata[2]),
    .bs_ram2_p1_en    (ram_p1_en[2]),
    .bs_ram2_p1_addr  (ram_p1_addr[2]),
    .bs_ram2_p1_rdata (ram_p1_rdata[2]),
    .bs_ram3_p0_en    (ram_p0_en[3]),
    .bs_ram3_p0_we    (ram_p0_we[3]),
    .bs_ram3_p0_wmask (ram_p0_wmask[3]),
    .bs_ram3_p0_addr  (ram_p0_addr[3]),
    .bs_ram3_p0_wdata (ram_p0_wdata[3]),
    .bs_ram3_p1_en    (ram_p1_en[3]),
    .bs_ram3_p1_addr  (ram_p1_addr[3]),
    .bs_ram3_p1_rdata (ram_p1_rdata[3]),
    .bs_valid         (bs_valid),
    .bs_data          (bs_data),
    .bs_keep          (bs_keep),
    .bs_last          (bs_last),
    .bs_ready         (bs_ready),
    .bs_word_sent     (bs_word_sent),
    .bs_word_keep     (bs_word_keep),
    .frame_bs_done    (frame_bs_done),
    .frame_bs_index   (frame_bs_index)
  );

  for (genvar i = 0; i < 4; i++) begin : g_ram
    venc_sram_512x32 u_bs_ram (
      .clk      (clk),
      .p0_en    (ram_p0_en[i]),
      .p0_we    (ram_p0_we[i]),
      .p0_wmask (ram_p0_wmask[i]),
      .p0_addr  (ram_p0_addr[i]),
      .p0_wdata (ram_p0_wdata[i]),
      .p0_rdata (ram_p0_rdata[i]),
      .p1_en    (ram_p1_en[i]),
      .p1_addr  (ram_p1_addr[i]),
      .p1_rdata (ram_p1_rdata[i])
    );
  end

  // Load the case
  initial begin
    if (!$value$plusargs("case=%s", dir)) begin
      $display("BENCH FAIL: no +case=DIR");
      $finish;
    end
    $readmemh({dir, "/meta.hex"}, meta);
    $readmemh({dir, "/chunks.hex"}, chunks);
    $readmemh({dir, "/rows.hex"}, rows);
    $readmemh({dir, "/words.hex"}, words);
    chunk_count = meta[0];
    row_count = meta[1];
    word_count = meta[2];
    frame_count = meta[3];
    cfg_width = meta[4][7:0];
    cfg_height = meta[5][7:0];
    cfg_slice_rows = meta[6][7:0];
    cfg_qp_init = meta[7][5:0];
    cfg_qp_min = meta[8][5:0];
    cfg_qp_max = meta[9][5:0];
    cfg_slice_budget = meta[10][23:0];
    cfg_crop_bottom = meta[11][2:0];
    lookahead = meta[12];
    stall = meta[13];
    gap = meta[14];
    $display("case %s: %0d chunks, %0d rows, %0d words, %0d frames", dir, chunk_count, row_count, word_count, frame_count);
  end

  // Request row QPs like stage 2, at most lookahead rows ahead of the chunks
  task automatic request_rows();
    for (int r = 0; r < row_count; r++) begin
      while (lookahead != 0 && fed_row < r - lookahead) begin
        @(posedge clk);
      end
      #1;
      qp_req = 1'b1;
      qp_req_tag = rows[r][55:8];
      do begin
        @(posedge clk);
      end while (!qp_ack);
      if (qp_value !== rows[r][5:0]) begin
        $display("ERROR: row %0d (y %0d) QP %0d, expected %0d", r, qp_req_tag.mb_y, qp_value, rows[r][5:0]);
        errors++;
      end
      acked_rows = r + 1;
      #1;
      qp_req = 1'b0;
      repeat ($urandom_range(3, 0)) @(posedge clk);
    end
  endtask

  // Feed the chunks, each row only after its QP has been answered
  task automatic feed_chunks();
    for (int c = 0; c < chunk_count; c++) begin
      while (acked_rows <= int'(chunks[c][103:88])) begin
        @(posedge clk);
      end
      while ($urandom_range(99, 0) < gap) begin
        @(posedge clk);
      end
      #1;
      fed_row = int'(chunks[c][103:88]);
      cv_valid = 1'b1;
      cv_tag = chunks[c][87:40];
      cv_slice_end = chunks[c][39];
      cv_mb_end = chunks[c][38];
      cv_len = chunks[c][37:32];
      cv_bits = chunks[c][31:0];
      do begin
        @(posedge clk);
      end while (!cv_ready);
      #1;
      cv_valid = 1'b0;
      cv_bits = 32'hdead_beef;
    end
  endtask

  // Hold the reset for 8 cycles with the inputs idle; no port may offer a transfer
  task automatic apply_reset();
    #1;
    rst_n = 1'b0;
    qp_req = 1'b0;
    qp_req_tag = '0;
    cv_valid = 1'b0;
    cv_bits = '0;
    cv_len = '0;
    cv_mb_end = 1'b0;
    cv_slice_end = 1'b0;
    cv_tag = '0;
    repeat (8) begin
      @(posedge clk);
      if (bs_valid !== 1'b0 || cv_ready !== 1'b0 || qp_ack !== 1'b0) begin
        $display("ERROR: bs_valid %b, cv_ready %b, qp_ack %b during reset", bs_valid, cv_ready, qp_ack);
        errors++;
      end
    end
    received = 0;
    sent_words = 0;
    frames_seen = 0;
    expected_index = 0;
    acked_rows = 0;
    fed_row = -1;
    #1;
    rst_n = 1'b1;
  endtask

  // Run the case, cut it once by a reset when asked, then run it whole
  initial begin
    int reset_at;
    reset_at = 0;
    void'($value$plusargs("reset_at=%d", reset_at));
    bs_ready = 1'b0;
    apply_reset();
    if (reset_at != 0) begin
      fork
        request_rows();
        feed_chunks();
      join_none
      repeat (reset_at) @(posedge clk);
      disable fork;
      $display("reset after %0d cycles with %0d words out, %0d rows answered, chunks up to row %0d fed", reset_at, received, acked_rows, fed_row);
      apply_reset();
    end
    fork
      request_rows();
      feed_chunks();
    join_none
    while (cycle < 64'd4000000 && !(received >= word_count && acked_rows >= row_count)) begin
      @(posedge clk);
    end
    finish_run();
  end

  // Take the stream with random stalls and compare it word by word
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({cv_ready, qp_ack, bs_valid, bs_keep, bs_last, bs_word_sent, frame_bs_done, ram_p0_en[0],
                      ram_p0_en[1], ram_p0_en[2], ram_p0_en[3], ram_p1_en[0], ram_p1_en[1], ram_p1_en[2],
                      ram_p1_en[3], ram_p0_addr[0], ram_p1_addr[0]})) begin
        $display("ERROR: unknown control output at cycle %0d", cycle);
        errors++;
      end
      if (bs_valid && bs_ready) begin
        if (received >= word_count) begin
          $display("ERROR: extra word %08x", bs_data);
          errors++;
        end else if ({bs_last, bs_keep, bs_data} !== words[received][36:0]) begin
          if (errors < 10) begin
            $display("ERROR: word %0d is last %0d keep %x data %08x, expected last %0d keep %x data %08x",
                     received, bs_last, bs_keep, bs_data, words[received][36], words[received][35:32], words[received][31:0]);
          end
          errors++;
        end
        received = received + 1;
      end
      if (bs_word_sent) begin
        sent_words = sent_words + 1;
      end
      if (frame_bs_done) begin
        if (int'(frame_bs_index) != expected_index) begin
          $display("ERROR: frame done index %0d, expected %0d", frame_bs_index, expected_index);
          errors++;
        end
        expected_index = expected_index + 1;
        frames_seen = frames_seen + 1;
      end
      bs_ready <= ($urandom_range(99, 0) >= stall);
      if (int'(dut.u_fifo.used) > fifo_peak) begin
        fifo_peak <= int'(dut.u_fifo.used);
      end
    end
  end

  // Final checks
  task automatic finish_run();
    repeat (50) @(posedge clk);
    if (received != word_count) begin
      $display("ERROR: %0d words received, expected %0d", received, word_count);
      errors++;
    end
    if (sent_words != received) begin
      $display("ERROR: %0d words reported sent, %0d received", sent_words, received);
      errors++;
    end
    if (frames_seen != frame_count) begin
      $display("ERROR: %0d frame ends, expected %0d", frames_seen, frame_count);
      errors++;
    end
    $display("%0d words, %0d rows, %0d frames in %0d cycles, FIFO peak %0d words", received, acked_rows, frames_seen,
             cycle, fifo_peak);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
