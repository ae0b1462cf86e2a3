// Clock-domain crossings, clk side

module venc_host_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Command from the hclk side
  input  logic        cmd_toggle,
  output logic        cmd_valid,
  input  logic        cmd_done,

  // Status set to the hclk side
  output logic        status_toggle,
  input  logic        status_ack_toggle,
  input  logic        busy,
  input  logic        config_error,
  input  logic [15:0] frames_done,
  input  logic [31:0] coded_mbs,
  input  logic [31:0] skipped_mbs,
  input  logic [31:0] bytes_out,
  output logic        snap_busy,
  output logic        snap_config_error,
  output logic        snap_cmd_ack,
  output logic [15:0] snap_frames_done,
  output logic [31:0] snap_coded_mbs,
  output logic [31:0] snap_skipped_mbs,
  output logic [31:0] snap_bytes_out,

  // Events to the hclk side
  input  logic        ev_frame_done,
  input  logic        ev_config_error,
  output logic        frame_done_toggle,
  output logic        config_error_toggle
);

  logic cmd_sync;
  logic cmd_seen;
  logic cmd_ack;
  logic status_ack_sync;
  logic snap_take;
  logic snap_gclk;

  // Receive the command toggle
  venc_sync u_cmd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_toggle),
    .q     (cmd_sync)
  );

  // Acknowledge once the command has taken effect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_seen <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      cmd_seen <= cmd_sync;
      cmd_valid <= cmd_sync ^ cmd_seen;
      if (cmd_done) begin
        cmd_ack <= cmd_seen;
      end
    end
  end

  // Send a new status set once the last one is acknowledged
  venc_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack_toggle),
    .q     (status_ack_sync)
  );

  // Take the set one cycle after the acknowledge matches
  // The take is a register that the core reset clears, so the held set does
  // not change while the core reset is asserted, and a set that was crossing
  // when it came is still taken whole in hclk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_take <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      snap_take <= ~snap_take & (status_ack_sync == status_toggle);
      if (snap_take) begin
        status_toggle <= ~status_toggle;
      end
    end
  end

  venc_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gclk        (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    snap_busy <= busy;
    snap_config_error <= config_error;
    snap_cmd_ack <= cmd_ack;
    snap_frames_done <= frames_done;
    snap_coded_mbs <= coded_mbs;
    snap_skipped_mbs <= skipped_mbs;
    snap_bytes_out <= bytes_out;
  end

  // Send each event as a toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_toggle <= 1'b0;
      config_error_toggle <= 1'b0;
    end else begin
      if (ev_frame_done) begin
        frame_done_toggle <= ~frame_done_toggle;
      end
      if (ev_config_error) begin
        config_error_toggle <= ~config_error_toggle;
      end
    end
  end

endmodule
