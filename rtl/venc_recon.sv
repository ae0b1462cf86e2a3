// Reconstruction unit

module venc_recon
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rm_start,
  input  logic [5:0]  rm_qp,
  input  logic [1:0]  rm_i4_region,
  input  logic [1:0]  rm_i16_region,
  input  logic        rm_chroma_region,
  input  logic        rm_bank,
  input  logic        rm_done,

  input  logic        rj_valid,
  output logic        rj_ready,
  input  job_kind_t   rj_kind,
  input  logic [3:0]  rj_blk,
  input  logic [127:0] rj_pred,
  input  logic [143:0] rj_resid,

  output logic        rr_valid,
  output job_kind_t   rr_kind,
  output logic [3:0]  rr_blk,
  output logic [127:0] rr_pix,

  input  logic        sc_valid,
  output logic        sc_ready,
  input  logic [7:0]  sc_addr,
  input  logic [31:0] sc_data,

  output logic        rs_valid,
  output logic [3:0]  rs_cbp_i4,
  output logic        rs_cbp_i16_ac,
  output logic [1:0]  rs_cbp_chroma,
  output logic [12:0] rs_bound_i4,
  output logic [12:0] rs_bound_i16,
  output logic [12:0] rs_bound_chroma,

  output logic        coef_p0_en,
  output logic        coef_p0_we,
  output logic [3:0]  coef_p0_wmask,
  output logic [8:0]  coef_p0_addr,
  output logic [31:0] coef_p0_wdata,

  output logic        wbram_p0_en,
  output logic        wbram_p0_we,
  output logic [3:0]  wbram_p0_wmask,
  output logic [8:0]  wbram_p0_addr,
  output logic [31:0] wbram_p0_wdata
);

  // Job kinds inside the pipeline: the five of the interface and three DC jobs
  localparam logic [2:0] K_I4 = 3'd0;
  localparam logic [2:0] K_I16_FWD = 3'd1;
  localparam logic [2:0] K_I16_REC = 3'd2;
  localparam logic [2:0] K_CH_FWD = 3'd3;
  localparam logic [2:0] K_CH_REC = 3'd4;
  localparam logic [2:0] K_DC_Y = 3'd5;
  localparam logic [2:0] K_DC_CB = 3'd6;
  localparam logic [2:0] K_DC_CR = 3'd7;

  localparam int STAGES = 9;

  function automatic logic is_chroma(input logic [2:0] k);
    return (k == K_CH_FWD) || (k == K_CH_REC) || (k == K_DC_CB) || (k == K_DC_CR);
  endfunction

  function automatic logic is_dc(input logic [2:0] k);
    return k >= K_DC_Y;
  endfunction

  function automatic logic is_fwd(input logic [2:0] k);
    return (k == K_I16_FWD) || (k == K_CH_FWD);
  endfunction

  function automatic logic is_rec(input logic [2:0] k);
    return (k == K_I16_REC) || (k == K_CH_REC);
  endfunction

  function automatic logic needs_inverse(input logic [2:0] k);
    return (k == K_I4) || is_rec(k) || is_dc(k);
  endfunction

  function automatic logic needs_pix(input logic [2:0] k);
    return (k == K_I4) || is_rec(k);
  endfunction

  function automatic logic [1:0] dc_select(input logic [2:0] k);
    return (k == K_DC_Y) ? 2'd0 : ((k == K_DC_CB) ? 2'd1 : 2'd2);
  endfunction

  logic [STAGES:1]      stage_valid;
  logic [STAGES:1][2:0] stage_kind;
  logic [STAGES:1][3:0] stage_blk;

  logic [1:0]         i4_region;
  logic [1:0]         i16_region;
  logic               chroma_region;
  logic               bank;
  logic               mb_open;
  logic               done_seen;

  logic [2:0][13:0]   mf_luma;
  logic [2:0][13:0]   mf_chroma;
  logic [2:0][4:0]    v_luma;
  logic [2:0][4:0]    v_chroma;
  logic [3:0]         q6_luma;
  logic [3:0]         q6_chroma;

  logic [2:0]         job_kind;
  logic               job_fwd;
  logic               job_rec;
  logic               accept;
  logic               coef_full;
  logic               wb_full;
  logic               coef_idle;
  logic               wb_idle;
  logic               bound_busy;

  logic [4:0]         luma_fwd_count;
  logic [3:0]         chroma_fwd_count;
  logic               luma_dc_pending;
  logic               cb_dc_pending;
  logic               cr_dc_pending;
  logic               luma_dc_ready;
  logic               chroma_dc_ready;
  logic               dc_hold;
  logic               inject;
  logic [2:0]         inject_kind;
  logic [2:0]         coef_kind;

  logic [15:0][15:0]  inject_coef;
  logic [15:0][15:0]  coef;
  logic [15:0][11:0]  mag;
  logic [15:0]        sign;
  logic [15:0][19:0]  scaled;
  logic [15:0][20:0]  residual;
  logic [127:0]       pred;
  logic [127:0]       recon;
  logic [19:0]        dc_value;

  logic [8:0]         coef_base;
  logic [1:0]         bound_set;
  logic [1:0]         bound_max_class;

  // Accept jobs; Intra 4x4 always, the others when their buffers have room
  always_comb begin
    job_kind = 3'(rj_kind);
    job_fwd = is_fwd(job_kind);
    job_rec = is_rec(job_kind);
    dc_hold = luma_dc_pending | cb_dc_pending | cr_dc_pending;
    rj_ready = (job_kind == K_I4)
             | (job_fwd & !coef_full & !dc_hold)
             | (job_rec & !wb_full & !dc_hold
                & ((job_kind == K_I16_REC) ? luma_dc_ready : chroma_dc_ready));
    accept = rj_valid & rj_ready;
  end

  // Inject a DC job into a free slot of the second stage
  always_comb begin
    inject = !stage_valid[1] & dc_hold;
    if (luma_dc_pending) begin
      inject_kind = K_DC_Y;
    end else if (cb_dc_pending) begin
      inject_kind = K_DC_CB;
    end else begin
      inject_kind = K_DC_CR;
    end
    coef_kind = inject ? inject_kind : stage_kind[1];
  end

  // Track the job in every stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_kind <= '0;
      stage_blk <= '0;
    end else begin
      stage_valid[1] <= accept;
      if (accept) begin
        stage_kind[1] <= job_kind;
        stage_blk[1] <= rj_blk;
      end
      stage_valid[2] <= stage_valid[1] | inject;
      stage_kind[2] <= coef_kind;
      stage_blk[2] <= stage_blk[1];
      for (int s = 3; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_kind[s] <= stage_kind[s - 1];
        stage_blk[s] <= stage_blk[s - 1];
      end
    end
  end

  // Hold the MB parameters from rm_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i4_region <= '0;
      i16_region <= '0;
      chroma_region <= 1'b0;
      bank <= 1'b0;
      mb_open <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      if (rm_start) begin
        i4_region <= rm_i4_region;
        i16_region <= rm_i16_region;
        chroma_region <= rm_chroma_region;
        bank <= rm_bank;
      end
      if (rm_start) begin
        mb_open <= 1'b1;
      end else if (rs_valid) begin
        mb_open <= 1'b0;
      end
      if (rm_done) begin
        done_seen <= 1'b1;
      end else if (rs_valid) begin
        done_seen <= 1'b0;
      end
    end
  end

  venc_recon_params u_params (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (rm_start),
    .qp        (rm_qp),
    .mf_luma   (mf_luma),
    .mf_chroma (mf_chroma),
    .v_luma    (v_luma),
    .v_chroma  (v_chroma),
    .q6_luma   (q6_luma),
    .q6_chroma (q6_chroma)
  );

  // Count first-pass jobs and start each DC job when its blocks are in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_fwd_count <= '0;
      chroma_fwd_count <= '0;
      luma_dc_pending <= 1'b0;
      cb_dc_pending <= 1'b0;
      cr_dc_pending <= 1'b0;
      luma_dc_ready <= 1'b0;
      chroma_dc_ready <= 1'b0;
    end else if (rm_start) begin
      luma_fwd_count <= '0;
      chroma_fwd_count <= '0;
      luma_dc_pending <= 1'b0;
      cb_dc_pending <= 1'b0;
      cr_dc_pending <= 1'b0;
      luma_dc_ready <= 1'b0;
      chroma_dc_ready <= 1'b0;
    end else begin
      if (stage_valid[2] && (stage_kind[2] == K_I16_FWD)) begin
        luma_fwd_count <= luma_fwd_count + 5'd1;
        if (luma_fwd_count == 5'd15) begin
          luma_dc_pending <= 1'b1;
        end
      end
      if (stage_valid[2] && (stage_kind[2] == K_CH_FWD)) begin
        chroma_fwd_count <= chroma_fwd_count + 4'd1;
        if (chroma_fwd_count == 4'd7) begin
          cb_dc_pending <= 1'b1;
          cr_dc_pending <= 1'b1;
        end
      end
      if (inject && (inject_kind == K_DC_Y)) begin
        luma_dc_pending <= 1'b0;
      end
      if (inject && (inject_kind == K_DC_CB)) begin
        cb_dc_pending <= 1'b0;
      end
      if (inject && (inject_kind == K_DC_CR)) begin
        cr_dc_pending <= 1'b0;
      end
      if (stage_valid[8] && (stage_kind[8] == K_DC_Y)) begin
        luma_dc_ready <= 1'b1;
      end
      if (stage_valid[8] && (stage_kind[8] == K_DC_CR)) begin
        chroma_dc_ready <= 1'b1;
      end
    end
  end

  // Forward transform
  venc_recon_fwd u_fwd (
    .clk         (clk),
    .scan_en     (scan_en),
    .accept      (accept),
    .resid       (rj_resid),
    .load_coef   (stage_valid[1] | inject),
    .inject      (inject),
    .inject_coef (inject_coef),
    .coef        (coef)
  );

  // Quantization
  venc_recon_quant u_quant (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_control (stage_valid[1] | inject),
    .chroma       (is_chroma(coef_kind)),
    .dc           (is_dc(coef_kind)),
    .ac           (is_fwd(coef_kind) | is_rec(coef_kind)),
    .mf_luma      (mf_luma),
    .mf_chroma    (mf_chroma),
    .q6_luma      (q6_luma),
    .q6_chroma    (q6_chroma),
    .load_product (stage_valid[2]),
    .load_level   (stage_valid[3]),
    .coef         (coef),
    .mag          (mag),
    .sign         (sign)
  );

  // DC paths
  venc_recon_dc u_dc (
    .clk               (clk),
    .scan_en           (scan_en),
    .clear             (rm_start),
    .acc_load          (stage_valid[2] & is_fwd(stage_kind[2])),
    .acc_chroma        (stage_kind[2] == K_CH_FWD),
    .acc_blk           (stage_blk[2]),
    .w00               (coef[0]),
    .inject_sel        (dc_select(inject_kind)),
    .inject_coef       (inject_coef),
    .read_load         (stage_valid[4] & is_rec(stage_kind[4])),
    .read_chroma       (stage_kind[4] == K_CH_REC),
    .read_blk          (stage_blk[4]),
    .value_load        (stage_valid[8] & is_dc(stage_kind[8])),
    .value_sel         (dc_select(stage_kind[8])),
    .residual          (residual),
    .q6_luma           (q6_luma),
    .q6_chroma         (q6_chroma),
    .read_value        (dc_value)
  );

  // Inverse quantization
  venc_recon_dequant u_dequant (
    .clk            (clk),
    .scan_en        (scan_en),
    .load_scale     (stage_valid[3]),
    .scale_chroma   (is_chroma(stage_kind[3])),
    .scale_dc       (is_dc(stage_kind[3])),
    .v_luma         (v_luma),
    .v_chroma       (v_chroma),
    .q6_luma        (q6_luma),
    .q6_chroma      (q6_chroma),
    .load_product   (stage_valid[4] & needs_inverse(stage_kind[4])),
    .product_chroma (is_chroma(stage_kind[4])),
    .product_dc     (is_dc(stage_kind[4])),
    .product_insert (is_rec(stage_kind[4])),
    .mag            (mag),
    .sign           (sign),
    .load_coef      (stage_valid[5] & needs_inverse(stage_kind[5])),
    .dc_value       (dc_value),
    .coef           (scaled)
  );

  // Inverse transform
  venc_recon_inverse u_inverse (
    .clk       (clk),
    .scan_en   (scan_en),
    .load_mode (stage_valid[5] & needs_inverse(stage_kind[5])),
    .hadamard  (is_dc(stage_kind[5])),
    .load_rows (stage_valid[6] & needs_inverse(stage_kind[6])),
    .load_cols (stage_valid[7] & needs_inverse(stage_kind[7])),
    .coef      (scaled),
    .residual  (residual)
  );

  // Reconstruction
  venc_recon_pixel u_pixel (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (stage_valid[8] & needs_pix(stage_kind[8])),
    .residual (residual),
    .pred     (pred),
    .recon    (recon),
    .pix      (rr_pix)
  );

  always_comb begin
    rr_valid = stage_valid[9] & needs_pix(stage_kind[9]);
    rr_kind = job_kind_t'(stage_kind[9]);
    rr_blk = stage_blk[9];
  end

  // Place the block in its region
  always_comb begin
    case (stage_kind[4])
      K_I4: coef_base = {i4_region, stage_blk[4], 3'd0};
      K_I16_FWD: coef_base = {i16_region, stage_blk[4], 3'd0};
      default: coef_base = {2'b11, chroma_region, stage_blk[4][2:0], 3'd0};
    endcase
  end

  venc_recon_coef_writer u_coef_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (rm_start),
    .i16_region    (i16_region),
    .chroma_region (chroma_region),
    .alloc         (accept & job_fwd),
    .full          (coef_full),
    .load          (stage_valid[4] & ((stage_kind[4] == K_I4) | is_fwd(stage_kind[4]))),
    .load_i4       (stage_kind[4] == K_I4),
    .load_chroma   (stage_kind[4] == K_CH_FWD),
    .load_base     (coef_base),
    .dc_load       (stage_valid[4] & is_dc(stage_kind[4])),
    .dc_sel        (dc_select(stage_kind[4])),
    .blk           (stage_blk[4]),
    .mag           (mag),
    .sign          (sign),
    .idle          (coef_idle),
    .coef_p0_en    (coef_p0_en),
    .coef_p0_we    (coef_p0_we),
    .coef_p0_wmask (coef_p0_wmask),
    .coef_p0_addr  (coef_p0_addr),
    .coef_p0_wdata (coef_p0_wdata)
  );

  venc_recon_wb_writer u_wb_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bank           (bank),
    .alloc          (accept & needs_pix(job_kind)),
    .alloc_i4       (job_kind == K_I4),
    .alloc_area     ((job_kind == K_I4) ? 2'd0 : ((job_kind == K_I16_REC) ? 2'd1 : 2'd2)),
    .alloc_blk      (rj_blk),
    .alloc_pred     (rj_pred),
    .full           (wb_full),
    .recon_load     (stage_valid[8] & needs_pix(stage_kind[8])),
    .recon_i4       (stage_kind[8] == K_I4),
    .recon          (recon),
    .pred           (pred),
    .sc_valid       (sc_valid),
    .sc_ready       (sc_ready),
    .sc_addr        (sc_addr),
    .sc_data        (sc_data),
    .idle           (wb_idle),
    .wbram_p0_en    (wbram_p0_en),
    .wbram_p0_we    (wbram_p0_we),
    .wbram_p0_wmask (wbram_p0_wmask),
    .wbram_p0_addr  (wbram_p0_addr),
    .wbram_p0_wdata (wbram_p0_wdata)
  );

  // Bound and coded block pattern of the MB
  always_comb begin
    case (stage_kind[4])
      K_I4: bound_set = 2'd0;
      K_I16_FWD, K_DC_Y: bound_set = 2'd1;
      default: bound_set = 2'd2;
    endcase
    if ((stage_kind[4] == K_I4) || (stage_kind[4] == K_DC_Y)) begin
      bound_max_class = 2'd0;
    end else if (is_fwd(stage_kind[4])) begin
      bound_max_class = 2'd1;
    end else begin
      bound_max_class = 2'd2;
    end
  end

  venc_recon_bound u_bound (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (rm_start),
    .in_valid     (stage_valid[4] & !is_rec(stage_kind[4])),
    .in_set       (bound_set),
    .in_max_class (bound_max_class),
    .in_dc        (is_dc(stage_kind[4])),
    .in_quadrant  (stage_blk[4][3:2]),
    .mag          (mag),
    .busy         (bound_busy),
    .cbp_i4       (rs_cbp_i4),
    .cbp_i16_ac   (rs_cbp_i16_ac),
    .cbp_chroma   (rs_cbp_chroma),
    .bound_i4     (rs_bound_i4),
    .bound_i16    (rs_bound_i16),
    .bound_chroma (rs_bound_chroma)
  );

  // Report the MB once every job, level and reconstruction word is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= done_seen && !rs_valid && (stage_valid[STAGES-1:1] == '0) && !dc_hold
                  && coef_idle && wb_idle && !bound_busy;
    end
  end

  // The loop of the intra unit spaces Intra 4x4 jobs, so their entries are free again
  always_ff @(posedge clk) begin
    if (rst_n && accept && (job_kind == K_I4)) begin
      assert (!stage_valid[1] || (stage_kind[1] != K_I4))
        else $error("venc_recon: Intra 4x4 jobs closer than the writers allow");
    end
    if (rst_n && rm_start) begin
      assert (!mb_open)
        else $error("venc_recon: rm_start before the results of the previous MB");
    end
  end

endmodule
