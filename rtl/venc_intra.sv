// Intra prediction and mode decision

module venc_intra
  import venc_pkg::*;
#(
  parameter int LANES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_slice_rows,

  input  logic        slot_valid,
  input  logic [2:0]  slot_num,
  input  mb_tag_t     slot_tag,
  output logic        slot_release,

  output logic        src_p1_en,
  output logic [8:0]  src_p1_addr,
  input  logic [63:0] src_p1_rdata,

  output logic        above_y_p0_en,
  output logic        above_y_p0_we,
  output logic [3:0]  above_y_p0_wmask,
  output logic [8:0]  above_y_p0_addr,
  output logic [31:0] above_y_p0_wdata,
  output logic        above_y_p1_en,
  output logic [8:0]  above_y_p1_addr,
  input  logic [31:0] above_y_p1_rdata,
  output logic        above_c_p0_en,
  output logic        above_c_p0_we,
  output logic [3:0]  above_c_p0_wmask,
  output logic [8:0]  above_c_p0_addr,
  output logic [31:0] above_c_p0_wdata,
  output logic        above_c_p1_en,
  output logic [8:0]  above_c_p1_addr,
  input  logic [31:0] above_c_p1_rdata,

  output logic        nbr_s2_rd_req,
  input  logic        nbr_s2_rd_gnt,
  output logic [7:0]  nbr_s2_rd_addr,
  output logic        nbr_s2_wr_req,
  input  logic        nbr_s2_wr_gnt,
  output logic [7:0]  nbr_s2_wr_addr,
  output logic [31:0] nbr_s2_wr_data,
  output logic [3:0]  nbr_s2_wr_mask,
  input  logic [31:0] nbr_rdata,

  output logic        qp_req,
  output mb_tag_t     qp_req_tag,
  input  logic        qp_ack,
  input  logic [5:0]  qp_value,

  output logic        rm_start,
  output logic [5:0]  rm_qp,
  output logic [1:0]  rm_i4_region,
  output logic [1:0]  rm_i16_region,
  output logic        rm_chroma_region,
  output logic        rm_bank,
  output logic        rm_done,

  output logic        rj_valid,
  input  logic        rj_ready,
  output job_kind_t   rj_kind,
  output logic [3:0]  rj_blk,
  output logic [127:0] rj_pred,
  output logic [143:0] rj_resid,

  input  logic        rr_valid,
  input  job_kind_t   rr_kind,
  input  logic [3:0]  rr_blk,
  input  logic [127:0] rr_pix,

  output logic        sc_valid,
  input  logic        sc_ready,
  output logic [7:0]  sc_addr,
  output logic [31:0] sc_data,

  input  logic        rs_valid,
  input  logic [3:0]  rs_cbp_i4,
  input  logic        rs_cbp_i16_ac,
  input  logic [1:0]  rs_cbp_chroma,
  input  logic [12:0] rs_bound_i4,
  input  logic [12:0] rs_bound_i16,
  input  logic [12:0] rs_bound_chroma,

  output logic        mbd_valid,
  input  logic        mbd_ready,
  output mb_desc_t    mbd,
  output logic        wbd_valid,
  input  logic        wbd_ready,
  output wb_desc_t    wbd,

  input  logic        cv_region_release,
  input  logic        wb_bank_release
);

  // Loop geometry: passes over the nine modes, slot length, compare and job cycles
  localparam int PASSES = (LANES >= 9) ? 1 : ((LANES >= 5) ? 2 : 3);
  localparam int SLOT_LEN = 16 + 4 * PASSES;
  localparam int S_CMP = 5 + 4 * PASSES;
  localparam int S_JOB = 6 + 4 * PASSES;
  localparam int S_WIN = 4 * PASSES;
  localparam int TASKS = (LANES >= 8) ? 8 : ((LANES >= 4) ? 4 : 3);
  localparam int GROUPS = (TASKS == 8) ? 1 : ((TASKS == 4) ? 2 : 3);
  localparam int SCORE_ITEMS = 12 * GROUPS;
  localparam int LUMA_ITEMS = 8 * GROUPS;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_QP,
    ST_INIT,
    ST_RUN,
    ST_EDGE,
    ST_WRITE
  } state_t;

  // Lambda per QP, max(1, round(2^((QP-12)/6)))
  function automatic logic [6:0] lambda_of(input logic [5:0] qp);
    logic [6:0] table_value [52];
    table_value = '{7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1,
                    7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd2, 7'd2, 7'd2, 7'd2,
                    7'd3, 7'd3, 7'd3, 7'd4, 7'd4, 7'd4, 7'd5, 7'd6, 7'd6, 7'd7,
                    7'd8, 7'd9, 7'd10, 7'd11, 7'd13, 7'd14, 7'd16, 7'd18, 7'd20, 7'd23,
                    7'd25, 7'd29, 7'd32, 7'd36, 7'd40, 7'd45, 7'd51, 7'd57, 7'd64, 7'd72,
                    7'd81, 7'd91};
    return table_value[(qp > 6'd51) ? 6'd51 : qp];
  endfunction

  // Above-left corner sample of block (bx, by) for bx and by of 1 to 3
  function automatic logic [3:0] corner_of(input logic [1:0] bx, input logic [1:0] by);
    logic [3:0] index;
    index = 4'd3 * {2'd0, by - 2'd1} + {2'd0, bx - 2'd1};
    return (index > 4'd8) ? 4'd8 : index;
  endfunction

  // Scoring window group; a single group needs no register bits
  function automatic logic [1:0] group_of(input logic [1:0] group);
    return (GROUPS == 1) ? 2'd0 : group;
  endfunction

  function automatic logic [3:0] block_index(input logic [1:0] x, input logic [1:0] y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  // ------------------------------------------------------------------
  // MB state
  // ------------------------------------------------------------------
  state_t      state;
  mb_tag_t     tag;
  logic [2:0]  slot;
  logic [7:0]  row_mod;
  logic        avail_left;
  logic        avail_above;
  logic        avail_above_right;
  logic [5:0]  row_qp;
  logic [6:0]  lambda;
  logic        qp_pending;

  logic        next_needs_fetch;
  logic [7:0]  next_x;

  logic        accept;
  logic        start_mb;
  logic        start_fast;
  logic        start_slow;
  logic        init_now;
  logic        writes_ready;
  logic        mb_exit;
  logic        pcm_now;
  logic        pcm_exit;
  logic        skip_edges_done;
  logic        accepted;
  logic        resources_ok;

  // Neighbour pixels of the MB
  logic [15:0][7:0]     mb_above_y;
  logic [3:0][7:0]      mb_above_right;
  logic [15:0][7:0]     mb_left_y;
  logic [7:0]           mb_corner_y;
  logic [1:0][7:0][7:0] mb_above_c;
  logic [1:0][7:0][7:0] mb_left_c;
  logic [1:0][7:0]      mb_corner_c;
  logic [3:0][3:0]      left_modes;
  logic [3:0][3:0]      above_modes;

  // Running 4x4 neighbours and edges of the candidates
  logic [15:0][7:0]     work_top;
  logic [15:0][7:0]     work_left;
  logic [8:0][7:0]      block_corner;
  logic [15:0][7:0]     edge_bottom_y;
  logic [15:0][7:0]     edge_right_y;
  logic                 left_from_edge;

  // Prefetch of the next MB's neighbours
  logic [15:0][7:0]     pf_above_y;
  logic [3:0][7:0]      pf_above_right;
  logic [1:0][7:0][7:0] pf_above_c;
  logic [15:0]          pf_modes;
  logic                 pf_ready;
  logic                 pf_busy;
  logic [2:0]           pf_step;
  logic [7:0]           pf_x;
  logic [2:0]           pf_y_pipe [2];
  logic [1:0]           pf_y_valid;
  logic [1:0]           pf_c_valid;
  logic                 pf_nbr_wait;
  logic [1:0]           pf_nbr_pipe;
  logic                 pf_nbr_done;
  logic                 writes_done;

  // Slot counter
  logic [4:0]  blk;
  logic [4:0]  sc;
  logic        hold;
  logic        slot_end;
  logic        advance_ok;
  logic        i4_active;
  logic [1:0]  bx;
  logic [1:0]  by;

  assign bx = {blk[2], blk[0]};
  assign by = {blk[3], blk[1]};
  assign i4_active = (state == ST_RUN) && !hold && (blk < 5'd16);
  assign slot_end = (sc == 5'(SLOT_LEN - 1));

  // ------------------------------------------------------------------
  // Clock gates for the large register groups
  // ------------------------------------------------------------------
  logic gclk_run;
  logic gclk_nbr;
  logic nbr_enable;

  venc_clock_gate u_gate_run (
    .clk(clk),
    .enable(state == ST_RUN),
    .test_enable(scan_en),
    .gclk(gclk_run)
  );

  venc_clock_gate u_gate_nbr (
    .clk(clk),
    .enable(nbr_enable),
    .test_enable(scan_en),
    .gclk(gclk_nbr)
  );


  // ------------------------------------------------------------------
  // 4x4 edge and filters (cycle 0 of each slot)
  // ------------------------------------------------------------------
  logic                 rr_i4;
  logic                 rr_i16;
  logic                 rr_ch;
  logic [12:0][7:0]     edge_now;
  logic [12:0][7:0]     tap3_now;
  logic [9:0][7:0]      tap2_now;
  logic [9:0]           sum_above_now;
  logic [9:0]           sum_left_now;
  logic                 blk_above;
  logic                 blk_left;
  logic                 blk_corner_ok;
  logic                 blk_right;
  logic [3:0]           mode_a;
  logic [3:0]           mode_b;
  logic [3:0]           pred_mode_now;
  logic [8:0]           cand_now;

  logic [12:0][7:0]     edge_reg;
  logic [12:0][7:0]     tap3_reg;
  logic [9:0][7:0]      tap2_reg;
  logic [9:0]           sum_above_reg;
  logic [9:0]           sum_left_reg;
  logic                 dc_above;
  logic                 dc_left;
  logic [3:0]           pred_mode;
  logic [8:0]           cand;
  logic [7:0]           dc4;
  logic                 c0_on_time;

  logic [15:0][3:0]     blk_mode;
  logic [15:0]          prev_flag;
  logic [15:0][2:0]     rem_mode;

  assign rr_i4 = rr_valid && (rr_kind == JOB_I4);
  assign rr_i16 = rr_valid && (rr_kind == JOB_I16_REC);
  assign rr_ch = rr_valid && (rr_kind == JOB_CH_REC);

  always_comb begin
    logic bypass_left;
    logic bypass_right;
    bypass_left = c0_on_time && blk[0];
    bypass_right = c0_on_time && (blk[1:0] == 2'b10);
    blk_above = (by != 2'd0) || avail_above;
    blk_left = (bx != 2'd0) || avail_left;
    if (bx != 2'd0 && by != 2'd0) begin
      blk_corner_ok = 1'b1;
    end else if (by == 2'd0 && bx != 2'd0) begin
      blk_corner_ok = avail_above;
    end else if (bx == 2'd0 && by != 2'd0) begin
      blk_corner_ok = avail_left;
    end else begin
      blk_corner_ok = avail_above && avail_left;
    end
    if (by == 2'd0) begin
      blk_right = (bx == 2'd3) ? avail_above_right : avail_above;
    end else begin
      blk_right = !(blk[3:0] == 4'd3 || blk[3:0] == 4'd7 || blk[3:0] == 4'd11 ||
                    blk[3:0] == 4'd13 || blk[3:0] == 4'd15);
    end

    // Left column, bottom sample first
    for (int k = 0; k < 4; k++) begin
      edge_now[3 - k] = bypass_left ? rr_pix[8*(4*k + 3) +: 8] : work_left[{by, 2'(k)}];
    end

    // Above-left sample
    if (bx == 2'd0 && by == 2'd0) begin
      edge_now[4] = mb_corner_y;
    end else if (by == 2'd0) begin
      edge_now[4] = mb_above_y[{bx, 2'd0} - 4'd1];
    end else if (bx == 2'd0) begin
      edge_now[4] = mb_left_y[{by, 2'd0} - 4'd1];
    end else begin
      edge_now[4] = block_corner[corner_of(bx, by)];
    end

    // Above row, then above-right with substitution
    for (int k = 0; k < 4; k++) begin
      edge_now[5 + k] = work_top[{bx, 2'(k)}];
    end
    for (int k = 0; k < 4; k++) begin
      if (!blk_right) begin
        edge_now[9 + k] = work_top[{bx, 2'd3}];
      end else if (by == 2'd0 && bx == 2'd3) begin
        edge_now[9 + k] = mb_above_right[k];
      end else if (bypass_right) begin
        edge_now[9 + k] = rr_pix[8*(12 + k) +: 8];
      end else begin
        edge_now[9 + k] = work_top[{bx + 2'd1, 2'(k)}];
      end
    end

    // Filtered forms
    tap3_now[0] = 8'(({2'd0, edge_now[0]} * 10'd3 + {2'd0, edge_now[1]} + 10'd2) >> 2);
    for (int i = 1; i < 12; i++) begin
      tap3_now[i] = 8'(({2'd0, edge_now[i - 1]} + {1'b0, edge_now[i], 1'b0} + {2'd0, edge_now[i + 1]} + 10'd2) >> 2);
    end
    tap3_now[12] = 8'(({2'd0, edge_now[11]} + {2'd0, edge_now[12]} * 10'd3 + 10'd2) >> 2);
    for (int i = 0; i < 10; i++) begin
      tap2_now[i] = 8'(({1'b0, edge_now[i]} + {1'b0, edge_now[i + 1]} + 9'd1) >> 1);
    end
    sum_above_now = ({2'd0, edge_now[5]} + {2'd0, edge_now[6]}) + ({2'd0, edge_now[7]} + {2'd0, edge_now[8]});
    sum_left_now = ({2'd0, edge_now[0]} + {2'd0, edge_now[1]}) + ({2'd0, edge_now[2]} + {2'd0, edge_now[3]});

    // Predicted mode from the left and above blocks
    mode_a = (bx != 2'd0) ? blk_mode[block_index(bx - 2'd1, by)] : left_modes[by];
    mode_b = (by != 2'd0) ? blk_mode[block_index(bx, by - 2'd1)] : above_modes[bx];
    if (!blk_left || !blk_above) begin
      pred_mode_now = 4'd2;
    end else begin
      pred_mode_now = (mode_a < mode_b) ? mode_a : mode_b;
    end

    // Candidate modes
    cand_now[0] = blk_above;
    cand_now[1] = blk_left;
    cand_now[2] = 1'b1;
    cand_now[3] = blk_above && !(tag.refresh_mb && blk[3:0] == 4'd5);
    cand_now[4] = blk_above && blk_left && blk_corner_ok;
    cand_now[5] = blk_above && blk_left && blk_corner_ok;
    cand_now[6] = blk_above && blk_left && blk_corner_ok;
    cand_now[7] = blk_above && !(tag.refresh_mb && blk[3:0] == 4'd5);
    cand_now[8] = blk_left;
  end

  logic gclk_edge;

  venc_clock_gate u_gate_edge (
    .clk(clk),
    .enable(i4_active && sc == 5'd0),
    .test_enable(scan_en),
    .gclk(gclk_edge)
  );

  always_ff @(posedge gclk_edge) begin
    edge_reg <= edge_now;
    tap3_reg <= tap3_now;
    tap2_reg <= tap2_now;
    sum_above_reg <= sum_above_now;
    sum_left_reg <= sum_left_now;
    dc_above <= blk_above;
    dc_left <= blk_left;
    pred_mode <= pred_mode_now;
    cand <= cand_now;
  end

  // DC of the block
  always_comb begin
    if (dc_above && dc_left) begin
      dc4 = 8'(({1'b0, sum_above_reg} + {1'b0, sum_left_reg} + 11'd4) >> 3);
    end else if (dc_left) begin
      dc4 = 8'((sum_left_reg + 10'd2) >> 2);
    end else if (dc_above) begin
      dc4 = 8'((sum_above_reg + 10'd2) >> 2);
    end else begin
      dc4 = 8'd128;
    end
  end

  // ------------------------------------------------------------------
  // Predictions of the nine modes
  // ------------------------------------------------------------------
  logic [8:0][15:0][7:0] pred_all;

  for (genvar m = 0; m < 9; m++) begin : g_pred
    venc_intra_pred4 u_pred (
      .mode(4'(m)),
      .edge_pix(edge_reg),
      .tap3(tap3_reg),
      .tap2(tap2_reg),
      .dc(dc4),
      .pred(pred_all[m])
    );
  end

  // ------------------------------------------------------------------
  // Source rows of the current block
  // ------------------------------------------------------------------
  logic [3:0][31:0] src_buf;
  logic             src_row_live;
  logic [31:0]      src_row_now;

  assign src_row_live = i4_active && (sc >= 5'd1) && (sc <= 5'd4);
  assign src_row_now = bx[0] ? src_p1_rdata[63:32] : src_p1_rdata[31:0];

  // Shift the rows in, so that row r of the block ends up at index 3 - r
  logic gclk_src;

  venc_clock_gate u_gate_src (
    .clk(clk),
    .enable(src_row_live),
    .test_enable(scan_en),
    .gclk(gclk_src)
  );

  always_ff @(posedge gclk_src) begin
    src_buf <= {src_buf[2:0], src_row_now};
  end

  // ------------------------------------------------------------------
  // Side windows (16x16 and chroma scoring and jobs)
  // ------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       score;
    logic [1:0] kind;
    logic [2:0] pair;
    logic [1:0] row;
    logic [1:0] group;
    logic       rec;
    logic       copy;
    logic       second;
    logic [1:0] mode;
  } window_t;

  window_t     win_now;
  window_t     win_d1;
  window_t     win_d2;
  window_t     win_issue;
  window_t     win_hold;
  logic        win_start;
  logic        win_early;
  logic [1:0]  win_row;
  logic        win_active;
  logic [5:0]  score_item;
  logic [3:0]  fwd_item;
  logic [3:0]  rec_item;
  logic [2:0]  copy_item;
  logic        score_ok;
  logic        fwd_ok;
  logic        rec_ok;
  logic        copy_ok;
  logic        rec_into_fwd;
  logic        fwd_into_rec;
  window_t     copy_pick;
  window_t     score_pick;
  window_t     fwd_pick;
  window_t     rec_pick;

  // Scoring and job bookkeeping
  logic        luma_ready;
  logic        chroma_ready;
  logic        i16_decided;
  logic        ch_decided;
  logic [1:0]  i16_mode;
  logic [1:0]  ch_mode;
  logic [19:0] i16_cost;
  logic [3:0][19:0] acc16;
  logic [3:0][19:0] accc;
  logic [4:0]  luma_scored;
  logic [4:0]  chroma_scored;
  logic        i16_decide_now;
  logic        ch_decide_now;

  // Pair buffers: first passes in one, second passes in the other, each lending its own when idle
  logic                       fwd_busy;
  logic                       rec_busy;
  logic                       side_job_valid;
  logic                       side_job_take;
  logic [5:0]                 side_jobs_taken;
  logic [4:0]                 i16_fwd_taken;
  logic [3:0]                 ch_fwd_taken;
  logic [4:0]                 side_rr_count;

  always_comb begin
    logic [1:0] kind;
    logic [2:0] pair;
    logic [1:0] group;
    int item;
    int pair_item;
    item = int'(score_item);
    pair_item = item / GROUPS;
    group = 2'(item % GROUPS);
    if (pair_item < 4) begin
      kind = (pair_item >= 2) ? 2'd2 : 2'd1;
      pair = 3'(pair_item % 2);
    end else begin
      kind = 2'd0;
      pair = 3'(pair_item - 4);
    end
    score_pick = '0;
    score_pick.valid = 1'b1;
    score_pick.score = 1'b1;
    score_pick.kind = kind;
    score_pick.pair = pair;
    score_pick.group = group;
    score_ok = (item < SCORE_ITEMS) && ((pair_item < 4) ? chroma_ready : luma_ready) && !win_early;
  end

  // Job pairs in order: Cb and Cr, then eight luma pairs, in each buffer
  always_comb begin
    fwd_pick = '0;
    fwd_pick.valid = 1'b1;
    rec_pick = '0;
    rec_pick.valid = 1'b1;
    rec_pick.rec = 1'b1;
    if (fwd_item < 4'd4) begin
      fwd_pick.kind = fwd_item[1] ? 2'd2 : 2'd1;
      fwd_pick.pair = {2'd0, fwd_item[0]};
      fwd_ok = ch_decided;
    end else begin
      fwd_pick.kind = 2'd0;
      fwd_pick.pair = 3'(fwd_item - 4'd4);
      fwd_ok = i16_decided && (fwd_item < 4'd12);
    end
    if (rec_item < 4'd4) begin
      rec_pick.kind = rec_item[1] ? 2'd2 : 2'd1;
      rec_pick.pair = {2'd0, rec_item[0]};
      rec_ok = (ch_fwd_taken == 4'd8);
    end else begin
      rec_pick.kind = 2'd0;
      rec_pick.pair = 3'(rec_item - 4'd4);
      rec_ok = (i16_fwd_taken == 5'd16) && (rec_item < 4'd12);
    end

    // A pass takes the other buffer while its own is busy: first passes once the I_PCM copies
    // are out, second passes once every first pass has left
    fwd_into_rec = fwd_busy && !rec_busy && (copy_item == 3'd4);
    rec_into_fwd = rec_busy && (fwd_item == 4'd12) && !fwd_busy;
    fwd_pick.second = fwd_into_rec;
    rec_pick.second = rec_into_fwd;
    fwd_pick.mode = (fwd_pick.kind == 2'd0) ? i16_mode : ch_mode;
    rec_pick.mode = (rec_pick.kind == 2'd0) ? i16_mode : ch_mode;
    fwd_ok = fwd_ok && (!fwd_busy || fwd_into_rec);
    rec_ok = rec_ok && (!rec_busy || rec_into_fwd);

    // Chroma source rows for the I_PCM copy, through the second-pass buffer while it is idle
    copy_pick = '0;
    copy_pick.valid = 1'b1;
    copy_pick.copy = 1'b1;
    copy_pick.rec = 1'b1;
    copy_pick.kind = copy_item[1] ? 2'd2 : 2'd1;
    copy_pick.pair = {2'd0, copy_item[0]};
    copy_ok = (copy_item < 3'd4) && !rec_busy;
  end

  // Pick the work of a window in the cycle before its first read, then repeat it for four rows.
  // With more than one pass the source port is free from cycle 3 while the lanes still score
  // the 4x4 modes, so the windows there carry jobs and copies but no scoring.
  assign win_early = (sc < 5'(S_WIN - 2)) && (sc[1:0] == 2'd2);
  assign win_start = (state == ST_RUN) && !hold &&
                     (win_early || (sc == 5'(S_WIN - 2)) || (sc == 5'(S_WIN + 2)) ||
                      (sc == 5'(S_WIN + 6)) || (sc == 5'(S_WIN + 10)));

  always_comb begin
    win_issue = '0;
    if (win_start) begin
      if (fwd_ok) begin
        win_issue = fwd_pick;
      end else if (rec_ok) begin
        win_issue = rec_pick;
      end else if (score_ok) begin
        win_issue = score_pick;
      end else if (copy_ok) begin
        win_issue = copy_pick;
      end
    end
    win_now = win_hold;
    win_now.row = win_row;
    win_now.valid = win_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_hold <= '0;
      win_row <= 2'd0;
      win_active <= 1'b0;
      win_d1 <= '0;
      win_d2 <= '0;
    end else begin
      win_d1 <= win_now;
      win_d2 <= win_d1;
      if (win_start) begin
        win_hold <= win_issue;
        win_row <= 2'd0;
        win_active <= win_issue.valid;
      end else if (win_active) begin
        win_row <= win_row + 2'd1;
        if (win_row == 2'd3) begin
          win_active <= 1'b0;
        end
      end
    end
  end

  // Set-up of the MB's 16x16 and chroma predictors
  logic [7:0]              dc_y;
  logic signed [15:0]      base_y;
  logic signed [11:0]      slope_x_y;
  logic signed [11:0]      slope_y_y;
  logic [1:0][3:0][7:0]    dc_c;
  logic [1:0][15:0]        base_c;
  logic [1:0][11:0]        slope_x_c;
  logic [1:0][11:0]        slope_y_c;
  logic                    setup_start;
  logic [63:0]             job_pred_row;
  logic [3:0][7:0][7:0]    side_pred;

  venc_intra_setup u_setup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(setup_start),
    .avail_above(avail_above),
    .avail_left(avail_left),
    .above_y(mb_above_y),
    .left_y(mb_left_y),
    .corner_y(mb_corner_y),
    .above_c(mb_above_c),
    .left_c(mb_left_c),
    .corner_c(mb_corner_c),
    .luma_ready(luma_ready),
    .chroma_ready(chroma_ready),
    .dc_y(dc_y),
    .base_y(base_y),
    .slope_x_y(slope_x_y),
    .slope_y_y(slope_y_y),
    .dc_c(dc_c),
    .base_c(base_c),
    .slope_x_c(slope_x_c),
    .slope_y_c(slope_y_c)
  );

  venc_intra_predside u_predside (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_valid(win_now.valid),
    .row_kind(win_now.kind),
    .row_pair(win_now.pair),
    .row_index(win_now.row),
    .row_mode(win_now.mode),
    .above_y(mb_above_y),
    .left_y(mb_left_y),
    .above_c(mb_above_c),
    .left_c(mb_left_c),
    .dc_y(dc_y),
    .base_y(base_y),
    .slope_x_y(slope_x_y),
    .slope_y_y(slope_y_y),
    .dc_c(dc_c),
    .base_c(base_c),
    .slope_x_c(slope_x_c),
    .slope_y_c(slope_y_c),
    .pred(side_pred),
    .pred_job(job_pred_row)
  );

  // ------------------------------------------------------------------
  // SATD lanes
  // ------------------------------------------------------------------
  logic [LANES-1:0][16:0]  lane_cost;
  logic [31:0]             shared_src_lo;
  logic [31:0]             shared_src_hi;
  logic [31:0]             block_row;

  // Source row of the block for the lanes: from the port in the first pass, then from the buffer
  assign block_row = (sc <= 5'd4) ? src_row_now : src_buf[2'(5'd4 - sc)];

  always_ff @(posedge gclk_run) begin
    if (score_feed) begin
      shared_src_lo <= src_p1_rdata[31:0];
      shared_src_hi <= src_p1_rdata[63:32];
    end else begin
      shared_src_lo <= block_row;
      shared_src_hi <= block_row;
    end
  end
  logic [8:0][16:0]        cost_store;
  logic                    score_feed;

  assign score_feed = win_d2.valid && win_d2.score;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        task_ok;
    logic        task_half;
    logic [1:0]  task_mode;
    logic        i4_load;
    logic [3:0]  i4_mode_load;
    logic        i4_extra_now;
    logic [3:0]  i4_mode_extra;
    logic [31:0] i4_row;
    logic [31:0] row_src;
    logic        feed_valid;
    logic [1:0]  feed_index;
    logic [10:0] extra;

    // Task of this lane in a scoring window
    always_comb begin
      int t;
      t = int'(group_of(win_d2.group)) * TASKS + i;
      task_ok = (i < TASKS) && (t < 8);
      task_half = (t >= 4);
      task_mode = 2'(t % 4);
    end

    // Rows of this lane's 4x4 modes and the cost stage of each pass
    always_comb begin
      i4_load = 1'b0;
      i4_mode_load = 4'd0;
      i4_extra_now = 1'b0;
      i4_mode_extra = 4'd0;
      for (int p = 0; p < PASSES; p++) begin
        if (int'(sc) - 1 >= 4 * p && int'(sc) - 1 < 4 * p + 4 && p * LANES + i < 9) begin
          i4_load = i4_active;
          i4_mode_load = 4'(p * LANES + i);
        end
        if (int'(sc) == 7 + 4 * p && p * LANES + i < 9) begin
          i4_extra_now = (state == ST_RUN) && (blk < 5'd16);
          i4_mode_extra = 4'(p * LANES + i);
        end
      end
    end

    // Load the lane's row registers one cycle ahead of the lane
    always_ff @(posedge gclk_run) begin
      if (score_feed && task_ok) begin
        i4_row <= task_half ? side_pred[task_mode][7:4] : side_pred[task_mode][3:0];
      end else begin
        i4_row <= pred_all[i4_mode_load][4 * int'(2'(sc - 5'd1)) +: 4];
      end
    end

    // With eight tasks a window each lane reads a fixed half, so the lanes share two source registers
    if (TASKS == 8) begin : g_shared_src
      assign row_src = (i >= 4 && i < 8) ? shared_src_hi : shared_src_lo;
    end else begin : g_own_src
      always_ff @(posedge gclk_run) begin
        if (score_feed && task_ok) begin
          row_src <= task_half ? src_p1_rdata[63:32] : src_p1_rdata[31:0];
        end else begin
          row_src <= block_row;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_valid <= 1'b0;
      end else begin
        feed_valid <= (score_feed && task_ok) || i4_load;
      end
    end

    always_ff @(posedge clk) begin
      feed_index <= (score_feed && task_ok) ? win_d2.row : 2'(sc - 5'd1);
      if (i4_extra_now) begin
        extra <= (i4_mode_extra == pred_mode) ? {3'd0, lambda, 1'b0} : {1'b0, lambda, 3'd0};
      end else begin
        extra <= 11'd0;
      end
    end

    // A window must not feed the lane while a 4x4 pass does
    always_ff @(posedge clk) begin
      if (rst_n && score_feed && task_ok) begin
        assert (!i4_load)
          else $error("venc_intra: scoring window and 4x4 pass meet in lane %0d", i);
      end
    end

    // A 4x4 pass feeds rows 0 to 3 of modes 0 to 8
    always_ff @(posedge clk) begin
      if (rst_n && i4_load) begin
        assert (sc != 5'd0 && i4_mode_load <= 4'd8)
          else $error("venc_intra: lane %0d fed row of slot cycle %0d, mode %0d", i, sc, i4_mode_load);
      end
    end

    venc_satd_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .row_valid(feed_valid),
      .row_index(feed_index),
      .row_src(row_src),
      .row_pred(i4_row),
      .cost_extra(extra),
      .cost(lane_cost[i])
    );
  end

  // Keep the costs of earlier passes
  always_ff @(posedge gclk_run) begin
    for (int p = 0; p < PASSES - 1; p++) begin
      if (int'(sc) == 9 + 4 * p) begin
        for (int i = 0; i < LANES; i++) begin
          if (p * LANES + i < 9) begin
            cost_store[p * LANES + i] <= lane_cost[i];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // 4x4 mode decision and job
  // ------------------------------------------------------------------
  logic [8:0][16:0] mode_cost;
  logic [8:0]       group_pick_now;
  logic [2:0][16:0] group_cost_now;
  logic [8:0]       group_pick;
  logic [2:0][16:0] group_cost;
  logic [2:0]       group_ok;
  logic [2:0]       group_win;
  logic [2:0][15:0][7:0] group_pred;
  logic [3:0]       best_mode;
  logic [16:0]      best_cost;
  logic [15:0][7:0] best_pred;
  logic [19:0]      cost_i4;
  logic             gclk_cmp;

  // Best mode of each group of three; a candidate beats a later mode on a tie
  always_comb begin
    for (int m = 0; m < 9; m++) begin
      if (m >= (PASSES - 1) * LANES) begin
        mode_cost[m] = lane_cost[m - (PASSES - 1) * LANES];
      end else begin
        mode_cost[m] = cost_store[m];
      end
    end
    for (int g = 0; g < 3; g++) begin
      logic ab;
      logic ac;
      logic bc;
      ab = cand[3 * g] && (!cand[3 * g + 1] || mode_cost[3 * g] <= mode_cost[3 * g + 1]);
      ac = cand[3 * g] && (!cand[3 * g + 2] || mode_cost[3 * g] <= mode_cost[3 * g + 2]);
      bc = cand[3 * g + 1] && (!cand[3 * g + 2] || mode_cost[3 * g + 1] <= mode_cost[3 * g + 2]);
      group_pick_now[3 * g] = ab && ac;
      group_pick_now[3 * g + 1] = !(ab && ac) && bc;
      group_pick_now[3 * g + 2] = !(ab && ac) && !bc;
      group_cost_now[g] = ({17{group_pick_now[3 * g]}} & mode_cost[3 * g])
                        | ({17{group_pick_now[3 * g + 1]}} & mode_cost[3 * g + 1])
                        | ({17{group_pick_now[3 * g + 2]}} & mode_cost[3 * g + 2]);
    end
  end

  venc_clock_gate u_gate_cmp (
    .clk(clk),
    .enable(i4_active && sc == 5'(S_CMP)),
    .test_enable(scan_en),
    .gclk(gclk_cmp)
  );

  always_ff @(posedge gclk_cmp) begin
    group_pick <= group_pick_now;
    group_cost <= group_cost_now;
    for (int g = 0; g < 3; g++) begin
      group_ok[g] <= cand[3 * g] || cand[3 * g + 1] || cand[3 * g + 2];
    end
  end

  // Best of the three groups, with the groups' predictions selected meanwhile
  always_comb begin
    logic ab;
    logic ac;
    logic bc;
    ab = group_ok[0] && (!group_ok[1] || group_cost[0] <= group_cost[1]);
    ac = group_ok[0] && (!group_ok[2] || group_cost[0] <= group_cost[2]);
    bc = group_ok[1] && (!group_ok[2] || group_cost[1] <= group_cost[2]);
    group_win[0] = ab && ac;
    group_win[1] = !(ab && ac) && bc;
    group_win[2] = !(ab && ac) && !bc;
    best_mode = 4'd0;
    best_cost = 17'd0;
    best_pred = '0;
    for (int g = 0; g < 3; g++) begin
      group_pred[g] = '0;
      for (int k = 0; k < 3; k++) begin
        if (group_pick[3 * g + k]) begin
          group_pred[g] = group_pred[g] | pred_all[3 * g + k];
        end
      end
      if (group_win[g]) begin
        best_pred = best_pred | group_pred[g];
        best_cost = best_cost | group_cost[g];
        for (int k = 0; k < 3; k++) begin
          if (group_pick[3 * g + k]) begin
            best_mode = best_mode | 4'(3 * g + k);
          end
        end
      end
    end
  end

  // I4 job register
  logic              i4_job_valid;
  logic [3:0]        i4_job_blk;
  logic [127:0]      i4_job_pred;
  logic [143:0]      i4_job_resid;
  logic              i4_job_take;
  logic [4:0]        i4_jobs_taken;
  logic [4:0]        i4_rr_count;
  logic [16:0]       best_cost_reg;

  assign i4_job_take = i4_job_valid && rj_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i4_job_valid <= 1'b0;
    end else if (i4_active && sc == 5'(S_JOB)) begin
      i4_job_valid <= 1'b1;
    end else if (i4_job_take) begin
      i4_job_valid <= 1'b0;
    end
  end

  logic gclk_job;

  venc_clock_gate u_gate_job (
    .clk(clk),
    .enable(i4_active && sc == 5'(S_JOB)),
    .test_enable(scan_en),
    .gclk(gclk_job)
  );

  always_ff @(posedge gclk_job) begin
    i4_job_blk <= blk[3:0];
    best_cost_reg <= best_cost;
    for (int k = 0; k < 16; k++) begin
      i4_job_pred[8*k +: 8] <= best_pred[k];
      i4_job_resid[9*k +: 9] <= 9'({1'b0, src_buf[3 - k / 4][8*(k % 4) +: 8]}) - 9'({1'b0, best_pred[k]});
    end
  end

  always_ff @(posedge gclk_run) begin
    if (i4_active && sc == 5'(S_JOB)) begin
      blk_mode[blk[3:0]] <= best_mode;
      prev_flag[blk[3:0]] <= (best_mode == pred_mode);
      rem_mode[blk[3:0]] <= (best_mode < pred_mode) ? best_mode[2:0] : 3'(best_mode - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (init_now) begin
      cost_i4 <= 20'(lambda) * 20'd24;
    end else if (i4_active && sc == 5'(S_JOB + 1)) begin
      cost_i4 <= cost_i4 + {3'd0, best_cost_reg};
    end
  end

  // ------------------------------------------------------------------
  // Side scoring accumulation and the 16x16 and chroma decisions
  // ------------------------------------------------------------------
  window_t score_pipe [5];
  window_t score_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 5; n++) begin
        score_pipe[n] <= '0;
      end
    end else begin
      score_pipe[0] <= (score_feed && win_d2.row == 2'd3) ? win_d2 : '0;
      for (int n = 1; n < 5; n++) begin
        score_pipe[n] <= score_pipe[n - 1];
      end
    end
  end

  assign score_done = score_pipe[4];

  // Sum the lanes that scored each mode in the finished window
  logic [3:0][19:0] score_add;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      score_add[m] = 20'd0;
      for (int i = 0; i < LANES; i++) begin
        if (i < TASKS && int'(group_of(score_done.group)) * TASKS + i < 8 &&
            ((int'(group_of(score_done.group)) * TASKS + i) % 4) == m) begin
          score_add[m] = score_add[m] + {3'd0, lane_cost[i]};
        end
      end
    end
  end

  // Register the window's sums, then accumulate them
  logic             score_sum_valid;
  logic             score_sum_luma;
  logic [3:0][19:0] score_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_sum_valid <= 1'b0;
    end else begin
      score_sum_valid <= score_done.valid;
    end
  end

  always_ff @(posedge clk) begin
    score_sum <= score_add;
    score_sum_luma <= (score_done.kind == 2'd0);
    if (init_now) begin
      acc16 <= '0;
      accc <= '0;
    end else if (score_sum_valid) begin
      for (int m = 0; m < 4; m++) begin
        if (score_sum_luma) begin
          acc16[m] <= acc16[m] + score_sum[m];
        end else begin
          accc[m] <= accc[m] + score_sum[m];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_scored <= 5'd0;
      chroma_scored <= 5'd0;
    end else if (init_now) begin
      luma_scored <= 5'd0;
      chroma_scored <= 5'd0;
    end else if (score_sum_valid) begin
      if (score_sum_luma) begin
        luma_scored <= luma_scored + 5'd1;
      end else begin
        chroma_scored <= chroma_scored + 5'd1;
      end
    end
  end

  assign i16_decide_now = !i16_decided && !i16_pair_valid && (luma_scored == 5'(LUMA_ITEMS)) && (state == ST_RUN);
  assign ch_decide_now = !ch_decided && !ch_pair_valid && (chroma_scored == 5'(SCORE_ITEMS - LUMA_ITEMS)) && (state == ST_RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i16_decided <= 1'b0;
      ch_decided <= 1'b0;
      i16_pair_valid <= 1'b0;
      ch_pair_valid <= 1'b0;
    end else if (init_now) begin
      i16_decided <= 1'b0;
      ch_decided <= 1'b0;
      i16_pair_valid <= 1'b0;
      ch_pair_valid <= 1'b0;
    end else begin
      i16_pair_valid <= i16_decide_now;
      ch_pair_valid <= ch_decide_now;
      if (i16_pair_valid) begin
        i16_decided <= 1'b1;
      end
      if (ch_pair_valid) begin
        ch_decided <= 1'b1;
      end
    end
  end

  // Lowest cost among the candidates, ties to the lower mode, in two steps
  logic [3:0]       i16_ok;
  logic [3:0]       ch_ok;
  logic [1:0][1:0]  i16_pair_mode;
  logic [1:0][19:0] i16_pair_cost;
  logic [1:0]       i16_pair_ok;
  logic [1:0][1:0]  ch_pair_mode;
  logic [1:0][19:0] ch_pair_cost;
  logic [1:0]       ch_pair_ok;
  logic             i16_pair_valid;
  logic             ch_pair_valid;

  assign i16_ok = {avail_above && avail_left, 1'b1, avail_left, avail_above};
  assign ch_ok = {avail_above && avail_left, avail_above, avail_left, 1'b1};

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (i16_decide_now) begin
        if (i16_ok[2 * h] && (!i16_ok[2 * h + 1] || acc16[2 * h] <= acc16[2 * h + 1])) begin
          i16_pair_mode[h] <= 2'(2 * h);
          i16_pair_cost[h] <= acc16[2 * h];
        end else begin
          i16_pair_mode[h] <= 2'(2 * h + 1);
          i16_pair_cost[h] <= acc16[2 * h + 1];
        end
        i16_pair_ok[h] <= i16_ok[2 * h] || i16_ok[2 * h + 1];
      end
      if (ch_decide_now) begin
        if (ch_ok[2 * h] && (!ch_ok[2 * h + 1] || accc[2 * h] <= accc[2 * h + 1])) begin
          ch_pair_mode[h] <= 2'(2 * h);
          ch_pair_cost[h] <= accc[2 * h];
        end else begin
          ch_pair_mode[h] <= 2'(2 * h + 1);
          ch_pair_cost[h] <= accc[2 * h + 1];
        end
        ch_pair_ok[h] <= ch_ok[2 * h] || ch_ok[2 * h + 1];
      end
    end
    if (i16_pair_valid) begin
      if (i16_pair_ok[0] && (!i16_pair_ok[1] || i16_pair_cost[0] <= i16_pair_cost[1])) begin
        i16_mode <= i16_pair_mode[0];
        i16_cost <= i16_pair_cost[0];
      end else begin
        i16_mode <= i16_pair_mode[1];
        i16_cost <= i16_pair_cost[1];
      end
    end
    if (ch_pair_valid) begin
      if (ch_pair_ok[0] && (!ch_pair_ok[1] || ch_pair_cost[0] <= ch_pair_cost[1])) begin
        ch_mode <= ch_pair_mode[0];
      end else begin
        ch_mode <= ch_pair_mode[1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Pair buffers and side jobs
  // ------------------------------------------------------------------
  logic         job_feed;
  logic         fwd_job_valid;
  job_kind_t    fwd_job_kind;
  logic [3:0]   fwd_job_blk;
  logic [127:0] fwd_job_pred;
  logic [143:0] fwd_job_resid;
  logic         rec_job_valid;
  job_kind_t    rec_job_kind;
  logic [3:0]   rec_job_blk;
  logic [127:0] rec_job_pred;
  logic [143:0] rec_job_resid;
  logic         rec_offer;
  logic         pick_rec;
  logic         prefer_rec;
  logic         fwd_take;
  logic         rec_take;
  logic         rec_sc_valid;
  logic [7:0]   rec_sc_addr;
  logic [31:0]  rec_sc_data;
  logic         fwd_load;
  logic         rec_load;
  window_t      fwd_load_pick;
  logic         luma_sc_busy;
  logic [2:0]   luma_sc_count;
  logic         sc_luma_take;
  logic         sc_chroma_take;

  assign job_feed = win_d2.valid && !win_d2.score;

  // Buffer of each job window; a window marked second goes to the other pass's buffer
  assign fwd_load = win_start && (fwd_ok ? !fwd_into_rec : (rec_ok && rec_into_fwd));
  assign fwd_load_pick = fwd_ok ? fwd_pick : rec_pick;
  assign rec_load = win_start && (fwd_ok ? fwd_into_rec
                                         : ((rec_ok && !rec_into_fwd) || (!rec_ok && !score_ok && copy_ok)));

  venc_intra_pairbuf u_fwd_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(init_now),
    .load(fwd_load),
    .load_kind(fwd_load_pick.kind),
    .load_pair(fwd_load_pick.pair),
    .load_rec(fwd_load_pick.rec),
    .load_copy(1'b0),
    .row_write(job_feed && (win_d2.rec == win_d2.second)),
    .row_index(win_d2.row),
    .row_src(src_p1_rdata),
    .row_pred(job_pred_row),
    .busy(fwd_busy),
    .job_valid(fwd_job_valid),
    .job_kind(fwd_job_kind),
    .job_blk(fwd_job_blk),
    .job_pred(fwd_job_pred),
    .job_resid(fwd_job_resid),
    .job_take(fwd_take),
    .sc_valid(),
    .sc_addr(),
    .sc_data(),
    .sc_take(1'b0)
  );

  venc_intra_pairbuf u_rec_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(init_now),
    .load(rec_load),
    .load_kind(win_issue.kind),
    .load_pair(win_issue.pair),
    .load_rec(win_issue.rec),
    .load_copy(win_issue.copy),
    .row_write(job_feed && (win_d2.rec != win_d2.second)),
    .row_index(win_d2.row),
    .row_src(src_p1_rdata),
    .row_pred(job_pred_row),
    .busy(rec_busy),
    .job_valid(rec_job_valid),
    .job_kind(rec_job_kind),
    .job_blk(rec_job_blk),
    .job_pred(rec_job_pred),
    .job_resid(rec_job_resid),
    .job_take(rec_take),
    .sc_valid(rec_sc_valid),
    .sc_addr(rec_sc_addr),
    .sc_data(rec_sc_data),
    .sc_take(sc_chroma_take)
  );

  // Offer the two buffers in turn while both wait: each has its own bottleneck in
  // the reconstruction unit, so a refused job in one must not hold up the other
  assign rec_offer = rec_job_valid;
  assign pick_rec = rec_offer && (!fwd_job_valid || prefer_rec);
  assign side_job_valid = (fwd_job_valid || rec_offer) && !i4_job_valid;
  assign side_job_take = side_job_valid && rj_ready;
  assign fwd_take = side_job_take && !pick_rec;
  assign rec_take = side_job_take && pick_rec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_rec <= 1'b0;
      i16_fwd_taken <= 5'd0;
      ch_fwd_taken <= 4'd0;
    end else if (init_now) begin
      prefer_rec <= 1'b0;
      i16_fwd_taken <= 5'd0;
      ch_fwd_taken <= 4'd0;
    end else begin
      if (!side_job_take) begin
        prefer_rec <= !prefer_rec;
      end
      if (side_job_take && rj_kind == JOB_I16_FWD) begin
        i16_fwd_taken <= i16_fwd_taken + 5'd1;
      end
      if (side_job_take && rj_kind == JOB_CH_FWD) begin
        ch_fwd_taken <= ch_fwd_taken + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_item <= 6'd0;
      fwd_item <= 4'd0;
      rec_item <= 4'd0;
      copy_item <= 3'd0;
    end else if (init_now) begin
      score_item <= 6'd0;
      fwd_item <= 4'd0;
      rec_item <= 4'd0;
      copy_item <= 3'd0;
    end else if (win_start) begin
      if (fwd_ok) begin
        fwd_item <= fwd_item + 4'd1;
      end else if (rec_ok) begin
        rec_item <= rec_item + 4'd1;
      end else if (score_ok) begin
        score_item <= score_item + 6'd1;
      end else if (copy_ok) begin
        copy_item <= copy_item + 3'd1;
      end
    end
  end

  assign rj_valid = i4_job_valid || side_job_valid;
  assign rj_kind = i4_job_valid ? JOB_I4 : (pick_rec ? rec_job_kind : fwd_job_kind);
  assign rj_blk = i4_job_valid ? i4_job_blk : (pick_rec ? rec_job_blk : fwd_job_blk);
  assign rj_pred = i4_job_valid ? i4_job_pred : (pick_rec ? rec_job_pred : fwd_job_pred);
  assign rj_resid = i4_job_valid ? i4_job_resid : (pick_rec ? rec_job_resid : fwd_job_resid);

  // ------------------------------------------------------------------
  // Source copy for I_PCM
  // ------------------------------------------------------------------
  logic [3:0] luma_sc_blk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_sc_busy <= 1'b0;
      luma_sc_count <= 3'd0;
      luma_sc_blk <= 4'd0;
    end else if (i4_active && sc == 5'd5) begin
      luma_sc_busy <= 1'b1;
      luma_sc_count <= 3'd0;
      luma_sc_blk <= blk[3:0];
    end else if (sc_luma_take) begin
      luma_sc_count <= luma_sc_count + 3'd1;
      if (luma_sc_count == 3'd3) begin
        luma_sc_busy <= 1'b0;
      end
    end
  end

  // Luma words first, because the block's source buffer is reloaded at the next slot
  always_comb begin
    sc_luma_take = 1'b0;
    sc_chroma_take = 1'b0;
    if (luma_sc_busy) begin
      sc_valid = 1'b1;
      sc_addr = 8'd128 + {2'd0, luma_sc_blk[3], luma_sc_blk[1], luma_sc_count[1:0], luma_sc_blk[2], luma_sc_blk[0]};
      sc_data = src_buf[2'd3 - luma_sc_count[1:0]];
      sc_luma_take = sc_ready;
    end else begin
      sc_valid = rec_sc_valid;
      sc_addr = rec_sc_addr;
      sc_data = rec_sc_data;
      sc_chroma_take = rec_sc_valid && sc_ready;
    end
  end

  // ------------------------------------------------------------------
  // Reconstructed neighbours
  // ------------------------------------------------------------------
  logic        skip_mb;
  logic        edge_busy;
  logic [5:0]  edge_step;
  logic        edge_last;
  logic [5:0]  edge_pipe [2];
  logic [1:0]  edge_pipe_valid;
  logic [5:0]  edge_beat;
  logic [63:0] edge_data;

  assign nbr_enable = rr_valid || init_now || edge_pipe_valid[1] || pcm_exit;

  always_ff @(posedge gclk_nbr) begin
    if (rr_i4) begin
      for (int k = 0; k < 4; k++) begin
        work_top[{rr_blk[2], rr_blk[0], 2'(k)}] <= rr_pix[8*(12 + k) +: 8];
        work_left[{rr_blk[3], rr_blk[1], 2'(k)}] <= rr_pix[8*(4*k + 3) +: 8];
      end
      if ({rr_blk[2], rr_blk[0]} != 2'd3 && {rr_blk[3], rr_blk[1]} != 2'd3) begin
        block_corner[3 * {rr_blk[3], rr_blk[1]} + 4'({rr_blk[2], rr_blk[0]})] <= rr_pix[8*15 +: 8];
      end
    end
    if (rr_i16) begin
      if ({rr_blk[3], rr_blk[1]} == 2'd3) begin
        for (int k = 0; k < 4; k++) begin
          edge_bottom_y[{rr_blk[2], rr_blk[0], 2'(k)}] <= rr_pix[8*(12 + k) +: 8];
        end
      end
      if ({rr_blk[2], rr_blk[0]} == 2'd3) begin
        for (int k = 0; k < 4; k++) begin
          edge_right_y[{rr_blk[3], rr_blk[1], 2'(k)}] <= rr_pix[8*(4*k + 3) +: 8];
        end
      end
    end
    if (rr_ch && rr_blk[0]) begin
      for (int k = 0; k < 4; k++) begin
        mb_left_c[rr_blk[2]][{rr_blk[1], 2'(k)}] <= rr_pix[8*(4*k + 3) +: 8];
      end
    end
    if (init_now) begin
      work_top <= start_fast ? pf_above_y : mb_above_y;
      work_left <= left_from_edge ? edge_right_y : work_left;
    end

    // Edges of a skipped MB from the slot's reference words; chroma bottom rows go to work_top
    if (edge_pipe_valid[1]) begin
      case (edge_pipe[1][2:0])
        3'd0: edge_right_y[7:0] <= edge_data;
        3'd1: edge_right_y[15:8] <= edge_data;
        3'd2: mb_left_c[0] <= edge_data;
        3'd3: mb_left_c[1] <= edge_data;
        3'd4: edge_bottom_y[7:0] <= edge_data;
        3'd5: edge_bottom_y[15:8] <= edge_data;
        3'd6: work_top[7:0] <= edge_data;
        default: work_top[15:8] <= edge_data;
      endcase
    end

    // Edges of an I_PCM MB from the source edges kept during the MB
    if (pcm_exit) begin
      edge_right_y <= pcm_right_y;
      edge_bottom_y <= pcm_bottom_y;
      mb_left_c <= pcm_right_c;
      work_top <= pcm_bottom_c;
    end
  end

  // Keep the source's right column and bottom row as the block rows and the chroma copy pass by
  logic [15:0][7:0]     pcm_right_y;
  logic [15:0][7:0]     pcm_bottom_y;
  logic [1:0][7:0][7:0] pcm_right_c;
  logic [15:0][7:0]     pcm_bottom_c;

  always_ff @(posedge gclk_run) begin
    if (i4_active && sc == 5'd5) begin
      if (bx == 2'd3) begin
        for (int r = 0; r < 4; r++) begin
          pcm_right_y[{by, 2'(r)}] <= src_buf[3 - r][31:24];
        end
      end
      if (by == 2'd3) begin
        for (int c = 0; c < 4; c++) begin
          pcm_bottom_y[{bx, 2'(c)}] <= src_buf[0][8 * c +: 8];
        end
      end
    end
    if (win_d2.valid && win_d2.copy) begin
      pcm_right_c[win_d2.kind == 2'd2][{win_d2.pair[0], win_d2.row}] <= src_p1_rdata[63:56];
      if (win_d2.pair[0] && win_d2.row == 2'd3 && win_d2.kind == 2'd2) begin
        pcm_bottom_c[15:8] <= src_p1_rdata;
      end
      if (win_d2.pair[0] && win_d2.row == 2'd3 && win_d2.kind != 2'd2) begin
        pcm_bottom_c[7:0] <= src_p1_rdata;
      end
    end
  end

  // Left column of the new MB
  logic gclk_init;

  venc_clock_gate u_gate_init (
    .clk(clk),
    .enable(init_now),
    .test_enable(scan_en),
    .gclk(gclk_init)
  );

  always_ff @(posedge gclk_init) begin
    mb_left_y <= left_from_edge ? edge_right_y : work_left;
  end

  // ------------------------------------------------------------------
  // Slot counter
  // ------------------------------------------------------------------
  logic        jobs_done;
  logic        sc_all_done;
  logic [6:0]  sc_count;
  logic        rm_done_sent;
  logic        rs_seen;
  logic [3:0]  rs_cbp_i4_reg;
  logic        rs_cbp_i16_reg;
  logic [1:0]  rs_cbp_chroma_reg;
  logic [14:0] bound_sum;
  logic        run_done;

  assign jobs_done = (i4_jobs_taken == 5'd16) && (side_jobs_taken == 6'd48);
  assign sc_all_done = (sc_count == 7'd96);
  assign advance_ok = !luma_sc_busy;
  assign run_done = rm_done_sent && rs_seen && (i4_rr_count == 5'd16) && (side_rr_count == 5'd24);

  // A block that starts right at the end of the slot takes its neighbour from the reconstruction port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_on_time <= 1'b0;
    end else begin
      c0_on_time <= (state == ST_RUN) && slot_end && !hold && advance_ok && (blk < 5'd15);
    end
  end

  // Stage 3 keeps only a few descriptors unreleased, far below the skip counters' range
  always_ff @(posedge clk) begin
    if (rst_n && skip_push) begin
      assert (cv_trailing != 4'd15)
        else $error("venc_intra: too many skipped MBs awaiting release");
    end
  end

  // The above-left sample of an inner block lies in the 3 x 3 corner store
  always_ff @(posedge clk) begin
    if (rst_n && i4_active && sc == 5'd0 && bx != 2'd0 && by != 2'd0) begin
      assert (3 * (int'(by) - 1) + int'(bx) - 1 <= 8)
        else $error("venc_intra: corner sample %0d of block (%0d, %0d)", 3 * (int'(by) - 1) + int'(bx) - 1, bx, by);
    end
  end

  // The lambda table covers QP 0 to 51
  always_ff @(posedge clk) begin
    if (rst_n && qp_pending && qp_ack) begin
      assert (qp_value <= 6'd51)
        else $error("venc_intra: row QP %0d beyond the lambda table", qp_value);
    end
  end

  // A coded MB must find its writeback bank free of writeback and of unread I_PCM samples
  always_ff @(posedge clk) begin
    if (rst_n && start_mb) begin
      assert (!(bank_busy[0] || bank_pcm[0]) || !(bank_busy[1] || bank_pcm[1]))
        else $error("venc_intra: MB started with both writeback banks held (busy %b, I_PCM %b)", bank_busy, bank_pcm);
    end
  end

  // A window must find its pair buffer empty, whichever pass lent it
  always_ff @(posedge clk) begin
    if (rst_n && fwd_load) begin
      assert (!fwd_busy)
        else $error("venc_intra: window loaded into the busy first-pass buffer");
    end
    if (rst_n && rec_load) begin
      assert (!rec_busy)
        else $error("venc_intra: window loaded into the busy second-pass buffer");
    end
  end

  // The loop relies on the reconstruction unit's fixed latency for Intra 4x4 jobs
  always_ff @(posedge clk) begin
    if (rst_n && c0_on_time && i4_active && sc == 5'd0) begin
      assert (rr_i4 && rr_blk == blk[3:0] - 4'd1)
        else $error("venc_intra: block %0d reconstruction not back after the fixed latency", blk[3:0] - 4'd1);
    end
    if (rst_n && i4_job_valid) begin
      assert (rj_ready)
        else $error("venc_intra: Intra 4x4 job refused");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk <= 5'd0;
      sc <= 5'd0;
      hold <= 1'b0;
    end else if (init_now) begin
      blk <= 5'd0;
      sc <= 5'd0;
      hold <= 1'b0;
    end else if (state == ST_RUN) begin
      if (hold || slot_end) begin
        if (advance_ok) begin
          hold <= 1'b0;
          sc <= 5'd0;
          blk <= (blk == 5'd31) ? blk : blk + 5'd1;
        end else begin
          hold <= 1'b1;
        end
      end else begin
        sc <= sc + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i4_jobs_taken <= 5'd0;
      i4_rr_count <= 5'd0;
      side_jobs_taken <= 6'd0;
      side_rr_count <= 5'd0;
      sc_count <= 7'd0;
      rm_done_sent <= 1'b0;
      rm_done <= 1'b0;
      rs_seen <= 1'b0;
    end else if (init_now) begin
      i4_jobs_taken <= 5'd0;
      i4_rr_count <= 5'd0;
      side_jobs_taken <= 6'd0;
      side_rr_count <= 5'd0;
      sc_count <= 7'd0;
      rm_done_sent <= 1'b0;
      rm_done <= 1'b0;
      rs_seen <= 1'b0;
    end else begin
      rm_done <= 1'b0;
      if (i4_job_take) begin
        i4_jobs_taken <= i4_jobs_taken + 5'd1;
      end
      if (rr_i4) begin
        i4_rr_count <= i4_rr_count + 5'd1;
      end
      if (side_job_take) begin
        side_jobs_taken <= side_jobs_taken + 6'd1;
      end
      if (rr_i16 || rr_ch) begin
        side_rr_count <= side_rr_count + 5'd1;
      end
      if (sc_valid && sc_ready) begin
        sc_count <= sc_count + 7'd1;
      end
      if (state == ST_RUN && jobs_done && sc_all_done && !rm_done_sent) begin
        rm_done <= 1'b1;
        rm_done_sent <= 1'b1;
      end
      if (rs_valid && state == ST_RUN) begin
        rs_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rs_valid && state == ST_RUN) begin
      rs_cbp_i4_reg <= rs_cbp_i4;
      rs_cbp_i16_reg <= rs_cbp_i16_ac;
      rs_cbp_chroma_reg <= rs_cbp_chroma;
      bound_sum <= 15'd128 + ((i16_cost < cost_i4) ? {2'd0, rs_bound_i16} : {2'd0, rs_bound_i4})
                 + {2'd0, rs_bound_chroma};
    end
  end

  // ------------------------------------------------------------------
  // MB sequencing
  // ------------------------------------------------------------------
  mb_kind_t    kind;
  logic [1:0]  i4_region;
  logic [1:0]  i16_region;
  logic        chroma_region;
  logic        bank;
  logic [2:0]  luma_busy;
  logic [1:0]  chroma_busy;
  logic [1:0]  bank_busy;
  logic [1:0]  bank_pcm;
  logic [1:0]  cv_count;
  logic [1:0]  wb_count;
  logic [1:0][5:0] cv_queue;
  logic [1:0][3:0] cv_skips;
  logic [3:0]  cv_trailing;
  logic        skip_push;
  logic [1:0]  wb_queue;
  logic        cv_push;
  logic        wb_push;
  logic [5:0]  cv_entry;
  logic        luma_write_busy;
  logic [2:0]  luma_write_step;
  logic        luma_write_done;
  logic        chroma_write_busy;
  logic [2:0]  chroma_write_step;
  logic        chroma_write_done;
  logic        modes_write_pending;
  logic        modes_write_done;
  logic        desc_done;
  logic        early_write;
  logic        early_started;
  logic        i16_wins;
  logic        desc_load;
  logic        desc_loaded;

  assign i16_wins = i16_cost < cost_i4;
  assign resources_ok = (cv_count <= 2'd1) && (wb_count <= 2'd1);
  assign accept = (state == ST_IDLE) && slot_valid && (!next_needs_fetch || pf_ready);
  assign writes_ready = luma_write_done && chroma_write_done && modes_write_done;

  // A coded MB that needs no row QP starts in the cycle it is taken
  assign start_fast = accept && !slot_tag.skip && (slot_tag.mb_x != 8'd0) && resources_ok && writes_ready;
  assign start_slow = (state == ST_QP) && !qp_pending && !skip_mb && resources_ok && writes_ready;
  assign start_mb = start_fast || start_slow;
  assign init_now = start_fast || (state == ST_INIT);
  assign mb_exit = (state == ST_RUN) && run_done;
  assign pcm_now = (bound_sum > 15'(PCM_BIT_LIMIT));
  assign pcm_exit = mb_exit && pcm_now;
  assign setup_start = (state == ST_RUN) && (blk == 5'd0) && (sc == 5'd0) && !hold;

  // Successors of the slice row counter and the last columns, ahead of the accept
  logic [7:0] row_mod_next;
  logic [7:0] row_mod_after;
  logic [7:0] first_successor;
  logic [7:0] width_last;

  always_ff @(posedge clk) begin
    row_mod_next <= (row_mod + 8'd1 >= cfg_slice_rows) ? 8'd0 : row_mod + 8'd1;
    row_mod_after <= (row_mod_next + 8'd1 >= cfg_slice_rows) ? 8'd0 : row_mod_next + 8'd1;
    first_successor <= (cfg_slice_rows <= 8'd1) ? 8'd0 : 8'd1;
    width_last <= cfg_width - 8'd1;
  end

  // Start the luma line write once both candidates' bottom rows are final
  assign early_write = (state == ST_RUN) && !early_started && (i4_rr_count == 5'd16) &&
                       (side_rr_count == 5'd24) && i16_decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      tag <= '0;
      slot <= 3'd0;
      row_mod <= 8'd0;
      avail_left <= 1'b0;
      avail_above <= 1'b0;
      avail_above_right <= 1'b0;
      next_needs_fetch <= 1'b0;
      next_x <= 8'd0;
      skip_mb <= 1'b0;
      kind <= MB_I4;
      slot_release <= 1'b0;
      rm_start <= 1'b0;
      early_started <= 1'b0;
      left_from_edge <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      rm_start <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (accept) begin
            logic [7:0] mod_now;
            logic [7:0] mod_after;
            logic       row_end;
            tag <= slot_tag;
            slot <= slot_num;
            skip_mb <= slot_tag.skip;

            // Row of the MB inside its slice, from the precomputed successors
            if (slot_tag.first_mb) begin
              mod_now = 8'd0;
              mod_after = first_successor;
            end else if (slot_tag.mb_x == 8'd0) begin
              mod_now = row_mod_next;
              mod_after = row_mod_after;
            end else begin
              mod_now = row_mod;
              mod_after = row_mod_next;
            end
            row_mod <= mod_now;
            row_end = (slot_tag.mb_x == width_last);
            avail_left <= (slot_tag.mb_x != 8'd0);
            avail_above <= (mod_now != 8'd0);
            avail_above_right <= (mod_now != 8'd0) && !row_end;

            // Predict the next MB for the neighbour prefetch
            if (slot_tag.last_mb) begin
              next_needs_fetch <= 1'b0;
              next_x <= 8'd0;
                    end else if (row_end) begin
              next_x <= 8'd0;
              next_needs_fetch <= (mod_after != 8'd0);
            end else begin
              next_x <= slot_tag.mb_x + 8'd1;
              next_needs_fetch <= (mod_now != 8'd0);
            end
            if (start_fast) begin
              state <= ST_RUN;
              rm_start <= 1'b1;
              early_started <= 1'b0;
            end else begin
              state <= ST_QP;
            end
          end
        end
        ST_QP: begin
          if (!qp_pending && skip_mb) begin
            state <= ST_EDGE;
          end else if (start_slow) begin
            state <= ST_INIT;
            rm_start <= 1'b1;
          end
        end
        ST_INIT: begin
          state <= ST_RUN;
          early_started <= 1'b0;
        end
        ST_RUN: begin
          if (early_write) begin
            early_started <= 1'b1;
          end
          if (mb_exit) begin
            if (pcm_now) begin
              kind <= MB_PCM;
              left_from_edge <= 1'b1;
            end else begin
              kind <= i16_wins ? MB_I16 : MB_I4;
              left_from_edge <= i16_wins;
            end
            slot_release <= 1'b1;
            state <= ST_WRITE;
          end
        end
        ST_EDGE: begin
          if (edge_last) begin
            slot_release <= 1'b1;
            left_from_edge <= 1'b1;
            kind <= MB_SKIP;
            state <= ST_WRITE;
          end
        end
        ST_WRITE: begin
          if (luma_write_done && chroma_write_done && modes_write_done && desc_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Edge reads of skipped MBs: the reference's 8 edge words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_busy <= 1'b0;
      edge_step <= 6'd0;
      edge_pipe_valid <= 2'b00;
      edge_pipe[0] <= 6'd0;
      edge_pipe[1] <= 6'd0;
    end else begin
      edge_pipe_valid <= {edge_pipe_valid[0], edge_busy};
      edge_pipe[1] <= edge_pipe[0];
      edge_pipe[0] <= edge_beat;
      if (state != ST_EDGE) begin
        edge_busy <= 1'b0;
        edge_step <= 6'd0;
      end else if (!edge_busy && !edge_last && edge_step == 6'd0 && !edge_pipe_valid[0] && !edge_pipe_valid[1]) begin
        edge_busy <= 1'b1;
      end else if (edge_busy) begin
        edge_step <= edge_step + 6'd1;
        if (edge_step == 6'd7) begin
          edge_busy <= 1'b0;
        end
      end
    end
  end

  assign edge_beat = 6'd48 + {3'd0, edge_step[2:0]};

  assign edge_data = src_p1_rdata;
  assign edge_last = (state == ST_EDGE) && !edge_busy && edge_pipe_valid[1] && !edge_pipe_valid[0];

  // First row of the next block, read in the cycle that starts it
  logic       first_row_read;
  logic [3:0] next_blk;
  logic [1:0] next_bx;
  logic [1:0] next_by;

  assign first_row_read = init_now ||
                          ((state == ST_RUN) && (slot_end || hold) && advance_ok && (blk < 5'd15));
  assign next_blk = init_now ? 4'd0 : blk[3:0] + 4'd1;
  assign next_bx = {next_blk[2], next_blk[0]};
  assign next_by = {next_blk[3], next_blk[1]};

  // Source port: block rows, window rows, edge reads
  always_comb begin
    src_p1_en = 1'b0;
    src_p1_addr = {slot, 6'd0};
    if (first_row_read) begin
      src_p1_en = 1'b1;
      src_p1_addr = {(state == ST_IDLE) ? slot_num : slot, 1'b0, next_by, 2'd0, next_bx[1]};
    end else if (i4_active && sc <= 5'd2) begin
      src_p1_en = 1'b1;
      src_p1_addr = {slot, 1'b0, by, 2'(sc + 5'd1), bx[1]};
    end else if (win_now.valid) begin
      src_p1_en = 1'b1;
      if (win_now.kind == 2'd0) begin
        src_p1_addr = {slot, 1'b0, win_now.pair[2], win_now.pair[0], win_now.row, win_now.pair[1]};
      end else begin
        src_p1_addr = {slot, 2'b10, win_now.kind == 2'd2, win_now.pair[0], win_now.row};
      end
    end else if (edge_busy) begin
      src_p1_en = 1'b1;
      src_p1_addr = {slot, edge_beat};
    end
  end

  // ------------------------------------------------------------------
  // Line-above writes and the neighbour mode word
  // ------------------------------------------------------------------
  logic        luma_write_start;
  logic        chroma_write_start;
  logic [15:0][7:0] luma_bottom;
  logic        luma_from_work;

  assign skip_edges_done = (state == ST_EDGE) && edge_last;
  assign luma_write_start = early_write || skip_edges_done || pcm_exit;
  assign chroma_write_start = skip_edges_done || pcm_exit;
  assign luma_bottom = luma_from_work ? work_top : edge_bottom_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_from_work <= 1'b0;
    end else if (luma_write_start) begin
      luma_from_work <= early_write && !i16_wins;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_write_busy <= 1'b0;
      luma_write_step <= 3'd0;
      luma_write_done <= 1'b1;
      chroma_write_busy <= 1'b0;
      chroma_write_step <= 3'd0;
      chroma_write_done <= 1'b1;
    end else begin
      if (init_now || (accept && slot_tag.skip)) begin
        luma_write_done <= 1'b0;
      end else if (luma_write_start) begin
        luma_write_busy <= 1'b1;
        luma_write_step <= 3'd0;
        luma_write_done <= 1'b0;
      end else if (luma_write_busy) begin
        luma_write_step <= luma_write_step + 3'd1;
        if (luma_write_step == 3'd3) begin
          luma_write_busy <= 1'b0;
          luma_write_done <= 1'b1;
        end
      end
      if (init_now) begin
        chroma_write_done <= 1'b1;
      end else if (accept && slot_tag.skip) begin
        chroma_write_done <= 1'b0;
      end else if (chroma_write_start) begin
        chroma_write_busy <= 1'b1;
        chroma_write_step <= 3'd0;
        chroma_write_done <= 1'b0;
      end else if (chroma_write_busy) begin
        chroma_write_step <= chroma_write_step + 3'd1;
        if (chroma_write_step == 3'd3) begin
          chroma_write_busy <= 1'b0;
          chroma_write_done <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    above_y_p0_en = luma_write_busy;
    above_y_p0_we = luma_write_busy;
    above_y_p0_wmask = 4'hF;
    above_y_p0_addr = {tag.mb_x[6:0], luma_write_step[1:0]};
    above_y_p0_wdata = luma_bottom[4 * luma_write_step[1:0] +: 4];
    above_c_p0_wmask = 4'hF;
    if (chroma_write_busy) begin
      above_c_p0_en = 1'b1;
      above_c_p0_we = 1'b1;
      above_c_p0_addr = {tag.mb_x[6:0], chroma_write_step[1:0]};
      above_c_p0_wdata = work_top[4 * chroma_write_step[1:0] +: 4];
    end else begin
      above_c_p0_en = rr_ch && rr_blk[1];
      above_c_p0_we = rr_ch && rr_blk[1];
      above_c_p0_addr = {tag.mb_x[6:0], rr_blk[2], rr_blk[0]};
      above_c_p0_wdata = rr_pix[127:96];
    end
  end

  // Neighbour SRAM writes of the bottom blocks' modes
  logic [15:0] modes_word;
  logic        modes_i4;

  assign modes_i4 = (state == ST_RUN) && !i16_wins;
  assign modes_word = modes_i4 ? {blk_mode[15], blk_mode[14], blk_mode[11], blk_mode[10]} : 16'h2222;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modes_write_pending <= 1'b0;
      modes_write_done <= 1'b1;
    end else begin
      if (init_now || (accept && slot_tag.skip)) begin
        modes_write_done <= 1'b0;
        modes_write_pending <= 1'b0;
      end else if (early_write || skip_edges_done || pcm_exit) begin
        modes_write_pending <= 1'b1;
        modes_write_done <= 1'b0;
      end else if (modes_write_pending && nbr_s2_wr_gnt) begin
        modes_write_pending <= 1'b0;
        modes_write_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early_write || skip_edges_done || pcm_exit) begin
      nbr_s2_wr_data <= {16'd0, (early_write ? modes_word : 16'h2222)};
    end
  end

  assign nbr_s2_wr_req = modes_write_pending;
  assign nbr_s2_wr_addr = {tag.mb_x[6:0], 1'b0};
  assign nbr_s2_wr_mask = 4'b0011;

  // Modes of the right column for the next MB
  always_ff @(posedge clk) begin
    if (state == ST_WRITE) begin
      if (kind == MB_I4) begin
        left_modes <= {blk_mode[15], blk_mode[13], blk_mode[7], blk_mode[5]};
      end else begin
        left_modes <= 16'h2222;
      end
    end
  end

  // ------------------------------------------------------------------
  // Neighbour prefetch for the next MB
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {
    PF_OFF,
    PF_ARMED,
    PF_READ,
    PF_WAIT,
    PF_READY
  } pf_state_t;

  pf_state_t pf_state;
  logic      pf_trigger;

  assign pf_ready = (pf_state == PF_READY);
  assign pf_busy = (pf_state == PF_READ);
  assign writes_done = (state == ST_IDLE);

  // Narrow frames read the line above only after the previous MB has written it
  assign pf_trigger = (pf_state == PF_ARMED) && ((cfg_width > 8'd2) || writes_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_state <= PF_OFF;
      pf_step <= 3'd0;
      pf_x <= 8'd0;
      pf_y_valid <= 2'b00;
      pf_c_valid <= 2'b00;
      pf_y_pipe[0] <= 3'd0;
      pf_y_pipe[1] <= 3'd0;
      pf_nbr_wait <= 1'b0;
      pf_nbr_pipe <= 2'b00;
      pf_nbr_done <= 1'b0;
    end else begin
      pf_y_valid <= {pf_y_valid[0], pf_busy};
      pf_c_valid <= {pf_c_valid[0], pf_busy && pf_step < 3'd4};
      pf_y_pipe[1] <= pf_y_pipe[0];
      pf_y_pipe[0] <= pf_step;
      pf_nbr_pipe <= {pf_nbr_pipe[0], pf_nbr_wait && nbr_s2_rd_gnt};
      if (pf_nbr_wait && nbr_s2_rd_gnt) begin
        pf_nbr_wait <= 1'b0;
      end
      if (pf_nbr_pipe[1]) begin
        pf_nbr_done <= 1'b1;
      end
      case (pf_state)
        PF_OFF: begin
          if (accepted && next_needs_fetch) begin
            pf_state <= PF_ARMED;
            pf_x <= next_x;
          end
        end
        PF_ARMED: begin
          if (pf_trigger) begin
            pf_state <= PF_READ;
            pf_step <= 3'd0;
            pf_nbr_wait <= 1'b1;
            pf_nbr_done <= 1'b0;
          end
        end
        PF_READ: begin
          pf_step <= pf_step + 3'd1;
          if (pf_step == 3'd4) begin
            pf_state <= PF_WAIT;
          end
        end
        PF_WAIT: begin
          if (pf_y_valid == 2'b00 && pf_c_valid == 2'b00 && (pf_nbr_done || pf_nbr_pipe[1])) begin
            pf_state <= PF_READY;
          end
        end
        default: begin
          if (accept) begin
            pf_state <= PF_OFF;
          end
        end
      endcase
    end
  end

  assign above_y_p1_en = pf_busy;
  assign above_y_p1_addr = {pf_x[6:0], 2'b00} + {6'd0, pf_step};
  assign above_c_p1_en = pf_busy && pf_step < 3'd4;
  assign above_c_p1_addr = {pf_x[6:0], pf_step[1:0]};
  assign nbr_s2_rd_req = pf_nbr_wait;
  assign nbr_s2_rd_addr = {pf_x[6:0], 1'b0};

  // Shift the words in as they arrive: luma words 0 to 3 and the above-right word, chroma 0 to 3
  logic       gclk_pf_y;
  logic       gclk_pf_c;
  logic       gclk_accept;
  logic [4:0][31:0] pf_y_words;
  logic [3:0][31:0] pf_c_words;

  venc_clock_gate u_gate_pf_y (
    .clk(clk),
    .enable(pf_y_valid[1]),
    .test_enable(scan_en),
    .gclk(gclk_pf_y)
  );

  venc_clock_gate u_gate_pf_c (
    .clk(clk),
    .enable(pf_c_valid[1]),
    .test_enable(scan_en),
    .gclk(gclk_pf_c)
  );

  always_ff @(posedge gclk_pf_y) begin
    pf_y_words <= {pf_y_words[3:0], above_y_p1_rdata};
  end

  always_ff @(posedge gclk_pf_c) begin
    pf_c_words <= {pf_c_words[2:0], above_c_p1_rdata};
  end

  always_ff @(posedge clk) begin
    if (pf_nbr_pipe[1]) begin
      pf_modes <= nbr_rdata[15:0];
    end
  end

  assign pf_above_y = {pf_y_words[1], pf_y_words[2], pf_y_words[3], pf_y_words[4]};
  assign pf_above_right = pf_y_words[0];
  assign pf_above_c[0] = {pf_c_words[2], pf_c_words[3]};
  assign pf_above_c[1] = {pf_c_words[0], pf_c_words[1]};

  // Take the prefetched row over at accept; the old last pixel is the new corner
  venc_clock_gate u_gate_accept (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(gclk_accept)
  );

  always_ff @(posedge gclk_accept) begin
    mb_corner_y <= mb_above_y[15];
    mb_corner_c[0] <= mb_above_c[0][7];
    mb_corner_c[1] <= mb_above_c[1][7];
    mb_above_y <= pf_above_y;
    mb_above_right <= pf_above_right;
    mb_above_c <= pf_above_c;
    above_modes <= pf_modes;
  end

  // ------------------------------------------------------------------
  // Row QP
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qp_pending <= 1'b0;
      row_qp <= 6'd26;
      lambda <= 7'd5;
    end else begin
      if (accept && slot_tag.mb_x == 8'd0) begin
        qp_pending <= 1'b1;
      end else if (qp_pending && qp_ack) begin
        qp_pending <= 1'b0;
        row_qp <= qp_value;
        lambda <= lambda_of(qp_value);
      end
    end
  end

  assign qp_req = qp_pending;
  assign qp_req_tag = tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  // ------------------------------------------------------------------
  // Regions and banks
  // ------------------------------------------------------------------
  always_comb begin
    cv_entry = {bank, kind != MB_PCM, (kind == MB_I16) ? i16_region : i4_region, kind != MB_PCM, chroma_region};
  end

  assign cv_push = (state == ST_WRITE) && !skip_mb && desc_load;
  assign skip_push = (state == ST_WRITE) && skip_mb && desc_load;
  assign wb_push = cv_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_busy <= 3'b000;
      chroma_busy <= 2'b00;
      bank_busy <= 2'b00;
      bank_pcm <= 2'b00;
      cv_count <= 2'd0;
      wb_count <= 2'd0;
      cv_queue <= '0;
      cv_skips <= '0;
      cv_trailing <= 4'd0;
      wb_queue <= 2'b00;
      i4_region <= 2'd0;
      i16_region <= 2'd1;
      chroma_region <= 1'b0;
      bank <= 1'b0;
    end else begin
      logic [2:0] luma_next;
      logic [1:0] chroma_next;
      logic [1:0] bank_next;
      logic [1:0] bank_pcm_next;
      logic [1:0][5:0] cv_queue_next;
      logic [1:0][3:0] cv_skips_next;
      logic [3:0] cv_trailing_next;
      logic [1:0] wb_queue_next;
      logic [1:0] cv_count_next;
      logic [1:0] wb_count_next;
      luma_next = luma_busy;
      chroma_next = chroma_busy;
      bank_next = bank_busy;
      bank_pcm_next = bank_pcm;
      cv_queue_next = cv_queue;
      cv_skips_next = cv_skips;
      cv_trailing_next = cv_trailing;
      wb_queue_next = wb_queue;
      cv_count_next = cv_count;
      wb_count_next = wb_count;

      // Stage 3 releases every descriptor in order, skipped MBs too: a release first
      // counts off the skipped MBs sent ahead of the oldest coded MB, then frees that MB's regions
      if (cv_region_release) begin
        if (cv_count == 2'd0) begin
          cv_trailing_next = cv_trailing - 4'd1;
        end else if (cv_skips[0] != 4'd0) begin
          cv_skips_next[0] = cv_skips[0] - 4'd1;
        end else begin
          if (cv_queue[0][4]) begin
            luma_next[cv_queue[0][3:2]] = 1'b0;
          end
          if (cv_queue[0][1]) begin
            chroma_next[cv_queue[0][0]] = 1'b0;
          end
          if (!cv_queue[0][4]) begin
            bank_pcm_next[cv_queue[0][5]] = 1'b0;
          end
          cv_queue_next[0] = cv_queue[1];
          cv_skips_next[0] = cv_skips[1];
          cv_count_next = cv_count_next - 2'd1;
        end
      end
      if (wb_bank_release && wb_count != 2'd0) begin
        bank_next[wb_queue[0]] = 1'b0;
        wb_queue_next[0] = wb_queue[1];
        wb_count_next = wb_count_next - 2'd1;
      end

      // Allocation at the start of a coded MB
      if (start_mb) begin
        logic [1:0] first;
        logic [1:0] second;
        first = !luma_busy[0] ? 2'd0 : 2'd1;
        second = (!luma_busy[2] && first != 2'd2) ? 2'd2 : ((!luma_busy[1] && first != 2'd1) ? 2'd1 : 2'd0);
        i4_region <= first;
        i16_region <= second;
        luma_next[first] = 1'b1;
        luma_next[second] = 1'b1;
        chroma_region <= chroma_busy[0] ? 1'b1 : 1'b0;
        chroma_next[chroma_busy[0] ? 1 : 0] = 1'b1;
        bank <= (bank_busy[0] || bank_pcm[0]) ? 1'b1 : 1'b0;
        bank_next[(bank_busy[0] || bank_pcm[0]) ? 1 : 0] = 1'b1;
      end

      // The decision frees the losing luma set, I_PCM frees both and the chroma region
      if (mb_exit) begin
        if (pcm_now) begin
          luma_next[i4_region] = 1'b0;
          luma_next[i16_region] = 1'b0;
          chroma_next[chroma_region] = 1'b0;
        end else if (i16_wins) begin
          luma_next[i4_region] = 1'b0;
        end else begin
          luma_next[i16_region] = 1'b0;
        end
      end

      // Hold an I_PCM MB's bank until stage 3 has read its samples too, since
      // writeback may release the bank first while the bitstream is stalled
      if (cv_push) begin
        if (kind == MB_PCM) begin
          bank_pcm_next[bank] = 1'b1;
        end
        cv_queue_next[cv_count_next[0]] = cv_entry;
        cv_skips_next[cv_count_next[0]] = cv_trailing_next;
        cv_trailing_next = 4'd0;
        cv_count_next = cv_count_next + 2'd1;
      end
      if (skip_push) begin
        cv_trailing_next = cv_trailing_next + 4'd1;
      end
      if (wb_push) begin
        wb_queue_next[wb_count_next[0]] = bank;
        wb_count_next = wb_count_next + 2'd1;
      end

      luma_busy <= luma_next;
      chroma_busy <= chroma_next;
      bank_busy <= bank_next;
      bank_pcm <= bank_pcm_next;
      cv_queue <= cv_queue_next;
      cv_skips <= cv_skips_next;
      cv_trailing <= cv_trailing_next;
      wb_queue <= wb_queue_next;
      cv_count <= cv_count_next;
      wb_count <= wb_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_mb) begin
      rm_qp <= row_qp;
    end
  end

  assign rm_i4_region = i4_region;
  assign rm_i16_region = i16_region;
  assign rm_chroma_region = chroma_region;
  assign rm_bank = bank;

  // ------------------------------------------------------------------
  // Descriptors
  // ------------------------------------------------------------------

  // Queue skipped MBs' descriptors while stage 3 codes a coded MB, so that skipped
  // MBs keep releasing their slots; a coded MB's descriptor waits for the queue
  localparam int SKIP_QUEUE = 4;

  logic [SKIP_QUEUE-1:0][$bits(mb_tag_t)+5:0] skip_queue;
  logic [2:0]                  skip_queued;
  logic                        skip_direct;
  logic                        skip_enqueue;
  logic                        skip_dequeue;
  logic                        mbd_free;

  assign mbd_free = !mbd_valid || mbd_ready;
  assign skip_direct = skip_mb && !tag.last_mb;
  assign desc_load = (state == ST_WRITE) && !desc_loaded &&
                     (skip_direct ? (skip_queued != 3'(SKIP_QUEUE))
                                  : (mbd_free && (skip_queued == 3'd0) && (!wbd_valid || wbd_ready)));
  assign skip_enqueue = desc_load && skip_direct;
  assign skip_dequeue = mbd_free && (skip_queued != 3'd0);
  assign desc_done = desc_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_queued <= 3'd0;
    end else begin
      skip_queued <= skip_queued + 3'(skip_enqueue) - 3'(skip_dequeue);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SKIP_QUEUE; e++) begin
      if (skip_dequeue && e < SKIP_QUEUE - 1) begin
        skip_queue[e] <= skip_queue[e + 1];
      end
      if (skip_enqueue && (3'(e) == skip_queued - 3'(skip_dequeue))) begin
        skip_queue[e] <= {tag, row_qp};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_loaded <= 1'b0;
      mbd_valid <= 1'b0;
      wbd_valid <= 1'b0;
    end else begin
      if (state != ST_WRITE) begin
        desc_loaded <= 1'b0;
      end else if (desc_load) begin
        desc_loaded <= 1'b1;
      end
      if ((desc_load && !skip_direct) || skip_dequeue) begin
        mbd_valid <= 1'b1;
      end else if (mbd_ready) begin
        mbd_valid <= 1'b0;
      end
      // A skipped last MB still goes to writeback, which ends the frame on it
      if (desc_load && (!skip_mb || tag.last_mb)) begin
        wbd_valid <= 1'b1;
      end else if (wbd_ready) begin
        wbd_valid <= 1'b0;
      end
    end
  end

  logic gclk_desc;

  logic gclk_skip_desc;

  venc_clock_gate u_gate_desc (
    .clk(clk),
    .enable(desc_load && !skip_direct),
    .test_enable(scan_en),
    .gclk(gclk_desc)
  );

  venc_clock_gate u_gate_skip_desc (
    .clk(clk),
    .enable((desc_load && !skip_direct) || skip_dequeue),
    .test_enable(scan_en),
    .gclk(gclk_skip_desc)
  );

  // Tag, kind and QP come from the queue for a queued skipped MB
  always_ff @(posedge gclk_skip_desc) begin
    if (skip_dequeue) begin
      mbd.tag <= skip_queue[0][$bits(mb_tag_t)+5:6];
      mbd.kind <= MB_SKIP;
      mbd.qp <= skip_queue[0][5:0];
    end else begin
      mbd.tag <= tag;
      mbd.kind <= kind;
      mbd.qp <= row_qp;
    end
  end

  always_ff @(posedge gclk_desc) begin
    mbd.i16_mode <= i16_mode;
    mbd.chroma_mode <= ch_mode;
    mbd.i4_prev_flag <= prev_flag;
    mbd.i4_rem <= rem_mode;
    mbd.cbp_luma <= (kind == MB_I16) ? {4{rs_cbp_i16_reg}} : rs_cbp_i4_reg;
    mbd.cbp_chroma <= rs_cbp_chroma_reg;
    mbd.luma_region <= (kind == MB_I16) ? i16_region : i4_region;
    mbd.chroma_region <= chroma_region;
    mbd.wb_bank <= bank;
    wbd.tag <= tag;
    wbd.luma_sel <= (kind == MB_PCM) ? LUMA_SRC : ((kind == MB_I16) ? LUMA_I16 : LUMA_I4);
    wbd.chroma_src <= (kind == MB_PCM);
    wbd.bank <= bank;
  end

endmodule
