// VENC shared types

package venc_pkg;

  localparam int MAX_WIDTH_MBS = 120;
  localparam int MAX_HEIGHT_MBS = 68;
  localparam int MIN_FRAME_MBS = 16;
  localparam int SLOTS = 8;
  localparam int LEVEL_LIMIT = 2063;
  localparam int PCM_BIT_LIMIT = 3200;

  // Cycles from an I_NxN job to its reconstructed block (stage 2 loop)
  localparam int REC_LATENCY = 9;

  // Reconstruction job kinds
  typedef enum logic [2:0] {
    JOB_I4 = 3'd0,
    JOB_I16_FWD = 3'd1,
    JOB_I16_REC = 3'd2,
    JOB_CH_FWD = 3'd3,
    JOB_CH_REC = 3'd4
  } job_kind_t;

  // MB kinds
  typedef enum logic [1:0] {
    MB_SKIP = 2'd0,
    MB_I4 = 2'd1,
    MB_I16 = 2'd2,
    MB_PCM = 2'd3
  } mb_kind_t;

  // Writeback luma source
  typedef enum logic [1:0] {
    LUMA_I4 = 2'd0,
    LUMA_I16 = 2'd1,
    LUMA_SRC = 2'd2
  } luma_sel_t;

  // Per-frame parameters
  typedef struct packed {
    logic        idr;
    logic [7:0]  refresh_col;
    logic [7:0]  frame_num;
    logic        mmco5;
    logic        refresh_start;
    logic [15:0] frame_index;
    logic        last_frame;
  } frame_info_t;

  // Travels with each MB through the stages
  typedef struct packed {
    logic [7:0]  mb_x;
    logic [7:0]  mb_y;
    logic [15:0] frame_index;
    logic [7:0]  frame_num;
    logic        idr;
    logic        refresh_mb;
    logic        refresh_start;
    logic        mmco5;
    logic        first_mb;
    logic        last_mb;
    logic        last_frame;
    logic        skip;
  } mb_tag_t;

  // Stage 2 to stage 3
  typedef struct packed {
    mb_tag_t         tag;
    mb_kind_t        kind;
    logic [1:0]      i16_mode;
    logic [1:0]      chroma_mode;
    logic [15:0]     i4_prev_flag;
    logic [15:0][2:0] i4_rem;
    logic [3:0]      cbp_luma;
    logic [1:0]      cbp_chroma;
    logic [5:0]      qp;
    logic [1:0]      luma_region;
    logic            chroma_region;
    logic            wb_bank;
  } mb_desc_t;

  // Stage 2 to writeback
  typedef struct packed {
    mb_tag_t    tag;
    luma_sel_t  luma_sel;
    logic       chroma_src;
    logic       bank;
  } wb_desc_t;

endpackage
