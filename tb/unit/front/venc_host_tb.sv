// Host interface and crossing testbench

`timescale 1ns / 1ps

module venc_host_tb;
  import venc_pkg::*;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_WIDTH = 12'h020;
  localparam logic [11:0] A_HEIGHT = 12'h024;
  localparam logic [11:0] A_QP = 12'h028;
  localparam logic [11:0] A_SKIP = 12'h02C;
  localparam logic [11:0] A_SLICE_ROWS = 12'h030;
  localparam logic [11:0] A_SLICE_BUDGET = 12'h034;
  localparam logic [11:0] A_FRAME_COUNT = 12'h038;
  localparam logic [11:0] A_CROP = 12'h03C;
  localparam logic [11:0] A_FRAMES_DONE = 12'h040;
  localparam logic [11:0] A_CODED = 12'h044;
  localparam logic [11:0] A_SKIPPED = 12'h048;
  localparam logic [11:0] A_BYTES = 12'h04C;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_rst_n;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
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
  logic        fr_valid;
  logic        fr_ready = 1'b1;
  frame_info_t fr_info;
  logic        count_coded = 1'b0;
  logic        rate_frame_done = 1'b0;
  logic        wb_frame_done = 1'b0;

  venc_host dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .core_rst_n         (core_rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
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

  // The control unit stands behind the host as in the block
  venc_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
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
    .cfg_width          (),
    .cfg_height         (),
    .cfg_slice_rows     (),
    .cfg_qp_init        (),
    .cfg_qp_min         (),
    .cfg_qp_max         (),
    .cfg_skip_threshold (),
    .cfg_slice_budget   (),
    .cfg_crop_bottom    (),
    .fr_valid           (fr_valid),
    .fr_ready           (fr_ready),
    .fr_info            (fr_info),
    .count_coded        (count_coded),
    .count_skipped      (1'b0),
    .bs_word_sent       (1'b0),
    .bs_word_keep       (4'h0),
    .rate_frame_done    (rate_frame_done),
    .wb_frame_done      (wb_frame_done),
    .nbr_s2_rd_req      (1'b0),
    .nbr_s2_rd_gnt      (),
    .nbr_s2_rd_addr     (8'd0),
    .nbr_s3_rd_req      (1'b0),
    .nbr_s3_rd_gnt      (),
    .nbr_s3_rd_addr     (8'd0),
    .nbr_s2_wr_req      (1'b0),
    .nbr_s2_wr_gnt      (),
    .nbr_s2_wr_addr     (8'd0),
    .nbr_s2_wr_data     (32'd0),
    .nbr_s2_wr_mask     (4'd0),
    .nbr_s3_wr_req      (1'b0),
    .nbr_s3_wr_gnt      (),
    .nbr_s3_wr_addr     (8'd0),
    .nbr_s3_wr_data     (32'd0),
    .nbr_s3_wr_mask     (4'd0),
    .nbr_rdata          (),
    .nbr_ram_p0_en      (),
    .nbr_ram_p0_we      (),
    .nbr_ram_p0_wmask   (),
    .nbr_ram_p0_addr    (),
    .nbr_ram_p0_wdata   (),
    .nbr_ram_p1_en      (),
    .nbr_ram_p1_addr    (),
    .nbr_ram_p1_rdata   (32'd0)
  );

  // Asynchronous clocks, 104 MHz and 100 MHz
  always #4.8075 clk = ~clk;

  initial begin
    #3.3;
    forever #5 hclk = ~hclk;
  end

  int          errors = 0;
  int          checks = 0;
  int          frames_issued = 0;
  int          pending = 0;
  logic        pipeline_on = 1'b1;
  int          frame_events = 0;
  int          start_pulses = 0;
  logic [31:0] rdata;
  logic        err;
  int          waits;

  task automatic fail(input string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  // Model the pipeline behind the control unit
  always @(posedge clk) begin
    if (fr_valid && fr_ready) begin
      frames_issued++;
      pending++;
    end
  end

  always @(negedge clk) begin
    rate_frame_done <= 1'b0;
    wb_frame_done <= 1'b0;
    if (pipeline_on && pending > 0 && $urandom_range(0, 30) == 0) begin
      rate_frame_done <= 1'b1;
      wb_frame_done <= 1'b1;
      pending--;
    end
    count_coded <= pipeline_on && busy;
  end

  // Count every event and start at both ends of its crossing
  // An end must never see more than the other sent, whatever the resets do.
  int hclk_frame_events = 0;
  int hclk_error_events = 0;
  int error_events = 0;
  int ctrl_starts = 0;
  logic counting = 1'b0;

  always @(posedge hclk) begin
    if (counting && dut.u_regs.events[0]) begin
      hclk_frame_events++;
      if (hclk_frame_events > frame_events) begin
        fail("frame_done event that the core never raised");
      end
    end
    if (counting && dut.u_regs.events[1]) begin
      hclk_error_events++;
      if (hclk_error_events > error_events) begin
        fail("config_error event that the core never raised");
      end
    end
    if (ahb_hsel && ahb_htrans[1] && ahb_hready_seen && ahb_hwrite && ahb_haddr == A_CTRL) begin
      ctrl_writes_pending = 1'b1;
    end
    if (ctrl_writes_pending && ahb_hreadyout && !ahb_hsel) begin
      ctrl_writes_pending = 1'b0;
      if (ahb_hwdata[0]) begin
        ctrl_starts++;
      end
    end
  end

  logic ahb_hready_seen;
  logic ctrl_writes_pending = 1'b0;

  assign ahb_hready_seen = ahb_hreadyout;

  always @(posedge clk) begin
    if (ev_config_error) begin
      error_events++;
    end
    if (counting && cmd_valid && cmd_start && start_pulses >= ctrl_starts + 1) begin
      fail("start that no CTRL write asked for");
    end
    if (ev_frame_done) begin
      frame_events++;
    end
    if (counting && cmd_valid && cmd_start) begin
      start_pulses++;
    end
  end

  // Check the response of one data phase
  // OKAY ends with hreadyout high; ERROR is one cycle with hreadyout low and
  // hresp high, then one with both high.
  task automatic data_phase(output logic error_seen, output int wait_count);
    int cycles;
    logic prior_error;
    error_seen = 1'b0;
    wait_count = 0;
    prior_error = 1'b0;
    cycles = 0;
    forever begin
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      cycles++;
      if (!hresetn) begin
        error_seen = 1'b1;
        break;
      end
      if (prior_error) begin
        if (!(ahb_hreadyout && ahb_hresp)) begin
          fail("second ERROR cycle missing");
        end
        error_seen = 1'b1;
        break;
      end
      if (ahb_hresp) begin
        if (ahb_hreadyout) begin
          fail("ERROR response without its first cycle");
          error_seen = 1'b1;
          break;
        end
        prior_error = 1'b1;
      end else if (ahb_hreadyout) begin
        break;
      end else begin
        wait_count++;
      end
      if (cycles > 400) begin
        fail("data phase never ends");
        break;
      end
    end
  endtask

  // One AHB transfer, address phase then data phase
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data,
                          output logic error_seen, output int wait_count);
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = size;
    @(posedge hclk);
    #1;
    ahb_hwdata = data;
    data_phase(error_seen, wait_count);
    read_data = ahb_hrdata;
    @(posedge hclk);
    #1;
    checks++;
    if (!write && error_seen && ahb_hrdata != 32'd0) begin
      fail("hrdata not zero in an ERROR read");
    end
    if (write && ahb_hrdata != 32'd0) begin
      fail("hrdata not zero in a write data phase");
    end
    ahb_hwdata = 32'hDEAD_BEEF;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    transfer(1'b1, addr, data, 3'd2, rdata, err, waits);
    if (err) begin
      fail($sformatf("write to %h refused", addr));
    end
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    transfer(1'b1, addr, data, size, rdata, err, waits);
    if (!err) begin
      fail($sformatf("write to %h size %0d not refused", addr, size));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value);
    transfer(1'b0, addr, 32'd0, 3'd2, rdata, err, waits);
    if (err || rdata != value || waits != 0) begin
      fail($sformatf("read %h gave %h (error %0d, %0d waits), expected %h", addr, rdata, err, waits, value));
    end
  endtask

  task automatic read_error(input logic [11:0] addr, input logic [2:0] size);
    transfer(1'b0, addr, 32'd0, size, rdata, err, waits);
    if (!err) begin
      fail($sformatf("read %h size %0d not refused", addr, size));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    transfer(1'b0, addr, 32'd0, 3'd2, value, err, waits);
    if (err) begin
      fail($sformatf("read %h refused", addr));
    end
  endtask

  // A write and a read of the same register in back-to-back transfers
  task automatic write_read_pipelined(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] expect_value);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (!ahb_hreadyout || ahb_hrdata != expect_value) begin
      fail($sformatf("read behind a write of %h gave %h, expected %h", addr, ahb_hrdata, expect_value));
    end
    checks++;
  endtask

  // Write CTRL and wait for its completion
  task automatic command(input logic [31:0] value, output logic error_seen, output int wait_count);
    transfer(1'b1, A_CTRL, value, 3'd2, rdata, error_seen, wait_count);
  endtask

  task automatic configure(input int w, input int h, input int count);
    write_ok(A_WIDTH, 32'(w));
    write_ok(A_HEIGHT, 32'(h));
    write_ok(A_FRAME_COUNT, 32'(count));
  endtask

  task automatic wait_hclk(input int n);
    repeat (n) @(negedge hclk);
  endtask

  // Pulse one reset for a number of its own clock cycles
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_host_reset(input int cycles);
    @(negedge hclk);
    #2;
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Register map and reset values
  task automatic test_map();
    read_expect(A_ID, 32'h56454E43);
    read_expect(A_CTRL, 32'd0);
    read_expect(A_STATUS, 32'd0);
    read_expect(A_IRQ_STATUS, 32'd0);
    read_expect(A_IRQ_ENABLE, 32'd0);
    read_expect(A_WIDTH, 32'd0);
    read_expect(A_HEIGHT, 32'd0);
    read_expect(A_QP, {10'd0, 6'd51, 2'd0, 6'd10, 2'd0, 6'd26});
    read_expect(A_SKIP, 32'd0);
    read_expect(A_SLICE_ROWS, 32'd1);
    read_expect(A_SLICE_BUDGET, 32'd0);
    read_expect(A_FRAME_COUNT, 32'd0);
    read_expect(A_CROP, 32'd0);
    read_expect(A_FRAMES_DONE, 32'd0);
    read_expect(A_CODED, 32'd0);
    read_expect(A_SKIPPED, 32'd0);
    read_expect(A_BYTES, 32'd0);

    // Fields keep only their own bits
    write_ok(A_WIDTH, 32'hFFFF_FF12);
    read_expect(A_WIDTH, 32'h12);
    write_ok(A_HEIGHT, 32'hFFFF_FF34);
    read_expect(A_HEIGHT, 32'h34);
    write_ok(A_QP, 32'hFFFF_FFFF);
    read_expect(A_QP, 32'h003F_3F3F);
    write_ok(A_SKIP, 32'hFFFF_ABCD);
    read_expect(A_SKIP, 32'hABCD);
    write_ok(A_SLICE_ROWS, 32'hFFFF_FF00);
    read_expect(A_SLICE_ROWS, 32'h00);
    write_ok(A_SLICE_BUDGET, 32'hFF12_3456);
    read_expect(A_SLICE_BUDGET, 32'h12_3456);
    write_ok(A_FRAME_COUNT, 32'hFFFF_0007);
    read_expect(A_FRAME_COUNT, 32'h0007);
    write_ok(A_CROP, 32'hFFFF_FFFD);
    read_expect(A_CROP, 32'h5);
    write_ok(A_IRQ_ENABLE, 32'hFFFF_FFFE);
    read_expect(A_IRQ_ENABLE, 32'h2);
    write_ok(A_IRQ_STATUS, 32'hFFFF_FFFF);
    read_expect(A_IRQ_STATUS, 32'h0);

    // Refused transfers leave the registers as they were
    write_error(12'h014, 32'd1, 3'd2);
    write_error(12'h01C, 32'd1, 3'd2);
    write_error(12'h050, 32'd1, 3'd2);
    write_error(12'hFFC, 32'd1, 3'd2);
    read_error(12'h018, 3'd2);
    read_error(12'h800, 3'd2);
    read_error(12'h020, 3'd0);
    read_error(12'h020, 3'd1);
    write_error(A_WIDTH, 32'd9, 3'd1);
    write_error(A_WIDTH, 32'd9, 3'd3);
    write_error(12'h021, 32'd9, 3'd2);
    read_error(12'h022, 3'd2);
    write_error(A_ID, 32'd1, 3'd2);
    write_error(A_STATUS, 32'd1, 3'd2);
    write_error(A_FRAMES_DONE, 32'd1, 3'd2);
    write_error(A_CODED, 32'd1, 3'd2);
    write_error(A_SKIPPED, 32'd1, 3'd2);
    write_error(A_BYTES, 32'd1, 3'd2);
    read_expect(A_WIDTH, 32'h12);
    read_expect(A_ID, 32'h56454E43);

    // A read right behind a write sees the new value
    write_read_pipelined(A_SKIP, 32'h0000_1234, 32'h1234);
    write_read_pipelined(A_QP, 32'h0030_0A1A, 32'h0030_0A1A);
    write_read_pipelined(A_IRQ_ENABLE, 32'h1, 32'h1);
    $display("register map checked");
  endtask

  // Start, wait states, status, events and interrupt
  task automatic test_run();
    logic error_seen;
    int   wait_count;
    logic [31:0] value;
    int   events_before;
    write_ok(A_QP, {10'd0, 6'd40, 2'd0, 6'd20, 2'd0, 6'd30});
    write_ok(A_SLICE_ROWS, 32'd1);

    // A refused start sets config_error at once
    configure(3, 5, 2);
    command(32'h1, error_seen, wait_count);
    if (error_seen || wait_count < 4) begin
      fail($sformatf("CTRL write: error %0d after %0d waits", error_seen, wait_count));
    end
    read_expect(A_STATUS, 32'h2);
    wait_hclk(10);
    read_expect(A_IRQ_STATUS, 32'h2);
    if (irq) begin
      fail("irq without enable");
    end
    write_ok(A_IRQ_ENABLE, 32'h3);
    wait_hclk(2);
    if (!irq) begin
      fail("irq not raised");
    end
    write_ok(A_IRQ_STATUS, 32'h2);
    wait_hclk(2);
    if (irq) begin
      fail("irq not cleared");
    end

    // A good start shows busy when CTRL completes
    configure(4, 4, 3);
    events_before = frame_events;
    command(32'h1, error_seen, wait_count);
    $display("start took %0d wait states", wait_count);
    if (error_seen || wait_count < 4) begin
      fail("good start not taken with wait states");
    end
    read_expect(A_STATUS, 32'h1);
    write_error(A_WIDTH, 32'd5, 3'd2);
    write_error(A_FRAME_COUNT, 32'd5, 3'd2);
    write_ok(A_IRQ_ENABLE, 32'h1);
    command(32'h1, error_seen, wait_count);
    if (error_seen) begin
      fail("start while busy refused on the bus");
    end
    value = 32'd1;
    while (value[0]) begin
      read_value(A_STATUS, value);
    end
    wait_hclk(20);
    read_expect(A_FRAMES_DONE, 32'd3);
    read_expect(A_IRQ_STATUS, 32'h1);
    read_value(A_CODED, value);
    if (value == 32'd0) begin
      fail("CODED_MBS stayed zero");
    end
    if (frame_events - events_before != 3) begin
      fail("frame_done events differ from frames");
    end
    write_ok(A_IRQ_STATUS, 32'h1);
    read_expect(A_IRQ_STATUS, 32'h0);

    // A stop ends a run that has no count
    configure(4, 4, 0);
    frames_issued = 0;
    command(32'h1, error_seen, wait_count);
    wait_hclk(200);
    command(32'h2, error_seen, wait_count);
    if (error_seen) begin
      fail("stop refused");
    end
    value = 32'd1;
    while (value[0]) begin
      read_value(A_STATUS, value);
    end
    wait_hclk(20);
    read_value(A_FRAMES_DONE, value);
    if (value != 32'(frames_issued) || value == 0) begin
      fail($sformatf("stop: %0d frames done of %0d issued", value, frames_issued));
    end
    write_ok(A_IRQ_STATUS, 32'h3);
    $display("run, stop and interrupt checked");
  endtask

  // Core reset alone in mid-run
  task automatic test_core_reset();
    logic error_seen;
    int   wait_count;
    logic [31:0] value;
    configure(4, 4, 0);
    write_ok(A_SKIP, 32'h77);
    command(32'h1, error_seen, wait_count);
    wait_hclk(100);
    @(negedge clk);
    rst_n = 1'b0;
    wait_hclk(3);
    write_ok(A_IRQ_STATUS, 32'h3);
    read_expect(A_STATUS, 32'h4);
    read_expect(A_SKIP, 32'h77);
    read_expect(A_WIDTH, 32'h4);
    command(32'h1, error_seen, wait_count);
    if (!error_seen) begin
      fail("CTRL write accepted in core reset");
    end
    wait_hclk(8);
    pending = 0;
    rst_n = 1'b1;

    // STATUS never shows the old run after release
    for (int i = 0; i < 20; i++) begin
      read_value(A_STATUS, value);
      if (value[0]) begin
        fail("STATUS.busy after a core reset of an idle core");
      end
    end

    // A command in the first cycle after release may be refused once
    command(32'h0, error_seen, wait_count);
    wait_hclk(4);
    read_expect(A_STATUS, 32'h0);
    read_expect(A_IRQ_STATUS, 32'h0);
    command(32'h1, error_seen, wait_count);
    if (error_seen) begin
      fail("start after core reset refused");
    end
    read_expect(A_STATUS, 32'h1);
    command(32'h2, error_seen, wait_count);
    value = 32'd1;
    while (value[0]) begin
      read_value(A_STATUS, value);
    end
    write_ok(A_IRQ_STATUS, 32'h3);
    $display("core reset alone checked");
  endtask

  // Host reset alone in mid-run, and a write in the first cycle after it
  task automatic test_host_reset();
    logic error_seen;
    int   wait_count;
    logic [31:0] value;
    int   done_before;
    configure(4, 4, 0);
    command(32'h1, error_seen, wait_count);
    done_before = frames_done;
    wait_hclk(50);
    @(negedge hclk);
    #2;
    hresetn = 1'b0;
    wait_hclk(8);
    if (!busy) begin
      fail("host reset stopped the core");
    end
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = A_SKIP;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'h4321;
    data_phase(error_seen, wait_count);
    if (error_seen || wait_count != 0) begin
      fail("write in the first cycle after hresetn failed");
    end
    read_expect(A_SKIP, 32'h4321);
    read_expect(A_WIDTH, 32'h0);
    read_expect(A_IRQ_ENABLE, 32'h0);
    wait_hclk(200);
    if (!busy) begin
      fail("core stopped after a host reset");
    end
    read_expect(A_STATUS, 32'h1);
    read_value(A_FRAMES_DONE, value);
    if (value > 32'(frames_done) || value + 1 < 32'(frames_done) || value == 0) begin
      fail($sformatf("FRAMES_DONE %0d after a host reset, core %0d", value, frames_done));
    end
    command(32'h2, error_seen, wait_count);
    wait (!busy);
    wait_hclk(30);
    read_expect(A_STATUS, 32'h0);
    read_value(A_FRAMES_DONE, value);
    if (value != 32'(frames_done)) begin
      fail("FRAMES_DONE differs from the core after the stop");
    end
    $display("host reset alone checked");
  endtask

  // Both resets together, from the middle of a run
  task automatic test_both_resets();
    logic error_seen;
    int   wait_count;
    configure(4, 4, 0);
    write_ok(A_IRQ_ENABLE, 32'h3);
    command(32'h1, error_seen, wait_count);
    wait_hclk(60);
    fork
      pulse_core_reset(8);
      pulse_host_reset(8);
    join
    wait_hclk(40);
    read_expect(A_STATUS, 32'h0);
    read_expect(A_IRQ_STATUS, 32'h0);
    read_expect(A_WIDTH, 32'h0);
    if (irq || busy) begin
      fail("irq or busy after both resets");
    end
    $display("both resets checked");
  endtask

  // A reset in each cycle of a command crossing
  // The pipeline finishes no frame here, so any frame_done or config_error
  // after the reset is spurious; the start itself may or may not survive.
  task automatic test_crossing_resets(input int which);
    logic error_seen;
    int   wait_count;
    logic [31:0] value;
    int   starts_before;
    pipeline_on = 1'b0;
    for (int offset = 0; offset < 24; offset++) begin
      pulse_core_reset(8);
      pending = 0;
      wait_hclk(6);
      configure(4, 4, 1);
      write_ok(A_IRQ_STATUS, 32'h3);
      write_ok(A_IRQ_ENABLE, 32'h3);
      starts_before = start_pulses;
      fork
        command(32'h1, error_seen, wait_count);
        begin
          wait_hclk(offset);
          if (which == 0) begin
            pulse_core_reset(8);
          end else if (which == 1) begin
            pulse_host_reset(8);
          end else begin
            fork
              pulse_core_reset(8);
              pulse_host_reset(8);
            join
          end
        end
      join
      wait_hclk(60);
      if (start_pulses - starts_before > 1) begin
        fail($sformatf("reset %0d at offset %0d: %0d starts", which, offset, start_pulses - starts_before));
      end
      read_value(A_IRQ_STATUS, value);
      if (value != 32'd0 || irq) begin
        fail($sformatf("reset %0d at offset %0d: spurious event %h", which, offset, value));
      end
      read_value(A_STATUS, value);
      if (value[0] != busy || value[1]) begin
        fail($sformatf("reset %0d at offset %0d: STATUS %h with core busy %0d", which, offset, value, busy));
      end
      if (error_seen == 1'b0 && which != 1 && offset < 3 && busy) begin
        $display("reset %0d at offset %0d: start taken before the reset", which, offset);
      end
    end
    pipeline_on = 1'b1;
    pulse_core_reset(8);
    wait_hclk(6);
    $display("resets in a command crossing checked (reset %0d)", which);
  endtask

  // A reset while events and status sets are crossing
  task automatic test_event_resets(input int which);
    logic error_seen;
    int   wait_count;
    logic [31:0] value;
    int   events_before;
    for (int offset = 0; offset < 16; offset++) begin
      configure(4, 4, 1);
      write_ok(A_IRQ_STATUS, 32'h3);
      write_ok(A_IRQ_ENABLE, 32'h1);
      pipeline_on = 1'b0;
      pending = 0;
      command(32'h1, error_seen, wait_count);
      wait (pending == 1);
      events_before = frame_events;
      @(negedge clk);
      rate_frame_done = 1'b1;
      wb_frame_done = 1'b1;
      pending = 0;
      @(negedge clk);
      rate_frame_done = 1'b0;
      wb_frame_done = 1'b0;
      repeat (offset) @(negedge clk);
      if (which == 0) begin
        pulse_core_reset(8);
      end else begin
        pulse_host_reset(8);
      end
      wait_hclk(40);
      read_value(A_IRQ_STATUS, value);
      if (which == 1 && value != 32'd0) begin
        fail($sformatf("host reset at offset %0d: event %h after the reset", offset, value));
      end
      write_ok(A_IRQ_STATUS, 32'h3);
      wait_hclk(40);
      read_value(A_IRQ_STATUS, value);
      if (value != 32'd0) begin
        fail($sformatf("reset %0d at offset %0d: event %h raised late", which, offset, value));
      end
      pipeline_on = 1'b1;
      pulse_core_reset(8);
      wait_hclk(6);
    end
    $display("resets while an event crosses checked (reset %0d)", which);
  endtask

  // Finish with the verdict
  task automatic finish();
    $display("%0d transfers, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    #3ms;
    fail("watchdog");
    finish();
  end

  // Run every test
  initial begin
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(8);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_hclk(4);
    counting = 1'b1;
    test_map();
    test_run();
    test_core_reset();
    test_host_reset();
    test_both_resets();
    test_crossing_resets(0);
    test_crossing_resets(1);
    test_crossing_resets(2);
    test_event_resets(0);
    test_event_resets(1);
    finish();
  end

endmodule
