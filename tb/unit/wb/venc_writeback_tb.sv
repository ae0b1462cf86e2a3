// Unit bench of the writeback unit
`timescale 1ns/1ps

module venc_writeback_tb;
  import venc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Settings from plusargs
  int mbs = 40;
  int width = 5;
  int stall = 30;
  int pcm = 20;
  int skip = 30;
  int corrupt = -1;
  int extra_frames = 0;
  int refill = 1;
  int max_cycles = 0;
  int errors = 0;

  logic        wbd_valid;
  logic        wbd_ready;
  wb_desc_t    wbd;
  logic        p0_en;
  logic        p0_we;
  logic [8:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic [31:0] p0_rdata;
  logic        p1_en;
  logic [8:0]  p1_addr;
  logic [31:0] p1_rdata;
  logic        pcm_rd_req;
  logic        pcm_rd_gnt;
  logic [8:0]  pcm_rd_addr;
  logic        wb_valid;
  logic [63:0] wb_data;
  logic        wb_last;
  logic        wb_ready;
  logic        wb_bank_release;
  logic        wb_frame_done;
  logic [15:0] wb_frame_index;

  logic [31:0] shadow [512];
  logic [64:0] expected [$];
  int          frame_of_done [$];
  int          releases = 0;
  int          coded = 0;
  int          beats = 0;
  int          frames_done = 0;
  int          frames_expected = 0;
  int          pcm_reads = 0;
  longint      cycle = 0;
  longint      first_beat = -1;
  longint      last_beat = 0;
  bit          feeding_done = 0;
  bit          writing = 0;
  int          send_bank = 0;

  always #4.8075 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  venc_writeback dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .wbd_valid       (wbd_valid),
    .wbd_ready       (wbd_ready),
    .wbd             (wbd),
    .wbram_p1_en     (p1_en),
    .wbram_p1_addr   (p1_addr),
    .wbram_p1_rdata  (p1_rdata),
    .pcm_rd_req      (pcm_rd_req),
    .pcm_rd_gnt      (pcm_rd_gnt),
    .pcm_rd_addr     (pcm_rd_addr),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .wb_ready        (wb_ready),
    .wb_bank_release (wb_bank_release),
    .wb_frame_done   (wb_frame_done),
    .wb_frame_index  (wb_frame_index)
  );

  venc_sram_512x32 u_wb_ram (
    .clk      (clk),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_wmask (4'hf),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  // Fill one bank through port 0 with fresh words
  task automatic fill_bank(input int bank);
    writing = 1;
    for (int a = 0; a < 256; a++) begin
      #1;
      p0_en = 1'b1;
      p0_we = 1'b1;
      p0_addr = 9'(bank * 256 + a);
      p0_wdata = $urandom;
      shadow[bank * 256 + a] = p0_wdata;
      @(posedge clk);
    end
    #1;
    p0_en = 1'b0;
    p0_we = 1'b0;
    writing = 0;
  endtask

  // Expected beats of one coded MB
  task automatic expect_mb(input wb_desc_t d);
    int luma;
    int chroma;
    int base;
    luma = (d.luma_sel == LUMA_I16) ? 64 : ((d.luma_sel == LUMA_SRC) ? 128 : 0);
    chroma = (d.chroma_src) ? 224 : 192;
    base = d.bank * 256;
    expected.push_back({1'b0, 32'd0, d.tag.frame_index, d.tag.mb_y, d.tag.mb_x});
    for (int b = 0; b < 48; b++) begin
      int w0;
      w0 = (b < 32) ? base + luma + 2 * b : base + chroma + 2 * (b - 32);
      expected.push_back({b == 47, shadow[w0 + 1], shadow[w0]});
    end
  endtask

  initial begin
    void'($value$plusargs("mbs=%d", mbs));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("pcm=%d", pcm));
    void'($value$plusargs("skip=%d", skip));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("extra_frames=%d", extra_frames));
    void'($value$plusargs("refill=%d", refill));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("writeback bench: %0d MBs, width %0d, stall %0d%%, PCM reads %0d%%, skip %0d%%", mbs, width, stall, pcm, skip);
    wbd_valid = 1'b0;
    wbd = '0;
    p0_en = 1'b0;
    p0_we = 1'b0;
    p0_addr = '0;
    p0_wdata = '0;
    repeat (8) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // Send descriptors like stage 2; a bank is refilled right after its release
  initial begin
    int released_seen;
    int sent_coded;
    @(posedge rst_n);
    fill_bank(0);
    fill_bank(1);
    sent_coded = 0;
    for (int n = 0; n < mbs; n++) begin
      wb_desc_t d;
      d = '0;
      d.tag.mb_x = 8'(n % width);
      d.tag.mb_y = 8'((n / width) % 4);
      d.tag.frame_index = 16'(n / (4 * width));
      d.tag.last_mb = ((n % (4 * width)) == 4 * width - 1);
      d.tag.skip = ($urandom_range(99, 0) < skip) && !(n == mbs - 1);
      d.luma_sel = luma_sel_t'($urandom_range(2, 0));
      d.chroma_src = 1'($urandom_range(1, 0));
      if (d.tag.last_mb) begin
        frames_expected++;
        frame_of_done.push_back(int'(d.tag.frame_index));
      end
      if (!d.tag.skip) begin
        // Wait until the bank's previous MB has been released, then refill it
        if (sent_coded >= 2 && refill != 0) begin
          while (releases < sent_coded - 1) begin
            @(posedge clk);
          end
          fill_bank(sent_coded % 2);
        end
        d.bank = 1'(sent_coded % 2);
        send_bank = sent_coded % 2;
        expect_mb(d);
        sent_coded++;
      end
      #1;
      wbd_valid = 1'b1;
      wbd = d;
      do begin
        @(posedge clk);
      end while (!wbd_ready);
      #1;
      wbd_valid = 1'b0;
    end
    coded = sent_coded;
    feeding_done = 1;
  end

  // PCM reads from the bank being sent, checked two cycles after the grant
  logic [8:0] pcm_addr_q [2];
  logic       pcm_q [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      pcm_rd_req <= 1'b0;
      pcm_rd_addr <= '0;
      pcm_q[0] <= 1'b0;
      pcm_q[1] <= 1'b0;
    end else begin
      if (pcm_rd_req && pcm_rd_gnt !== 1'b1) begin
        $display("ERROR: PCM request not granted");
        errors++;
      end
      pcm_q[0] <= pcm_rd_req & pcm_rd_gnt;
      pcm_addr_q[0] <= pcm_rd_addr;
      pcm_q[1] <= pcm_q[0];
      pcm_addr_q[1] <= pcm_addr_q[0];
      if (pcm_q[1]) begin
        pcm_reads++;
        if (p1_rdata !== shadow[pcm_addr_q[1]]) begin
          $display("ERROR: PCM read of %0d gave %08x, expected %08x", pcm_addr_q[1], p1_rdata, shadow[pcm_addr_q[1]]);
          errors++;
        end
      end
      pcm_rd_req <= !writing && ($urandom_range(99, 0) < pcm);
      pcm_rd_addr <= 9'(256 * send_bank + $urandom_range(255, 0));
      if (writing) begin
        pcm_rd_req <= 1'b0;
      end
    end
  end

  // Take the beats with random stalls
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({wbd_ready, p1_en, p1_addr, pcm_rd_gnt, wb_valid, wb_last, wb_bank_release, wb_frame_done,
                      wb_frame_index})) begin
        $display("ERROR: unknown control output at cycle %0d", cycle);
        errors++;
      end
      if (wb_valid && wb_ready) begin
        logic [64:0] want;
        if (expected.size() == 0) begin
          $display("ERROR: unexpected beat %016x", wb_data);
          errors++;
        end else begin
          want = expected.pop_front();
          if (beats == corrupt) begin
            want[0] = ~want[0];
          end
          if ({wb_last, wb_data} !== want) begin
            if (errors < 10) begin
              $display("ERROR: beat %0d is last %0d data %016x, expected last %0d data %016x", beats, wb_last, wb_data,
                       want[64], want[63:0]);
            end
            errors++;
          end
        end
        if (first_beat < 0) begin
          first_beat = cycle;
        end
        last_beat = cycle;
        beats++;
      end
      if (wb_bank_release) begin
        releases++;
      end
      if (wb_frame_done) begin
        int want_index;
        want_index = (frame_of_done.size() != 0) ? frame_of_done.pop_front() : -1;
        if (int'(wb_frame_index) != want_index) begin
          $display("ERROR: frame done index %0d, expected %0d", wb_frame_index, want_index);
          errors++;
        end
        frames_done++;
      end
      wb_ready <= ($urandom_range(99, 0) >= stall);
    end else begin
      wb_ready <= 1'b0;
    end
  end

  // Finish when every beat is out, or at the watchdog
  initial begin
    @(posedge rst_n);
    while (cycle < 64'd2000000 && !(feeding_done && expected.size() == 0 && releases == coded)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats missing", expected.size());
      errors++;
    end
    if (releases != coded) begin
      $display("ERROR: %0d bank releases for %0d coded MBs", releases, coded);
      errors++;
    end
    if (frames_done != frames_expected + extra_frames) begin
      $display("ERROR: %0d frame ends, expected %0d", frames_done, frames_expected + extra_frames);
      errors++;
    end
    $display("%0d beats of %0d coded MBs, %0d frames, %0d PCM reads, %0d cycles from first to last beat", beats, coded,
             frames_done, pcm_reads, last_beat - first_beat);
    if (max_cycles != 0 && coded > 1 && (last_beat - first_beat) > longint'(max_cycles) * longint'(coded - 1) + 98) begin
      $display("ERROR: %0d cycles for %0d MBs, more than %0d a MB", last_beat - first_beat, coded, max_cycles);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
