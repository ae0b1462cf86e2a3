// Host interface, resets and clock-domain crossings

module venc_host (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic        core_rst_n,

  // AHB-Lite slave on hclk
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // Commands and held configuration to u_ctrl
  output logic        cmd_valid,
  output logic        cmd_start,
  output logic        cmd_stop,
  input  logic        cmd_done,
  output logic [7:0]  reg_width,
  output logic [7:0]  reg_height,
  output logic [5:0]  reg_qp_init,
  output logic [5:0]  reg_qp_min,
  output logic [5:0]  reg_qp_max,
  output logic [15:0] reg_skip_threshold,
  output logic [7:0]  reg_slice_rows,
  output logic [23:0] reg_slice_budget,
  output logic [15:0] reg_frame_count,
  output logic [2:0]  reg_crop_bottom,

  // Status and events from u_ctrl
  input  logic        busy,
  input  logic        config_error,
  input  logic [15:0] frames_done,
  input  logic [31:0] coded_mbs,
  input  logic [31:0] skipped_mbs,
  input  logic [31:0] bytes_out,
  input  logic        ev_frame_done,
  input  logic        ev_config_error
);

  logic        core_rst_hclk_n;
  logic        cmd_toggle;
  logic        status_toggle;
  logic        status_ack_toggle;
  logic        frame_done_toggle;
  logic        config_error_toggle;
  logic        snap_busy;
  logic        snap_config_error;
  logic        snap_cmd_ack;
  logic [15:0] snap_frames_done;
  logic [31:0] snap_coded_mbs;
  logic [31:0] snap_skipped_mbs;
  logic [31:0] snap_bytes_out;

  // Release the core reset in clk
  venc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Take the core reset into hclk as data
  // Every hclk register sees the core reset through this one synchronizer,
  // on an hclk edge, and none is cleared by it asynchronously.
  venc_sync u_core_reset_hclk (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_hclk_n)
  );

  // AHB slave and registers
  venc_host_regs u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .core_in_reset       (~core_rst_hclk_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .cmd_toggle          (cmd_toggle),
    .cmd_start           (cmd_start),
    .cmd_stop            (cmd_stop),
    .reg_width           (reg_width),
    .reg_height          (reg_height),
    .reg_qp_init         (reg_qp_init),
    .reg_qp_min          (reg_qp_min),
    .reg_qp_max          (reg_qp_max),
    .reg_skip_threshold  (reg_skip_threshold),
    .reg_slice_rows      (reg_slice_rows),
    .reg_slice_budget    (reg_slice_budget),
    .reg_frame_count     (reg_frame_count),
    .reg_crop_bottom     (reg_crop_bottom),
    .status_toggle       (status_toggle),
    .status_ack_toggle   (status_ack_toggle),
    .snap_busy           (snap_busy),
    .snap_config_error   (snap_config_error),
    .snap_cmd_ack        (snap_cmd_ack),
    .snap_frames_done    (snap_frames_done),
    .snap_coded_mbs      (snap_coded_mbs),
    .snap_skipped_mbs    (snap_skipped_mbs),
    .snap_bytes_out      (snap_bytes_out),
    .frame_done_toggle   (frame_done_toggle),
    .config_error_toggle (config_error_toggle)
  );

  // Crossing ends in clk, which only the core reset clears
  venc_host_core u_core (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cmd_toggle          (cmd_toggle),
    .cmd_valid           (cmd_valid),
    .cmd_done            (cmd_done),
    .status_toggle       (status_toggle),
    .status_ack_toggle   (status_ack_toggle),
    .busy                (busy),
    .config_error        (config_error),
    .frames_done         (frames_done),
    .coded_mbs           (coded_mbs),
    .skipped_mbs         (skipped_mbs),
    .bytes_out           (bytes_out),
    .snap_busy           (snap_busy),
    .snap_config_error   (snap_config_error),
    .snap_cmd_ack        (snap_cmd_ack),
    .snap_frames_done    (snap_frames_done),
    .snap_coded_mbs      (snap_coded_mbs),
    .snap_skipped_mbs    (snap_skipped_mbs),
    .snap_bytes_out      (snap_bytes_out),
    .ev_frame_done       (ev_frame_done),
    .ev_config_error     (ev_config_error),
    .frame_done_toggle   (frame_done_toggle),
    .config_error_toggle (config_error_toggle)
  );

endmodule
