// Frame sequencing and control

module venc_ctrl
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Commands and held configuration from the host
  input  logic        cmd_valid,
  input  logic        cmd_start,
  input  logic        cmd_stop,
  output logic        cmd_done,
  input  logic [7:0]  reg_width,
  input  logic [7:0]  reg_height,
  input  logic [5:0]  reg_qp_init,
  input  logic [5:0]  reg_qp_min,
  input  logic [5:0]  reg_qp_max,
  input  logic [15:0] reg_skip_threshold,
  input  logic [7:0]  reg_slice_rows,
  input  logic [23:0] reg_slice_budget,
  input  logic [15:0] reg_frame_count,
  input  logic [2:0]  reg_crop_bottom,

  // Status and events to the host
  output logic        busy,
  output logic        config_error,
  output logic [15:0] frames_done,
  output logic [31:0] coded_mbs,
  output logic [31:0] skipped_mbs,
  output logic [31:0] bytes_out,
  output logic        ev_frame_done,
  output logic        ev_config_error,

  // Configuration to every unit
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [7:0]  cfg_slice_rows,
  output logic [5:0]  cfg_qp_init,
  output logic [5:0]  cfg_qp_min,
  output logic [5:0]  cfg_qp_max,
  output logic [15:0] cfg_skip_threshold,
  output logic [23:0] cfg_slice_budget,
  output logic [2:0]  cfg_crop_bottom,

  // Frame descriptors to the input unit
  output logic        fr_valid,
  input  logic        fr_ready,
  output frame_info_t fr_info,

  // Progress from the pipeline
  input  logic        count_coded,
  input  logic        count_skipped,
  input  logic        bs_word_sent,
  input  logic [3:0]  bs_word_keep,
  input  logic        rate_frame_done,
  input  logic        wb_frame_done,

  // Neighbour SRAM requests
  input  logic        nbr_s2_rd_req,
  output logic        nbr_s2_rd_gnt,
  input  logic [7:0]  nbr_s2_rd_addr,
  input  logic        nbr_s3_rd_req,
  output logic        nbr_s3_rd_gnt,
  input  logic [7:0]  nbr_s3_rd_addr,
  input  logic        nbr_s2_wr_req,
  output logic        nbr_s2_wr_gnt,
  input  logic [7:0]  nbr_s2_wr_addr,
  input  logic [31:0] nbr_s2_wr_data,
  input  logic [3:0]  nbr_s2_wr_mask,
  input  logic        nbr_s3_wr_req,
  output logic        nbr_s3_wr_gnt,
  input  logic [7:0]  nbr_s3_wr_addr,
  input  logic [31:0] nbr_s3_wr_data,
  input  logic [3:0]  nbr_s3_wr_mask,
  output logic [31:0] nbr_rdata,

  // Neighbour SRAM wrapper
  output logic        nbr_ram_p0_en,
  output logic        nbr_ram_p0_we,
  output logic [3:0]  nbr_ram_p0_wmask,
  output logic [7:0]  nbr_ram_p0_addr,
  output logic [31:0] nbr_ram_p0_wdata,
  output logic        nbr_ram_p1_en,
  output logic [7:0]  nbr_ram_p1_addr,
  input  logic [31:0] nbr_ram_p1_rdata
);

  logic        capture;
  logic        checking;
  logic        config_ok;
  logic        width_ok;
  logic        height_ok;
  logic        area_ok;
  logic        qp_ok;
  logic        start_ok;
  logic        start_bad;
  logic [7:0]  product;
  logic [15:0] frame_count;
  logic        stop_req;
  logic        all_issued;
  logic        finish;
  logic        issue;
  logic [7:0]  col_next;
  logic [15:0] index_next;
  logic [15:0] index_after;
  logic [15:0] rate_frames;
  logic [15:0] wb_frames;
  logic        frame_complete;
  logic [2:0]  word_bytes;
  logic        cfg_gclk;

  // Capture the configuration at start
  assign capture = cmd_valid & cmd_start & ~busy & ~checking;

  venc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    cfg_width <= reg_width;
    cfg_height <= reg_height;
    cfg_qp_init <= reg_qp_init;
    cfg_qp_min <= reg_qp_min;
    cfg_qp_max <= reg_qp_max;
    cfg_skip_threshold <= reg_skip_threshold;
    cfg_slice_rows <= (reg_slice_rows == 8'd0) ? 8'd1 : reg_slice_rows;
    cfg_slice_budget <= reg_slice_budget;
    cfg_crop_bottom <= reg_crop_bottom;
    frame_count <= reg_frame_count;
  end

  // Check the captured configuration
  // Below 16 in both sizes the frame area is taken from a 4 x 4 bit product.
  assign product = cfg_width[3:0] * cfg_height[3:0];
  assign width_ok = (cfg_width != 8'd0) & (cfg_width <= 8'(MAX_WIDTH_MBS));
  assign height_ok = (cfg_height != 8'd0) & (cfg_height <= 8'(MAX_HEIGHT_MBS));
  assign area_ok = (cfg_width[7:4] != 4'd0) | (cfg_height[7:4] != 4'd0) | (product >= 8'(MIN_FRAME_MBS));
  assign qp_ok = (cfg_qp_max <= 6'd51) & (cfg_qp_min <= cfg_qp_max) & (cfg_qp_init >= cfg_qp_min)
               & (cfg_qp_init <= cfg_qp_max);
  assign config_ok = width_ok & height_ok & area_ok & qp_ok;
  assign start_ok = checking & config_ok;
  assign start_bad = checking & ~config_ok;

  // Run state and command completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      busy <= 1'b0;
      config_error <= 1'b0;
      stop_req <= 1'b0;
      cmd_done <= 1'b0;
      ev_config_error <= 1'b0;
    end else begin
      checking <= capture;
      cmd_done <= checking | (cmd_valid & ~capture);
      ev_config_error <= start_bad;
      if (capture) begin
        config_error <= 1'b0;
      end else if (start_bad) begin
        config_error <= 1'b1;
      end
      if (start_ok) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (capture) begin
        stop_req <= cmd_stop;
      end else if (cmd_valid & cmd_stop & busy) begin
        stop_req <= 1'b1;
      end
    end
  end

  // Offer frame descriptors
  assign issue = fr_valid & fr_ready;
  assign col_next = (fr_info.refresh_col == cfg_width - 8'd1) ? 8'd0 : fr_info.refresh_col + 8'd1;
  assign index_next = fr_info.frame_index + 16'd1;
  assign index_after = fr_info.frame_index + 16'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      all_issued <= 1'b0;
      fr_info <= '0;
    end else begin
      if (start_ok) begin
        fr_valid <= 1'b0;
        all_issued <= 1'b0;
        fr_info.idr <= 1'b1;
        fr_info.refresh_col <= 8'd0;
        fr_info.frame_num <= 8'd0;
        fr_info.mmco5 <= 1'b0;
        fr_info.refresh_start <= 1'b0;
        fr_info.frame_index <= 16'd0;
        fr_info.last_frame <= (frame_count == 16'd1);
      end else if (issue) begin
        fr_valid <= 1'b0;
        all_issued <= fr_info.last_frame;
        fr_info.idr <= 1'b0;
        fr_info.refresh_col <= col_next;
        fr_info.frame_num <= (fr_info.idr | fr_info.mmco5) ? 8'd1 : fr_info.frame_num + 8'd1;
        fr_info.mmco5 <= (col_next == cfg_width - 8'd1);
        fr_info.refresh_start <= (col_next == 8'd0);
        fr_info.frame_index <= index_next;
        fr_info.last_frame <= (frame_count != 16'd0) & (index_after == frame_count);
      end else begin
        fr_valid <= busy & ~stop_req & ~all_issued & ~(cmd_valid & cmd_stop);
      end
    end
  end

  // Pair the bitstream and writeback ends of each frame
  // Either end may run frames ahead of the other, so each keeps its own count
  // and a frame is done once both counts have passed it. No frame is done
  // that was never issued.
  assign frame_complete = busy & (rate_frames != frames_done) & (wb_frames != frames_done) & (frames_done != fr_info.frame_index);
  assign finish = busy & (stop_req | all_issued) & (frames_done == fr_info.frame_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_frames <= 16'd0;
      wb_frames <= 16'd0;
      frames_done <= 16'd0;
      ev_frame_done <= 1'b0;
    end else begin
      ev_frame_done <= frame_complete;
      if (start_ok) begin
        rate_frames <= 16'd0;
        wb_frames <= 16'd0;
        frames_done <= 16'd0;
      end else begin
        if (rate_frame_done) begin
          rate_frames <= rate_frames + 16'd1;
        end
        if (wb_frame_done) begin
          wb_frames <= wb_frames + 16'd1;
        end
        if (frame_complete) begin
          frames_done <= frames_done + 16'd1;
        end
      end
    end
  end

  // Count MBs and bitstream bytes
  assign word_bytes = {2'd0, bs_word_keep[3]} + {2'd0, bs_word_keep[2]} + {2'd0, bs_word_keep[1]} + {2'd0, bs_word_keep[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_mbs <= 32'd0;
      skipped_mbs <= 32'd0;
      bytes_out <= 32'd0;
    end else if (start_ok) begin
      coded_mbs <= 32'd0;
      skipped_mbs <= 32'd0;
      bytes_out <= 32'd0;
    end else begin
      if (count_coded) begin
        coded_mbs <= coded_mbs + 32'd1;
      end
      if (count_skipped) begin
        skipped_mbs <= skipped_mbs + 32'd1;
      end
      if (bs_word_sent) begin
        bytes_out <= bytes_out + {29'd0, word_bytes};
      end
    end
  end

  // Arbitrate the neighbour SRAM
  venc_ctrl_nbr_arbiter u_nbr_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .s2_rd_req    (nbr_s2_rd_req),
    .s2_rd_gnt    (nbr_s2_rd_gnt),
    .s2_rd_addr   (nbr_s2_rd_addr),
    .s3_rd_req    (nbr_s3_rd_req),
    .s3_rd_gnt    (nbr_s3_rd_gnt),
    .s3_rd_addr   (nbr_s3_rd_addr),
    .s2_wr_req    (nbr_s2_wr_req),
    .s2_wr_gnt    (nbr_s2_wr_gnt),
    .s2_wr_addr   (nbr_s2_wr_addr),
    .s2_wr_data   (nbr_s2_wr_data),
    .s2_wr_mask   (nbr_s2_wr_mask),
    .s3_wr_req    (nbr_s3_wr_req),
    .s3_wr_gnt    (nbr_s3_wr_gnt),
    .s3_wr_addr   (nbr_s3_wr_addr),
    .s3_wr_data   (nbr_s3_wr_data),
    .s3_wr_mask   (nbr_s3_wr_mask),
    .ram_p0_en    (nbr_ram_p0_en),
    .ram_p0_we    (nbr_ram_p0_we),
    .ram_p0_wmask (nbr_ram_p0_wmask),
    .ram_p0_addr  (nbr_ram_p0_addr),
    .ram_p0_wdata (nbr_ram_p0_wdata),
    .ram_p1_en    (nbr_ram_p1_en),
    .ram_p1_addr  (nbr_ram_p1_addr)
  );

  assign nbr_rdata = nbr_ram_p1_rdata;

endmodule
