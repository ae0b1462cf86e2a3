// VENC encoder block

module venc #(
  parameter int LANES = 9
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         src_valid,
  input  logic [63:0]  src_data,
  output logic         src_ready,
  input  logic         ref_valid,
  input  logic [63:0]  ref_data,
  output logic         ref_ready,

  output logic         wb_valid,
  output logic [63:0]  wb_data,
  output logic         wb_last,
  input  logic         wb_ready,

  output logic         bs_valid,
  output logic [31:0]  bs_data,
  output logic [3:0]   bs_keep,
  output logic         bs_last,
  input  logic         bs_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic [173:0] cap_wr_in,
  output logic [173:0] cap_wr_out,
  input  logic [3:0]   cap_credit_in,
  output logic [3:0]   cap_credit_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import venc_pkg::*;

  // Core reset and host interface
  logic        core_rst_n;
  logic        cmd_valid;
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_done;
  logic [7:0]  reg_width;
  logic [7:0]  reg_height;
  logic [5:0]  reg_qp_init;
  logic [5:0]  reg_qp_min;
  logic [5:0]  reg_qp_max;
  logic [15:0] reg_skip_threshold;
  logic [7:0]  reg_slice_rows;
  logic [23:0] reg_slice_budget;
  logic [15:0] reg_frame_count;
  logic [2:0]  reg_crop_bottom;
  logic        busy;
  logic        config_error;
  logic [15:0] frames_done;
  logic [31:0] coded_mbs;
  logic [31:0] skipped_mbs;
  logic [31:0] bytes_out;
  logic        ev_frame_done;
  logic        ev_config_error;

  // Configuration
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic [7:0]  cfg_slice_rows;
  logic [5:0]  cfg_qp_init;
  logic [5:0]  cfg_qp_min;
  logic [5:0]  cfg_qp_max;
  logic [15:0] cfg_skip_threshold;
  logic [23:0] cfg_slice_budget;
  logic [2:0]  cfg_crop_bottom;

  // Frame and slot queues
  logic        fr_valid;
  logic        fr_ready;
  frame_info_t fr_info;
  logic        slot_valid;
  logic [2:0]  slot_num;
  mb_tag_t     slot_tag;
  logic        slot_release;
  logic        count_coded;
  logic        count_skipped;

  // Stage 2 to stages 3 and 4
  logic        mbd_valid;
  logic        mbd_ready;
  mb_desc_t    mbd;
  logic        cv_region_release;
  logic        wbd_valid;
  logic        wbd_ready;
  wb_desc_t    wbd;
  logic        wb_bank_release;
  logic        wb_mb_sent;
  logic        qp_req;
  mb_tag_t     qp_req_tag;
  logic        qp_ack;
  logic [5:0]  qp_value;

  // Stage 2 inside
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

  // Stage 3 to the rate unit
  logic        cv_valid;
  logic        cv_ready;
  logic [31:0] cv_bits;
  logic [5:0]  cv_len;
  logic        cv_mb_end;
  logic        cv_slice_end;
  mb_tag_t     cv_tag;
  logic        pcm_rd_req;
  logic        pcm_rd_gnt;
  logic [8:0]  pcm_rd_addr;

  // Progress to the control unit
  logic        bs_word_sent;
  logic [3:0]  bs_word_keep;
  logic        frame_bs_done;
  logic [15:0] frame_bs_index;
  logic        wb_frame_done;
  logic [15:0] wb_frame_index;

  // Neighbour SRAM requests
  logic        nbr_s2_rd_req;
  logic        nbr_s2_rd_gnt;
  logic [7:0]  nbr_s2_rd_addr;
  logic        nbr_s3_rd_req;
  logic        nbr_s3_rd_gnt;
  logic [7:0]  nbr_s3_rd_addr;
  logic        nbr_s2_wr_req;
  logic        nbr_s2_wr_gnt;
  logic [7:0]  nbr_s2_wr_addr;
  logic [31:0] nbr_s2_wr_data;
  logic [3:0]  nbr_s2_wr_mask;
  logic        nbr_s3_wr_req;
  logic        nbr_s3_wr_gnt;
  logic [7:0]  nbr_s3_wr_addr;
  logic [31:0] nbr_s3_wr_data;
  logic [3:0]  nbr_s3_wr_mask;
  logic [31:0] nbr_rdata;

  // SRAM ports
  logic        src_ram_p0_en;
  logic        src_ram_p0_we;
  logic [3:0]  src_ram_p0_wmask;
  logic [8:0]  src_ram_p0_addr;
  logic [31:0] src_ram_p0_wdata;
  logic        ref_ram_p0_en;
  logic        ref_ram_p0_we;
  logic [3:0]  ref_ram_p0_wmask;
  logic [8:0]  ref_ram_p0_addr;
  logic [31:0] ref_ram_p0_wdata;
  logic        src_p1_en;
  logic [8:0]  src_p1_addr;
  logic [63:0] src_p1_rdata;
  logic        coef_p0_en;
  logic        coef_p0_we;
  logic [3:0]  coef_p0_wmask;
  logic [8:0]  coef_p0_addr;
  logic [31:0] coef_p0_wdata;
  logic        coef_p1_en;
  logic [8:0]  coef_p1_addr;
  logic [31:0] coef_p1_rdata;
  logic        wbram_p0_en;
  logic        wbram_p0_we;
  logic [3:0]  wbram_p0_wmask;
  logic [8:0]  wbram_p0_addr;
  logic [31:0] wbram_p0_wdata;
  logic        wbram_p1_en;
  logic [8:0]  wbram_p1_addr;
  logic [31:0] wbram_p1_rdata;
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
  logic        nbr_ram_p0_en;
  logic        nbr_ram_p0_we;
  logic [3:0]  nbr_ram_p0_wmask;
  logic [7:0]  nbr_ram_p0_addr;
  logic [31:0] nbr_ram_p0_wdata;
  logic        nbr_ram_p1_en;
  logic [7:0]  nbr_ram_p1_addr;
  logic [31:0] nbr_ram_p1_rdata;
  logic [3:0]        bs_ram_p0_en;
  logic [3:0]        bs_ram_p0_we;
  logic [3:0][3:0]   bs_ram_p0_wmask;
  logic [3:0][8:0]   bs_ram_p0_addr;
  logic [3:0][31:0]  bs_ram_p0_wdata;
  logic [3:0]        bs_ram_p1_en;
  logic [3:0][8:0]   bs_ram_p1_addr;
  logic [3:0][31:0]  bs_ram_p1_rdata;

  // Unused read ports of write-only owners
  logic [31:0] src_ram_p0_rdata;
  logic [31:0] ref_ram_p0_rdata;
  logic [31:0] coef_p0_rdata;
  logic [31:0] wbram_p0_rdata;
  logic [31:0] above_y_p0_rdata;
  logic [31:0] above_c_p0_rdata;
  logic [31:0] nbr_ram_p0_rdata;
  logic [3:0][31:0] bs_ram_p0_rdata;

  // Host interface and crossings
  venc_host u_host (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .core_rst_n         (core_rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .cmd_valid          (cmd_valid),
    .cmd_start          (cmd_start),
    .cmd_stop           (cmd_stop),
    .cmd_done           (cmd_done),
    .reg_width          (reg_width),
    .reg_height         (reg_height),
    .reg_qp_init        (reg_qp_init),
    .reg_qp_min         (reg_qp_min),
    .reg_qp_max         (reg_qp_max),
    .reg_skip_threshold (reg_skip_threshold),
    .reg_slice_rows     (reg_slice_rows),
    .reg_slice_budget   (reg_slice_budget),
    .reg_frame_count    (reg_frame_count),
    .reg_crop_bottom    (reg_crop_bottom),
    .busy               (busy),
    .config_error       (config_error),
    .frames_done        (frames_done),
    .coded_mbs          (coded_mbs),
    .skipped_mbs        (skipped_mbs),
    .bytes_out          (bytes_out),
    .ev_frame_done      (ev_frame_done),
    .ev_config_error    (ev_config_error)
  );

  // Frame sequencing and neighbour SRAM arbiter
  venc_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_start          (cmd_start),
    .cmd_stop           (cmd_stop),
    .cmd_done           (cmd_done),
    .reg_width          (reg_width),
    .reg_height         (reg_height),
    .reg_qp_init        (reg_qp_init),
    .reg_qp_min         (reg_qp_min),
    .reg_qp_max         (reg_qp_max),
    .reg_skip_threshold (reg_skip_threshold),
    .reg_slice_rows     (reg_slice_rows),
    .reg_slice_budget   (reg_slice_budget),
    .reg_frame_count    (reg_frame_count),
    .reg_crop_bottom    (reg_crop_bottom),
    .busy               (busy),
    .config_error       (config_error),
    .frames_done        (frames_done),
    .coded_mbs          (coded_mbs),
    .skipped_mbs        (skipped_mbs),
    .bytes_out          (bytes_out),
    .ev_frame_done      (ev_frame_done),
    .ev_config_error    (ev_config_error),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_slice_rows     (cfg_slice_rows),
    .cfg_qp_init        (cfg_qp_init),
    .cfg_qp_min         (cfg_qp_min),
    .cfg_qp_max         (cfg_qp_max),
    .cfg_skip_threshold (cfg_skip_threshold),
    .cfg_slice_budget   (cfg_slice_budget),
    .cfg_crop_bottom    (cfg_crop_bottom),
    .fr_valid           (fr_valid),
    .fr_ready           (fr_ready),
    .fr_info            (fr_info),
    .count_coded        (count_coded),
    .count_skipped      (count_skipped),
    .bs_word_sent       (bs_word_sent),
    .bs_word_keep       (bs_word_keep),
    .rate_frame_done    (frame_bs_done),
    .wb_frame_done      (wb_frame_done),
    .nbr_s2_rd_req      (nbr_s2_rd_req),
    .nbr_s2_rd_gnt      (nbr_s2_rd_gnt),
    .nbr_s2_rd_addr     (nbr_s2_rd_addr),
    .nbr_s3_rd_req      (nbr_s3_rd_req),
    .nbr_s3_rd_gnt      (nbr_s3_rd_gnt),
    .nbr_s3_rd_addr     (nbr_s3_rd_addr),
    .nbr_s2_wr_req      (nbr_s2_wr_req),
    .nbr_s2_wr_gnt      (nbr_s2_wr_gnt),
    .nbr_s2_wr_addr     (nbr_s2_wr_addr),
    .nbr_s2_wr_data     (nbr_s2_wr_data),
    .nbr_s2_wr_mask     (nbr_s2_wr_mask),
    .nbr_s3_wr_req      (nbr_s3_wr_req),
    .nbr_s3_wr_gnt      (nbr_s3_wr_gnt),
    .nbr_s3_wr_addr     (nbr_s3_wr_addr),
    .nbr_s3_wr_data     (nbr_s3_wr_data),
    .nbr_s3_wr_mask     (nbr_s3_wr_mask),
    .nbr_rdata          (nbr_rdata),
    .nbr_ram_p0_en      (nbr_ram_p0_en),
    .nbr_ram_p0_we      (nbr_ram_p0_we),
    .nbr_ram_p0_wmask   (nbr_ram_p0_wmask),
    .nbr_ram_p0_addr    (nbr_ram_p0_addr),
    .nbr_ram_p0_wdata   (nbr_ram_p0_wdata),
    .nbr_ram_p1_en      (nbr_ram_p1_en),
    .nbr_ram_p1_addr    (nbr_ram_p1_addr),
    .nbr_ram_p1_rdata   (nbr_ram_p1_rdata)
  );

  // Stage 1
  venc_input u_input (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .src_valid          (src_valid),
    .src_data           (src_data),
    .src_ready          (src_ready),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_ready          (ref_ready),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_skip_threshold (cfg_skip_threshold),
    .fr_valid           (fr_valid),
    .fr_ready           (fr_ready),
    .fr_info            (fr_info),
    .src_ram_p0_en      (src_ram_p0_en),
    .src_ram_p0_we      (src_ram_p0_we),
    .src_ram_p0_wmask   (src_ram_p0_wmask),
    .src_ram_p0_addr    (src_ram_p0_addr),
    .src_ram_p0_wdata   (src_ram_p0_wdata),
    .ref_ram_p0_en      (ref_ram_p0_en),
    .ref_ram_p0_we      (ref_ram_p0_we),
    .ref_ram_p0_wmask   (ref_ram_p0_wmask),
    .ref_ram_p0_addr    (ref_ram_p0_addr),
    .ref_ram_p0_wdata   (ref_ram_p0_wdata),
    .slot_valid         (slot_valid),
    .slot_num           (slot_num),
    .slot_tag           (slot_tag),
    .slot_release       (slot_release),
    .count_coded        (count_coded),
    .count_skipped      (count_skipped),
    .mb_sent            (wb_mb_sent)
  );

  // Stage 2 prediction and mode decision
  venc_intra #(
    .LANES (LANES)
  ) u_intra (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_width         (cfg_width),
    .cfg_slice_rows    (cfg_slice_rows),
    .slot_valid        (slot_valid),
    .slot_num          (slot_num),
    .slot_tag          (slot_tag),
    .slot_release      (slot_release),
    .src_p1_en         (src_p1_en),
    .src_p1_addr       (src_p1_addr),
    .src_p1_rdata      (src_p1_rdata),
    .above_y_p0_en     (above_y_p0_en),
    .above_y_p0_we     (above_y_p0_we),
    .above_y_p0_wmask  (above_y_p0_wmask),
    .above_y_p0_addr   (above_y_p0_addr),
    .above_y_p0_wdata  (above_y_p0_wdata),
    .above_y_p1_en     (above_y_p1_en),
    .above_y_p1_addr   (above_y_p1_addr),
    .above_y_p1_rdata  (above_y_p1_rdata),
    .above_c_p0_en     (above_c_p0_en),
    .above_c_p0_we     (above_c_p0_we),
    .above_c_p0_wmask  (above_c_p0_wmask),
    .above_c_p0_addr   (above_c_p0_addr),
    .above_c_p0_wdata  (above_c_p0_wdata),
    .above_c_p1_en     (above_c_p1_en),
    .above_c_p1_addr   (above_c_p1_addr),
    .above_c_p1_rdata  (above_c_p1_rdata),
    .nbr_s2_rd_req     (nbr_s2_rd_req),
    .nbr_s2_rd_gnt     (nbr_s2_rd_gnt),
    .nbr_s2_rd_addr    (nbr_s2_rd_addr),
    .nbr_s2_wr_req     (nbr_s2_wr_req),
    .nbr_s2_wr_gnt     (nbr_s2_wr_gnt),
    .nbr_s2_wr_addr    (nbr_s2_wr_addr),
    .nbr_s2_wr_data    (nbr_s2_wr_data),
    .nbr_s2_wr_mask    (nbr_s2_wr_mask),
    .nbr_rdata         (nbr_rdata),
    .qp_req            (qp_req),
    .qp_req_tag        (qp_req_tag),
    .qp_ack            (qp_ack),
    .qp_value          (qp_value),
    .rm_start          (rm_start),
    .rm_qp             (rm_qp),
    .rm_i4_region      (rm_i4_region),
    .rm_i16_region     (rm_i16_region),
    .rm_chroma_region  (rm_chroma_region),
    .rm_bank           (rm_bank),
    .rm_done           (rm_done),
    .rj_valid          (rj_valid),
    .rj_ready          (rj_ready),
    .rj_kind           (rj_kind),
    .rj_blk            (rj_blk),
    .rj_pred           (rj_pred),
    .rj_resid          (rj_resid),
    .rr_valid          (rr_valid),
    .rr_kind           (rr_kind),
    .rr_blk            (rr_blk),
    .rr_pix            (rr_pix),
    .sc_valid          (sc_valid),
    .sc_ready          (sc_ready),
    .sc_addr           (sc_addr),
    .sc_data           (sc_data),
    .rs_valid          (rs_valid),
    .rs_cbp_i4         (rs_cbp_i4),
    .rs_cbp_i16_ac     (rs_cbp_i16_ac),
    .rs_cbp_chroma     (rs_cbp_chroma),
    .rs_bound_i4       (rs_bound_i4),
    .rs_bound_i16      (rs_bound_i16),
    .rs_bound_chroma   (rs_bound_chroma),
    .mbd_valid         (mbd_valid),
    .mbd_ready         (mbd_ready),
    .mbd               (mbd),
    .wbd_valid         (wbd_valid),
    .wbd_ready         (wbd_ready),
    .wbd               (wbd),
    .cv_region_release (cv_region_release),
    .wb_bank_release   (wb_bank_release)
  );

  // Stage 2 reconstruction
  venc_recon u_recon (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rm_start         (rm_start),
    .rm_qp            (rm_qp),
    .rm_i4_region     (rm_i4_region),
    .rm_i16_region    (rm_i16_region),
    .rm_chroma_region (rm_chroma_region),
    .rm_bank          (rm_bank),
    .rm_done          (rm_done),
    .rj_valid         (rj_valid),
    .rj_ready         (rj_ready),
    .rj_kind          (rj_kind),
    .rj_blk           (rj_blk),
    .rj_pred          (rj_pred),
    .rj_resid         (rj_resid),
    .rr_valid         (rr_valid),
    .rr_kind          (rr_kind),
    .rr_blk           (rr_blk),
    .rr_pix           (rr_pix),
    .sc_valid         (sc_valid),
    .sc_ready         (sc_ready),
    .sc_addr          (sc_addr),
    .sc_data          (sc_data),
    .rs_valid         (rs_valid),
    .rs_cbp_i4        (rs_cbp_i4),
    .rs_cbp_i16_ac    (rs_cbp_i16_ac),
    .rs_cbp_chroma    (rs_cbp_chroma),
    .rs_bound_i4      (rs_bound_i4),
    .rs_bound_i16     (rs_bound_i16),
    .rs_bound_chroma  (rs_bound_chroma),
    .coef_p0_en       (coef_p0_en),
    .coef_p0_we       (coef_p0_we),
    .coef_p0_wmask    (coef_p0_wmask),
    .coef_p0_addr     (coef_p0_addr),
    .coef_p0_wdata    (coef_p0_wdata),
    .wbram_p0_en      (wbram_p0_en),
    .wbram_p0_we      (wbram_p0_we),
    .wbram_p0_wmask   (wbram_p0_wmask),
    .wbram_p0_addr    (wbram_p0_addr),
    .wbram_p0_wdata   (wbram_p0_wdata)
  );

  // Stage 3 entropy coding
  venc_cavlc u_cavlc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_width         (cfg_width),
    .cfg_slice_rows    (cfg_slice_rows),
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
    .nbr_s3_rd_req     (nbr_s3_rd_req),
    .nbr_s3_rd_gnt     (nbr_s3_rd_gnt),
    .nbr_s3_rd_addr    (nbr_s3_rd_addr),
    .nbr_s3_wr_req     (nbr_s3_wr_req),
    .nbr_s3_wr_gnt     (nbr_s3_wr_gnt),
    .nbr_s3_wr_addr    (nbr_s3_wr_addr),
    .nbr_s3_wr_data    (nbr_s3_wr_data),
    .nbr_s3_wr_mask    (nbr_s3_wr_mask),
    .nbr_rdata         (nbr_rdata),
    .cv_valid          (cv_valid),
    .cv_ready          (cv_ready),
    .cv_bits           (cv_bits),
    .cv_len            (cv_len),
    .cv_mb_end         (cv_mb_end),
    .cv_slice_end      (cv_slice_end),
    .cv_tag            (cv_tag)
  );

  // Stage 3 rate control, framing and byte stream
  venc_rate u_rate (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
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
    .bs_ram0_p0_en    (bs_ram_p0_en[0]),
    .bs_ram0_p0_we    (bs_ram_p0_we[0]),
    .bs_ram0_p0_wmask (bs_ram_p0_wmask[0]),
    .bs_ram0_p0_addr  (bs_ram_p0_addr[0]),
    .bs_ram0_p0_wdata (bs_ram_p0_wdata[0]),
    .bs_ram0_p1_en    (bs_ram_p1_en[0]),
    .bs_ram0_p1_addr  (bs_ram_p1_addr[0]),
    .bs_ram0_p1_rdata (bs_ram_p1_rdata[0]),
    .bs_ram1_p0_en    (bs_ram_p0_en[1]),
    .bs_ram1_p0_we    (bs_ram_p0_we[1]),
    .bs_ram1_p0_wmask (bs_ram_p0_wmask[1]),
    .bs_ram1_p0_addr  (bs_ram_p0_addr[1]),
    .bs_ram1_p0_wdata (bs_ram_p0_wdata[1]),
    .bs_ram1_p1_en    (bs_ram_p1_en[1]),
    .bs_ram1_p1_addr  (bs_ram_p1_addr[1]),
    .bs_ram1_p1_rdata (bs_ram_p1_rdata[1]),
    .bs_ram2_p0_en    (bs_ram_p0_en[2]),
    .bs_ram2_p0_we    (bs_ram_p0_we[2]),
    .bs_ram2_p0_wmask (bs_ram_p0_wmask[2]),
    .bs_ram2_p0_addr  (bs_ram_p0_addr[2]),
    .bs_ram2_p0_wdata (bs_ram_p0_wdata[2]),
    .bs_ram2_p1_en    (bs_ram_p1_en[2]),
    .bs_ram2_p1_addr  (bs_ram_p1_addr[2]),
    .bs_ram2_p1_rdata (bs_ram_p1_rdata[2]),
    .bs_ram3_p0_en    (bs_ram_p0_en[3]),
    .bs_ram3_p0_we    (bs_ram_p0_we[3]),
    .bs_ram3_p0_wmask (bs_ram_p0_wmask[3]),
    .bs_ram3_p0_addr  (bs_ram_p0_addr[3]),
    .bs_ram3_p0_wdata (bs_ram_p0_wdata[3]),
    .bs_ram3_p1_en    (bs_ram_p1_en[3]),
    .bs_ram3_p1_addr  (bs_ram_p1_addr[3]),
    .bs_ram3_p1_rdata (bs_ram_p1_rdata[3]),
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

  // Stage 4 writeback
  venc_writeback u_wb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wbd_valid       (wbd_valid),
    .wbd_ready       (wbd_ready),
    .wbd             (wbd),
    .wbram_p1_en     (wbram_p1_en),
    .wbram_p1_addr   (wbram_p1_addr),
    .wbram_p1_rdata  (wbram_p1_rdata),
    .pcm_rd_req      (pcm_rd_req),
    .pcm_rd_gnt      (pcm_rd_gnt),
    .pcm_rd_addr     (pcm_rd_addr),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .wb_ready        (wb_ready),
    .wb_bank_release (wb_bank_release),
    .wb_mb_sent      (wb_mb_sent),
    .wb_frame_done   (wb_frame_done),
    .wb_frame_index  (wb_frame_index)
  );

  // Through-bus stage
  venc_thru u_thru (
    .hclk           (hclk),
    .cap_wr_in      (cap_wr_in),
    .cap_wr_out     (cap_wr_out),
    .cap_credit_in  (cap_credit_in),
    .cap_credit_out (cap_credit_out)
  );

  // Source buffer, low and high words of each beat
  venc_sram_512x32 u_src_ram (
    .clk      (clk),
    .p0_en    (src_ram_p0_en),
    .p0_we    (src_ram_p0_we),
    .p0_wmask (src_ram_p0_wmask),
    .p0_addr  (src_ram_p0_addr),
    .p0_wdata (src_ram_p0_wdata),
    .p0_rdata (src_ram_p0_rdata),
    .p1_en    (src_p1_en),
    .p1_addr  (src_p1_addr),
    .p1_rdata (src_p1_rdata[31:0])
  );

  venc_sram_512x32 u_ref_ram (
    .clk      (clk),
    .p0_en    (ref_ram_p0_en),
    .p0_we    (ref_ram_p0_we),
    .p0_wmask (ref_ram_p0_wmask),
    .p0_addr  (ref_ram_p0_addr),
    .p0_wdata (ref_ram_p0_wdata),
    .p0_rdata (ref_ram_p0_rdata),
    .p1_en    (src_p1_en),
    .p1_addr  (src_p1_addr),
    .p1_rdata (src_p1_rdata[63:32])
  );

  // Reconstruction and I_PCM source of the MBs being coded and sent
  venc_sram_512x32 u_wb_ram (
    .clk      (clk),
    .p0_en    (wbram_p0_en),
    .p0_we    (wbram_p0_we),
    .p0_wmask (wbram_p0_wmask),
    .p0_addr  (wbram_p0_addr),
    .p0_wdata (wbram_p0_wdata),
    .p0_rdata (wbram_p0_rdata),
    .p1_en    (wbram_p1_en),
    .p1_addr  (wbram_p1_addr),
    .p1_rdata (wbram_p1_rdata)
  );

  // Coefficient levels
  venc_sram_512x32 u_coef_ram (
    .clk      (clk),
    .p0_en    (coef_p0_en),
    .p0_we    (coef_p0_we),
    .p0_wmask (coef_p0_wmask),
    .p0_addr  (coef_p0_addr),
    .p0_wdata (coef_p0_wdata),
    .p0_rdata (coef_p0_rdata),
    .p1_en    (coef_p1_en),
    .p1_addr  (coef_p1_addr),
    .p1_rdata (coef_p1_rdata)
  );

  // Reconstructed line above
  venc_sram_512x32 u_above_y_ram (
    .clk      (clk),
    .p0_en    (above_y_p0_en),
    .p0_we    (above_y_p0_we),
    .p0_wmask (above_y_p0_wmask),
    .p0_addr  (above_y_p0_addr),
    .p0_wdata (above_y_p0_wdata),
    .p0_rdata (above_y_p0_rdata),
    .p1_en    (above_y_p1_en),
    .p1_addr  (above_y_p1_addr),
    .p1_rdata (above_y_p1_rdata)
  );

  venc_sram_512x32 u_above_c_ram (
    .clk      (clk),
    .p0_en    (above_c_p0_en),
    .p0_we    (above_c_p0_we),
    .p0_wmask (above_c_p0_wmask),
    .p0_addr  (above_c_p0_addr),
    .p0_wdata (above_c_p0_wdata),
    .p0_rdata (above_c_p0_rdata),
    .p1_en    (above_c_p1_en),
    .p1_addr  (above_c_p1_addr),
    .p1_rdata (above_c_p1_rdata)
  );

  // Neighbour modes and coefficient counts
  venc_sram_256x32 u_nbr_ram (
    .clk      (clk),
    .p0_en    (nbr_ram_p0_en),
    .p0_we    (nbr_ram_p0_we),
    .p0_wmask (nbr_ram_p0_wmask),
    .p0_addr  (nbr_ram_p0_addr),
    .p0_wdata (nbr_ram_p0_wdata),
    .p0_rdata (nbr_ram_p0_rdata),
    .p1_en    (nbr_ram_p1_en),
    .p1_addr  (nbr_ram_p1_addr),
    .p1_rdata (nbr_ram_p1_rdata)
  );

  // Bitstream FIFO
  venc_sram_512x32 u_bs_ram0 (
    .clk      (clk),
    .p0_en    (bs_ram_p0_en[0]),
    .p0_we    (bs_ram_p0_we[0]),
    .p0_wmask (bs_ram_p0_wmask[0]),
    .p0_addr  (bs_ram_p0_addr[0]),
    .p0_wdata (bs_ram_p0_wdata[0]),
    .p0_rdata (bs_ram_p0_rdata[0]),
    .p1_en    (bs_ram_p1_en[0]),
    .p1_addr  (bs_ram_p1_addr[0]),
    .p1_rdata (bs_ram_p1_rdata[0])
  );

  venc_sram_512x32 u_bs_ram1 (
    .clk      (clk),
    .p0_en    (bs_ram_p0_en[1]),
    .p0_we    (bs_ram_p0_we[1]),
    .p0_wmask (bs_ram_p0_wmask[1]),
    .p0_addr  (bs_ram_p0_addr[1]),
    .p0_wdata (bs_ram_p0_wdata[1]),
    .p0_rdata (bs_ram_p0_rdata[1]),
    .p1_en    (bs_ram_p1_en[1]),
    .p1_addr  (bs_ram_p1_addr[1]),
    .p1_rdata (bs_ram_p1_rdata[1])
  );

  venc_sram_512x32 u_bs_ram2 (
    .clk      (clk),
    .p0_en    (bs_ram_p0_en[2]),
    .p0_we    (bs_ram_p0_we[2]),
    .p0_wmask (bs_ram_p0_wmask[2]),
    .p0_addr  (bs_ram_p0_addr[2]),
    .p0_wdata (bs_ram_p0_wdata[2]),
    .p0_rdata (bs_ram_p0_rdata[2]),
    .p1_en    (bs_ram_p1_en[2]),
    .p1_addr  (bs_ram_p1_addr[2]),
    .p1_rdata (bs_ram_p1_rdata[2])
  );

  venc_sram_512x32 u_bs_ram3 (
    .clk      (clk),
    .p0_en    (bs_ram_p0_en[3]),
    .p0_we    (bs_ram_p0_we[3]),
    .p0_wmask (bs_ram_p0_wmask[3]),
    .p0_addr  (bs_ram_p0_addr[3]),
    .p0_wdata (bs_ram_p0_wdata[3]),
    .p0_rdata (bs_ram_p0_rdata[3]),
    .p1_en    (bs_ram_p1_en[3]),
    .p1_addr  (bs_ram_p1_addr[3]),
    .p1_rdata (bs_ram_p1_rdata[3])
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
