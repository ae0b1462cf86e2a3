// Reconstruction unit testbench

`timescale 1ns/1ps

module venc_recon_tb;
  import venc_pkg::*;

  localparam int MB_WORDS = 12;
  localparam int JOB_WORDS = 15;
  localparam int MEM_WORDS = 576;
  localparam int JOBS = 64;
  localparam int MAX_MBS = 400;
  localparam logic [31:0] FILL = 32'hdead_beef;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         rm_start = 1'b0;
  logic [5:0]   rm_qp = '0;
  logic [1:0]   rm_i4_region = '0;
  logic [1:0]   rm_i16_region = '0;
  logic         rm_chroma_region = 1'b0;
  logic         rm_bank = 1'b0;
  logic         rm_done = 1'b0;
  logic         rj_valid = 1'b0;
  logic         rj_ready;
  job_kind_t    rj_kind = JOB_I4;
  logic [3:0]   rj_blk = '0;
  logic [127:0] rj_pred = '0;
  logic [143:0] rj_resid = '0;
  logic         rr_valid;
  job_kind_t    rr_kind;
  logic [3:0]   rr_blk;
  logic [127:0] rr_pix;
  logic         sc_valid = 1'b0;
  logic         sc_ready;
  logic [7:0]   sc_addr = '0;
  logic [31:0]  sc_data = '0;
  logic         rs_valid;
  logic [3:0]   rs_cbp_i4;
  logic         rs_cbp_i16_ac;
  logic [1:0]   rs_cbp_chroma;
  logic [12:0]  rs_bound_i4;
  logic [12:0]  rs_bound_i16;
  logic [12:0]  rs_bound_chroma;
  logic         coef_p0_en;
  logic         coef_p0_we;
  logic [3:0]   coef_p0_wmask;
  logic [8:0]   coef_p0_addr;
  logic [31:0]  coef_p0_wdata;
  logic         wbram_p0_en;
  logic         wbram_p0_we;
  logic [3:0]   wbram_p0_wmask;
  logic [8:0]   wbram_p0_addr;
  logic [31:0]  wbram_p0_wdata;

  venc_recon dut (.*);

  real half_period = 4.8075;
  always #(half_period) clk = ~clk;

  // Vectors from the golden
  logic [31:0] count_vec [1];
  logic [31:0] mb_vec [MAX_MBS * MB_WORDS];
  logic [31:0] job_vec [MAX_MBS * JOBS * JOB_WORDS];
  logic [31:0] mem_vec [MAX_MBS * MEM_WORDS];
  string       folder;

  logic [31:0] coef_mem [512];
  logic [31:0] wb_mem [512];

  int unsigned cycle = 0;
  int          errors = 0;
  int          mb = 0;
  int          i4_next = 0;
  int          other_next = 16;
  int          sc_next = 0;
  int unsigned i4_due = 0;
  int unsigned i4_spacing = 20;
  int unsigned accept_cycle [JOBS];
  int          rr_queue [$];
  int          rr_seen = 0;
  logic        rs_seen = 1'b0;
  int unsigned seed = 1;
  int unsigned max_mb_cycles = 0;
  int unsigned last_fwd = 0;
  int unsigned first_rec = 0;
  int unsigned last_rec = 0;
  int unsigned last_i4 = 0;
  int unsigned coef_writes = 0;
  int unsigned wb_writes = 0;
  int unsigned total_cycles = 0;

  function automatic int job_word(int m, int j, int w);
    return job_vec[(m * JOBS + j) * JOB_WORDS + w];
  endfunction

  function automatic logic [127:0] job_pix(int m, int j, int base);
    logic [127:0] value;
    for (int w = 0; w < 4; w++) begin
      value[32 * w +: 32] = job_vec[(m * JOBS + j) * JOB_WORDS + base + w];
    end
    return value;
  endfunction

  function automatic logic [143:0] job_resid(int m, int j);
    logic [159:0] value;
    for (int w = 0; w < 5; w++) begin
      value[32 * w +: 32] = job_vec[(m * JOBS + j) * JOB_WORDS + 6 + w];
    end
    return value[143:0];
  endfunction

  function automatic int mb_field(int m, int f);
    return mb_vec[m * MB_WORDS + f];
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d MB %0d: %s", cycle, mb, text);
    end
  endtask

  // Model the port 0 writes of both RAMs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (coef_p0_en && coef_p0_we) begin
      coef_writes <= coef_writes + 1;
      for (int b = 0; b < 4; b++) begin
        if (coef_p0_wmask[b]) begin
          coef_mem[coef_p0_addr][8 * b +: 8] <= coef_p0_wdata[8 * b +: 8];
        end
      end
    end
    if (wbram_p0_en && wbram_p0_we) begin
      wb_writes <= wb_writes + 1;
      for (int b = 0; b < 4; b++) begin
        if (wbram_p0_wmask[b]) begin
          wb_mem[wbram_p0_addr][8 * b +: 8] <= wbram_p0_wdata[8 * b +: 8];
        end
      end
    end
  end

  // Check that writes stay in_region the regions and bank of the MB
  always @(posedge clk) begin
    if (rst_n && coef_p0_en && coef_p0_we) begin
      logic in_region;
      in_region = (coef_p0_addr[8:7] == rm_i4_region) || (coef_p0_addr[8:7] == rm_i16_region)
               || (coef_p0_addr[8:6] == {2'b11, rm_chroma_region});
      if (!in_region) begin
        fail($sformatf("coefficient write outside the MB's regions at %0d", coef_p0_addr));
      end
    end
    if (rst_n && wbram_p0_en && wbram_p0_we && (wbram_p0_addr[8] != rm_bank)) begin
      fail($sformatf("writeback RAM write outside bank %0d at %0d", rm_bank, wbram_p0_addr));
    end
  end

  // Take the handshakes of the jobs and source words
  always @(posedge clk) begin
    if (rst_n && rj_valid) begin
      if (rj_kind == JOB_I4 && !rj_ready) begin
        fail("Intra 4x4 job refused");
      end
      if (rj_ready) begin
        int j;
        j = (rj_kind == JOB_I4) ? i4_next : other_next;
        accept_cycle[j] <= cycle;
        if (rj_kind == JOB_I4 || rj_kind == JOB_I16_REC || rj_kind == JOB_CH_REC) begin
          rr_queue.push_back(j);
        end
        if (rj_kind == JOB_I16_FWD || rj_kind == JOB_CH_FWD) begin
          last_fwd <= cycle;
        end
        if (rj_kind == JOB_I16_REC || rj_kind == JOB_CH_REC) begin
          if (first_rec == 0) begin
            first_rec <= cycle;
          end
          last_rec <= cycle;
        end
        if (rj_kind == JOB_I4) begin
          last_i4 <= cycle;
          i4_next <= i4_next + 1;
          i4_due <= cycle + i4_spacing;
        end else begin
          other_next <= other_next + 1;
        end
      end
    end
    if (rst_n && sc_valid && sc_ready) begin
      sc_next <= sc_next + 1;
    end
  end

  // Compare every reconstructed block, and the latency of Intra 4x4 blocks
  always @(posedge clk) begin
    if (rst_n && rr_valid) begin
      if (rr_queue.size() == 0) begin
        fail("reconstructed block without a job");
      end else begin
        int j;
        j = rr_queue.pop_front();
        if (rr_kind != job_kind_t'(job_word(mb, j, 0)) || rr_blk != 4'(job_word(mb, j, 1))) begin
          fail($sformatf("rr kind %0d blk %0d, expected kind %0d blk %0d", rr_kind, rr_blk,
                         job_word(mb, j, 0), job_word(mb, j, 1)));
        end else if (rr_pix != job_pix(mb, j, 11)) begin
          fail($sformatf("rr pixels of kind %0d blk %0d: %h, expected %h", rr_kind, rr_blk, rr_pix,
                         job_pix(mb, j, 11)));
        end
        if (rr_kind == JOB_I4 && cycle != accept_cycle[j] + REC_LATENCY) begin
          fail($sformatf("Intra 4x4 block %0d after %0d cycles", rr_blk, cycle - accept_cycle[j]));
        end
        rr_seen <= rr_seen + 1;
      end
    end
    if (rst_n && rs_valid) begin
      rs_seen <= 1'b1;
    end
  end

  // Compare the MB results and both memory images
  task automatic check_mb(int m);
    int base;
    if (rs_cbp_i4 != 4'(mb_field(m, 5)) || rs_cbp_i16_ac != 1'(mb_field(m, 6))
        || rs_cbp_chroma != 2'(mb_field(m, 7))) begin
      fail($sformatf("cbp i4 %h i16_ac %0d chroma %0d, expected %h %0d %0d", rs_cbp_i4, rs_cbp_i16_ac,
                     rs_cbp_chroma, mb_field(m, 5), mb_field(m, 6), mb_field(m, 7)));
    end
    if (rs_bound_i4 != 13'(mb_field(m, 8)) || rs_bound_i16 != 13'(mb_field(m, 9))
        || rs_bound_chroma != 13'(mb_field(m, 10))) begin
      fail($sformatf("bounds %0d %0d %0d, expected %0d %0d %0d", rs_bound_i4, rs_bound_i16,
                     rs_bound_chroma, mb_field(m, 8), mb_field(m, 9), mb_field(m, 10)));
    end
    base = m * MEM_WORDS;
    for (int k = 0; k < 128; k++) begin
      if (coef_mem[128 * mb_field(m, 1) + k] != mem_vec[base + k]) begin
        fail($sformatf("Intra 4x4 level word %0d: %h, expected %h", k, coef_mem[128 * mb_field(m, 1) + k],
                       mem_vec[base + k]));
      end
      if (coef_mem[128 * mb_field(m, 2) + k] != mem_vec[base + 128 + k]) begin
        fail($sformatf("Intra 16x16 level word %0d: %h, expected %h", k, coef_mem[128 * mb_field(m, 2) + k],
                       mem_vec[base + 128 + k]));
      end
    end
    for (int k = 0; k < 64; k++) begin
      if (coef_mem[384 + 64 * mb_field(m, 3) + k] != mem_vec[base + 256 + k]) begin
        fail($sformatf("chroma level word %0d: %h, expected %h", k, coef_mem[384 + 64 * mb_field(m, 3) + k],
                       mem_vec[base + 256 + k]));
      end
    end
    for (int k = 0; k < 256; k++) begin
      if (wb_mem[256 * mb_field(m, 4) + k] != mem_vec[base + 320 + k]) begin
        fail($sformatf("writeback word %0d: %h, expected %h", k, wb_mem[256 * mb_field(m, 4) + k],
                       mem_vec[base + 320 + k]));
      end
    end
  endtask

  task automatic run_mb(int m);
    int unsigned start;
    int unsigned length;
    // Fill the MB's regions and bank so that a missed word shows
    for (int k = 0; k < 128; k++) begin
      coef_mem[128 * mb_field(m, 1) + k] = FILL;
      coef_mem[128 * mb_field(m, 2) + k] = FILL;
    end
    for (int k = 0; k < 64; k++) begin
      coef_mem[384 + 64 * mb_field(m, 3) + k] = FILL;
    end
    for (int k = 0; k < 256; k++) begin
      wb_mem[256 * mb_field(m, 4) + k] = FILL;
    end
    @(negedge clk);
    rm_qp = 6'(mb_field(m, 0));
    rm_i4_region = 2'(mb_field(m, 1));
    rm_i16_region = 2'(mb_field(m, 2));
    rm_chroma_region = 1'(mb_field(m, 3));
    rm_bank = 1'(mb_field(m, 4));
    rm_start = 1'b1;
    i4_due = cycle + $urandom_range(0, 2);
    start = cycle;
    @(negedge clk);
    rm_start = 1'b0;
    // Present jobs until all are taken; an Intra 4x4 job takes its slot from the others
    while (i4_next < 16 || other_next < JOBS || sc_next < 96) begin
      int j;
      j = -1;
      if (i4_next < 16 && cycle >= i4_due) begin
        j = i4_next;
      end else if (other_next < JOBS && $urandom_range(0, 9) < 8) begin
        j = other_next;
      end
      rj_valid = j >= 0;
      if (j >= 0) begin
        rj_kind = job_kind_t'(job_word(m, j, 0));
        rj_blk = 4'(job_word(m, j, 1));
        rj_pred = job_pix(m, j, 2);
        rj_resid = job_resid(m, j);
      end
      sc_valid = sc_next < 96 && $urandom_range(0, 3) != 0;
      if (sc_valid) begin
        sc_addr = (sc_next < 64) ? 8'(128 + sc_next) : 8'(224 + sc_next - 64);
        sc_data = mem_vec[m * MEM_WORDS + 320 + ((sc_next < 64) ? 128 + sc_next : 224 + sc_next - 64)];
      end
      i4_spacing = ($urandom_range(0, 3) == 0) ? $urandom_range(13, 28) : 20;
      @(negedge clk);
      if (cycle - start > 4000) begin
        fail("jobs not taken within 4000 cycles");
        break;
      end
    end
    rj_valid = 1'b0;
    sc_valid = 1'b0;
    rm_done = 1'b1;
    @(negedge clk);
    rm_done = 1'b0;
    while (!rs_seen) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail("no MB result within 5000 cycles");
        break;
      end
    end
    length = cycle - start;
    if (length > max_mb_cycles) begin
      max_mb_cycles = length;
    end
    total_cycles += length;
    if (rr_queue.size() != 0) begin
      fail($sformatf("%0d reconstructed blocks missing", rr_queue.size()));
    end
    check_mb(m);
    $display("MB %0d qp %0d: %0d cycles (last I4 %0d, last first pass %0d, second passes %0d to %0d, %0d level and %0d writeback words), %0d errors so far",
             m, mb_field(m, 0), length, last_i4 - start, last_fwd - start, first_rec - start, last_rec - start,
             coef_writes, wb_writes, errors);
    first_rec = 0;
    coef_writes = 0;
    wb_writes = 0;
    rs_seen = 1'b0;
    rr_queue.delete();
    i4_next = 0;
    other_next = 16;
    sc_next = 0;
  endtask

  initial begin
    int count;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/recon/vec";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({folder, "/count.hex"}, count_vec);
    count = count_vec[0];
    if (count < 1 || count > MAX_MBS) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $finish;
    end
    $readmemh({folder, "/mb.hex"}, mb_vec, 0, count * MB_WORDS - 1);
    $readmemh({folder, "/jobs.hex"}, job_vec, 0, count * JOBS * JOB_WORDS - 1);
    $readmemh({folder, "/mem.hex"}, mem_vec, 0, count * MEM_WORDS - 1);
    $display("venc_recon_tb: %0d MBs from %s, seed %0d", count, folder, seed);
    repeat (4) @(negedge clk);
    if ($isunknown({rj_ready, rr_valid, rs_valid, sc_ready, coef_p0_en, wbram_p0_en})) begin
      fail("control outputs unknown in reset");
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (mb = 0; mb < count; mb++) begin
      run_mb(mb);
    end
    $display("FIGURE recon_max_mb_cycles %0d", max_mb_cycles);
    $display("FIGURE recon_mean_mb_cycles %0d", total_cycles / count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(100ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
