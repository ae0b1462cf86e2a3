// Rate control, NAL framing and bitstream buffer

module venc_rate
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration
  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic [7:0]  cfg_slice_rows,
  input  logic [5:0]  cfg_qp_init,
  input  logic [5:0]  cfg_qp_min,
  input  logic [5:0]  cfg_qp_max,
  input  logic [23:0] cfg_slice_budget,
  input  logic [2:0]  cfg_crop_bottom,

  // Row QP
  input  logic        qp_req,
  input  mb_tag_t     qp_req_tag,
  output logic        qp_ack,
  output logic [5:0]  qp_value,

  // Chunks from the entropy coder
  input  logic        cv_valid,
  output logic        cv_ready,
  input  logic [31:0] cv_bits,
  input  logic [5:0]  cv_len,
  input  logic        cv_mb_end,
  input  logic        cv_slice_end,
  input  mb_tag_t     cv_tag,

  // Bitstream SRAMs
  output logic        bs_ram0_p0_en,
  output logic        bs_ram0_p0_we,
  output logic [3:0]  bs_ram0_p0_wmask,
  output logic [8:0]  bs_ram0_p0_addr,
  output logic [31:0] bs_ram0_p0_wdata,
  output logic        bs_ram0_p1_en,
  output logic [8:0]  bs_ram0_p1_addr,
  input  logic [31:0] bs_ram0_p1_rdata,
  output logic        bs_ram1_p0_en,
  output logic        bs_ram1_p0_we,
  output logic [3:0]  bs_ram1_p0_wmask,
  output logic [8:0]  bs_ram1_p0_addr,
  output logic [31:0] bs_ram1_p0_wdata,
  output logic        bs_ram1_p1_en,
  output logic [8:0]  bs_ram1_p1_addr,
  input  logic [31:0] bs_ram1_p1_rdata,
  output logic        bs_ram2_p0_en,
  output logic        bs_ram2_p0_we,
  output logic [3:0]  bs_ram2_p0_wmask,
  output logic [8:0]  bs_ram2_p0_addr,
  output logic [31:0] bs_ram2_p0_wdata,
  output logic        bs_ram2_p1_en,
  output logic [8:0]  bs_ram2_p1_addr,
  input  logic [31:0] bs_ram2_p1_rdata,
  output logic        bs_ram3_p0_en,
  output logic        bs_ram3_p0_we,
  output logic [3:0]  bs_ram3_p0_wmask,
  output logic [8:0]  bs_ram3_p0_addr,
  output logic [31:0] bs_ram3_p0_wdata,
  output logic        bs_ram3_p1_en,
  output logic [8:0]  bs_ram3_p1_addr,
  input  logic [31:0] bs_ram3_p1_rdata,

  // Bitstream stream
  output logic        bs_valid,
  output logic [31:0] bs_data,
  output logic [3:0]  bs_keep,
  output logic        bs_last,
  input  logic        bs_ready,

  // Progress to the controller
  output logic        bs_word_sent,
  output logic [3:0]  bs_word_keep,
  output logic        frame_bs_done,
  output logic [15:0] frame_bs_index
);

  logic [5:0]  slice_qp;
  logic        chunk_taken;

  logic        field_valid;
  logic        field_ready;
  logic [31:0] field_bits;
  logic [5:0]  field_len;
  logic        field_align;
  logic        field_end;
  logic [1:0]  field_flags;

  logic [1:0]  byte_count;
  logic [15:0] byte_data;
  logic        byte_last;
  logic [1:0]  byte_flags;
  logic        byte_ready;
  logic [1:0]  byte_taken;

  logic [1:0]  safe_count;
  logic [23:0] safe_bytes;

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic [1:0]  word_keep;
  logic [1:0]  word_flags;
  logic        word_take;

  logic [3:0]  ram_p0_en;
  logic [8:0]  ram_p0_addr;
  logic [31:0] ram_p0_wdata;
  logic [3:0]  ram_p1_en;
  logic [8:0]  ram_p1_addr;
  logic [31:0] ram_p1_rdata [4];

  // Row QP
  venc_rate_qp u_qp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_width        (cfg_width),
    .cfg_slice_rows   (cfg_slice_rows),
    .cfg_qp_init      (cfg_qp_init),
    .cfg_qp_min       (cfg_qp_min),
    .cfg_qp_max       (cfg_qp_max),
    .cfg_slice_budget (cfg_slice_budget),
    .qp_req           (qp_req),
    .qp_req_tag       (qp_req_tag),
    .qp_ack           (qp_ack),
    .qp_value         (qp_value),
    .chunk_taken      (chunk_taken),
    .chunk_len        (cv_len),
    .chunk_mb_end     (cv_mb_end),
    .chunk_slice_end  (cv_slice_end),
    .chunk_tag        (cv_tag),
    .slice_qp         (slice_qp)
  );

  // Headers and slice data
  venc_rate_header u_header (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_crop_bottom (cfg_crop_bottom),
    .slice_qp        (slice_qp),
    .cv_valid        (cv_valid),
    .cv_ready        (cv_ready),
    .cv_bits         (cv_bits),
    .cv_len          (cv_len),
    .cv_slice_end    (cv_slice_end),
    .cv_tag          (cv_tag),
    .field_valid     (field_valid),
    .field_ready     (field_ready),
    .field_bits      (field_bits),
    .field_len       (field_len),
    .field_align     (field_align),
    .field_end       (field_end),
    .field_flags     (field_flags),
    .chunk_taken     (chunk_taken)
  );

  // Bits to bytes
  venc_rate_bitpack u_bitpack (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (field_valid),
    .in_ready  (field_ready),
    .in_bits   (field_bits),
    .in_len    (field_len),
    .in_align  (field_align),
    .in_end    (field_end),
    .in_flags  (field_flags),
    .out_count (byte_count),
    .out_bytes (byte_data),
    .out_last  (byte_last),
    .out_flags (byte_flags),
    .out_ready (byte_ready)
  );

  // Emulation prevention
  assign byte_taken = (byte_ready) ? byte_count : 2'd0;

  venc_rate_emul u_emul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_count  (byte_taken),
    .in_bytes  (byte_data),
    .in_last   (byte_last),
    .out_count (safe_count),
    .out_bytes (safe_bytes)
  );

  // Bytes to words with start codes
  venc_rate_wordpack u_wordpack (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .avail      (byte_count),
    .in_ready   (byte_ready),
    .in_count   (safe_count),
    .in_bytes   (safe_bytes),
    .in_last    (byte_last),
    .in_flags   (byte_flags),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_keep  (word_keep),
    .word_flags (word_flags),
    .word_take  (word_take)
  );

  // FIFO over the four SRAMs and the stream output
  venc_rate_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_keep      (word_keep),
    .word_flags     (word_flags),
    .word_take      (word_take),
    .ram_p0_en      (ram_p0_en),
    .ram_p0_addr    (ram_p0_addr),
    .ram_p0_wdata   (ram_p0_wdata),
    .ram_p1_en      (ram_p1_en),
    .ram_p1_addr    (ram_p1_addr),
    .ram_p1_rdata   (ram_p1_rdata),
    .bs_valid       (bs_valid),
    .bs_data        (bs_data),
    .bs_keep        (bs_keep),
    .bs_last        (bs_last),
    .bs_ready       (bs_ready),
    .bs_word_sent   (bs_word_sent),
    .bs_word_keep   (bs_word_keep),
    .frame_bs_done  (frame_bs_done),
    .frame_bs_index (frame_bs_index)
  );

  // Connect the SRAM wrappers, port 0 write only
  assign bs_ram0_p0_en = ram_p0_en[0];
  assign bs_ram1_p0_en = ram_p0_en[1];
  assign bs_ram2_p0_en = ram_p0_en[2];
  assign bs_ram3_p0_en = ram_p0_en[3];
  assign bs_ram0_p0_we = ram_p0_en[0];
  assign bs_ram1_p0_we = ram_p0_en[1];
  assign bs_ram2_p0_we = ram_p0_en[2];
  assign bs_ram3_p0_we = ram_p0_en[3];
  assign bs_ram0_p0_wmask = 4'hf;
  assign bs_ram1_p0_wmask = 4'hf;
  assign bs_ram2_p0_wmask = 4'hf;
  assign bs_ram3_p0_wmask = 4'hf;
  assign bs_ram0_p0_addr = ram_p0_addr;
  assign bs_ram1_p0_addr = ram_p0_addr;
  assign bs_ram2_p0_addr = ram_p0_addr;
  assign bs_ram3_p0_addr = ram_p0_addr;
  assign bs_ram0_p0_wdata = ram_p0_wdata;
  assign bs_ram1_p0_wdata = ram_p0_wdata;
  assign bs_ram2_p0_wdata = ram_p0_wdata;
  assign bs_ram3_p0_wdata = ram_p0_wdata;

  assign bs_ram0_p1_en = ram_p1_en[0];
  assign bs_ram1_p1_en = ram_p1_en[1];
  assign bs_ram2_p1_en = ram_p1_en[2];
  assign bs_ram3_p1_en = ram_p1_en[3];
  assign bs_ram0_p1_addr = ram_p1_addr;
  assign bs_ram1_p1_addr = ram_p1_addr;
  assign bs_ram2_p1_addr = ram_p1_addr;
  assign bs_ram3_p1_addr = ram_p1_addr;
  assign ram_p1_rdata[0] = bs_ram0_p1_rdata;
  assign ram_p1_rdata[1] = bs_ram1_p1_rdata;
  assign ram_p1_rdata[2] = bs_ram2_p1_rdata;
  assign ram_p1_rdata[3] = bs_ram3_p1_rdata;

endmodule
