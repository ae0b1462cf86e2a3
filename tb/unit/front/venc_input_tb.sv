// Input unit testbench

module venc_input_tb;
  import venc_pkg::*;

  localparam int WIDTH = 4;
  localparam int HEIGHT = 4;
  localparam int FRAMES = 4;
  localparam int MBS = WIDTH * HEIGHT;
  localparam int THRESHOLD = 100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        src_valid = 1'b0;
  logic [63:0] src_data = '0;
  logic        src_ready;
  logic        ref_valid = 1'b0;
  logic [63:0] ref_data = '0;
  logic        ref_ready;
  logic        fr_valid = 1'b0;
  logic        fr_ready;
  frame_info_t fr_info = '0;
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
  logic        slot_valid;
  logic [2:0]  slot_num;
  mb_tag_t     slot_tag;
  logic        slot_release = 1'b0;
  logic        count_coded;
  logic        count_skipped;
  logic        mb_sent = 1'b0;

  venc_input dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .src_valid          (src_valid),
    .src_data           (src_data),
    .src_ready          (src_ready),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_ready          (ref_ready),
    .cfg_width          (8'(WIDTH)),
    .cfg_height         (8'(HEIGHT)),
    .cfg_skip_threshold (16'(THRESHOLD)),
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
    .mb_sent            (mb_sent)
  );

  always #5 clk = ~clk;

  // Stimulus of every MB, in stream order
  logic [63:0] src_beats [FRAMES*MBS][48];
  logic [63:0] ref_beats [FRAMES*MBS][48];
  int          sad_of [FRAMES*MBS];
  logic        skip_of [FRAMES*MBS];
  logic [31:0] mem_low [512];
  logic [31:0] mem_high [512];
  int          errors = 0;
  int          released = 0;
  int          started = 0;
  int          full_seen = 0;
  int          coded_pulses = 0;
  int          skipped_pulses = 0;
  int          expect_skipped = 0;
  int          mode = 0;
  int          stall_pct = 0;
  int          hold_max = 0;
  int          first_beat_cycle [FRAMES*MBS];
  longint      cycle = 0;

  // Make one MB with a chosen SAD against its reference
  // Small differences are placed one byte at a time, so the SAD is exact.
  task automatic make_mb(input int n, input int target);
    int remaining;
    int beat;
    int lane;
    logic [7:0] s;
    for (int b = 0; b < 48; b++) begin
      for (int i = 0; i < 8; i++) begin
        s = 8'($urandom_range(0, 255));
        src_beats[n][b][8*i +: 8] = s;
        ref_beats[n][b][8*i +: 8] = s;
      end
    end
    if (target < 0) begin
      for (int b = 0; b < 48; b++) begin
        ref_beats[n][b] = {$urandom, $urandom};
      end
    end else begin
      remaining = target;
      while (remaining > 0) begin
        beat = $urandom_range(0, 47);
        lane = $urandom_range(0, 7);
        s = src_beats[n][beat][8*lane +: 8];
        if (ref_beats[n][beat][8*lane +: 8] == s) begin
          if (s < 8'd200) begin
            ref_beats[n][beat][8*lane +: 8] = s + 8'(remaining > 40 ? 40 : remaining);
          end else begin
            ref_beats[n][beat][8*lane +: 8] = s - 8'(remaining > 40 ? 40 : remaining);
          end
          remaining -= (remaining > 40 ? 40 : remaining);
        end
      end
    end
    sad_of[n] = 0;
    for (int b = 0; b < 48; b++) begin
      for (int i = 0; i < 8; i++) begin
        int d;
        d = int'(src_beats[n][b][8*i +: 8]) - int'(ref_beats[n][b][8*i +: 8]);
        sad_of[n] += (d < 0) ? -d : d;
      end
    end
  endtask

  // Build the expected skip flags
  task automatic build_frames();
    int targets [6] = '{0, THRESHOLD - 1, THRESHOLD, THRESHOLD + 1, 383, -1};
    for (int f = 0; f < FRAMES; f++) begin
      for (int m = 0; m < MBS; m++) begin
        int n;
        int t;
        n = f * MBS + m;
        t = (mode == 1) ? 0 : targets[$urandom_range(0, 5)];
        make_mb(n, t);
        skip_of[n] = (f != 0) && (sad_of[n] < THRESHOLD) && ((m % WIDTH) != (f % WIDTH));
        if (skip_of[n]) begin
          expect_skipped++;
        end
      end
    end
  endtask

  function automatic frame_info_t info_of(input int f);
    frame_info_t info;
    info.idr = (f == 0);
    info.refresh_col = 8'(f % WIDTH);
    info.frame_num = 8'(f * 3 + 1);
    info.mmco5 = f[0];
    info.refresh_start = (f % 3 == 2);
    info.frame_index = 16'(f + 100);
    info.last_frame = (f == FRAMES - 1);
    return info;
  endfunction

  // Offer frame descriptors
  initial begin
    @(posedge rst_n);
    for (int f = 0; f < FRAMES; f++) begin
      @(negedge clk);
      fr_valid = 1'b1;
      fr_info = info_of(f);
      do @(posedge clk); while (!fr_ready);
      #1;
      fr_valid = 1'b0;
    end
  end

  // Drive both streams, the reference only in P frames
  // The source beat sometimes leads its reference by a few cycles, which the
  // unit must not take as a transfer.
  initial begin
    @(posedge rst_n);
    for (int f = 0; f < FRAMES; f++) begin
      for (int m = 0; m < MBS; m++) begin
        for (int b = 0; b < 48; b++) begin
          int n;
          n = f * MBS + m;
          @(negedge clk);
          while ($urandom_range(0, 99) < stall_pct) begin
            src_valid = 1'b0;
            ref_valid = 1'b0;
            @(negedge clk);
          end
          src_valid = 1'b1;
          src_data = src_beats[n][b];
          if (f != 0) begin
            if ($urandom_range(0, 99) < stall_pct) begin
              ref_valid = 1'b0;
              repeat ($urandom_range(1, 3)) @(negedge clk);
            end
            ref_valid = 1'b1;
            ref_data = ref_beats[n][b];
          end
          forever begin
            @(posedge clk);
            if (src_ready && ((f == 0) || ref_valid)) begin
              break;
            end
          end
          if (b == 0) begin
            first_beat_cycle[n] = int'(cycle);
            started++;
            if (started - released > 8) begin
              $display("ERROR MB %0d taken with eight slots in use", n);
              errors++;
            end
            if (started - released == 8) begin
              full_seen++;
            end
          end
        end
      end
    end
    @(negedge clk);
    src_valid = 1'b0;
    ref_valid = 1'b0;
  end

  // Check the ready rules at every edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && (src_ready || ref_ready)) begin
      $display("ERROR ready high in reset");
      errors++;
    end
    if (ref_ready && !src_ready) begin
      $display("ERROR ref_ready without src_ready");
      errors++;
    end
  end

  // Model the two SRAM write ports
  always @(posedge clk) begin
    if (src_ram_p0_en && src_ram_p0_we) begin
      mem_low[src_ram_p0_addr] <= src_ram_p0_wdata;
    end
    if (ref_ram_p0_en && ref_ram_p0_we) begin
      mem_high[ref_ram_p0_addr] <= ref_ram_p0_wdata;
    end
    if (src_ram_p0_en != ref_ram_p0_en || src_ram_p0_addr != ref_ram_p0_addr || src_ram_p0_wmask != 4'hf || ref_ram_p0_wmask != 4'hf) begin
      $display("ERROR the two write ports differ");
      errors++;
    end
  end

  // End each coded MB's writeback in order, some cycles after its release
  int unsent = 0;

  always @(posedge clk) begin
    mb_sent <= 1'b0;
    if (unsent > 0 && $urandom_range(0, 99) < 20) begin
      mb_sent <= 1'b1;
      unsent--;
    end
    if (slot_release && !slot_tag.skip) begin
      unsent++;
    end
  end

  // Count the MB pulses
  always @(posedge clk) begin
    if (count_coded) begin
      coded_pulses++;
    end
    if (count_skipped) begin
      skipped_pulses++;
    end
  end

  // Expected edge word e of MB n
  function automatic logic [63:0] edge_of(input int n, input int e);
    logic [63:0] w;
    for (int i = 0; i < 8; i++) begin
      case (e)
        0: w[8*i +: 8] = ref_beats[n][2*i + 1][63:56];
        1: w[8*i +: 8] = ref_beats[n][2*i + 17][63:56];
        2: w[8*i +: 8] = ref_beats[n][32 + i][63:56];
        3: w[8*i +: 8] = ref_beats[n][40 + i][63:56];
        4: w[8*i +: 8] = ref_beats[n][30][8*i +: 8];
        5: w[8*i +: 8] = ref_beats[n][31][8*i +: 8];
        6: w[8*i +: 8] = ref_beats[n][39][8*i +: 8];
        default: w[8*i +: 8] = ref_beats[n][47][8*i +: 8];
      endcase
    end
    return w;
  endfunction

  // Consume slots in order and check them
  initial begin
    int n;
    int f;
    int m;
    frame_info_t info;
    @(posedge rst_n);
    for (n = 0; n < FRAMES * MBS; n++) begin
      f = n / MBS;
      m = n % MBS;
      info = info_of(f);
      do @(posedge clk); while (!slot_valid);
      repeat ($urandom_range(0, hold_max)) @(posedge clk);
      #1;
      if (slot_num != 3'(n % 8)) begin
        $display("ERROR MB %0d in slot %0d", n, slot_num);
        errors++;
      end
      if (slot_tag.mb_x != 8'(m % WIDTH) || slot_tag.mb_y != 8'(m / WIDTH)
          || slot_tag.frame_index != info.frame_index || slot_tag.frame_num != info.frame_num
          || slot_tag.idr != info.idr || slot_tag.mmco5 != info.mmco5
          || slot_tag.refresh_start != info.refresh_start || slot_tag.last_frame != info.last_frame
          || slot_tag.first_mb != (m == 0) || slot_tag.last_mb != (m == MBS - 1)
          || slot_tag.refresh_mb != ((f != 0) && (m % WIDTH == f % WIDTH))) begin
        $display("ERROR MB %0d tag %p", n, slot_tag);
        errors++;
      end
      if (slot_tag.skip != skip_of[n]) begin
        $display("ERROR MB %0d SAD %0d skip %0d expected %0d", n, sad_of[n], slot_tag.skip, skip_of[n]);
        errors++;
      end
      for (int b = 0; b < 48; b++) begin
        if ({mem_high[slot_num * 64 + b], mem_low[slot_num * 64 + b]} != src_beats[n][b]) begin
          $display("ERROR MB %0d beat %0d", n, b);
          errors++;
        end
      end
      if (f != 0) begin
        for (int e = 0; e < 8; e++) begin
          if ({mem_high[slot_num * 64 + 48 + e], mem_low[slot_num * 64 + 48 + e]} != edge_of(n, e)) begin
            $display("ERROR MB %0d edge word %0d", n, e);
            errors++;
          end
        end
      end
      slot_release = 1'b1;
      @(posedge clk);
      #1;
      slot_release = 1'b0;
      released++;
      if (m == MBS - 1) begin
        $display("frame %0d released", f);
      end
    end
  end

  // Run the selected test
  initial begin
    int worst;
    if ($test$plusargs("stalls")) begin
      stall_pct = 30;
      hold_max = 90;
    end
    if ($test$plusargs("skips")) begin
      mode = 1;
    end
    if ($test$plusargs("full")) begin
      hold_max = 400;
    end
    build_frames();
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (released == FRAMES * MBS);
      end
      begin
        repeat (40000) @(posedge clk);
        $display("ERROR watchdog: %0d MBs released", released);
        errors++;
      end
    join_any
    repeat (4) @(posedge clk);
    if (coded_pulses + skipped_pulses != FRAMES * MBS || skipped_pulses != expect_skipped) begin
      $display("ERROR counts coded %0d skipped %0d expected skipped %0d", coded_pulses, skipped_pulses, expect_skipped);
      errors++;
    end
    worst = 0;
    for (int n = MBS + 1; n < FRAMES * MBS; n++) begin
      if (first_beat_cycle[n] - first_beat_cycle[n - 1] > worst) begin
        worst = first_beat_cycle[n] - first_beat_cycle[n - 1];
      end
    end
    $display("FIGURE input_p_mb_cycles %0d", worst);
    $display("all eight slots in use at %0d MB starts", full_seen);
    if ($test$plusargs("full") && full_seen == 0) begin
      $display("ERROR the slots never filled");
      errors++;
    end
    if (mode == 1 && worst > 64) begin
      $display("ERROR P-frame MB takes %0d cycles at the input", worst);
      errors++;
    end
    $display("%0d MBs, %0d skipped, %0d errors", FRAMES * MBS, skipped_pulses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
