// VENC top-level testbench
`timescale 1ns/1ps

module venc_tb;

  localparam int BEATS = 32768;
  localparam int ITEMS = 65536;
  localparam int MBS = 4096;
  localparam int FRAMES = 64;
  localparam int QUEUE = 1024;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_WIDTH = 12'h020;
  localparam logic [11:0] REG_HEIGHT = 12'h024;
  localparam logic [11:0] REG_QP = 12'h028;
  localparam logic [11:0] REG_SKIP_THRESHOLD = 12'h02C;
  localparam logic [11:0] REG_SLICE_ROWS = 12'h030;
  localparam logic [11:0] REG_SLICE_BUDGET = 12'h034;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h038;
  localparam logic [11:0] REG_CROP_BOTTOM = 12'h03C;
  localparam logic [11:0] REG_FRAMES_DONE = 12'h040;
  localparam logic [11:0] REG_CODED_MBS = 12'h044;
  localparam logic [11:0] REG_SKIPPED_MBS = 12'h048;
  localparam logic [11:0] REG_BYTES_OUT = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h56454E43;
  localparam logic [31:0] QP_RESET = 32'h00330A1A;

  // Configuration registers: address, field mask and reset value
  localparam logic [11:0] CONFIG_ADDR [8] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};
  localparam logic [31:0] CONFIG_MASK [8] = '{32'hFF, 32'hFF, 32'h3F3F3F, 32'hFFFF, 32'hFF, 32'hFFFFFF, 32'hFFFF, 32'h7};
  localparam logic [31:0] CONFIG_RESET [8] = '{32'h0, 32'h0, 32'h00330A1A, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0};

  // Clocks
  real  clk_period_ns = 9.615;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int   clk_cycle = 0;
  int   hclk_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 hclk = ~hclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // Design ports
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         src_valid = 1'b0;
  logic [63:0]  src_data = '0;
  logic         src_ready;
  logic         ref_valid = 1'b0;
  logic [63:0]  ref_data = '0;
  logic         ref_ready;
  logic         wb_valid;
  logic [63:0]  wb_data;
  logic         wb_last;
  logic         wb_ready;
  logic         bs_valid;
  logic [31:0]  bs_data;
  logic [3:0]   bs_keep;
  logic         bs_last;
  logic         bs_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [173:0] cap_wr_in = '0;
  logic [173:0] cap_wr_out;
  logic [3:0]   cap_credit_in = '0;
  logic [3:0]   cap_credit_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Build the block at its default of nine lanes, or at LANES where defined
  // BENCH_LANES must follow the block's default, because the throughput check
  // takes its limit from it without reaching into the block.
`ifdef LANES
  localparam int BENCH_LANES = `LANES;
  venc #(.LANES(`LANES)) dut (
`else
  localparam int BENCH_LANES = 9;
  venc dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .src_valid(src_valid),
    .src_data(src_data),
    .src_ready(src_ready),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .ref_ready(ref_ready),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .wb_ready(wb_ready),
    .bs_valid(bs_valid),
    .bs_data(bs_data),
    .bs_keep(bs_keep),
    .bs_last(bs_last),
    .bs_ready(bs_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .cap_wr_in(cap_wr_in),
    .cap_wr_out(cap_wr_out),
    .cap_credit_in(cap_credit_in),
    .cap_credit_out(cap_credit_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bus master and output checkers
  venc_tb_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  venc_tb_stream_sink #(.NAME("bitstream"), .BITS(37), .FILE_BITS(40), .DEPTH(ITEMS)) u_bs_sink (
    .clk(clk),
    .rst_n(rst_n),
    .valid(bs_valid),
    .payload({bs_last, bs_keep, bs_data}),
    .ready(bs_ready)
  );

  venc_tb_stream_sink #(.NAME("writeback"), .BITS(65), .FILE_BITS(68), .DEPTH(ITEMS)) u_wb_sink (
    .clk(clk),
    .rst_n(rst_n),
    .valid(wb_valid),
    .payload({wb_last, wb_data}),
    .ready(wb_ready)
  );

  // Run control
  string test_name = "";
  int    seed = 1;
  int    watchdog_cycles = 1500000;
  int    progress_limit = 100000;

  task automatic fail(input string why);
    $display("BENCH FAIL: %s (run %s, clk cycle %0d, %0t)", why, test_name, clk_cycle, $realtime);
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Case files
  string       case_name = "";
  logic [31:0] case_config [8];
  logic [31:0] case_counts [9];
  logic [63:0] src_mem [BEATS];
  logic [63:0] ref_mem [BEATS];
  logic [7:0]  mb_kind [MBS];
  int          bs_frame_last [FRAMES];
  logic [39:0] idr_words [2][ITEMS];
  int          wb_frame_last [FRAMES];
  int          case_width = 0;
  int          case_height = 0;
  int          case_frames = 0;
  int          frame_beats = 0;
  int          src_total = 0;
  int          ref_total = 0;
  int          bs_total = 0;
  int          wb_total = 0;
  int          mb_total = 0;

  task automatic do_load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_config[i]) case_config[i] = 32'h0;
    foreach (case_counts[i]) case_counts[i] = 32'h0;
    $readmemh({folder, "config.mem"}, case_config);
    $readmemh({folder, "counts.mem"}, case_counts);
    case_width = int'(case_config[0]);
    case_height = int'(case_config[1]);
    case_frames = int'(case_counts[5]);
    frame_beats = case_width * case_height * 48;
    src_total = int'(case_counts[0]);
    ref_total = int'(case_counts[1]);
    bs_total = int'(case_counts[2]);
    wb_total = int'(case_counts[3]);
    mb_total = int'(case_counts[4]);

    // Check that the files agree with each other
    if (case_frames < 1 || frame_beats < 1)
      fail($sformatf("case %s: no frames in %scounts.mem or config.mem", name, folder));
    if (int'(case_config[6]) != case_frames)
      fail($sformatf("case %s: FRAME_COUNT %0d but %0d frames", name, case_config[6], case_frames));
    if (src_total != case_frames * frame_beats || ref_total != (case_frames - 1) * frame_beats
        || mb_total * 48 != src_total || wb_total != 49 * int'(case_counts[6])
        || int'(case_counts[6] + case_counts[7]) != mb_total)
      fail($sformatf("case %s: counts.mem disagrees with config.mem", name));
    if (src_total > BEATS || bs_total > ITEMS || wb_total > ITEMS || mb_total > MBS || case_frames > FRAMES)
      fail($sformatf("case %s is larger than the bench's memories", name));

    $readmemh({folder, "src.mem"}, src_mem);
    if (ref_total > 0)
      $readmemh({folder, "ref.mem"}, ref_mem);
    $readmemh({folder, "bs.mem"}, u_bs_sink.expected);
    $readmemh({folder, "wb.mem"}, u_wb_sink.expected);
    $readmemh({folder, "mbinfo.mem"}, mb_kind);
    do_find_frame_ends();
    do_load_idr_words(folder);
    note($sformatf("case %s: %0dx%0d MBs, %0d frames, %0d coded and %0d skipped MBs, %0d bitstream words, %0d writeback beats",
                   name, case_width, case_height, case_frames, case_counts[6], case_counts[7], bs_total, wb_total));
  endtask

  // Find the last bitstream word and writeback beat of each frame
  task automatic do_find_frame_ends();
    int  frame;
    bit  parameters;
    bit  nal_start;
    logic [39:0] word;
    logic [7:0] header;
    frame = -1;
    parameters = 0;
    nal_start = 1;
    for (int f = 0; f < FRAMES; f++) begin
      bs_frame_last[f] = -1;
      wb_frame_last[f] = -1;
    end
    for (int i = 0; i < bs_total; i++) begin
      word = u_bs_sink.expected[i];
      if (nal_start) begin
        if (word[31:0] != 32'h00000001 || i + 1 >= bs_total)
          fail($sformatf("bs.mem word %0d: a NAL unit does not start with 00 00 00 01", i));
        header = u_bs_sink.expected[i + 1][31:24];

        // A frame starts with an SPS, or with a slice at MB 0 that no parameter set precedes
        if (header[4:0] == 5'd7) begin
          if (frame >= 0)
            bs_frame_last[frame] = i - 1;
          frame++;
          parameters = 1;
        end else if (header[4:0] == 5'd1 || header[4:0] == 5'd5) begin
          if (u_bs_sink.expected[i + 1][23] && !parameters) begin
            if (frame >= 0)
              bs_frame_last[frame] = i - 1;
            frame++;
          end
          parameters = 0;
        end
      end
      nal_start = word[36];
    end
    if (frame >= 0)
      bs_frame_last[frame] = bs_total - 1;
    if (frame + 1 != case_frames)
      fail($sformatf("bs.mem holds %0d frames, counts.mem %0d", frame + 1, case_frames));

    for (int i = 0; i < wb_total; i += 49) begin
      frame = int'(u_wb_sink.expected[i][31:16]);
      if (frame >= case_frames)
        fail($sformatf("wb.mem beat %0d: frame index %0d", i, frame));
      wb_frame_last[frame] = i + 48;
    end
  endtask

  // Keep frame 0's words for idr_pic_id 1, from bs.mem, and for idr_pic_id 2, from bs_idr2.mem
  // Bit 39 is 0 in every word of the file, so a word that keeps it set was not in the file.
  logic [39:0] idr_file [ITEMS];

  task automatic do_load_idr_words(input string folder);
    for (int i = 0; i <= bs_frame_last[0] + 1 && i < ITEMS; i++)
      idr_file[i] = 40'h80_0000_0000;
    $readmemh({folder, "bs_idr2.mem"}, idr_file);
    for (int i = 0; i <= bs_frame_last[0]; i++) begin
      if (idr_file[i][39])
        fail($sformatf("bs_idr2.mem of case %s holds fewer words than frame 0", case_name));
      idr_words[0][i] = u_bs_sink.expected[i];
      idr_words[1][i] = idr_file[i];
    end
    if (bs_frame_last[0] + 1 < ITEMS && !idr_file[bs_frame_last[0] + 1][39])
      fail($sformatf("bs_idr2.mem of case %s holds more words than frame 0", case_name));
  endtask

  // Expect the IDR picture of an encode to carry idr_pic_id 1 or 2 in turn
  // The count starts at each assertion of rst_n. An encode's first source beat
  // belongs to its IDR frame, which is then always encoded in full, and no
  // bitstream word comes before it.
  int idr_pictures = 0;

  always @(negedge rst_n) idr_pictures = 0;

  task automatic choose_idr_words();
    if (u_bs_sink.received != 0)
      fail($sformatf("%0d bitstream words taken before the first source beat", u_bs_sink.received));
    for (int i = 0; i <= bs_frame_last[0]; i++)
      u_bs_sink.expected[i] = idr_words[idr_pictures % 2][i];
    idr_pictures++;
  endtask

  // Frames whose last word and last beat have both been taken
  function automatic int frames_finished();
    int count;
    count = 0;
    for (int f = 0; f < case_frames; f++) begin
      if (u_bs_sink.received > bs_frame_last[f] && u_wb_sink.received > wb_frame_last[f])
        count = f + 1;
      else
        break;
    end
    return count;
  endfunction

  // Source and reference driver
  bit  src_enable = 0;
  bit  src_restart = 0;
  bit  src_random = 0;
  int  src_gap = 0;
  int  src_sent = 0;
  int  ref_sent = 0;
  bit  src_seen = 0;
  real first_src_time = 0.0;
  int  last_source_cycle = 0;
  bit  stream_check = 1;
  int  mb_first_cycle [MBS];

  always @(posedge clk) begin
    bit src_fire;
    bit ref_fire;
    src_fire = src_valid && src_ready;
    ref_fire = ref_valid && ref_ready;

    // Check the input handshakes
    if (stream_check && rst_n && src_enable && !src_restart) begin
      if (src_sent < frame_beats && ref_ready)
        fail($sformatf("ref_ready is 1 in the IDR frame (source beat %0d)", src_sent));
      if (src_sent >= frame_beats && src_sent < src_total && src_ready !== ref_ready)
        fail($sformatf("src_ready %b and ref_ready %b differ in a P frame (source beat %0d)", src_ready, ref_ready, src_sent));
      if (src_fire && ref_fire && ref_sent != src_sent - frame_beats)
        fail($sformatf("source beat %0d taken with reference beat %0d", src_sent, ref_sent));
      if (src_sent >= frame_beats && src_fire != ref_fire)
        fail($sformatf("source beat %0d and its reference beat not taken together", src_sent));
    end

    if (src_restart) begin
      src_sent = 0;
      ref_sent = 0;
      src_seen = 0;
      src_restart = 0;
      src_valid <= 1'b0;
      ref_valid <= 1'b0;
    end else begin
      if (src_fire && src_enable) begin
        if (src_sent % 48 == 0 && src_sent / 48 < MBS)
          mb_first_cycle[src_sent / 48] = clk_cycle;
        if (!src_seen) begin
          src_seen = 1;
          first_src_time = $realtime;
          choose_idr_words();
        end
        last_source_cycle = clk_cycle;
        src_sent++;
      end
      if (ref_fire && src_enable)
        ref_sent++;
      if (ref_fire && ref_sent > ref_total)
        fail("reference beat taken beyond the case");

      // Offer the next beats, holding an offered one until it is taken
      // In a P frame beat b of both streams is offered together, as the DMA reads them side by side.
      if (src_random) begin
        src_valid <= 1'($urandom);
        src_data <= {$urandom, $urandom};
        ref_valid <= 1'($urandom);
        ref_data <= {$urandom, $urandom};
      end else if (src_valid && !src_fire && src_enable) begin
        src_valid <= 1'b1;
        ref_valid <= ref_valid;
      end else if (src_enable && src_sent < src_total && $urandom_range(99) >= src_gap) begin
        src_valid <= 1'b1;
        src_data <= src_mem[src_sent];
        ref_valid <= src_sent >= frame_beats;
        ref_data <= src_sent >= frame_beats ? ref_mem[src_sent - frame_beats] : {$urandom, $urandom};
      end else begin
        src_valid <= 1'b0;
        src_data <= {$urandom, $urandom};
        ref_valid <= 1'b0;
        ref_data <= {$urandom, $urandom};
      end
    end
  end

  // Changing stall phases
  bit stall_phases = 0;

  always @(posedge clk) begin
    if (stall_phases && clk_cycle % 1500 == 0) begin
      src_gap <= $urandom_range(3) * 30;
      u_bs_sink.stall_percent <= $urandom_range(4) * 22;
      u_bs_sink.stall_hold <= $urandom_range(2) * 20;
      u_wb_sink.stall_percent <= $urandom_range(4) * 22;
      u_wb_sink.stall_hold <= $urandom_range(2) * 40;
    end
  end

  // Watchdogs
  int progress_sum = 0;
  int last_progress_cycle = 0;

  always @(posedge clk) begin
    int sum;
    sum = src_sent + ref_sent + u_bs_sink.received + u_wb_sink.received;
    if (sum != progress_sum) begin
      progress_sum = sum;
      last_progress_cycle = clk_cycle;
    end
    if (clk_cycle > watchdog_cycles)
      fail($sformatf("watchdog: run longer than %0d clk cycles", watchdog_cycles));
  end

  string waiting_for = "stream progress";

  task automatic check_progress();
    if (clk_cycle - last_progress_cycle > progress_limit)
      fail($sformatf("no %s after %0d clk cycles without a stream transfer (source %0d/%0d, reference %0d/%0d, bitstream %0d/%0d, writeback %0d/%0d, %0d of %0d frames finished on the streams)",
                     waiting_for, progress_limit, src_sent, src_total, ref_sent, ref_total, u_bs_sink.received, bs_total,
                     u_wb_sink.received, wb_total, frames_finished(), case_frames));
  endtask

  // Nothing moves while the core is in reset
  bit idle_check = 1;

  always @(posedge clk) begin
    if (idle_check && !rst_n && (src_ready !== 1'b0 || ref_ready !== 1'b0 || wb_valid !== 1'b0 || bs_valid !== 1'b0))
      fail($sformatf("stream handshake while rst_n is asserted: src_ready %b ref_ready %b wb_valid %b bs_valid %b",
                     src_ready, ref_ready, wb_valid, bs_valid));
  end

  // The host side shows its reset values while hresetn is asserted
  always @(posedge hclk) begin
    if (idle_check && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b irq %b while hresetn is asserted", ahb_hreadyout, ahb_hresp, irq));
  end

  // An interrupt that must not come
  bit irq_forbidden = 0;

  always @(posedge hclk) begin
    if (irq_forbidden && irq === 1'b1)
      fail("spurious irq");
  end

  // Through-bus stage
  bit          thru_random = 0;
  int          thru_edges = 0;
  logic [177:0] thru_previous = '0;

  int          thru_checked = 0;

  always @(posedge hclk) begin
    if (thru_edges >= 2)
      thru_checked++;
    if (thru_edges >= 2 && {cap_wr_out, cap_credit_out} !== thru_previous)
      fail($sformatf("through-bus out %h credit %h, expected %h credit %h", cap_wr_out, cap_credit_out,
                     thru_previous[177:4], thru_previous[3:0]));
    thru_previous = {cap_wr_in, cap_credit_in};
    thru_edges = scan_en ? 0 : thru_edges + 1;
    if (thru_random) begin
      cap_wr_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      cap_credit_in <= 4'($urandom);
    end
  end

  // Register agent
  //
  // One process makes every register access, so that each call site stays a few statements long: the
  // simulator inlines tasks at every call, and a bench of inlined bus transfers takes minutes to compile.
  localparam int OP_ACCESS = 0;
  localparam int OP_EXPECT = 1;
  localparam int OP_WAIT_STATUS = 2;
  localparam int OP_IRQ_AFTER = 3;

  bit          agent_busy = 0;
  int          agent_op = 0;
  bit          agent_write = 0;
  logic [11:0] agent_addr = '0;
  logic [2:0]  agent_size = '0;
  logic [31:0] agent_data = '0;
  bit          agent_error = 0;
  int          agent_limit = 0;
  logic [31:0] agent_result = '0;
  int          last_waits = 0;

  task automatic agent_call(input int op, input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] data, input bit expect_error, input int limit);
    agent_op = op;
    agent_write = write;
    agent_addr = addr;
    agent_size = size;
    agent_data = data;
    agent_error = expect_error;
    agent_limit = limit;
    agent_busy = 1;
    wait (agent_busy == 0);
  endtask

  task automatic agent_access(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                              input bit expect_error);
    int ticket;
    int index;
    u_ahb.push(1, 1, 2'b10, write, addr, size, wdata, 0, ticket);
    u_ahb.wait_ticket(ticket, 3000);
    index = ticket % QUEUE;
    agent_result = u_ahb.result_data[index];
    last_waits = u_ahb.result_waits[index];
    if (u_ahb.result_error[index] != expect_error)
      fail($sformatf("%s of %h (size %0d) gave %s, expected %s", write ? "write" : "read", addr, size,
                     u_ahb.result_error[index] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (!expect_error && !(write && addr == REG_CTRL) && last_waits != 0)
      fail($sformatf("%s of %h took %0d wait states", write ? "write" : "read", addr, last_waits));
  endtask

  initial forever begin
    wait (agent_busy == 1);
    case (agent_op)
      OP_ACCESS: begin
        agent_access(agent_write, agent_addr, agent_size, agent_data, agent_error);
      end

      OP_EXPECT: begin
        agent_access(0, agent_addr, 3'd2, 32'h0, 0);
        if (agent_result !== agent_data)
          fail($sformatf("register %h reads %h, expected %h", agent_addr, agent_result, agent_data));
      end

      // Poll a STATUS bit until it shows the level
      OP_WAIT_STATUS: begin
        int polls;
        polls = 0;
        agent_access(0, REG_STATUS, 3'd2, 32'h0, 0);
        while (agent_result[agent_addr] !== agent_data[0]) begin
          polls++;
          if (polls > agent_limit)
            fail($sformatf("STATUS bit %0d not %b after %0d polls (STATUS %h)", agent_addr, agent_data[0], agent_limit,
                           agent_result));
          check_progress();
          wait_hclk(4);
          agent_access(0, REG_STATUS, 3'd2, 32'h0, 0);
        end
      end

      // irq is registered, so it follows its inputs within a few hclk cycles
      OP_IRQ_AFTER: begin
        wait_hclk(3);
        if (irq !== agent_data[0])
          fail($sformatf("irq is %b, expected %b", irq, agent_data[0]));
      end

      default: fail("unknown register agent request");
    endcase
    agent_busy = 0;
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                        input bit expect_error, output logic [31:0] rdata);
    agent_call(OP_ACCESS, write, addr, size, wdata, expect_error, 0);
    rdata = agent_result;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    agent_call(OP_ACCESS, 1, addr, 3'd2, value, 0, 0);
  endtask

  task automatic reg_write_error(input logic [11:0] addr, input logic [31:0] value);
    agent_call(OP_ACCESS, 1, addr, 3'd2, value, 1, 0);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    agent_call(OP_ACCESS, 0, addr, 3'd2, 32'h0, 0, 0);
    value = agent_result;
  endtask

  task automatic reg_read_error(input logic [11:0] addr);
    agent_call(OP_ACCESS, 0, addr, 3'd2, 32'h0, 1, 0);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    agent_call(OP_EXPECT, 0, addr, 3'd2, expected, 0, 0);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int limit);
    agent_call(OP_WAIT_STATUS, 0, 12'(bit_index), 3'd2, {31'h0, level}, 0, limit);
  endtask

  task automatic check_irq_after(input logic level);
    agent_call(OP_IRQ_AFTER, 0, 12'h0, 3'd2, {31'h0, level}, 0, 0);
  endtask

  // Write CTRL and check that the command waited for the core
  int ctrl_waits = 0;

  task automatic write_ctrl(input logic [31:0] value);
    reg_write(REG_CTRL, value);
    ctrl_waits = last_waits;
    if (last_waits < 2)
      fail($sformatf("CTRL write took %0d wait states; the core cannot have taken it", last_waits));
  endtask

  // Write the configuration from config.mem as one burst
  task automatic do_program_config(input logic [31:0] frame_count);
    int ticket [8];
    for (int i = 0; i < 8; i++)
      u_ahb.push_word(1, CONFIG_ADDR[i], i == 6 ? frame_count : case_config[i], ticket[i]);
    u_ahb.wait_ticket(ticket[7], 200);
    for (int i = 0; i < 8; i++)
      if (u_ahb.result_error[ticket[i] % QUEUE] || u_ahb.result_waits[ticket[i] % QUEUE] != 0)
        fail($sformatf("configuration write to %h gave ERROR or waited", CONFIG_ADDR[i]));
  endtask

  // Prepare the streams for a new encode of the loaded case
  task automatic restart_streams();
    @(negedge clk);
    src_restart = 1;
    src_enable = 1;
    u_bs_sink.restart(bs_total);
    u_wb_sink.restart(wb_total);
    @(negedge clk);
    last_progress_cycle = clk_cycle;
  endtask

  task automatic do_begin_encode(input logic [31:0] frame_count);
    restart_streams();
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    do_program_config(frame_count);
    write_ctrl(32'h1);
    note($sformatf("start of case %s took %0d wait states", case_name, ctrl_waits));
    wait_status(0, 1'b1, 200);
  endtask

  // Take one frame_done interrupt per frame
  task automatic do_wait_frames(input int first, input int count);
    logic [31:0] status;
    for (int n = first; n < count; n++) begin
      waiting_for = $sformatf("frame_done interrupt for frame %0d", n);
      while (irq !== 1'b1) begin
        @(negedge hclk);
        check_progress();
      end
      reg_read(REG_IRQ_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("irq with IRQ_STATUS %h", status));
      if (frames_finished() <= n)
        fail($sformatf("frame_done for frame %0d before its last bitstream word and writeback beat", n));
      reg_write(REG_IRQ_STATUS, 32'h1);
      wait_hclk(3);
      note($sformatf("frame %0d done: source %0d, bitstream %0d, writeback %0d", n, src_sent,
                     u_bs_sink.received, u_wb_sink.received));
    end
    waiting_for = "stream progress";
  endtask

  // Wait for busy to fall, then check every count
  task automatic do_finish_encode();
    logic [31:0] value;
    wait_status(0, 1'b0, 20000);
    if (src_sent != src_total || ref_sent != ref_total || u_bs_sink.received != bs_total || u_wb_sink.received != wb_total)
      fail($sformatf("busy fell at source %0d/%0d, reference %0d/%0d, bitstream %0d/%0d, writeback %0d/%0d",
                     src_sent, src_total, ref_sent, ref_total, u_bs_sink.received, bs_total, u_wb_sink.received, wb_total));
    do_check_counters(case_frames, case_counts[6], case_counts[7], case_counts[8]);
    reg_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b0)
      fail("frame_done set after the last frame was taken");
    note($sformatf("case %s matches: %0d bitstream words, %0d writeback beats", case_name, bs_total, wb_total));
  endtask

  // Poll the counters until they all match; they cross as a held set and may lag a few cycles
  task automatic do_check_counters(input int frames, input logic [31:0] coded, input logic [31:0] skipped,
                                   input logic [31:0] bytes);
    logic [31:0] value [4];
    logic [31:0] expected [4];
    bit matched;
    expected = '{32'(frames), coded, skipped, bytes};
    for (int poll = 0; poll <= 50; poll++) begin
      matched = 1;
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_FRAMES_DONE + 12'(4 * i), value[i]);
        matched &= value[i] === expected[i];
      end
      if (matched)
        break;
      wait_hclk(4);
    end
    if (!matched)
      fail($sformatf("FRAMES_DONE, CODED_MBS, SKIPPED_MBS, BYTES_OUT read %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                     value[0], value[1], value[2], value[3], expected[0], expected[1], expected[2], expected[3]));
  endtask

  // Sequence agent
  //
  // The longer steps of an encode also run in one process of their own, for the same reason as the
  // register agent.
  localparam int STEP_LOAD = 0;
  localparam int STEP_BEGIN = 1;
  localparam int STEP_WAIT_FRAMES = 2;
  localparam int STEP_FINISH = 3;
  localparam int STEP_COUNTERS = 4;
  localparam int STEP_PROGRAM = 5;
  localparam int STEP_RESET_VALUES = 6;

  bit          step_busy = 0;
  int          step_op = 0;
  string       step_name = "";
  logic [31:0] step_arg [4];

  task automatic step_call(input int op, input string name, input logic [31:0] a0, input logic [31:0] a1,
                           input logic [31:0] a2, input logic [31:0] a3);
    step_op = op;
    step_name = name;
    step_arg[0] = a0;
    step_arg[1] = a1;
    step_arg[2] = a2;
    step_arg[3] = a3;
    step_busy = 1;
    wait (step_busy == 0);
  endtask

  initial forever begin
    wait (step_busy == 1);
    case (step_op)
      STEP_LOAD: do_load_case(step_name);
      STEP_BEGIN: do_begin_encode(step_arg[0]);
      STEP_WAIT_FRAMES: do_wait_frames(int'(step_arg[0]), int'(step_arg[1]));
      STEP_FINISH: do_finish_encode();
      STEP_COUNTERS: do_check_counters(int'(step_arg[0]), step_arg[1], step_arg[2], step_arg[3]);
      STEP_PROGRAM: do_program_config(step_arg[0]);
      STEP_RESET_VALUES: do_check_reset_values(step_arg[0][0]);
      default: fail("unknown sequence agent request");
    endcase
    step_busy = 0;
  end

  task automatic load_case(input string name);
    step_call(STEP_LOAD, name, 0, 0, 0, 0);
  endtask

  task automatic begin_encode(input logic [31:0] frame_count);
    step_call(STEP_BEGIN, "", frame_count, 0, 0, 0);
  endtask

  task automatic wait_frames(input int first, input int count);
    step_call(STEP_WAIT_FRAMES, "", 32'(first), 32'(count), 0, 0);
  endtask

  task automatic finish_encode();
    step_call(STEP_FINISH, "", 0, 0, 0, 0);
  endtask

  task automatic check_counters(input int frames, input logic [31:0] coded, input logic [31:0] skipped, input logic [31:0] bytes);
    step_call(STEP_COUNTERS, "", 32'(frames), coded, skipped, bytes);
  endtask

  task automatic program_config(input logic [31:0] frame_count);
    step_call(STEP_PROGRAM, "", frame_count, 0, 0, 0);
  endtask

  task automatic check_reset_values(input bit with_status);
    step_call(STEP_RESET_VALUES, "", 32'(with_status), 0, 0, 0);
  endtask

  task automatic encode_case(input string name);
    load_case(name);
    begin_encode(case_config[6]);
    wait_frames(0, case_frames);
    finish_encode();
  endtask

  // Resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
  endtask

  task automatic host_reset_assert();
    hresetn = 1'b0;
  endtask

  // Wait for eight cycles of both clocks, ending at a clk edge
  task automatic wait_minimum_on_clk();
    int hclk_start;
    int edges;
    hclk_start = hclk_cycle;
    edges = 0;
    forever begin
      @(posedge clk);
      edges++;
      if (edges >= 8 && hclk_cycle - hclk_start >= 8)
        break;
    end
  endtask

  task automatic wait_minimum_on_hclk();
    int clk_start;
    int edges;
    clk_start = clk_cycle;
    edges = 0;
    forever begin
      @(posedge hclk);
      edges++;
      if (edges >= 8 && clk_cycle - clk_start >= 8)
        break;
    end
  endtask

  // Release a reset at the edge that ends its eighth cycle
  task automatic core_reset_release_minimum();
    wait_minimum_on_clk();
    rst_n <= 1'b1;
  endtask

  task automatic host_reset_release_minimum();
    wait_minimum_on_hclk();
    hresetn <= 1'b1;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic host_reset_release();
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // Run both clocks with the resets high first, so that every reset
  // synchronizer output is 1 and then falls, whatever the start state. A
  // gated register with an asynchronous reset is cleared in simulation only by
  // that falling edge, since its clock stops while its enable is low.
  task automatic power_on();
    #1.0;
    wait_clk(4);
    wait_hclk(4);
    #1.3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(12);
    host_reset_release();
    core_reset_release();
    wait_hclk(8);
    wait_status(2, 1'b0, 20);
    note("out of reset");
  endtask

  // Check every register against its reset value
  task automatic do_check_reset_values(input bit with_status);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 8; i++)
      reg_expect(CONFIG_ADDR[i], CONFIG_RESET[i]);
    if (with_status) begin
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_FRAMES_DONE, 32'h0);
      reg_expect(REG_CODED_MBS, 32'h0);
      reg_expect(REG_SKIPPED_MBS, 32'h0);
      reg_expect(REG_BYTES_OUT, 32'h0);
    end
    if (irq !== 1'b0)
      fail("irq set after reset");
  endtask

  // Cycles per MB at the source port
  // The coded limit follows the lane count built: three lanes are allowed 460
  // cycles, every other count 400.
  int coded_worst;
  int skipped_worst;
  int coded_worst_mb;
  int skipped_worst_mb;
  int coded_limit;
  int skipped_limit = 64;

  task automatic note_mb_cycles(input int mb, input int gap);
    if (mb_kind[mb] == 8'd0) begin
      if (gap > skipped_worst) begin
        skipped_worst = gap;
        skipped_worst_mb = mb;
      end
    end else if (gap > coded_worst) begin
      coded_worst = gap;
      coded_worst_mb = mb;
    end
  endtask

  // Time the first source beats of MBs k and k+1 where MBs k-8 .. k+1 are alike
  task automatic measure_alike_runs();
    bit all_coded;
    bit all_skipped;
    coded_worst = -1;
    skipped_worst = -1;
    coded_worst_mb = -1;
    skipped_worst_mb = -1;
    for (int k = 8; k + 1 < mb_total; k++) begin
      all_coded = 1;
      all_skipped = 1;
      for (int j = k - 8; j <= k + 1; j++) begin
        if (mb_kind[j] == 8'd0)
          all_coded = 0;
        else
          all_skipped = 0;
      end
      if (all_coded || all_skipped)
        note_mb_cycles(k, mb_first_cycle[k + 1] - mb_first_cycle[k]);
    end
  endtask

  // Time every MB from the slot release that lets the source in
  // With every ready high and all eight source slots full, the first beat of
  // MB k+1 is taken a fixed delay after MB k-7 releases its slot. The gap from
  // MB k to MB k+1 is then MB k-7's time from the release of MB k-8 to its own,
  // whatever kind either MB is. The last eight MBs release no slot for a later
  // source beat, so each case ends with a frame that only fills the slots.
  task automatic measure_every_mb();
    coded_worst = -1;
    skipped_worst = -1;
    coded_worst_mb = -1;
    skipped_worst_mb = -1;
    for (int k = 8; k + 1 < mb_total; k++)
      note_mb_cycles(k - 7, mb_first_cycle[k + 1] - mb_first_cycle[k]);
  endtask

  task automatic check_mb_cycles(input string label);
    coded_limit = (BENCH_LANES == 3) ? 460 : 400;
    if (coded_worst > coded_limit)
      fail($sformatf("%s: a coded MB takes %0d cycles at %0d lanes, over %0d (MB %0d)", label, coded_worst,
                     BENCH_LANES, coded_limit, coded_worst_mb));
    if (skipped_worst > skipped_limit)
      fail($sformatf("%s: a skipped MB takes %0d cycles, over %0d (MB %0d)", label, skipped_worst, skipped_limit,
                     skipped_worst_mb));
  endtask

  // Runs
  task automatic run_workload();
    // The capture front end writes through the block while it encodes, so the through-bus carries traffic
    thru_random = 1;
    power_on();
    encode_case("workload");

    measure_alike_runs();
    if (coded_worst < 0 || skipped_worst < 0)
      fail("the workload has no run of ten coded or of ten skipped MBs");
    $display("FIGURE coded_mb_cycles %0d", coded_worst);
    $display("FIGURE skipped_mb_cycles %0d", skipped_worst);
    check_mb_cycles("workload");
  endtask

  // Encode the directed cases of the longest MB intervals and time every MB but the last eight
  task automatic run_worstmb();
    string names [4] = '{"nonzero", "skiprow", "narrow", "rowqp"};
    power_on();
    foreach (names[i]) begin
      encode_case(names[i]);
      measure_every_mb();
      $display("FIGURE worstmb_%s_coded_cycles %0d", names[i], coded_worst);
      if (skipped_worst >= 0)
        $display("FIGURE worstmb_%s_skipped_cycles %0d", names[i], skipped_worst);
      note($sformatf("case %s: longest coded MB %0d (%0d cycles), longest skipped MB %0d (%0d cycles)", names[i],
                     coded_worst_mb, coded_worst, skipped_worst_mb, skipped_worst));
      check_mb_cycles(names[i]);
    end
  endtask

  task automatic run_stalls();
    power_on();
    stall_phases = 1;
    u_bs_sink.stall_percent = 40;
    u_bs_sink.stall_hold = 20;
    u_wb_sink.stall_percent = 40;
    u_wb_sink.stall_hold = 30;
    src_gap = 30;
    encode_case("small");

    // Then the full bitstream buffer, drained in bursts
    stall_phases = 0;
    src_gap = 0;
    u_wb_sink.stall_percent = 0;
    for (int i = 0; i < 3; i++)
      encode_backpressure("crop", 1);
  endtask

  task automatic run_case(input string name);
    power_on();
    encode_case(name);
  endtask

  // Start an encode with bs_ready low and wait until the full bitstream buffer has stopped the source
  task automatic begin_full_buffer(input string name);
    int held;
    load_case(name);
    u_bs_sink.stall_percent = 100;
    u_bs_sink.stall_hold = 0;
    begin_encode(case_config[6]);
    waiting_for = "source stall behind the full bitstream buffer";
    held = 0;
    while (clk_cycle - last_source_cycle < 3000 || src_valid !== 1'b1) begin
      @(negedge clk);
      held++;
      if (src_sent >= src_total)
        fail($sformatf("case %s: every source beat was taken with bs_ready held low", name));
      if (held > 400000)
        fail("the source never stalled behind the full bitstream buffer");
    end
    if (src_ready !== 1'b0 || bs_valid !== 1'b1 || u_bs_sink.received != 0)
      fail($sformatf("source stalled with src_ready %b, bs_valid %b and %0d words taken", src_ready, bs_valid,
                     u_bs_sink.received));
    note($sformatf("bitstream held: the source stopped at beat %0d of %0d", src_sent, src_total));
  endtask

  // Hold bs_ready low until the full bitstream buffer has stopped the source, then drain
  task automatic encode_backpressure(input string name, input bit bursts);
    begin_full_buffer(name);

    // Drain in short bursts while the rest of the source comes, so that entropy coding stops in many MBs
    waiting_for = "stream progress";
    while (bursts && src_sent < src_total) begin
      u_bs_sink.stall_percent = 0;
      wait_clk($urandom_range(250, 60));
      u_bs_sink.stall_percent = 100;
      wait_clk($urandom_range(2500, 400));
      check_progress();
    end
    u_bs_sink.stall_percent = 0;
    wait_frames(0, case_frames);
    finish_encode();
  endtask

  // Hold bs_ready low for 500 cycles at a time with wb_ready high
  //
  // A hold stalls entropy coding only while the bitstream buffer is full, so the holds start once the
  // source has stopped behind it. The open spells between them step through 8 to 120 cycles, so that
  // the holds fall at many points of the I_PCM reads. Each frame_done interrupt is taken in the open
  // spell after it, before the next frame's can join it.
  task automatic encode_bitstream_holds(input string name);
    int holds;
    int frames_taken;
    u_wb_sink.stall_percent = 0;
    begin_full_buffer(name);
    waiting_for = "stream progress";
    holds = 0;
    frames_taken = 0;
    while (src_sent < src_total || u_bs_sink.received < bs_total - 64) begin
      u_bs_sink.stall_percent = 0;
      if (irq === 1'b1 && frames_taken < case_frames) begin
        wait_frames(frames_taken, frames_taken + 1);
        frames_taken++;
      end
      wait_clk(8 + (holds * 13) % 113);
      u_bs_sink.stall_percent = 100;
      wait_clk(500);
      holds++;
      check_progress();
    end
    u_bs_sink.stall_percent = 0;
    wait_frames(frames_taken, case_frames);
    finish_encode();
    note($sformatf("case %s: %0d holds of 500 cycles on bs_ready", name, holds));
  endtask

  // Stop in a later frame of an encode started with FRAME_COUNT 0
  task automatic encode_stop_in_frame(input string name, input int frame);
    int coded;
    int skipped;
    logic [31:0] bytes;
    load_case(name);
    restart_streams();
    u_bs_sink.expected_count = bs_frame_last[frame] + 1;
    u_wb_sink.expected_count = wb_frame_last[frame] + 1;
    program_config(32'h0);
    reg_write(REG_IRQ_STATUS, 32'h3);
    write_ctrl(32'h1);
    wait_status(0, 1'b1, 200);
    while (src_sent < frame * frame_beats + 1) begin
      @(negedge clk);
      check_progress();
    end
    write_ctrl(32'h2);
    note($sformatf("stop written at source beat %0d, in frame %0d", src_sent, frame));
    wait_status(0, 1'b0, 40000);
    if (u_bs_sink.received != bs_frame_last[frame] + 1 || u_wb_sink.received != wb_frame_last[frame] + 1)
      fail($sformatf("stop: busy fell at bitstream %0d/%0d, writeback %0d/%0d", u_bs_sink.received,
                     bs_frame_last[frame] + 1, u_wb_sink.received, wb_frame_last[frame] + 1));
    wait_clk(300);
    if (src_sent != (frame + 1) * frame_beats || ref_sent != frame * frame_beats)
      fail($sformatf("stop: %0d source and %0d reference beats taken for %0d frames", src_sent, ref_sent, frame + 1));
    coded = 0;
    skipped = 0;
    bytes = 0;
    for (int i = 0; i < (frame + 1) * case_width * case_height; i++) begin
      if (mb_kind[i] == 8'd0)
        skipped++;
      else
        coded++;
    end
    for (int f = 0; f <= frame; f++)
      bytes += bytes_of_frame(f);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    check_counters(frame + 1, 32'(coded), 32'(skipped), bytes);
    note($sformatf("stop in frame %0d of case %s ended the encode after that frame", frame, name));
  endtask

  `include "venc_tb_host_runs.svh"
  `include "venc_tb_reset_runs.svh"
  `include "venc_tb_stop_runs.svh"
  `include "venc_tb_wbstall_runs.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("venc_tb: run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "ahb": run_ahb();
      "thru": run_thru();
      "reset_core": run_reset_core();
      "reset_host": run_reset_host();
      "reset_both": run_reset_both();
      "pcm": begin
        run_case("pcm");
        encode_backpressure("crop", 0);
        encode_bitstream_holds("pcmrun");
      end
      "qp0": run_case("qp0");
      "refresh": begin
        run_case("refresh");
        encode_stop_in_frame("refresh", 3);
        run_stop_edges();
      end
      "minframe": begin
        run_minframe();
        encode_wb_stalls();
      end
      "worstmb": run_worstmb();
      default: fail({"unknown run '", test_name, "'"});
    endcase
    wait_clk(20);
    $display("BENCH PASS");
    $finish;
  end

endmodule
