// Frame store order under a writeback stall

  // Follow the frame store at the ports
  //
  // The DMA reads the reference of MB g at the edge that takes the last source beat of MB g-4,
  // the most read-ahead that the interface allows. Each coded MB counts as written once the
  // last beat of its writeback has been taken. Both transfers of one edge are judged in this
  // one process, so that a writeback that ends at the edge of the read counts as written.
  // The first source beat of MB m is checked too: the block holds at most 11 MBs, so MB m-11
  // must have been written by then. That count is reported at the end of the encode, after the
  // reads that it protects.
  localparam int READ_AHEAD = 4;
  localparam int HELD = 11;

  bit order_check = 0;
  int order_src_beats = 0;
  int order_wb_beats = 0;
  int order_wb_mb = 0;
  int order_reads = 0;
  int order_lead = 0;
  string order_over = "";
  bit order_written [MBS];
  int order_written_cycle [MBS];

  task automatic order_restart();
    order_src_beats = 0;
    order_wb_beats = 0;
    order_wb_mb = 0;
    order_reads = 0;
    order_lead = -1;
    order_over = "";
    foreach (order_written[i]) order_written[i] = 0;
    order_check = 1;
  endtask

  // Check that the reference of MB g is read after the writeback of the co-located MB before it
  task automatic order_read(input int g);
    int frame_mbs;
    int previous;
    frame_mbs = case_width * case_height;
    if (g < frame_mbs || g >= mb_total)
      return;
    previous = g - frame_mbs;
    order_reads++;
    if (mb_kind[previous] == 8'd0)
      return;
    if (!order_written[previous])
      fail($sformatf("%s: the reference of frame %0d MB %0d is read before the writeback of frame %0d MB %0d is sent",
                     case_name, g / frame_mbs, g % frame_mbs, previous / frame_mbs, previous % frame_mbs));
    if (order_lead < 0 || clk_cycle - order_written_cycle[previous] < order_lead)
      order_lead = clk_cycle - order_written_cycle[previous];
  endtask

  // Check that MB m is taken only after the writeback of MB m-11
  task automatic order_take(input int m);
    int frame_mbs;
    int previous;
    frame_mbs = case_width * case_height;
    previous = m - HELD;
    if (previous >= 0 && mb_kind[previous] != 8'd0 && !order_written[previous] && order_over == "")
      order_over = $sformatf("%s: frame %0d MB %0d is taken while the writeback of frame %0d MB %0d, %0d MBs before it, is not sent",
                     case_name, m / frame_mbs, m % frame_mbs, previous / frame_mbs, previous % frame_mbs, HELD);
  endtask

  always @(posedge clk) begin
    if (order_check && rst_n) begin
      if (wb_valid && wb_ready) begin
        if (order_wb_beats % 49 == 0)
          order_wb_mb = int'(wb_data[31:16]) * case_width * case_height + int'(wb_data[15:8]) * case_width
                      + int'(wb_data[7:0]);
        if (wb_last && order_wb_mb < MBS) begin
          order_written[order_wb_mb] = 1;
          order_written_cycle[order_wb_mb] = clk_cycle;
        end
        order_wb_beats++;
      end
      if (src_valid && src_ready) begin
        if (order_src_beats % 48 == 0)
          order_take(order_src_beats / 48);
        order_src_beats++;
        if (order_src_beats % 48 == 0)
          order_read(order_src_beats / 48 - 1 + READ_AHEAD);
      end
    end
  end

  // Encode a still case with wb_ready held low from the header beat of frame 1's first writeback
  task automatic encode_wb_stall(input string name, input int cycles);
    int first_beat;
    load_case(name);
    first_beat = wb_frame_last[0] + 1;
    u_wb_sink.stall_percent = 0;
    order_restart();
    begin_encode(case_config[6]);

    // Hold wb_ready low once frame 0 has been written, while no beat is offered
    waiting_for = "last writeback beat of frame 0";
    while (u_wb_sink.received < first_beat) begin
      @(negedge clk);
      check_progress();
    end
    u_wb_sink.stall_percent = 100;
    u_wb_sink.stall_hold = 0;
    waiting_for = "header beat of frame 1";
    while (wb_valid !== 1'b1) begin
      @(negedge clk);
      check_progress();
    end
    if (u_wb_sink.received != first_beat || wb_data !== u_wb_sink.expected[first_beat][63:0])
      fail($sformatf("%s: the stall starts at writeback beat %0d, not at frame 1's header beat %0d", name,
                     u_wb_sink.received, first_beat));
    note($sformatf("wb_ready low for %0d cycles from frame 1's header beat (frame %0d MB %0d)", cycles,
                   wb_data[31:16], int'(wb_data[15:8]) * case_width + int'(wb_data[7:0])));
    wait_clk(cycles);
    u_wb_sink.stall_percent = 0;
    waiting_for = "stream progress";

    wait_frames(0, case_frames);
    finish_encode();
    order_check = 0;
    if (order_over != "")
      fail(order_over);
    if (order_reads != mb_total - case_width * case_height)
      fail($sformatf("%s: %0d reference reads checked, expected %0d", name, order_reads,
                     mb_total - case_width * case_height));
    note($sformatf("case %s, stall %0d: %0d reference reads after their writeback, the closest %0d cycles after it",
                   name, cycles, order_reads, order_lead));
  endtask

  // Stall 800 cycles and then shorter ones in both cases, or the plusargs' stall and case alone
  task automatic encode_wb_stalls();
    int stalls [$] = '{800, 600, 400};
    string names [$] = '{"wbstall", "wbstallrow"};
    int cycles;
    string name;
    if ($value$plusargs("stall=%d", cycles))
      stalls = '{cycles};
    if ($value$plusargs("case=%s", name))
      names = '{name};
    foreach (names[i])
      foreach (stalls[s])
        encode_wb_stall(names[i], stalls[s]);
  endtask
