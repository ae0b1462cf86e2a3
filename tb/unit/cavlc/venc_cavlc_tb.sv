// CAVLC unit testbench

`timescale 1ns/1ps

module venc_cavlc_tb;
  import venc_pkg::*;

  localparam int STIM_WORDS = 4194304;
  localparam int MAX_MBS = 8192;
  localparam int DESC_WORDS = 5;
  localparam int LEVEL_WORDS = 192;
  localparam int PCM_WORDS = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stimulus and expected bits
  logic [31:0] stim [STIM_WORDS];
  int          record [MAX_MBS];
  int          mb_total;
  int          width;
  int          slice_rows;
  string       stim_file;
  int          ready_percent;
  int          grant_percent;
  int          seed;
  int          scribble;
  int unsigned random_state;

  // Random numbers from a xorshift generator, so that every simulator gives the same run
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // DUT
  logic        mbd_valid;
  logic        mbd_ready;
  mb_desc_t    mbd;
  logic        cv_region_release;
  logic        coef_p1_en;
  logic [8:0]  coef_p1_addr;
  logic [31:0] coef_p1_rdata;
  logic        pcm_rd_req;
  logic        pcm_rd_gnt;
  logic [8:0]  pcm_rd_addr;
  logic [31:0] wbram_p1_rdata;
  logic        nbr_rd_req;
  logic        nbr_rd_gnt;
  logic [7:0]  nbr_rd_addr;
  logic        nbr_wr_req;
  logic        nbr_wr_gnt;
  logic [7:0]  nbr_wr_addr;
  logic [31:0] nbr_wr_data;
  logic [3:0]  nbr_wr_mask;
  logic [31:0] nbr_rdata;
  logic        cv_valid;
  logic        cv_ready;
  logic [31:0] cv_bits;
  logic [5:0]  cv_len;
  logic        cv_mb_end;
  logic        cv_slice_end;
  mb_tag_t     cv_tag;

  venc_cavlc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cfg_width         (8'(width)),
    .cfg_slice_rows    (8'(slice_rows)),
    .mbd_valid         (mbd_valid),
    .mbd_ready         (mbd_ready),
    .mbd               (mbd),
    .cv_region_release (cv_region_release),
    .coef_p1_en        (coef_p1_en),
    .coef_p1_addr      (coef_p1_addr),
    .coef_p1_rdata     (coef_p1_rdata),
    .pcm_rd_req        (pcm_rd_req),
    .pcm_rd_gnt        (pcm_rd_gnt),
    .pcm_rd_addr       (pcm_rd_addr),
    .wbram_p1_rdata    (wbram_p1_rdata),
    .nbr_s3_rd_req     (nbr_rd_req),
    .nbr_s3_rd_gnt     (nbr_rd_gnt),
    .nbr_s3_rd_addr    (nbr_rd_addr),
    .nbr_s3_wr_req     (nbr_wr_req),
    .nbr_s3_wr_gnt     (nbr_wr_gnt),
    .nbr_s3_wr_addr    (nbr_wr_addr),
    .nbr_s3_wr_data    (nbr_wr_data),
    .nbr_s3_wr_mask    (nbr_wr_mask),
    .nbr_rdata         (nbr_rdata),
    .cv_valid          (cv_valid),
    .cv_ready          (cv_ready),
    .cv_bits           (cv_bits),
    .cv_len            (cv_len),
    .cv_mb_end         (cv_mb_end),
    .cv_slice_end      (cv_slice_end),
    .cv_tag            (cv_tag)
  );

  // Memory models with two cycles of read latency
  // The bench samples the DUT and changes its inputs on the falling edge only,
  // so that gate-level models, whose flops change in the active region, see no race.
  // What the DUT shows in cycle t is sampled on that cycle's falling edge and
  // judged on the next one, with the grants and cv_ready drawn for cycle t;
  // a read in cycle t returns on the falling edge in cycle t + 2.
  logic [31:0] coef_mem [512];
  logic [31:0] wb_mem [512];
  logic [31:0] nbr_mem [256];
  logic [1:0]  coef_read_q;
  logic [1:0][8:0] coef_addr_q;
  logic        pcm_req_q;
  logic        pcm_read_q;
  logic [1:0][8:0] pcm_addr_q;
  logic        nbr_req_q;
  logic        nbr_read_q;
  logic [1:0][7:0] nbr_addr_q;
  logic        write_req_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_mask_q;
  int          errors;

  always @(negedge clk) begin
    if (coef_read_q[1]) begin
      coef_p1_rdata <= coef_mem[coef_addr_q[1]];
    end
    coef_read_q <= {coef_read_q[0], coef_p1_en};
    coef_addr_q <= {coef_addr_q[0], coef_p1_addr};
    if (pcm_read_q) begin
      wbram_p1_rdata <= wb_mem[pcm_addr_q[1]];
    end
    pcm_read_q <= pcm_req_q & pcm_rd_gnt;
    pcm_req_q <= pcm_rd_req;
    pcm_addr_q <= {pcm_addr_q[0], pcm_rd_addr};
    if (nbr_read_q) begin
      nbr_rdata <= nbr_mem[nbr_addr_q[1]];
    end
    nbr_read_q <= nbr_req_q & nbr_rd_gnt;
    nbr_req_q <= nbr_rd_req;
    nbr_addr_q <= {nbr_addr_q[0], nbr_rd_addr};
  end

  // Arbiters: random grants, writes through the byte mask
  always @(negedge clk) begin
    pcm_rd_gnt <= chance(grant_percent);
    nbr_rd_gnt <= chance(grant_percent);
    nbr_wr_gnt <= chance(grant_percent);
    cv_ready <= chance(ready_percent);
    write_req_q <= nbr_wr_req;
    write_addr_q <= nbr_wr_addr;
    write_data_q <= nbr_wr_data;
    write_mask_q <= nbr_wr_mask;
    if (write_req_q && nbr_wr_gnt) begin
      if (write_mask_q != (write_addr_q[0] ? 4'b1111 : 4'b1100)) begin
        $display("ERROR: neighbour write to %0d with mask %b", write_addr_q, write_mask_q);
        errors++;
      end
      for (int i = 0; i < 4; i++) begin
        if (write_mask_q[i]) begin
          nbr_mem[write_addr_q][8 * i +: 8] <= write_data_q[8 * i +: 8];
        end
      end
    end else if (scribble != 0 && chance(20)) begin
      // Stage 2 owns the modes in bits 15:0 of the even words
      nbr_mem[2 * (random_next() % 128)][15:0] <= 16'(random_next());
    end
  end

  // Drive the descriptors in MB order, the regions only after the MB two back is released
  int released;
  int accepted;
  longint accept_cycle [MAX_MBS];
  longint end_cycle [MAX_MBS];
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cv_region_release) begin
      released <= released + 1;
    end
  end

  task automatic load_mb(int n);
    int base;
    int luma_base;
    int chroma_base;
    int bank;
    logic [31:0] d0;
    logic [31:0] d1;
    logic [31:0] d2;
    logic [47:0] rem;
    base = record[n];
    d0 = stim[base];
    d1 = stim[base + 1];
    d2 = stim[base + 2];
    rem = {stim[base + 4][15:0], stim[base + 3]};
    luma_base = (n % 3) * 128;
    chroma_base = 384 + (n % 2) * 64;
    bank = n % 2;
    for (int i = 0; i < 128; i++) begin
      coef_mem[luma_base + i] = stim[base + DESC_WORDS + i];
    end
    for (int i = 0; i < 64; i++) begin
      coef_mem[chroma_base + i] = stim[base + DESC_WORDS + 128 + i];
    end
    for (int i = 0; i < 64; i++) begin
      wb_mem[bank * 256 + 128 + i] = stim[base + DESC_WORDS + LEVEL_WORDS + i];
    end
    for (int i = 0; i < 32; i++) begin
      wb_mem[bank * 256 + 224 + i] = stim[base + DESC_WORDS + LEVEL_WORDS + 64 + i];
    end
    mbd = '0;
    mbd.tag.mb_x = d0[7:0];
    mbd.tag.mb_y = d0[15:8];
    mbd.tag.idr = d0[28];
    mbd.tag.first_mb = d0[29];
    mbd.tag.last_mb = d0[30];
    mbd.tag.mmco5 = d0[31];
    mbd.tag.frame_num = d1[15:8];
    mbd.tag.frame_index = d1[31:16];
    mbd.tag.refresh_mb = d2[16];
    mbd.tag.refresh_start = d2[17];
    mbd.tag.last_frame = d2[18];
    mbd.tag.skip = d0[17:16] == 2'd0;
    mbd.kind = mb_kind_t'(d0[17:16]);
    mbd.i16_mode = d0[19:18];
    mbd.chroma_mode = d0[21:20];
    mbd.cbp_luma = d0[25:22];
    mbd.cbp_chroma = d0[27:26];
    mbd.qp = d1[5:0];
    mbd.i4_prev_flag = d2[15:0];
    for (int b = 0; b < 16; b++) begin
      mbd.i4_rem[b] = rem[3 * b +: 3];
    end
    mbd.luma_region = 2'(n % 3);
    mbd.chroma_region = 1'(n % 2);
    mbd.wb_bank = 1'(n % 2);
  endtask

  int valid_percent;

  initial begin : driver
    mbd_valid = 1'b0;
    mbd = '0;
    wait (rst_n);
    // Inputs change on the falling edge, away from the gated clocks of the DUT
    for (int n = 0; n < mb_total; n++) begin
      @(negedge clk);
      while (released < n - 1) begin
        @(negedge clk);
      end
      load_mb(n);
      while (!chance(valid_percent)) begin
        @(negedge clk);
      end
      mbd_valid = 1'b1;
      while (!mbd_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      accept_cycle[n] = cycle;
      accepted = n + 1;
      @(negedge clk);
      mbd_valid = 1'b0;
    end
  end

  // Collect the chunks of each MB and compare them with the expected bits
  int          mb_seen;
  int          bit_count;
  logic [31:0] got [512];
  int          chunks;
  int          longest_coded;
  int          longest_full;
  int          longest_skip;
  longint      total_coded_cycles;
  int          coded_mbs;

  function automatic logic stim_bit(int offset, int k);
    return stim[offset + k / 32][31 - k % 32];
  endfunction

  task automatic check_mb(int n, logic slice_end, mb_tag_t tag);
    int base;
    int expect_bits;
    int expect_slice_end;
    int offset;
    int first_bad;
    base = record[n];
    expect_bits = int'(stim[base + DESC_WORDS + LEVEL_WORDS + PCM_WORDS]);
    expect_slice_end = int'(stim[base + DESC_WORDS + LEVEL_WORDS + PCM_WORDS + 1][0]);
    offset = base + DESC_WORDS + LEVEL_WORDS + PCM_WORDS + 2;
    first_bad = -1;
    for (int k = 0; k < expect_bits && k < bit_count; k++) begin
      if (got[k / 32][31 - k % 32] != stim_bit(offset, k) && first_bad < 0) begin
        first_bad = k;
      end
    end
    if (bit_count != expect_bits || first_bad >= 0) begin
      $display("ERROR: MB %0d (%0d,%0d) kind %0d: %0d bits, expected %0d, first difference at bit %0d",
               n, stim[base][7:0], stim[base][15:8], stim[base][17:16], bit_count, expect_bits, first_bad);
      errors++;
    end
    if (int'(slice_end) != expect_slice_end) begin
      $display("ERROR: MB %0d slice end %0d, expected %0d", n, slice_end, expect_slice_end);
      errors++;
    end
    if (tag.mb_x != stim[base][7:0] || tag.mb_y != stim[base][15:8]) begin
      $display("ERROR: MB %0d tag (%0d,%0d), expected (%0d,%0d)", n, tag.mb_x, tag.mb_y,
               stim[base][7:0], stim[base][15:8]);
      errors++;
    end
  endtask

  logic        chunk_valid_q;
  logic [31:0] chunk_bits_q;
  logic [5:0]  chunk_len_q;
  logic        chunk_mb_end_q;
  logic        chunk_slice_end_q;
  mb_tag_t     chunk_tag_q;

  always @(negedge clk) begin
    chunk_valid_q <= rst_n & cv_valid;
    chunk_bits_q <= cv_bits;
    chunk_len_q <= cv_len;
    chunk_mb_end_q <= cv_mb_end;
    chunk_slice_end_q <= cv_slice_end;
    chunk_tag_q <= cv_tag;
  end

  always @(negedge clk) begin
    if (chunk_valid_q && cv_ready) begin
      if (chunk_len_q > 6'd32 || (chunk_len_q == 6'd0 && !chunk_mb_end_q)) begin
        $display("ERROR: chunk of %0d bits", chunk_len_q);
        errors++;
      end
      if (chunk_slice_end_q && !chunk_mb_end_q) begin
        $display("ERROR: slice end without MB end");
        errors++;
      end
      for (int k = 0; k < 32; k++) begin
        if (k < int'(chunk_len_q)) begin
          got[(bit_count + k) / 32][31 - (bit_count + k) % 32] = chunk_bits_q[int'(chunk_len_q) - 1 - k];
        end
      end
      bit_count = bit_count + int'(chunk_len_q);
      chunks++;
      if (chunk_mb_end_q) begin
        check_mb(mb_seen, chunk_slice_end_q, chunk_tag_q);
        end_cycle[mb_seen] = cycle;
        mb_seen++;
        bit_count = 0;
        if (mb_seen % 100 == 0) begin
          $display("venc_cavlc_tb: %0d of %0d MBs checked, %0d errors", mb_seen, mb_total, errors);
        end
      end
    end
  end

  // Run
  initial begin : main
    int n;
    int at;
    int cycles;
    int kind;
    int full;
    if (!$value$plusargs("stim=%s", stim_file)) begin
      $fatal(1, "venc_cavlc_tb: +stim=FILE missing");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("grant=%d", grant_percent)) grant_percent = 100;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scribble=%d", scribble)) scribble = 0;
    random_state = 32'h9e3779b9 ^ seed;
    $readmemh(stim_file, stim);
    if (stim[0] !== 32'hca7c0001) begin
      $fatal(1, "venc_cavlc_tb: %s is no stimulus file", stim_file);
    end
    width = int'(stim[1]);
    slice_rows = int'(stim[2]);
    mb_total = int'(stim[3]);
    at = 4;
    for (n = 0; n < mb_total; n++) begin
      record[n] = at;
      at += DESC_WORDS + LEVEL_WORDS + PCM_WORDS;
      at += 2 + (int'(stim[at]) + 31) / 32;
    end
    for (int i = 0; i < 256; i++) nbr_mem[i] = 32'(i * 32'h01010101);
    $display("venc_cavlc_tb: %0d MBs, width %0d, %0d rows a slice, ready %0d%%, grant %0d%%",
             mb_total, width, slice_rows, ready_percent, grant_percent);
    errors = 0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (mb_seen == mb_total);
      end
      begin
        repeat (2000 * mb_total + 10000) @(posedge clk);
        $display("ERROR: watchdog, %0d of %0d MBs out", mb_seen, mb_total);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (cv_valid) begin
      $display("ERROR: chunk after the last MB");
      errors++;
    end

    // Cycles from each descriptor to the next, by kind
    longest_coded = 0;
    longest_full = 0;
    longest_skip = 0;
    total_coded_cycles = 0;
    coded_mbs = 0;
    for (n = 0; n + 1 < mb_seen; n++) begin
      cycles = int'(accept_cycle[n + 1] - accept_cycle[n]);
      kind = int'(stim[record[n]][17:16]);
      full = int'(stim[record[n] + DESC_WORDS + LEVEL_WORDS + PCM_WORDS + 1][1]);
      if (kind == 0) begin
        longest_skip = (cycles > longest_skip) ? cycles : longest_skip;
      end else begin
        longest_coded = (cycles > longest_coded) ? cycles : longest_coded;
        if (full != 0) begin
          longest_full = (cycles > longest_full) ? cycles : longest_full;
        end
        total_coded_cycles += cycles;
        coded_mbs++;
      end
    end
    $display("venc_cavlc_tb: %0d chunks; cycles a coded MB: most %0d, mean %0d; all levels coded: most %0d; a skipped MB: most %0d",
             chunks, longest_coded, coded_mbs ? int'(total_coded_cycles / coded_mbs) : 0, longest_full, longest_skip);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
