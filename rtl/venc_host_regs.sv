// AHB-Lite slave and host registers

module venc_host_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_in_reset,

  // AHB-Lite slave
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

  // Command and held copy of the configuration to the clk side
  output logic        cmd_toggle,
  output logic        cmd_start,
  output logic        cmd_stop,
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

  // Status set and events from the clk side
  input  logic        status_toggle,
  output logic        status_ack_toggle,
  input  logic        snap_busy,
  input  logic        snap_config_error,
  input  logic        snap_cmd_ack,
  input  logic [15:0] snap_frames_done,
  input  logic [31:0] snap_coded_mbs,
  input  logic [31:0] snap_skipped_mbs,
  input  logic [31:0] snap_bytes_out,
  input  logic        frame_done_toggle,
  input  logic        config_error_toggle
);

  localparam logic [31:0] ID_VALUE = 32'h56454E43;

  // Register word indexes
  localparam logic [9:0] R_ID = 10'h000;
  localparam logic [9:0] R_CTRL = 10'h001;
  localparam logic [9:0] R_STATUS = 10'h002;
  localparam logic [9:0] R_IRQ_STATUS = 10'h003;
  localparam logic [9:0] R_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] R_WIDTH = 10'h008;
  localparam logic [9:0] R_HEIGHT = 10'h009;
  localparam logic [9:0] R_QP = 10'h00A;
  localparam logic [9:0] R_SKIP = 10'h00B;
  localparam logic [9:0] R_SLICE_ROWS = 10'h00C;
  localparam logic [9:0] R_SLICE_BUDGET = 10'h00D;
  localparam logic [9:0] R_FRAME_COUNT = 10'h00E;
  localparam logic [9:0] R_CROP = 10'h00F;
  localparam logic [9:0] R_FRAMES_DONE = 10'h010;
  localparam logic [9:0] R_CODED = 10'h011;
  localparam logic [9:0] R_SKIPPED = 10'h012;
  localparam logic [9:0] R_BYTES = 10'h013;

  typedef enum logic [2:0] {
    PH_IDLE = 3'd0,
    PH_SEND = 3'd1,
    PH_WAIT = 3'd2,
    PH_ERROR = 3'd3,
    PH_ERROR_END = 3'd4
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [9:0]  index;
  logic        taken;
  logic        mapped;
  logic        read_only;
  logic        config_reg;
  logic        busy_read;
  logic        refused;
  logic        write_ok;
  logic        read_ok;
  logic        ctrl_ok;
  logic        dp_write;
  logic [9:0]  dp_index;
  logic [31:0] wdata;
  logic [7:0]  width;
  logic [7:0]  height;
  logic [5:0]  qp_init;
  logic [5:0]  qp_min;
  logic [5:0]  qp_max;
  logic [15:0] skip_threshold;
  logic [7:0]  slice_rows;
  logic [23:0] slice_budget;
  logic [15:0] frame_count;
  logic [2:0]  crop_bottom;
  logic [7:0]  width_next;
  logic [7:0]  height_next;
  logic [17:0] qp_next;
  logic [15:0] skip_next;
  logic [7:0]  rows_next;
  logic [23:0] budget_next;
  logic [15:0] count_next;
  logic [2:0]  crop_next;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_enable_next;
  logic [1:0]  irq_status;
  logic [1:0]  irq_status_next;
  logic [31:0] read_value;
  logic [4:0]  read_index;
  logic        readyout_next;
  logic        resp_next;
  logic        pending;
  logic        send;
  logic        status_sync;
  logic        status_seen;
  logic        status_arrive;
  logic        status_take;
  logic        shadow_busy;
  logic        shadow_error;
  logic        shadow_ack;
  logic [15:0] shadow_frames;
  logic [31:0] shadow_coded;
  logic [31:0] shadow_skipped;
  logic [31:0] shadow_bytes;
  logic        frame_done_sync;
  logic        frame_done_seen;
  logic        config_error_sync;
  logic        config_error_seen;
  logic [1:0]  events;

  // Decode the address phase
  assign index = ahb_haddr[11:2];
  assign taken = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign busy_read = shadow_busy & ~core_in_reset;

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    config_reg = 1'b0;
    case (index)
      R_ID, R_STATUS, R_FRAMES_DONE, R_CODED, R_SKIPPED, R_BYTES: begin
        mapped = 1'b1;
        read_only = 1'b1;
      end
      R_CTRL, R_IRQ_STATUS, R_IRQ_ENABLE: begin
        mapped = 1'b1;
      end
      R_WIDTH, R_HEIGHT, R_QP, R_SKIP, R_SLICE_ROWS, R_SLICE_BUDGET, R_FRAME_COUNT, R_CROP: begin
        mapped = 1'b1;
        config_reg = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Refuse a transfer with an ERROR response
  assign refused = ~mapped
                 | (ahb_hsize != 3'd2)
                 | (ahb_haddr[1:0] != 2'd0)
                 | (ahb_hwrite & read_only)
                 | (ahb_hwrite & config_reg & busy_read)
                 | (ahb_hwrite & (index == R_CTRL) & core_in_reset);
  // A read that completes, from the refusal's terms that a read can meet
  // An unmapped word among the low 32 reads zero from the selection below, so
  // the decode of the map stays off this path; the words above need the high
  // index bits at zero.
  assign read_ok = taken & ~ahb_hwrite & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & (index[9:5] == 5'd0);
  assign write_ok = taken & ~refused & ahb_hwrite & (index != R_CTRL);
  assign ctrl_ok = taken & ~refused & ahb_hwrite & (index == R_CTRL);

  // Register the data phase of a write
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dp_write <= 1'b0;
      dp_index <= 10'd0;
    end else begin
      dp_write <= write_ok;
      if (taken) begin
        dp_index <= index;
      end
    end
  end

  // Compute register contents after this cycle's write
  // Reads take these values, so a read right behind a write sees its data.
  assign wdata = ahb_hwdata;
  assign width_next = (dp_write & (dp_index == R_WIDTH)) ? wdata[7:0] : width;
  assign height_next = (dp_write & (dp_index == R_HEIGHT)) ? wdata[7:0] : height;
  assign qp_next = (dp_write & (dp_index == R_QP)) ? {wdata[21:16], wdata[13:8], wdata[5:0]} : {qp_max, qp_min, qp_init};
  assign skip_next = (dp_write & (dp_index == R_SKIP)) ? wdata[15:0] : skip_threshold;
  assign rows_next = (dp_write & (dp_index == R_SLICE_ROWS)) ? wdata[7:0] : slice_rows;
  assign budget_next = (dp_write & (dp_index == R_SLICE_BUDGET)) ? wdata[23:0] : slice_budget;
  assign count_next = (dp_write & (dp_index == R_FRAME_COUNT)) ? wdata[15:0] : frame_count;
  assign crop_next = (dp_write & (dp_index == R_CROP)) ? wdata[2:0] : crop_bottom;
  assign irq_enable_next = (dp_write & (dp_index == R_IRQ_ENABLE)) ? wdata[1:0] : irq_enable;

  // Set interrupt status on events, clear by writing ones
  // An event in the cycle of its own clearing write stays set.
  always_comb begin
    irq_status_next = irq_status;
    if (dp_write & (dp_index == R_IRQ_STATUS)) begin
      irq_status_next = irq_status & ~wdata[1:0];
    end
    irq_status_next = irq_status_next | events;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      width <= 8'd0;
      height <= 8'd0;
      qp_init <= 6'd26;
      qp_min <= 6'd10;
      qp_max <= 6'd51;
      skip_threshold <= 16'd0;
      slice_rows <= 8'd1;
      slice_budget <= 24'd0;
      frame_count <= 16'd0;
      crop_bottom <= 3'd0;
      irq_enable <= 2'd0;
      irq_status <= 2'd0;
      irq <= 1'b0;
    end else begin
      width <= width_next;
      height <= height_next;
      {qp_max, qp_min, qp_init} <= qp_next;
      skip_threshold <= skip_next;
      slice_rows <= rows_next;
      slice_budget <= budget_next;
      frame_count <= count_next;
      crop_bottom <= crop_next;
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Select read data by the low five index bits
  assign read_index = index[4:0];

  always_comb begin
    case (read_index)
      R_ID[4:0]: read_value = ID_VALUE;
      R_STATUS[4:0]: read_value = {29'd0, core_in_reset, shadow_error, busy_read};
      R_IRQ_STATUS[4:0]: read_value = {30'd0, irq_status_next};
      R_IRQ_ENABLE[4:0]: read_value = {30'd0, irq_enable_next};
      R_WIDTH[4:0]: read_value = {24'd0, width_next};
      R_HEIGHT[4:0]: read_value = {24'd0, height_next};
      R_QP[4:0]: read_value = {10'd0, qp_next[17:12], 2'd0, qp_next[11:6], 2'd0, qp_next[5:0]};
      R_SKIP[4:0]: read_value = {16'd0, skip_next};
      R_SLICE_ROWS[4:0]: read_value = {24'd0, rows_next};
      R_SLICE_BUDGET[4:0]: read_value = {8'd0, budget_next};
      R_FRAME_COUNT[4:0]: read_value = {16'd0, count_next};
      R_CROP[4:0]: read_value = {29'd0, crop_next};
      R_FRAMES_DONE[4:0]: read_value = {16'd0, shadow_frames};
      R_CODED[4:0]: read_value = shadow_coded;
      R_SKIPPED[4:0]: read_value = shadow_skipped;
      R_BYTES[4:0]: read_value = shadow_bytes;
      default: read_value = 32'd0;
    endcase
  end

  // Sequence the data phase
  // A CTRL write waits until a status set that carries its acknowledge has
  // arrived, so STATUS read after it already shows the start or its refusal.
  // A command sent before a fabric reset may still be crossing, so a CTRL
  // write first waits for its acknowledge, and the held copy is never
  // changed while the core can still take it.
  assign pending = (shadow_ack != cmd_toggle);
  assign send = (phase == PH_SEND) & ~core_in_reset & ~pending;

  always_comb begin
    phase_next = PH_IDLE;
    case (phase)
      PH_SEND: begin
        if (core_in_reset) begin
          phase_next = PH_ERROR;
        end else if (pending) begin
          phase_next = PH_SEND;
        end else begin
          phase_next = PH_WAIT;
        end
      end
      PH_WAIT: begin
        if (core_in_reset) begin
          phase_next = PH_ERROR;
        end else if (pending) begin
          phase_next = PH_WAIT;
        end
      end
      PH_ERROR: begin
        phase_next = PH_ERROR_END;
      end
      default: begin
        if (taken & refused) begin
          phase_next = PH_ERROR;
        end else if (ctrl_ok) begin
          phase_next = PH_SEND;
        end
      end
    endcase
  end

  assign readyout_next = (phase_next == PH_IDLE) | (phase_next == PH_ERROR_END);
  assign resp_next = (phase_next == PH_ERROR) | (phase_next == PH_ERROR_END);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= PH_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      phase <= phase_next;
      ahb_hreadyout <= readyout_next;
      ahb_hresp <= resp_next;
      ahb_hrdata <= read_ok ? read_value : 32'd0;
    end
  end

  // Send the command with a toggle
  // The toggle and its acknowledge are cleared only by the core reset, which
  // holds the receiver in clk meanwhile. A fabric reset leaves both, so the
  // core takes a command that is crossing with the configuration as written.
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      cmd_toggle <= 1'b0;
    end else if (send) begin
      cmd_toggle <= ~cmd_toggle;
    end
  end

  // Hold the command and a copy of the configuration
  always_ff @(posedge hclk) begin
    if (send) begin
      cmd_start <= wdata[0];
      cmd_stop <= wdata[1];
      reg_width <= width;
      reg_height <= height;
      reg_qp_init <= qp_init;
      reg_qp_min <= qp_min;
      reg_qp_max <= qp_max;
      reg_skip_threshold <= skip_threshold;
      reg_slice_rows <= slice_rows;
      reg_slice_budget <= slice_budget;
      reg_frame_count <= frame_count;
      reg_crop_bottom <= crop_bottom;
    end
  end

  // Receive the status set
  // The status and event toggles take three stages to core_in_reset's two,
  // so that a toggle cleared by the core reset arrives only once
  // core_in_reset is 1 and is taken for no status set or event.
  venc_sync #(.STAGES(3)) u_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (status_toggle),
    .q     (status_sync)
  );

  assign status_arrive = status_sync ^ status_seen;
  assign status_take = status_arrive & ~core_in_reset;
  assign status_ack_toggle = status_seen;

  always_ff @(posedge hclk) begin
    status_seen <= status_sync;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      shadow_busy <= 1'b0;
      shadow_error <= 1'b0;
    end else if (core_in_reset) begin
      shadow_busy <= 1'b0;
      shadow_error <= 1'b0;
    end else if (status_take) begin
      shadow_busy <= snap_busy;
      shadow_error <= snap_config_error;
    end
  end

  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      shadow_ack <= 1'b0;
    end else if (status_take) begin
      shadow_ack <= snap_cmd_ack;
    end
  end

  // Counters keep their last copy through a core reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      shadow_frames <= 16'd0;
      shadow_coded <= 32'd0;
      shadow_skipped <= 32'd0;
      shadow_bytes <= 32'd0;
    end else if (status_take) begin
      shadow_frames <= snap_frames_done;
      shadow_coded <= snap_coded_mbs;
      shadow_skipped <= snap_skipped_mbs;
      shadow_bytes <= snap_bytes_out;
    end
  end

  // Receive the events
  // The receivers follow their toggles through both resets, so neither
  // reset leaves a difference that is taken for an event afterwards.
  venc_sync #(.STAGES(3)) u_frame_done_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (frame_done_toggle),
    .q     (frame_done_sync)
  );

  venc_sync #(.STAGES(3)) u_config_error_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (config_error_toggle),
    .q     (config_error_sync)
  );

  always_ff @(posedge hclk) begin
    frame_done_seen <= frame_done_sync;
    config_error_seen <= config_error_sync;
  end

  assign events = {config_error_sync ^ config_error_seen, frame_done_sync ^ frame_done_seen} & {2{~core_in_reset}};

endmodule
