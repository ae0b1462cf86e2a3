// Intra unit bench

`timescale 1ns / 1ps

module venc_intra_tb
  import venc_pkg::*;
#(
  parameter int LANES = 8,
  parameter bit REAL_RECON = 0
);

  localparam int MAX_MBS = 512;
  localparam int INFO_WORDS = 20;
  localparam int I4_WORDS = 192;
  localparam int JOB_VALUES = 640;
  localparam int SRC_BEATS = 56;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Vectors
  logic [31:0] cfg_mem [4];
  logic [47:0] tag_mem [MAX_MBS];
  logic [31:0] info_mem [MAX_MBS * INFO_WORDS];
  logic [31:0] i4_mem [MAX_MBS * I4_WORDS];
  logic [11:0] res_mem [MAX_MBS * JOB_VALUES];
  logic [7:0]  rec_mem [MAX_MBS * JOB_VALUES];
  logic [63:0] src_mem [MAX_MBS * SRC_BEATS];
  int          mb_count;
  int          seed;
  int          errors = 0;
  int          ready_percent;
  int          grant_percent;
  int          qp_wait;
  int          release_wait;

  // DUT ports
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_slice_rows;
  logic        slot_valid;
  logic [2:0]  slot_num;
  mb_tag_t     slot_tag;
  logic        slot_release;
  logic        src_p1_en;
  logic [8:0]  src_p1_addr;
  logic [63:0] src_p1_rdata;
  logic        above_y_p0_en;
  logic        above_y_p0_we;
  logic [3:0]  above_y_p0_wmask;
  logic [8:0]  above_y_p0_addr;
  logic [31:0] above_y_p0_wdata;
  logic        above_y_p1_en;
  logic [8:0]  above_y_p1_addr;
  logic [31:0] above_y_p1_rdata;
  logic        above_c_p0_en;
  logic        above_c_p0_we;
  logic [3:0]  above_c_p0_wmask;
  logic [8:0]  above_c_p0_addr;
  logic [31:0] above_c_p0_wdata;
  logic        above_c_p1_en;
  logic [8:0]  above_c_p1_addr;
  logic [31:0] above_c_p1_rdata;
  logic        nbr_s2_rd_req;
  logic        nbr_s2_rd_gnt;
  logic [7:0]  nbr_s2_rd_addr;
  logic        nbr_s2_wr_req;
  logic        nbr_s2_wr_gnt;
  logic [7:0]  nbr_s2_wr_addr;
  logic [31:0] nbr_s2_wr_data;
  logic [3:0]  nbr_s2_wr_mask;
  logic [31:0] nbr_rdata;
  logic        qp_req;
  mb_tag_t     qp_req_tag;
  logic        qp_ack;
  logic [5:0]  qp_value;
  logic        rm_start;
  logic [5:0]  rm_qp;
  logic [1:0]  rm_i4_region;
  logic [1:0]  rm_i16_region;
  logic        rm_chroma_region;
  logic        rm_bank;
  logic        rm_done;
  logic        rj_valid;
  logic        rj_ready;
  job_kind_t   rj_kind;
  logic [3:0]  rj_blk;
  logic [127:0] rj_pred;
  logic [143:0] rj_resid;
  logic        rr_valid;
  job_kind_t   rr_kind;
  logic [3:0]  rr_blk;
  logic [127:0] rr_pix;
  logic        sc_valid;
  logic        sc_ready;
  logic [7:0]  sc_addr;
  logic [31:0] sc_data;
  logic        rs_valid;
  logic [3:0]  rs_cbp_i4;
  logic        rs_cbp_i16_ac;
  logic [1:0]  rs_cbp_chroma;
  logic [12:0] rs_bound_i4;
  logic [12:0] rs_bound_i16;
  logic [12:0] rs_bound_chroma;
  logic        mbd_valid;
  logic        mbd_ready;
  mb_desc_t    mbd;
  logic        wbd_valid;
  logic        wbd_ready;
  wb_desc_t    wbd;
  logic        cv_region_release;
  logic        wb_bank_release;

  venc_intra #(.LANES(LANES)) dut (.*, .scan_en(1'b0));

  function automatic int info(int mb, int word);
    return int'(info_mem[mb * INFO_WORDS + word]);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // ------------------------------------------------------------------
  // Slot queue of the input unit
  // ------------------------------------------------------------------
  int head_mb = 0;
  int pushed_mb = 0;
  int slot_of [MAX_MBS];
  logic [63:0] slot_ram [8][64];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (slot_release) begin
        if (!slot_valid) begin
          fail("slot released with an empty queue");
        end
        head_mb <= head_mb + 1;
      end
      if (pushed_mb < mb_count && pushed_mb - head_mb - (slot_release ? 1 : 0) < 8) begin
        for (int w = 0; w < SRC_BEATS; w++) begin
          slot_ram[pushed_mb % 8][w] <= src_mem[pushed_mb * SRC_BEATS + w];
        end
        pushed_mb <= pushed_mb + 1;
      end
    end
  end

  always_comb begin
    slot_valid = rst_n && (head_mb < pushed_mb);
    slot_num = 3'(head_mb % 8);
    slot_tag = (head_mb < mb_count) ? mb_tag_t'(tag_mem[head_mb]) : '0;
  end

  // Source pair read port, two cycles of latency
  logic [63:0] src_stage;
  always_ff @(posedge clk) begin
    if (src_p1_en) begin
      src_stage <= slot_ram[src_p1_addr[8:6]][src_p1_addr[5:0]];
    end
    src_p1_rdata <= src_stage;
  end

  // ------------------------------------------------------------------
  // Line-above SRAMs
  // ------------------------------------------------------------------
  logic [31:0] above_y_ram [512];
  logic [31:0] above_c_ram [512];
  logic [31:0] above_y_stage;
  logic [31:0] above_c_stage;

  always_ff @(posedge clk) begin
    if (above_y_p0_en && above_y_p0_we) begin
      above_y_ram[above_y_p0_addr] <= above_y_p0_wdata;
      if (above_y_p1_en && above_y_p1_addr == above_y_p0_addr) begin
        fail("line-above luma port 0 writes the address port 1 reads");
      end
    end
    if (above_c_p0_en && above_c_p0_we) begin
      above_c_ram[above_c_p0_addr] <= above_c_p0_wdata;
      if (above_c_p1_en && above_c_p1_addr == above_c_p0_addr) begin
        fail("line-above chroma port 0 writes the address port 1 reads");
      end
    end
    if (above_y_p1_en) begin
      above_y_stage <= above_y_ram[above_y_p1_addr];
    end
    if (above_c_p1_en) begin
      above_c_stage <= above_c_ram[above_c_p1_addr];
    end
    above_y_p1_rdata <= above_y_stage;
    above_c_p1_rdata <= above_c_stage;
  end

  // ------------------------------------------------------------------
  // Neighbour SRAM behind an arbiter that grants at random
  // ------------------------------------------------------------------
  logic [31:0] nbr_ram [256];
  logic [31:0] nbr_stage;
  logic        rd_grant_d;

  always_comb begin
    nbr_s2_rd_gnt = nbr_s2_rd_req && arbiter_open;
    nbr_s2_wr_gnt = nbr_s2_wr_req && arbiter_open && !nbr_s2_rd_gnt;
  end

  logic arbiter_open;
  always_ff @(posedge clk) begin
    arbiter_open <= ($urandom % 100) < grant_percent;
    if (nbr_s2_wr_gnt) begin
      for (int k = 0; k < 4; k++) begin
        if (nbr_s2_wr_mask[k]) begin
          nbr_ram[nbr_s2_wr_addr][8*k +: 8] <= nbr_s2_wr_data[8*k +: 8];
        end
      end
    end
    rd_grant_d <= nbr_s2_rd_gnt;
    if (nbr_s2_rd_gnt) begin
      nbr_stage <= nbr_ram[nbr_s2_rd_addr];
    end
    if (rd_grant_d) begin
      nbr_rdata <= nbr_stage;
    end else begin
      nbr_rdata <= $urandom;
    end
  end

  // ------------------------------------------------------------------
  // Row QP
  // ------------------------------------------------------------------
  int qp_delay = 0;
  always_ff @(posedge clk) begin
    qp_ack <= 1'b0;
    if (qp_req && !qp_ack) begin
      if (qp_delay == qp_wait) begin
        qp_ack <= 1'b1;
        qp_value <= 6'(info(head_mb, 1));
        qp_delay <= 0;
        if (qp_req_tag != mb_tag_t'(tag_mem[head_mb])) begin
          fail("QP request tag is not the head MB's");
        end
      end else begin
        qp_delay <= qp_delay + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Reconstruction unit stand-in
  // ------------------------------------------------------------------
  int          coded_mb = -1;
  int          i4_jobs;
  int          fwd16_jobs;
  int          rec16_jobs;
  int          fwdc_jobs;
  int          recc_jobs;
  int          rr_sent;
  longint      fwd16_done_at;
  longint      fwdc_done_at;
  longint      cycle = 0;
  logic        done_seen;
  int          rs_wait;
  logic [95:0] sc_seen;
  logic [1:0]  mb_i4_region [MAX_MBS];
  logic [1:0]  mb_i16_region [MAX_MBS];
  logic        mb_chroma_region [MAX_MBS];
  logic        mb_bank [MAX_MBS];

  typedef struct packed {
    logic       valid;
    job_kind_t  kind;
    logic [3:0] blk;
  } rr_slot_t;

  logic        sb_rj_ready;
  logic        sb_sc_ready;
  logic        sb_rs_valid;
  logic [3:0]  sb_rs_cbp_i4;
  logic        sb_rs_cbp_i16_ac;
  logic [1:0]  sb_rs_cbp_chroma;
  logic [12:0] sb_rs_bound_i4;
  logic [12:0] sb_rs_bound_i16;
  logic [12:0] sb_rs_bound_chroma;
  logic        sb_rr_valid;
  job_kind_t   sb_rr_kind;
  logic [3:0]  sb_rr_blk;
  logic [127:0] sb_rr_pix;
  logic [127:0] model_rr_pix;

  rr_slot_t rr_line [9];

  always_comb begin
    sb_rj_ready = 1'b1;
    if (rj_kind != JOB_I4) begin
      sb_rj_ready = ready_gate;
      if (rj_kind == JOB_I16_REC && (fwd16_jobs < 16 || cycle < fwd16_done_at + 12)) begin
        sb_rj_ready = 1'b0;
      end
      if (rj_kind == JOB_CH_REC && (fwdc_jobs < 8 || cycle < fwdc_done_at + 12)) begin
        sb_rj_ready = 1'b0;
      end
    end
  end

  logic ready_gate;
  always_ff @(posedge clk) begin
    ready_gate <= ($urandom % 100) < ready_percent;
    sb_sc_ready <= ($urandom % 100) < ready_percent;
    cycle <= cycle + 1;
  end

  function automatic int job_base(job_kind_t kind, logic [3:0] blk);
    if (kind == JOB_I4) begin
      return 16 * int'(blk);
    end else if (kind == JOB_I16_FWD || kind == JOB_I16_REC) begin
      return 16 * (16 + int'(blk));
    end
    return 16 * (32 + int'(blk));
  endfunction

  // Source pixel of a job's sample
  function automatic int job_source(int mb, job_kind_t kind, logic [3:0] blk, int k);
    int x;
    int y;
    int r;
    int c;
    logic [63:0] word;
    r = k / 4;
    c = k % 4;
    if (kind == JOB_I4 || kind == JOB_I16_FWD || kind == JOB_I16_REC) begin
      x = 4 * ({blk[2], blk[0]}) + c;
      y = 4 * ({blk[3], blk[1]}) + r;
      word = src_mem[mb * SRC_BEATS + 2 * y + x / 8];
      return int'(word[8 * (x % 8) +: 8]);
    end
    x = 4 * blk[0] + c;
    y = 4 * blk[1] + r;
    word = src_mem[mb * SRC_BEATS + 32 + 8 * blk[2] + y];
    return int'(word[8 * x +: 8]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 9; n++) begin
        rr_line[n] <= '0;
      end
      sb_rs_valid <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      sb_rs_valid <= 1'b0;
      if (rm_start) begin
        coded_mb <= head_mb;
        i4_jobs <= 0;
        fwd16_jobs <= 0;
        rec16_jobs <= 0;
        fwdc_jobs <= 0;
        recc_jobs <= 0;
        rr_sent <= 0;
        done_seen <= 1'b0;
        rs_wait <= 0;
        sc_seen <= '0;
        mb_i4_region[head_mb] <= rm_i4_region;
        mb_i16_region[head_mb] <= rm_i16_region;
        mb_chroma_region[head_mb] <= rm_chroma_region;
        mb_bank[head_mb] <= rm_bank;
        if (rm_qp != 6'(info(head_mb, 1))) begin
          fail($sformatf("MB %0d: rm_qp %0d, expected %0d", head_mb, rm_qp, info(head_mb, 1)));
        end
        if (rm_i4_region == rm_i16_region) begin
          fail($sformatf("MB %0d: both luma candidates in region %0d", head_mb, rm_i4_region));
        end
      end

      // Delay line of exactly nine cycles to the reconstructed block
      for (int n = 1; n < 9; n++) begin
        rr_line[n] <= rr_line[n - 1];
      end
      rr_line[0] <= '0;
      if (rj_valid && rj_ready) begin
        int base;
        base = job_base(rj_kind, rj_blk);
        for (int k = 0; k < 16; k++) begin
          int expected;
          int got_resid;
          int got_pred;
          expected = int'($signed(res_mem[coded_mb * JOB_VALUES + base + k][8:0]));
          got_resid = int'($signed(rj_resid[9*k +: 9]));
          got_pred = int'(rj_pred[8*k +: 8]);
          if (got_resid != expected) begin
            fail($sformatf("MB %0d job %s blk %0d: residual %0d is %0d, expected %0d",
                           coded_mb, rj_kind.name(), rj_blk, k, got_resid, expected));
            break;
          end
          if (got_pred + got_resid != job_source(coded_mb, rj_kind, rj_blk, k)) begin
            fail($sformatf("MB %0d job %s blk %0d: prediction plus residual is not the source",
                           coded_mb, rj_kind.name(), rj_blk));
            break;
          end
        end
        case (rj_kind)
          JOB_I4: begin
            if (int'(rj_blk) != i4_jobs) begin
              fail($sformatf("MB %0d: I4 job %0d out of order", coded_mb, rj_blk));
            end
            i4_jobs <= i4_jobs + 1;
          end
          JOB_I16_FWD: begin
            fwd16_jobs <= fwd16_jobs + 1;
            if (fwd16_jobs == 15) begin
              fwd16_done_at <= cycle;
            end
          end
          JOB_I16_REC: begin
            rec16_jobs <= rec16_jobs + 1;
          end
          JOB_CH_FWD: begin
            fwdc_jobs <= fwdc_jobs + 1;
            if (fwdc_jobs == 7) begin
              fwdc_done_at <= cycle;
            end
          end
          default: begin
            recc_jobs <= recc_jobs + 1;
          end
        endcase
        if (rj_kind == JOB_I4 || rj_kind == JOB_I16_REC || rj_kind == JOB_CH_REC) begin
          rr_line[0] <= '{valid: 1'b1, kind: rj_kind, blk: rj_blk};
        end
      end
      if (rr_line[8].valid) begin
        rr_sent <= rr_sent + 1;
      end

      // Source copy for I_PCM
      if (sc_valid && sc_ready) begin
        int word;
        int expected;
        logic [63:0] beat_value;
        if (sc_addr >= 8'd128 && sc_addr < 8'd192) begin
          word = int'(sc_addr) - 128;
          beat_value = src_mem[coded_mb * SRC_BEATS + 2 * (word / 4) + (word % 4) / 2];
          expected = int'(beat_value[32 * (word % 2) +: 32]);
          sc_seen[word] <= 1'b1;
        end else if (sc_addr >= 8'd224) begin
          word = int'(sc_addr) - 224;
          beat_value = src_mem[coded_mb * SRC_BEATS + 32 + word / 2];
          expected = int'(beat_value[32 * (word % 2) +: 32]);
          sc_seen[64 + word] <= 1'b1;
        end else begin
          fail($sformatf("source copy to word %0d", sc_addr));
          expected = 0;
        end
        if (sc_data != 32'(expected)) begin
          fail($sformatf("MB %0d: source copy word %0d wrong", coded_mb, sc_addr));
        end
      end

      // MB results once every job is in and reconstructed
      if (rm_done) begin
        done_seen <= 1'b1;
        if (i4_jobs != 16 || fwd16_jobs != 16 || rec16_jobs != 16 || fwdc_jobs != 8 || recc_jobs != 8) begin
          fail($sformatf("MB %0d: rm_done after %0d/%0d/%0d/%0d/%0d jobs", coded_mb,
                         i4_jobs, fwd16_jobs, rec16_jobs, fwdc_jobs, recc_jobs));
        end
        if (sc_seen != '1) begin
          fail($sformatf("MB %0d: rm_done before the whole source copy", coded_mb));
        end
      end
      if (done_seen && rr_sent == 40) begin
        if (rs_wait == 2) begin
          sb_rs_valid <= 1'b1;
          sb_rs_cbp_i4 <= 4'(info(coded_mb, 8));
          sb_rs_cbp_i16_ac <= 1'(info(coded_mb, 9));
          sb_rs_cbp_chroma <= 2'(info(coded_mb, 10));
          sb_rs_bound_i4 <= 13'(info(coded_mb, 11));
          sb_rs_bound_i16 <= 13'(info(coded_mb, 12));
          sb_rs_bound_chroma <= 13'(info(coded_mb, 13));
          done_seen <= 1'b0;
          rr_sent <= 0;
        end
        rs_wait <= rs_wait + 1;
      end
    end
  end

  // Model reconstruction of the block on the reconstruction port
  always_comb begin
    int base;
    base = job_base(rr_kind, rr_blk);
    for (int k = 0; k < 16; k++) begin
      model_rr_pix[8*k +: 8] = rec_mem[coded_mb * JOB_VALUES + base + k];
    end
  end

  always_comb begin
    int base;
    sb_rr_valid = rr_line[8].valid;
    sb_rr_kind = rr_line[8].kind;
    sb_rr_blk = rr_line[8].blk;
    base = job_base(rr_line[8].kind, rr_line[8].blk);
    for (int k = 0; k < 16; k++) begin
      sb_rr_pix[8*k +: 8] = rec_mem[coded_mb * JOB_VALUES + base + k];
    end
  end

  // Either the stand-in or the reconstruction unit itself
  if (REAL_RECON) begin : g_recon
    logic        coef_p0_en;
    logic        coef_p0_we;
    logic [3:0]  coef_p0_wmask;
    logic [8:0]  coef_p0_addr;
    logic [31:0] coef_p0_wdata;
    logic        wbram_p0_en;
    logic        wbram_p0_we;
    logic [3:0]  wbram_p0_wmask;
    logic [8:0]  wbram_p0_addr;
    logic [31:0] wbram_p0_wdata;

    venc_recon u_recon (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .rm_start(rm_start),
      .rm_qp(rm_qp),
      .rm_i4_region(rm_i4_region),
      .rm_i16_region(rm_i16_region),
      .rm_chroma_region(rm_chroma_region),
      .rm_bank(rm_bank),
      .rm_done(rm_done),
      .rj_valid(rj_valid),
      .rj_ready(rj_ready),
      .rj_kind(rj_kind),
      .rj_blk(rj_blk),
      .rj_pred(rj_pred),
      .rj_resid(rj_resid),
      .rr_valid(rr_valid),
      .rr_kind(rr_kind),
      .rr_blk(rr_blk),
      .rr_pix(rr_pix),
      .sc_valid(sc_valid),
      .sc_ready(sc_ready),
      .sc_addr(sc_addr),
      .sc_data(sc_data),
      .rs_valid(rs_valid),
      .rs_cbp_i4(rs_cbp_i4),
      .rs_cbp_i16_ac(rs_cbp_i16_ac),
      .rs_cbp_chroma(rs_cbp_chroma),
      .rs_bound_i4(rs_bound_i4),
      .rs_bound_i16(rs_bound_i16),
      .rs_bound_chroma(rs_bound_chroma),
      .coef_p0_en(coef_p0_en),
      .coef_p0_we(coef_p0_we),
      .coef_p0_wmask(coef_p0_wmask),
      .coef_p0_addr(coef_p0_addr),
      .coef_p0_wdata(coef_p0_wdata),
      .wbram_p0_en(wbram_p0_en),
      .wbram_p0_we(wbram_p0_we),
      .wbram_p0_wmask(wbram_p0_wmask),
      .wbram_p0_addr(wbram_p0_addr),
      .wbram_p0_wdata(wbram_p0_wdata)
    );

    // The unit's reconstruction and results against the model
    always_ff @(posedge clk) begin
      if (rst_n && rr_valid && rr_pix != model_rr_pix) begin
        fail($sformatf("MB %0d: reconstruction of %s block %0d differs from the model", coded_mb,
                       rr_kind.name(), rr_blk));
      end
      if (rst_n && rs_valid) begin
        if (int'(rs_cbp_i4) != info(coded_mb, 8) || int'(rs_cbp_i16_ac) != info(coded_mb, 9) ||
            int'(rs_cbp_chroma) != info(coded_mb, 10) || int'(rs_bound_i4) != info(coded_mb, 11) ||
            int'(rs_bound_i16) != info(coded_mb, 12) || int'(rs_bound_chroma) != info(coded_mb, 13)) begin
          fail($sformatf("MB %0d: MB results differ from the model", coded_mb));
        end
      end
    end
  end else begin : g_stand_in
    assign rj_ready = sb_rj_ready;
    assign sc_ready = sb_sc_ready;
    assign rs_valid = sb_rs_valid;
    assign rs_cbp_i4 = sb_rs_cbp_i4;
    assign rs_cbp_i16_ac = sb_rs_cbp_i16_ac;
    assign rs_cbp_chroma = sb_rs_cbp_chroma;
    assign rs_bound_i4 = sb_rs_bound_i4;
    assign rs_bound_i16 = sb_rs_bound_i16;
    assign rs_bound_chroma = sb_rs_bound_chroma;
    assign rr_valid = sb_rr_valid;
    assign rr_kind = sb_rr_kind;
    assign rr_blk = sb_rr_blk;
    assign rr_pix = sb_rr_pix;
  end

  // ------------------------------------------------------------------
  // Stage 3 and writeback stand-ins: descriptors and releases
  // ------------------------------------------------------------------
  int desc_count = 0;
  int wb_count = 0;
  longint cv_release_at [$];
  longint wb_release_at [$];
  int     cv_release_mb [$];
  int     wb_release_mb [$];
  int     luma_held [3];
  int     chroma_held [2];
  int     bank_held [2];

  // Regions and banks that stage 3 and the writeback still read
  initial begin
    for (int k = 0; k < 3; k++) begin
      luma_held[k] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      chroma_held[k] = 0;
      bank_held[k] = 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rm_start) begin
      if (luma_held[rm_i4_region] != 0 || luma_held[rm_i16_region] != 0 || chroma_held[rm_chroma_region] != 0 ||
          bank_held[rm_bank] != 0) begin
        fail($sformatf("MB %0d starts in a region or bank that stage 3 or the writeback still reads", head_mb));
      end
    end
  end

  always_ff @(posedge clk) begin
    // Stage 3 takes a descriptor only while it holds fewer than two unreleased ones
    mbd_ready <= (($urandom % 100) < ready_percent) && (cv_release_at.size() < 2);
    wbd_ready <= ($urandom % 100) < ready_percent;
    cv_region_release <= 1'b0;
    wb_bank_release <= 1'b0;
    if (cv_release_at.size() != 0 && cycle >= cv_release_at[0]) begin
      int mb;
      cv_region_release <= 1'b1;
      void'(cv_release_at.pop_front());
      mb = cv_release_mb.pop_front();
      if (info(mb, 0) == 1 || info(mb, 0) == 2) begin
        luma_held[(info(mb, 0) == 1) ? mb_i4_region[mb] : mb_i16_region[mb]]--;
        chroma_held[mb_chroma_region[mb]]--;
      end
    end
    if (wb_release_at.size() != 0 && cycle >= wb_release_at[0]) begin
      wb_bank_release <= 1'b1;
      void'(wb_release_at.pop_front());
      bank_held[mb_bank[wb_release_mb.pop_front()]]--;
    end
    if (rst_n && mbd_valid && mbd_ready) begin
      check_descriptor(desc_count);
      // Stage 3 releases every descriptor, skipped MBs too, in order
      if (info(desc_count, 0) != 0) begin
        cv_release_at.push_back(cycle + longint'(release_wait) + longint'($urandom % 100));
      end else begin
        cv_release_at.push_back(cycle + 2 + longint'($urandom % 4));
      end
      cv_release_mb.push_back(desc_count);
      if (info(desc_count, 0) == 1 || info(desc_count, 0) == 2) begin
        luma_held[(info(desc_count, 0) == 1) ? mb_i4_region[desc_count] : mb_i16_region[desc_count]]++;
        chroma_held[mb_chroma_region[desc_count]]++;
      end
      desc_count <= desc_count + 1;
    end
    // Hold and release a bank for coded MBs only, since writeback reads nothing
    // for a skipped last MB and releases no bank after it
    if (rst_n && wbd_valid && wbd_ready) begin
      check_wb(wb_count);
      if (info(wb_count, 0) != 0) begin
        wb_release_at.push_back(cycle + longint'(release_wait) + longint'($urandom % 100));
        wb_release_mb.push_back(wb_count);
        bank_held[mb_bank[wb_count]]++;
      end
      wb_count <= next_written(wb_count + 1);
    end
  end

  // Find the next MB with a writeback descriptor, a coded MB or a skipped last MB
  function automatic int next_written(int mb);
    int n;
    mb_tag_t mb_tag;
    n = mb;
    while (n < mb_count) begin
      mb_tag = mb_tag_t'(tag_mem[n]);
      if (info(n, 0) != 0 || mb_tag.last_mb) begin
        break;
      end
      n++;
    end
    return n;
  endfunction

  initial begin
    wait (rst_n);
  end

  task automatic check_descriptor(int mb);
    int kind;
    kind = info(mb, 0);
    if (mbd.tag != mb_tag_t'(tag_mem[mb])) begin
      fail($sformatf("descriptor %0d: tag differs", mb));
    end
    if (int'(mbd.kind) != kind) begin
      fail($sformatf("MB %0d: kind %0d, expected %0d (I4 cost %0d, I16 %0d, bound %0d)", mb, mbd.kind, kind,
                     info(mb, 3), info(mb, 5), info(mb, 15)));
      return;
    end
    if (kind == 0) begin
      return;
    end
    if (mbd.qp != 6'(info(mb, 1))) begin
      fail($sformatf("MB %0d: qp %0d", mb, mbd.qp));
    end
    if (kind == 1 || kind == 2) begin
      if (int'(mbd.chroma_mode) != info(mb, 6)) begin
        fail($sformatf("MB %0d: chroma mode %0d, expected %0d", mb, mbd.chroma_mode, info(mb, 6)));
      end
      if (int'(mbd.cbp_chroma) != info(mb, 10)) begin
        fail($sformatf("MB %0d: cbp chroma %0d", mb, mbd.cbp_chroma));
      end
      if (mbd.chroma_region != mb_chroma_region[mb] || mbd.wb_bank != mb_bank[mb]) begin
        fail($sformatf("MB %0d: chroma region or bank", mb));
      end
    end
    if (kind == 1) begin
      if (int'(mbd.cbp_luma) != info(mb, 8)) begin
        fail($sformatf("MB %0d: cbp luma %0d, expected %0d", mb, mbd.cbp_luma, info(mb, 8)));
      end
      if (mbd.luma_region != mb_i4_region[mb]) begin
        fail($sformatf("MB %0d: luma region", mb));
      end
      for (int b = 0; b < 16; b++) begin
        int m;
        int p;
        m = int'(i4_mem[mb * I4_WORDS + 12 * b]);
        p = int'(i4_mem[mb * I4_WORDS + 12 * b + 1]);
        if (mbd.i4_prev_flag[b] != (m == p)) begin
          fail($sformatf("MB %0d block %0d: prev flag %0d, mode %0d pred %0d", mb, b, mbd.i4_prev_flag[b], m, p));
        end else if (m != p && int'(mbd.i4_rem[b]) != int'(i4_mem[mb * I4_WORDS + 12 * b + 11])) begin
          fail($sformatf("MB %0d block %0d: rem %0d", mb, b, mbd.i4_rem[b]));
        end
      end
    end
    if (kind == 2) begin
      if (int'(mbd.i16_mode) != info(mb, 4)) begin
        fail($sformatf("MB %0d: I16 mode %0d, expected %0d", mb, mbd.i16_mode, info(mb, 4)));
      end
      if (mbd.cbp_luma != (info(mb, 9) != 0 ? 4'hF : 4'h0)) begin
        fail($sformatf("MB %0d: I16 cbp luma %0d", mb, mbd.cbp_luma));
      end
      if (mbd.luma_region != mb_i16_region[mb]) begin
        fail($sformatf("MB %0d: I16 luma region", mb));
      end
    end
  endtask

  task automatic check_wb(int mb);
    int kind;
    kind = info(mb, 0);
    if (mb >= mb_count) begin
      fail($sformatf("writeback descriptor after the last MB %0d", mb_count - 1));
      return;
    end
    if (wbd.tag != mb_tag_t'(tag_mem[mb])) begin
      fail($sformatf("writeback descriptor for MB %0d: tag differs", mb));
    end
    if (kind == 0) begin
      return;
    end
    if (wbd.bank != mb_bank[mb]) begin
      fail($sformatf("writeback descriptor for MB %0d: bank", mb));
    end
    if ((kind == 1 && wbd.luma_sel != LUMA_I4) || (kind == 2 && wbd.luma_sel != LUMA_I16) ||
        (kind == 3 && wbd.luma_sel != LUMA_SRC) || wbd.chroma_src != (kind == 3)) begin
      fail($sformatf("writeback descriptor for MB %0d: selection", mb));
    end
  endtask

  // ------------------------------------------------------------------
  // Costs inside the unit against the model
  // ------------------------------------------------------------------
  localparam int PASSES = (LANES >= 9) ? 1 : ((LANES >= 5) ? 2 : 3);
  localparam int S_CMP = 5 + 4 * PASSES;
  int cost_checks = 0;

  always_ff @(posedge clk) begin
    if (rst_n && dut.i4_active && dut.sc == 5'(S_CMP)) begin
      int b;
      b = int'(dut.blk[3:0]);
      for (int m = 0; m < 9; m++) begin
        int expected;
        expected = int'(i4_mem[coded_mb * I4_WORDS + 12 * b + 2 + m]);
        if (expected == 32'hFFFFF) begin
          if (dut.cand[m]) begin
            fail($sformatf("MB %0d block %0d: mode %0d is a candidate", coded_mb, b, m));
          end
        end else begin
          cost_checks <= cost_checks + 1;
          if (!dut.cand[m]) begin
            fail($sformatf("MB %0d block %0d: mode %0d is not a candidate", coded_mb, b, m));
          end else if (int'(dut.mode_cost[m]) != expected) begin
            fail($sformatf("MB %0d block %0d: mode %0d cost %0d, expected %0d", coded_mb, b, m,
                           dut.mode_cost[m], expected));
          end
        end
      end
    end
    if (rst_n && dut.mb_exit) begin
      if (int'(dut.cost_i4) != info(coded_mb, 3)) begin
        fail($sformatf("MB %0d: I4 cost %0d, expected %0d", coded_mb, dut.cost_i4, info(coded_mb, 3)));
      end
      if (int'(dut.i16_cost) != info(coded_mb, 5)) begin
        fail($sformatf("MB %0d: I16 cost %0d, expected %0d", coded_mb, dut.i16_cost, info(coded_mb, 5)));
      end
    end
  end

  // ------------------------------------------------------------------
  // Cycle counts between MB starts
  // ------------------------------------------------------------------
  longint last_start = -1;
  int     last_kind = -1;
  longint coded_max = 0;
  longint coded_min = 1 << 30;
  longint skip_max = 0;
  int     coded_pairs = 0;
  logic   accept_d;

  always_ff @(posedge clk) begin
    accept_d <= dut.accept;
    if (dut.accept) begin
      int kind;
      kind = info(head_mb, 0);
      if (last_start >= 0) begin
        longint span;
        span = cycle - last_start;
        if (last_kind != 0 && kind != 0) begin
          coded_pairs <= coded_pairs + 1;
          if (span > coded_max) begin
            coded_max <= span;
          end
          if (span < coded_min) begin
            coded_min <= span;
          end
        end
        if (last_kind == 0 && span > skip_max) begin
          skip_max <= span;
        end
      end
      last_start <= cycle;
      last_kind <= kind;
    end
  end

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/intra/vec/small";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 80;
    end
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 60;
    end
    if (!$value$plusargs("qp_wait=%d", qp_wait)) begin
      qp_wait = 3;
    end
    if (!$value$plusargs("release=%d", release_wait)) begin
      release_wait = 150;
    end
    void'($urandom(seed));
    $readmemh({dir, "/cfg.mem"}, cfg_mem);
    $readmemh({dir, "/tag.mem"}, tag_mem);
    $readmemh({dir, "/info.mem"}, info_mem);
    $readmemh({dir, "/i4.mem"}, i4_mem);
    $readmemh({dir, "/res.mem"}, res_mem);
    $readmemh({dir, "/rec.mem"}, rec_mem);
    $readmemh({dir, "/src.mem"}, src_mem);
    mb_count = int'(cfg_mem[3]);
    cfg_width = 8'(cfg_mem[0]);
    cfg_slice_rows = 8'(cfg_mem[2]);
    $display("venc_intra_tb: %s, %0d MBs, LANES %0d, ready %0d%%, %s", dir, mb_count, LANES, ready_percent,
             REAL_RECON ? "reconstruction unit" : "stand-in reconstruction");
    for (int a = 0; a < 512; a++) begin
      above_y_ram[a] = $urandom;
      above_c_ram[a] = $urandom;
    end
    for (int a = 0; a < 256; a++) begin
      nbr_ram[a] = $urandom;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (desc_count == mb_count && wb_count == mb_count);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (mb_count * 1200 + 2000) @(posedge clk);
        fail($sformatf("watchdog: %0d of %0d descriptors, writeback at MB %0d", desc_count, mb_count, wb_count));
      end
    join_any
    $display("venc_intra_tb: %0d descriptors, %0d I4 mode costs checked", desc_count, cost_checks);
    $display("FIGURE intra_coded_mb_cycles_max %0d", coded_max);
    $display("FIGURE intra_coded_mb_cycles_min %0d", coded_min);
    $display("FIGURE intra_skipped_mb_cycles_max %0d", skip_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
