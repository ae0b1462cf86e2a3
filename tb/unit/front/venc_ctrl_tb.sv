// Control unit testbench

module venc_ctrl_tb;
  import venc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_start = 1'b0;
  logic        cmd_stop = 1'b0;
  logic        cmd_done;
  logic [7:0]  reg_width = 8'd4;
  logic [7:0]  reg_height = 8'd4;
  logic [5:0]  reg_qp_init = 6'd26;
  logic [5:0]  reg_qp_min = 6'd10;
  logic [5:0]  reg_qp_max = 6'd51;
  logic [15:0] reg_skip_threshold = 16'd500;
  logic [7:0]  reg_slice_rows = 8'd0;
  logic [23:0] reg_slice_budget = 24'd1000;
  logic [15:0] reg_frame_count = 16'd0;
  logic [2:0]  reg_crop_bottom = 3'd4;
  logic        busy;
  logic        config_error;
  logic [15:0] frames_done;
  logic [31:0] coded_mbs;
  logic [31:0] skipped_mbs;
  logic [31:0] bytes_out;
  logic        ev_frame_done;
  logic        ev_config_error;
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic [7:0]  cfg_slice_rows;
  logic [5:0]  cfg_qp_init;
  logic [5:0]  cfg_qp_min;
  logic [5:0]  cfg_qp_max;
  logic [15:0] cfg_skip_threshold;
  logic [23:0] cfg_slice_budget;
  logic [2:0]  cfg_crop_bottom;
  logic        fr_valid;
  logic        fr_ready = 1'b0;
  frame_info_t fr_info;
  logic        count_coded = 1'b0;
  logic        count_skipped = 1'b0;
  logic        bs_word_sent = 1'b0;
  logic [3:0]  bs_word_keep = 4'h0;
  logic        rate_frame_done = 1'b0;
  logic        wb_frame_done = 1'b0;
  logic        s2_rd_req = 1'b0;
  logic        s2_rd_gnt;
  logic [7:0]  s2_rd_addr = '0;
  logic        s3_rd_req = 1'b0;
  logic        s3_rd_gnt;
  logic [7:0]  s3_rd_addr = '0;
  logic        s2_wr_req = 1'b0;
  logic        s2_wr_gnt;
  logic [7:0]  s2_wr_addr = '0;
  logic [31:0] s2_wr_data = '0;
  logic [3:0]  s2_wr_mask = '0;
  logic        s3_wr_req = 1'b0;
  logic        s3_wr_gnt;
  logic [7:0]  s3_wr_addr = '0;
  logic [31:0] s3_wr_data = '0;
  logic [3:0]  s3_wr_mask = '0;
  logic [31:0] nbr_rdata;
  logic        ram_p0_en;
  logic        ram_p0_we;
  logic [3:0]  ram_p0_wmask;
  logic [7:0]  ram_p0_addr;
  logic [31:0] ram_p0_wdata;
  logic        ram_p1_en;
  logic [7:0]  ram_p1_addr;
  logic [31:0] ram_p1_rdata;

  venc_ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .rate_frame_done    (rate_frame_done),
    .wb_frame_done      (wb_frame_done),
    .nbr_s2_rd_req      (s2_rd_req),
    .nbr_s2_rd_gnt      (s2_rd_gnt),
    .nbr_s2_rd_addr     (s2_rd_addr),
    .nbr_s3_rd_req      (s3_rd_req),
    .nbr_s3_rd_gnt      (s3_rd_gnt),
    .nbr_s3_rd_addr     (s3_rd_addr),
    .nbr_s2_wr_req      (s2_wr_req),
    .nbr_s2_wr_gnt      (s2_wr_gnt),
    .nbr_s2_wr_addr     (s2_wr_addr),
    .nbr_s2_wr_data     (s2_wr_data),
    .nbr_s2_wr_mask     (s2_wr_mask),
    .nbr_s3_wr_req      (s3_wr_req),
    .nbr_s3_wr_gnt      (s3_wr_gnt),
    .nbr_s3_wr_addr     (s3_wr_addr),
    .nbr_s3_wr_data     (s3_wr_data),
    .nbr_s3_wr_mask     (s3_wr_mask),
    .nbr_rdata          (nbr_rdata),
    .nbr_ram_p0_en      (ram_p0_en),
    .nbr_ram_p0_we      (ram_p0_we),
    .nbr_ram_p0_wmask   (ram_p0_wmask),
    .nbr_ram_p0_addr    (ram_p0_addr),
    .nbr_ram_p0_wdata   (ram_p0_wdata),
    .nbr_ram_p1_en      (ram_p1_en),
    .nbr_ram_p1_addr    (ram_p1_addr),
    .nbr_ram_p1_rdata   (ram_p1_rdata)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int issued = 0;
  int frame_events = 0;
  int error_events = 0;
  int done_pulses = 0;
  int rate_queue = 0;
  int wb_queue = 0;
  int ready_pct = 100;
  int issued_at_stop = 0;
  logic pipeline_on = 1'b1;

  // Count events from the unit
  always @(posedge clk) begin
    if (ev_frame_done) begin
      frame_events++;
    end
    if (ev_config_error) begin
      error_events++;
    end
    if (cmd_done) begin
      done_pulses++;
    end
  end

  // Send one command and wait for its completion
  task automatic command(input logic start, input logic stop);
    int done_before;
    done_before = done_pulses;
    @(negedge clk);
    cmd_start = start;
    cmd_stop = stop;
    cmd_valid = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (done_pulses != done_before + 1) begin
      $display("ERROR command %0d%0d gave %0d done pulses", start, stop, done_pulses - done_before);
      errors++;
    end
  endtask

  // Expected descriptor of frame f
  function automatic frame_info_t expect_info(input int f, input int w, input int count, input logic [7:0] num);
    frame_info_t info;
    info.idr = (f == 0);
    info.refresh_col = (f == 0) ? 8'd0 : 8'(f % w);
    info.frame_num = num;
    info.mmco5 = (f != 0) && (f % w == w - 1);
    info.refresh_start = (f != 0) && (f % w == 0);
    info.frame_index = 16'(f);
    info.last_frame = (count != 0) && (f == count - 1);
    return info;
  endfunction

  // Take descriptors like the input unit and check them
  logic [7:0] num_expect = 8'd0;
  int         run_width = 4;
  int         run_count = 0;

  always @(posedge clk) begin
    frame_info_t info;
    if (fr_valid && fr_ready) begin
      info = expect_info(issued, run_width, run_count, num_expect);
      if (fr_info != info) begin
        $display("ERROR frame %0d info %p expected %p", issued, fr_info, info);
        errors++;
      end
      num_expect <= (info.idr || info.mmco5) ? 8'd1 : num_expect + 8'd1;
      issued <= issued + 1;
      rate_queue <= rate_queue + 1;
      wb_queue <= wb_queue + 1;
    end
  end

  always @(negedge clk) begin
    fr_ready <= ($urandom_range(0, 99) < ready_pct);
  end

  // Finish frames at both ends, in random order and lead
  always @(negedge clk) begin
    rate_frame_done <= 1'b0;
    wb_frame_done <= 1'b0;
    if (pipeline_on && rate_queue > 0 && $urandom_range(0, 9) == 0) begin
      rate_frame_done <= 1'b1;
      rate_queue <= rate_queue - 1;
    end
    if (pipeline_on && wb_queue > 0 && $urandom_range(0, 5) == 0) begin
      wb_frame_done <= 1'b1;
      wb_queue <= wb_queue - 1;
    end
  end

  // Check the configuration outputs against the held registers
  task automatic check_cfg();
    if (cfg_width != reg_width || cfg_height != reg_height || cfg_qp_init != reg_qp_init
        || cfg_qp_min != reg_qp_min || cfg_qp_max != reg_qp_max
        || cfg_skip_threshold != reg_skip_threshold || cfg_slice_budget != reg_slice_budget
        || cfg_crop_bottom != reg_crop_bottom
        || cfg_slice_rows != ((reg_slice_rows == 0) ? 8'd1 : reg_slice_rows)) begin
      $display("ERROR configuration outputs differ from the captured registers");
      errors++;
    end
  endtask

  // Try a start that must be refused
  task automatic refuse(input int w, input int h, input int qi, input int qmin, input int qmax);
    int events_before;
    events_before = error_events;
    reg_width = 8'(w);
    reg_height = 8'(h);
    reg_qp_init = 6'(qi);
    reg_qp_min = 6'(qmin);
    reg_qp_max = 6'(qmax);
    command(1'b1, 1'b0);
    if (busy || !config_error || error_events != events_before + 1) begin
      $display("ERROR start %0dx%0d qp %0d [%0d,%0d] not refused", w, h, qi, qmin, qmax);
      errors++;
    end
  endtask

  // Run frames to their end and check the counts
  task automatic run(input int w, input int h, input int count, input int stop_after);
    int events_before;
    int wait_cycles;
    events_before = frame_events;
    issued = 0;
    num_expect = 8'd0;
    run_width = w;
    run_count = count;
    reg_width = 8'(w);
    reg_height = 8'(h);
    reg_qp_init = 6'd30;
    reg_qp_min = 6'd20;
    reg_qp_max = 6'd40;
    reg_frame_count = 16'(count);
    reg_slice_rows = 8'($urandom_range(0, 3));
    command(1'b1, 1'b0);
    if (!busy || config_error) begin
      $display("ERROR start %0dx%0d refused", w, h);
      errors++;
    end
    check_cfg();
    reg_width = 8'd77;
    if (stop_after > 0) begin
      wait (issued == stop_after);
      command(1'b1, 1'b0);
      issued_at_stop = issued;
      command(1'b0, 1'b1);
    end
    wait_cycles = 0;
    while (busy && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (cfg_width != 8'(w)) begin
      $display("ERROR configuration changed while busy");
      errors++;
    end
    if (busy) begin
      $display("ERROR run %0dx%0d count %0d never ends", w, h, count);
      errors++;
    end
    if (frames_done != 16'(issued) || frame_events - events_before != issued) begin
      $display("ERROR %0d frames issued, %0d done, %0d events", issued, frames_done, frame_events - events_before);
      errors++;
    end
    if (count != 0 && issued != count) begin
      $display("ERROR %0d frames issued for a count of %0d", issued, count);
      errors++;
    end
    // One descriptor may go in the cycle before the stop and one beside it
    if (stop_after > 0 && issued > issued_at_stop + 2) begin
      $display("ERROR %0d frames issued after a stop at %0d", issued, issued_at_stop);
      errors++;
    end
    $display("run %0dx%0d count %0d: %0d frames", w, h, count, issued);
  endtask

  // Count MBs and bytes
  task automatic counters();
    int coded;
    int skipped;
    int bytes;
    coded = 0;
    skipped = 0;
    bytes = 0;
    pipeline_on = 1'b0;
    issued = 0;
    num_expect = 8'd0;
    run_width = 4;
    run_count = 1;
    reg_width = 8'd4;
    reg_height = 8'd4;
    reg_frame_count = 16'd1;
    command(1'b1, 1'b0);
    if (coded_mbs != 0 || skipped_mbs != 0 || bytes_out != 0 || frames_done != 0) begin
      $display("ERROR counters not cleared at start");
      errors++;
    end
    for (int i = 0; i < 300; i++) begin
      logic [3:0] keeps [4] = '{4'b1000, 4'b1100, 4'b1110, 4'b1111};
      @(negedge clk);
      count_coded = $urandom_range(0, 1);
      count_skipped = $urandom_range(0, 1);
      bs_word_sent = $urandom_range(0, 1);
      bs_word_keep = keeps[$urandom_range(0, 3)];
      coded += count_coded;
      skipped += count_skipped;
      if (bs_word_sent) begin
        bytes += bs_word_keep[3] + bs_word_keep[2] + bs_word_keep[1] + bs_word_keep[0];
      end
    end
    @(negedge clk);
    count_coded = 1'b0;
    count_skipped = 1'b0;
    bs_word_sent = 1'b0;
    @(negedge clk);
    if (coded_mbs != 32'(coded) || skipped_mbs != 32'(skipped) || bytes_out != 32'(bytes)) begin
      $display("ERROR counters %0d %0d %0d expected %0d %0d %0d", coded_mbs, skipped_mbs, bytes_out, coded, skipped, bytes);
      errors++;
    end
    pipeline_on = 1'b1;
    wait (!busy);
    $display("counters checked");
  endtask

  // Neighbour SRAM: memory with two-cycle reads
  logic [31:0] mem [256];
  logic [31:0] model [256];
  logic [31:0] read_pipe [2];
  logic        read_valid [2];

  always @(posedge clk) begin
    if (ram_p1_en) begin
      read_pipe[0] <= mem[ram_p1_addr];
    end
    ram_p1_rdata <= read_pipe[0];
    if (ram_p0_en && ram_p0_we) begin
      for (int b = 0; b < 4; b++) begin
        if (ram_p0_wmask[b]) begin
          mem[ram_p0_addr][8*b +: 8] <= ram_p0_wdata[8*b +: 8];
        end
      end
    end
  end

  // Random requesters of both stages on a few addresses
  int wait_s2_rd = 0;
  int wait_s3_rd = 0;
  int wait_s2_wr = 0;
  int wait_s3_wr = 0;
  int worst_wait = 0;
  int reads_checked = 0;
  int conflicts = 0;
  logic arbiter_on = 1'b0;
  logic [31:0] expect_pipe [3];
  logic        expect_valid [3];

  // Keep the model memory and the expected read data at each grant
  always @(posedge clk) begin
    logic [31:0] word;
    expect_valid[0] <= 1'b0;
    if (s2_rd_gnt || s3_rd_gnt) begin
      expect_pipe[0] <= model[s2_rd_gnt ? s2_rd_addr : s3_rd_addr];
      expect_valid[0] <= 1'b1;
    end
    if ((s2_rd_req && s2_rd_gnt && s3_rd_gnt) || ((s2_wr_gnt || s3_wr_gnt) && (s2_rd_gnt || s3_rd_gnt) && ram_p0_addr == ram_p1_addr)) begin
      $display("ERROR two grants on one port or a write beside a read of its word");
      errors++;
    end
    if ((s2_wr_gnt && s3_wr_gnt) || (s2_rd_gnt && s3_rd_gnt)) begin
      $display("ERROR both stages granted on one port");
      errors++;
    end
    if (s2_wr_gnt || s3_wr_gnt) begin
      word = model[ram_p0_addr];
      for (int b = 0; b < 4; b++) begin
        if (ram_p0_wmask[b]) begin
          word[8*b +: 8] = ram_p0_wdata[8*b +: 8];
        end
      end
      model[ram_p0_addr] <= word;
    end
    if ((s2_wr_req || s3_wr_req) && !(s2_wr_gnt || s3_wr_gnt)) begin
      conflicts++;
    end
    expect_pipe[1] <= expect_pipe[0];
    expect_valid[1] <= expect_valid[0];
    if (expect_valid[1]) begin
      reads_checked++;
      if (nbr_rdata != expect_pipe[1]) begin
        $display("ERROR read data %h expected %h", nbr_rdata, expect_pipe[1]);
        errors++;
      end
    end
  end

  // Drive one requester: hold the request until its grant
  always @(negedge clk) begin
    if (arbiter_on) begin
      if (!s2_rd_req || s2_rd_gnt_seen) begin
        s2_rd_req <= ($urandom_range(0, 2) != 0);
        s2_rd_addr <= 8'($urandom_range(0, 2));
      end
      if (!s3_rd_req || s3_rd_gnt_seen) begin
        s3_rd_req <= ($urandom_range(0, 2) != 0);
        s3_rd_addr <= 8'($urandom_range(0, 2));
      end
      if (!s2_wr_req || s2_wr_gnt_seen) begin
        s2_wr_req <= ($urandom_range(0, 2) != 0);
        s2_wr_addr <= 8'($urandom_range(0, 2));
        s2_wr_data <= $urandom;
        s2_wr_mask <= 4'b0011;
      end
      if (!s3_wr_req || s3_wr_gnt_seen) begin
        s3_wr_req <= ($urandom_range(0, 2) != 0);
        s3_wr_addr <= 8'($urandom_range(0, 2));
        s3_wr_data <= $urandom;
        s3_wr_mask <= 4'($urandom_range(1, 15));
      end
    end else begin
      s2_rd_req <= 1'b0;
      s3_rd_req <= 1'b0;
      s2_wr_req <= 1'b0;
      s3_wr_req <= 1'b0;
    end
  end

  logic s2_rd_gnt_seen;
  logic s3_rd_gnt_seen;
  logic s2_wr_gnt_seen;
  logic s3_wr_gnt_seen;

  // Record grants and waiting times at the edge
  always @(posedge clk) begin
    s2_rd_gnt_seen <= s2_rd_gnt;
    s3_rd_gnt_seen <= s3_rd_gnt;
    s2_wr_gnt_seen <= s2_wr_gnt;
    s3_wr_gnt_seen <= s3_wr_gnt;
    wait_s2_rd <= (s2_rd_req && !s2_rd_gnt) ? wait_s2_rd + 1 : 0;
    wait_s3_rd <= (s3_rd_req && !s3_rd_gnt) ? wait_s3_rd + 1 : 0;
    wait_s2_wr <= (s2_wr_req && !s2_wr_gnt) ? wait_s2_wr + 1 : 0;
    wait_s3_wr <= (s3_wr_req && !s3_wr_gnt) ? wait_s3_wr + 1 : 0;
    if (wait_s2_rd > worst_wait) worst_wait <= wait_s2_rd;
    if (wait_s3_rd > worst_wait) worst_wait <= wait_s3_rd;
    if (wait_s2_wr > worst_wait) worst_wait <= wait_s2_wr;
    if (wait_s3_wr > worst_wait) worst_wait <= wait_s3_wr;
  end

  task automatic arbiter();
    for (int a = 0; a < 256; a++) begin
      mem[a] = 32'(a);
      model[a] = 32'(a);
    end
    arbiter_on = 1'b1;
    repeat (5000) @(negedge clk);
    arbiter_on = 1'b0;
    repeat (5) @(negedge clk);
    $display("arbiter: %0d reads checked, %0d write waits, longest wait %0d cycles", reads_checked, conflicts, worst_wait);
    if (reads_checked < 1000 || conflicts == 0) begin
      $display("ERROR arbiter test too weak");
      errors++;
    end
    if (worst_wait > 4) begin
      $display("ERROR a request waited %0d cycles", worst_wait);
      errors++;
    end
  endtask

  // Run the selected test
  initial begin
    fork
      begin
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if ($test$plusargs("arbiter")) begin
          arbiter();
        end else begin
          refuse(0, 16, 26, 10, 51);
          refuse(121, 16, 26, 10, 51);
          refuse(16, 0, 26, 10, 51);
          refuse(16, 69, 26, 10, 51);
          refuse(3, 5, 26, 10, 51);
          refuse(15, 1, 26, 10, 51);
          refuse(16, 16, 26, 30, 20);
          refuse(16, 16, 9, 10, 51);
          refuse(16, 16, 52, 10, 51);
          refuse(16, 16, 52, 52, 52);
          refuse(16, 16, 40, 0, 63);
          run(16, 1, 3, 0);
          if (config_error) begin
            $display("ERROR config_error not cleared by a good start");
            errors++;
          end
          run(120, 68, 2, 0);
          run(3, 6, 8, 0);
          run(1, 16, 5, 0);
          run(2, 8, 9, 0);
          ready_pct = 20;
          run(4, 4, 0, 5);
          run(4, 4, 1, 0);
          counters();
        end
      end
      begin
        repeat (200000) @(negedge clk);
        $display("ERROR watchdog");
        errors++;
      end
    join_any
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
