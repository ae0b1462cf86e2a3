// Coefficient RAM write scheduler

module venc_recon_coef_writer #(
  parameter int ENTRIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [1:0]        i16_region,
  input  logic              chroma_region,
  input  logic              alloc,
  output logic              full,
  input  logic              load,
  input  logic              load_i4,
  input  logic              load_chroma,
  input  logic [8:0]        load_base,
  input  logic              dc_load,
  input  logic [1:0]        dc_sel,
  input  logic [3:0]        blk,
  input  logic [15:0][11:0] mag,
  input  logic [15:0]       sign,
  output logic              idle,
  output logic              coef_p0_en,
  output logic              coef_p0_we,
  output logic [3:0]        coef_p0_wmask,
  output logic [8:0]        coef_p0_addr,
  output logic [31:0]       coef_p0_wdata
);

  localparam int ZIGZAG [16] = '{0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15};
  localparam logic [1:0] SEL_LUMA = 2'd0;
  localparam logic [1:0] SEL_CB = 2'd1;

  // Intra 4x4 blocks have an entry of their own; the first passes of Intra 16x16
  // and chroma blocks queue in ENTRIES entries that hold levels 2 to 15. Word 0 of
  // those blocks is written once the DC level is known, from the kept level 1.
  logic [15:0][12:0]     scan;
  logic [15:0][12:0]     i4_level;
  logic [8:0]            i4_base;
  logic [2:0]            i4_word;
  logic                  i4_pending;
  localparam int PW = $clog2(ENTRIES);

  logic [ENTRIES-1:0][15:2][12:0] queue_level;
  logic [ENTRIES-1:0][8:0] queue_base;
  logic [ENTRIES-1:0][2:0] queue_word;
  logic [ENTRIES-1:0]    queue_pending;
  logic [PW:0]           allocated;
  logic [PW-1:0]         load_slot;
  logic [PW-1:0]         head;
  logic [15:0][12:0]     head_level;
  logic [15:0][12:0]     luma_first;
  logic [7:0][12:0]      chroma_first;
  logic [15:0][12:0]     luma_dc;
  logic [7:0][12:0]      chroma_dc;
  logic [4:0]            luma_left;
  logic [3:0]            chroma_left;
  logic [3:0]            luma_blk;
  logic [2:0]            chroma_blk;
  logic                  issue;
  logic                  take_i4;
  logic                  take_queue;
  logic                  take_luma;
  logic [25:0]           pair;
  logic [8:0]            address;
  logic                  gclk_i4;
  logic [ENTRIES-1:0]    gclk_queue;
  logic                  gclk_luma_first;
  logic                  gclk_chroma_first;
  logic                  gclk_luma_dc;
  logic                  gclk_chroma_dc;

  function automatic logic [3:0] position(input logic [3:0] b);
    return {b[3], b[1], b[2], b[0]};
  endfunction

  // Order the levels by scan
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      scan[k] = {sign[ZIGZAG[k]], mag[ZIGZAG[k]]};
    end
  end

  // Levels of the head entry, with zeros below level 2 so that word 0 reads inside the array
  assign head_level = {queue_level[head], 26'd0};

  // Pick the word to write: Intra 4x4 first, then the queue, then the words 0
  always_comb begin
    take_i4 = i4_pending;
    take_queue = !take_i4 && queue_pending[head];
    take_luma = !take_i4 && !take_queue && (luma_left != '0);
    issue = take_i4 || take_queue || take_luma || (chroma_left != '0);
    luma_blk = 4'(5'd16 - luma_left);
    chroma_blk = 3'(4'd8 - chroma_left);
    if (take_i4) begin
      pair = {i4_level[2 * i4_word + 1], i4_level[2 * i4_word]};
      address = i4_base + 9'(i4_word);
    end else if (take_queue) begin
      pair = {head_level[2 * queue_word[head] + 1], head_level[2 * queue_word[head]]};
      address = queue_base[head] + 9'(queue_word[head]);
    end else if (take_luma) begin
      pair = {luma_first[luma_blk], luma_dc[position(luma_blk)]};
      address = {i16_region, luma_blk, 3'd0};
    end else begin
      pair = {chroma_first[chroma_blk], chroma_dc[chroma_blk]};
      address = {2'b11, chroma_region, chroma_blk, 3'd0};
    end
    full = allocated == (PW + 1)'(ENTRIES);
    idle = (allocated == '0) && !i4_pending && !load && (luma_left == '0) && (chroma_left == '0);
  end

  // Load the Intra 4x4 entry
  venc_clock_gate u_gate_i4 (
    .clk         (clk),
    .enable      (load && load_i4),
    .test_enable (scan_en),
    .gclk        (gclk_i4)
  );

  always_ff @(posedge gclk_i4) begin
    i4_level <= scan;
    i4_base <= load_base;
  end

  // Load a queue entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_queue
    logic [15:2][12:0] level_q;
    logic [8:0]        base_q;

    venc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && !load_i4 && (load_slot == PW'(e))),
      .test_enable (scan_en),
      .gclk        (gclk_queue[e])
    );

    always_ff @(posedge gclk_queue[e]) begin
      level_q <= scan[15:2];
      base_q <= load_base;
    end

    assign queue_level[e] = level_q;
    assign queue_base[e] = base_q;
  end

  // Keep level 1 of each first-pass block
  venc_clock_gate u_gate_luma_first (
    .clk         (clk),
    .enable      (load && !load_i4 && !load_chroma),
    .test_enable (scan_en),
    .gclk        (gclk_luma_first)
  );

  always_ff @(posedge gclk_luma_first) begin
    luma_first[blk] <= scan[1];
  end

  venc_clock_gate u_gate_chroma_first (
    .clk         (clk),
    .enable      (load && !load_i4 && load_chroma),
    .test_enable (scan_en),
    .gclk        (gclk_chroma_first)
  );

  always_ff @(posedge gclk_chroma_first) begin
    chroma_first[blk[2:0]] <= scan[1];
  end

  // Keep the DC levels; luma in the raster order of its blocks, chroma by block
  venc_clock_gate u_gate_luma_dc (
    .clk         (clk),
    .enable      (dc_load && (dc_sel == SEL_LUMA)),
    .test_enable (scan_en),
    .gclk        (gclk_luma_dc)
  );

  always_ff @(posedge gclk_luma_dc) begin
    for (int p = 0; p < 16; p++) begin
      luma_dc[p] <= {sign[p], mag[p]};
    end
  end

  venc_clock_gate u_gate_chroma_dc (
    .clk         (clk),
    .enable      (dc_load && (dc_sel != SEL_LUMA)),
    .test_enable (scan_en),
    .gclk        (gclk_chroma_dc)
  );

  always_ff @(posedge gclk_chroma_dc) begin
    for (int k = 0; k < 4; k++) begin
      int p;
      p = 4 * (k / 2) + (k % 2);
      if (dc_sel == SEL_CB) begin
        chroma_dc[k] <= {sign[p], mag[p]};
      end else begin
        chroma_dc[4 + k] <= {sign[p], mag[p]};
      end
    end
  end

  // Track the words written and the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i4_pending <= 1'b0;
      i4_word <= '0;
      queue_pending <= '0;
      queue_word <= '0;
      allocated <= '0;
      load_slot <= '0;
      head <= '0;
      luma_left <= '0;
      chroma_left <= '0;
    end else begin
      if (take_i4) begin
        i4_word <= i4_word + 3'd1;
        if (i4_word == 3'd7) begin
          i4_pending <= 1'b0;
        end
      end
      if (take_queue) begin
        queue_word[head] <= queue_word[head] + 3'd1;
        if (queue_word[head] == 3'd7) begin
          queue_pending[head] <= 1'b0;
          head <= head + PW'(1);
        end
      end
      if (load && load_i4) begin
        i4_pending <= 1'b1;
        i4_word <= 3'd0;
      end
      if (load && !load_i4) begin
        queue_pending[load_slot] <= 1'b1;
        queue_word[load_slot] <= 3'd1;
        load_slot <= load_slot + PW'(1);
      end
      allocated <= allocated + (PW + 1)'(alloc) - (PW + 1)'(take_queue && (queue_word[head] == 3'd7));
      if (clear) begin
        luma_left <= '0;
        chroma_left <= '0;
      end else begin
        if (take_luma) begin
          luma_left <= luma_left - 5'd1;
        end else if (issue && !take_i4 && !take_queue) begin
          chroma_left <= chroma_left - 4'd1;
        end
        if (dc_load && (dc_sel == SEL_LUMA)) begin
          luma_left <= 5'd16;
        end
        if (dc_load && (dc_sel != SEL_LUMA) && (dc_sel != SEL_CB)) begin
          chroma_left <= 4'd8;
        end
      end
    end
  end

  // Drive the port from registers
  function automatic logic [15:0] twos(input logic [12:0] value);
    return value[12] ? -{4'd0, value[11:0]} : {4'd0, value[11:0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_p0_en <= 1'b0;
      coef_p0_we <= 1'b0;
      coef_p0_addr <= '0;
    end else begin
      coef_p0_en <= issue;
      coef_p0_we <= issue;
      if (issue) begin
        coef_p0_addr <= address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      coef_p0_wdata <= {twos(pair[25:13]), twos(pair[12:0])};
    end
  end

  assign coef_p0_wmask = 4'hf;

  // Intra 4x4 blocks come far enough apart that their entry has been written out
  always_ff @(posedge clk) begin
    if (load && load_i4) begin
      assert (!i4_pending)
        else $error("venc_recon_coef_writer: Intra 4x4 entry loaded before it was written");
    end
  end

  // A queued block writes words 1 to 7, since word 0 waits for the DC level
  always_ff @(posedge clk) begin
    if (rst_n && take_queue) begin
      assert (queue_word[head] != 3'd0)
        else $error("venc_recon_coef_writer: entry %0d written at word 0", head);
    end
  end

endmodule
