// Stop timing runs

  // Time each CTRL write at the ports
  //
  // The core takes a command in the clk cycle that begins at the third clk edge after the
  // write's first wait state ends. Edges are named by the clk_cycle value read at them.
  bit  ctrl_watch = 0;
  bit  ctrl_wait_seen = 0;
  real ctrl_wait_end = 0.0;
  real clk_edge_time = 0.0;
  bit  ctrl_coincident = 0;
  int  ctrl_edges = 0;
  int  ctrl_take_edge = -1;

  always @(posedge hclk) begin
    if (ctrl_watch && !ctrl_wait_seen && ahb_hreadyout === 1'b0) begin
      ctrl_wait_end = $realtime;
      ctrl_wait_seen = 1;
    end
  end

  always @(posedge clk) begin
    if (ctrl_watch && ctrl_wait_seen && ctrl_take_edge < 0 && $realtime > ctrl_wait_end) begin
      if (ctrl_edges == 0 && clk_edge_time == ctrl_wait_end)
        ctrl_coincident = 1;
      ctrl_edges++;
      if (ctrl_edges == 3)
        ctrl_take_edge = clk_cycle;
    end
    clk_edge_time = $realtime;
  end

  task automatic ctrl_arm();
    ctrl_wait_seen = 0;
    ctrl_coincident = 0;
    ctrl_edges = 0;
    ctrl_take_edge = -1;
    ctrl_watch = 1;
  endtask

  // Check the timing of the watched write once it has completed
  //
  // A clk edge at the very instant that the wait state ends leaves the count to the
  // simulator's order of events, so such a write cannot be judged.
  task automatic ctrl_taken(output int edge_id);
    ctrl_watch = 0;
    if (ctrl_take_edge < 0)
      fail("a CTRL write completed before the core can have taken it");
    if (ctrl_coincident)
      fail("a clk edge fell at the instant the CTRL wait state ended; the trial cannot be judged");
    edge_id = ctrl_take_edge;
  endtask

  // Find a frame's start edge at the ports
  //
  // A frame starts at the first clk edge with src_valid 1, counted from the edge
  // start_earliest. For a frame after the first that edge lies start_gap cycles after the
  // edge that took the last source beat of the frame before (start_beats beats in all).
  bit  start_watch = 0;
  int  start_beats = 0;
  int  start_gap = 0;
  int  start_earliest = -1;
  int  start_edge = -1;
  int  first_beat_edge = -1;
  int  trial_beats = 0;

  always @(posedge clk) begin
    if (start_watch) begin
      if (src_valid === 1'b1 && src_ready === 1'b1) begin
        trial_beats++;
        if (start_beats > 0 && trial_beats == start_beats)
          start_earliest = clk_cycle + start_gap;
        if (trial_beats == start_beats + 1)
          first_beat_edge = clk_cycle;
      end
      if (start_earliest >= 0 && start_edge < 0 && clk_cycle >= start_earliest && src_valid === 1'b1)
        start_edge = clk_cycle;
    end
  end

  // Hold back one source beat, offering every beat before it
  int held_beat = -1;

  task automatic hold_source(input int beat);
    held_beat = beat;
    src_gap = (beat == 0) ? 100 : 0;
    if (beat > 0) begin
      fork
        begin
          while (src_sent < beat - 1)
            @(negedge clk);
          src_gap = 100;
        end
      join_none
    end
  endtask

  task automatic release_source();
    src_gap = 0;
  endtask

  // Distances met by some trial, the stop's edge minus the start edge, by frame and held beat
  int trials_run = 0;
  bit aimed [3][2][-1:0];

  // One trial: start an encode with FRAME_COUNT 0, hold back a beat near the start of frame
  // next and write stop around that start
  //
  // With hold_last 0 the first beat of frame next is held and released step clk cycles after
  // the stop's wait state. With hold_last 1 the last beat of the frame before is held, and the
  // stop is pushed step clk cycles after its release (before it when step is negative).
  task automatic stop_trial(input int next, input bit hold_last, input int step, output int distance);
    int start_take;
    int stop_take;
    int last;
    int coded;
    int skipped;
    logic [31:0] bytes;
    logic [31:0] value;

    // Start with the beat held back
    restart_streams();
    hold_source(hold_last ? next * frame_beats - 1 : next * frame_beats);
    u_bs_sink.expected_count = bs_frame_last[next] + 1;
    u_wb_sink.expected_count = wb_frame_last[next] + 1;
    trial_beats = 0;
    start_beats = next * frame_beats;
    start_gap = (next == 1) ? 1 : 9;
    start_earliest = -1;
    start_edge = -1;
    first_beat_edge = -1;
    start_watch = 1;
    program_config(32'h0);
    reg_write(REG_IRQ_STATUS, 32'h3);
    ctrl_arm();
    write_ctrl(32'h1);
    ctrl_taken(start_take);
    if (next == 0)
      start_earliest = start_take + 3;
    wait_source(held_beat);
    wait_clk(40);

    // Write stop and release the held beat at the trial's distance
    ctrl_arm();
    if (!hold_last) begin
      fork
        write_ctrl(32'h2);
        begin
          wait (ctrl_wait_seen);
          if (step > 0) begin
            wait (ctrl_edges >= step);
            @(negedge clk);
          end
          release_source();
        end
      join
    end else begin
      fork
        begin
          repeat (10 + step) @(negedge clk);
          write_ctrl(32'h2);
        end
        begin
          repeat (10) @(negedge clk);
          release_source();
        end
      join
    end
    ctrl_taken(stop_take);

    // The encode ends after frame next-1 when the stop came before frame next started
    wait_status(0, 1'b0, 40000);
    if (start_edge < 0)
      fail($sformatf("frame %0d never reached its start edge", next));
    distance = stop_take - start_edge;
    last = (distance < 0) ? next - 1 : next;
    if (distance >= -1 && distance <= 0)
      aimed[next][hold_last][distance] = 1;
    start_watch = 0;
    trials_run++;

    // Check the streams, the source and the registers against that frame
    if (last == next && first_beat_edge - start_edge < 3)
      fail($sformatf("the first beat of frame %0d was taken at edge %0d, %0d after its start edge", next, first_beat_edge,
                     first_beat_edge - start_edge));
    if (u_bs_sink.received != (last < 0 ? 0 : bs_frame_last[last] + 1)
        || u_wb_sink.received != (last < 0 ? 0 : wb_frame_last[last] + 1))
      fail($sformatf("stop %0d cycles from the start of frame %0d: busy fell at bitstream %0d, writeback %0d, expected the end of frame %0d",
                     distance, next, u_bs_sink.received, u_wb_sink.received, last));
    wait_clk(300);
    if (src_sent != (last + 1) * frame_beats || ref_sent != (last > 0 ? last * frame_beats : 0))
      fail($sformatf("stop %0d cycles from the start of frame %0d: %0d source and %0d reference beats taken, expected frames 0 to %0d",
                     distance, next, src_sent, ref_sent, last));
    coded = 0;
    skipped = 0;
    bytes = 0;
    for (int i = 0; i < (last + 1) * case_width * case_height; i++) begin
      if (mb_kind[i] == 8'd0)
        skipped++;
      else
        coded++;
    end
    for (int f = 0; f <= last; f++)
      bytes += bytes_of_frame(f);
    reg_read(REG_IRQ_STATUS, value);
    if (value[0] !== (last >= 0))
      fail($sformatf("IRQ_STATUS %h after an encode that ended after frame %0d", value, last));
    check_counters(last + 1, 32'(coded), 32'(skipped), bytes);
    note($sformatf("stop taken at edge %0d, frame %0d starts at edge %0d (%0d), held beat %0d: encode ended after frame %0d%s",
                   stop_take, next, start_edge, distance, held_beat, last,
                   last == next ? $sformatf(", its first beat taken at edge %0d", first_beat_edge) : ""));
    src_gap = 0;
  endtask

  // A stop while idle changes nothing, and a start with stop set encodes no frame
  task automatic stop_with_start();
    restart_streams();
    u_bs_sink.restart(0);
    u_wb_sink.restart(0);
    program_config(32'h0);
    reg_write(REG_IRQ_STATUS, 32'h3);
    write_ctrl(32'h2);
    reg_expect(REG_STATUS, 32'h0);
    write_ctrl(32'h3);
    reg_expect(REG_STATUS, 32'h0);
    wait_clk(300);
    if (src_sent != 0 || ref_sent != 0)
      fail($sformatf("start with stop: %0d source beats taken", src_sent));
    reg_expect(REG_IRQ_STATUS, 32'h0);
    check_counters(0, 32'h0, 32'h0, 32'h0);
    note("start with stop set encoded no frame and cleared the counters");
  endtask

  // Stops around the start of frames 0, 1 and 2 of case refresh
  task automatic run_stop_edges();
    int distance;
    int step;
    int target;
    load_case("refresh");
    for (int next = 0; next < 3; next++)
      for (int delay = 0; delay < 4; delay++)
        stop_trial(next, 0, delay, distance);
    stop_with_start();

    // Aim at the start edge and the cycle before it, correcting each try by the distance seen
    //
    // The stop's edge follows hclk, so a one-cycle move of the write can move it by two
    // clk cycles, and the held beat is taken only on every other edge.
    for (int next = 1; next < 3; next++) begin
      step = (next == 1) ? -3 : 4;
      for (int tries = 0; tries < 12 && !(aimed[next][1][-1] && aimed[next][1][0]); tries++) begin
        stop_trial(next, 1, step, distance);
        target = aimed[next][1][-1] ? 0 : -1;
        step += target - distance;
      end
    end

    // Fail when no trial took the stop in the cycle before a start, or in the start's own cycle
    for (int next = 0; next < 3; next++)
      for (int hold_last = 0; hold_last < 2; hold_last++)
        for (int offset = -1; offset <= 0; offset++)
          if ((hold_last == 0 || next > 0) && !aimed[next][hold_last][offset])
            fail($sformatf("no trial took the stop %0d cycles from the start of frame %0d with the %s beat held",
                           offset, next, hold_last ? "last" : "first"));
    note($sformatf("%0d stop trials ended after the frames that their stop edges give", trials_run));
  endtask
