// Reset runs

  // Wait until the source has sent a number of beats
  task automatic wait_source(input int beats);
    while (src_sent < beats) begin
      @(negedge clk);
      check_progress();
    end
  endtask

  task automatic wait_writeback(input int beats);
    while (u_wb_sink.received < beats) begin
      @(negedge clk);
      check_progress();
    end
  endtask

  // Check that the core stays idle after its reset: no start, no transfer, no event
  task automatic check_core_quiet(input int cycles);
    logic [31:0] value;
    wait_clk(cycles);
    if (src_sent != 0 || ref_sent != 0)
      fail($sformatf("%0d source beats taken with no start after the core reset", src_sent));
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b0)
      fail($sformatf("STATUS %h after the core reset ended", value));
    reg_read(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("IRQ_STATUS %h after the core reset", value));
  endtask

  // Assert rst_n inside a clk cycle and restart the streams while it is asserted
  task automatic core_reset_in_traffic(input int bs_count, input int wb_count);
    real offset;
    irq_forbidden = 1;
    @(posedge clk);
    offset = clk_period_ns * real'($urandom_range(90) + 5) / 100.0;
    #(offset);
    core_reset_assert();
    src_restart = 1;
    u_bs_sink.restart(bs_count);
    u_wb_sink.restart(wb_count);
  endtask

  // Start again, retrying while the host still sees the core in reset
  task automatic start_after_core_reset(output real start_time);
    int ticket;
    int tries;
    u_ahb.push_word(1, REG_CTRL, 32'h1, ticket);
    u_ahb.wait_ticket(ticket, 200);
    tries = 1;
    while (u_ahb.result_error[ticket % QUEUE]) begin
      if (tries > 20)
        fail("CTRL start still refused 20 tries after the core reset ended");
      wait_hclk(2);
      u_ahb.push_word(1, REG_CTRL, 32'h1, ticket);
      u_ahb.wait_ticket(ticket, 200);
      tries++;
    end
    start_time = u_ahb.result_address_time[ticket % QUEUE];
    note($sformatf("start %s the first hclk cycle after the core reset (%0d tries)", tries == 1 ? "taken in" : "refused in", tries));
  endtask

  // Read the four counters
  task automatic read_counters(output logic [31:0] value [4]);
    for (int i = 0; i < 4; i++)
      reg_read(REG_FRAMES_DONE + 12'(4 * i), value[i]);
  endtask

  // Check that the counters keep a copy no older than the one read before
  // the core reset, and keep it while rst_n is asserted
  task automatic check_counters_held(input logic [31:0] earlier [4]);
    logic [31:0] held [4];
    logic [31:0] again [4];
    read_counters(held);
    wait_hclk(10);
    read_counters(again);
    for (int i = 0; i < 4; i++)
      if (held[i] < earlier[i] || again[i] !== held[i])
        fail($sformatf("counter %h reads %0d and then %0d while rst_n is asserted, %0d before it", REG_FRAMES_DONE + 12'(4 * i),
                       held[i], again[i], earlier[i]));
    note($sformatf("counters held in the core reset: %0d frames, %0d coded MBs, %0d bytes", held[0], held[1], held[3]));
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] counters [4];
    int ticket;
    int start_waits;
    real start_time;
    real offset;
    power_on();
    load_case("small");

    // Long reset in the IDR frame, with the host view probed while it is asserted
    begin_encode(case_config[6]);
    start_waits = ctrl_waits;
    reg_write(REG_IRQ_ENABLE, 32'h3);
    wait_source(frame_beats / 3);
    core_reset_in_traffic(0, 0);
    note($sformatf("core reset in the IDR frame at source beat %0d", src_sent));
    wait_hclk(3);
    reg_expect(REG_STATUS, 32'h4);
    reg_write_error(REG_CTRL, 32'h1);
    core_reset_release_minimum();
    check_core_quiet(200);
    reg_expect(REG_WIDTH, case_config[0] & CONFIG_MASK[0]);
    reg_expect(REG_IRQ_ENABLE, 32'h3);
    irq_forbidden = 0;

    // Minimum reset in the IDR frame; a source beat and a CTRL start come in the first cycles after it
    restart_streams();
    write_ctrl(32'h1);
    wait_source(frame_beats / 2);
    core_reset_in_traffic(bs_total, wb_total);
    core_reset_release_minimum();
    start_after_core_reset(start_time);
    wait_status(0, 1'b1, 200);
    irq_forbidden = 0;
    if (src_seen && first_src_time < start_time)
      fail("a source beat was taken before the start that followed the core reset");
    reg_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b0)
      fail("frame_done after the core reset");

    // Minimum reset in a P frame while a bitstream word waits for bs_ready
    while (frames_finished() < 1 || src_sent < frame_beats + 48) begin
      @(negedge clk);
      check_progress();
    end
    u_bs_sink.stall_percent = 100;
    u_bs_sink.stall_hold = 0;
    u_wb_sink.stall_percent = 100;
    u_wb_sink.stall_hold = 0;
    while (bs_valid !== 1'b1) begin
      @(negedge clk);
      check_progress();
    end
    wait_hclk(20);
    reg_write(REG_IRQ_STATUS, 32'h3);
    wait_hclk(3);
    note($sformatf("core reset in a P frame with a bitstream word waiting, %0d words taken", u_bs_sink.received));
    core_reset_in_traffic(0, 0);
    core_reset_release_minimum();
    u_bs_sink.stall_percent = 0;
    u_wb_sink.stall_percent = 0;
    check_core_quiet(200);
    irq_forbidden = 0;

    // Minimum reset in each hclk cycle of a CTRL start's crossing
    for (int delay = 0; delay <= start_waits + 3; delay++) begin
      restart_streams();
      reg_write(REG_IRQ_STATUS, 32'h3);
      u_ahb.push_word(1, REG_CTRL, 32'h1, ticket);
      while (u_ahb.head <= ticket)
        @(negedge hclk);
      wait_hclk(delay);
      offset = 0.5 + 0.9 * real'(delay % 10);
      #(offset);
      irq_forbidden = 1;
      core_reset_assert();
      src_restart = 1;
      u_bs_sink.restart(0);
      u_wb_sink.restart(0);
      core_reset_release_minimum();
      u_ahb.wait_ticket(ticket, 200);
      check_core_quiet(120);
      irq_forbidden = 0;
    end
    note($sformatf("core reset in each of %0d cycles of a CTRL start's crossing", start_waits + 4));

    // Long resets in a P frame, with the counters read while each is asserted
    // The resets fall three hclk cycles apart in the status handshake.
    for (int shift = 0; shift < 4; shift++) begin
      begin_encode(case_config[6]);
      while (frames_finished() < 1 || src_sent < frame_beats + 48) begin
        @(negedge clk);
        check_progress();
      end
      wait_hclk(20);
      reg_write(REG_IRQ_STATUS, 32'h3);
      read_counters(counters);
      wait_hclk(3 * shift);
      core_reset_in_traffic(0, 0);
      wait_hclk(3);
      check_counters_held(counters);
      core_reset_release_minimum();
      check_core_quiet(200);
      irq_forbidden = 0;
    end

    // A full encode after all of that
    encode_case("small");
  endtask

  task automatic run_reset_host();
    logic [31:0] value;
    int ticket [4];
    int start_waits;
    power_on();
    load_case("small");
    begin_encode(case_config[6]);
    if (wb_frame_last[0] < 49 * 7)
      fail("case small needs at least seven coded MBs in its first frame");

    // Host reset in mid-encode, with transfers offered while it is asserted
    wait_writeback(49 * 2);
    @(posedge hclk);
    #2.5;
    host_reset_assert();
    u_ahb.flush();
    u_ahb.push_word(1, REG_IRQ_ENABLE, 32'h3, ticket[0]);
    u_ahb.push_word(1, REG_WIDTH, 32'h9, ticket[1]);
    u_ahb.push_word(0, REG_ID, 32'h0, ticket[2]);
    host_reset_release_minimum();
    u_ahb.wait_ticket(ticket[2], 50);
    note($sformatf("host reset at writeback beat %0d", u_wb_sink.received));
    check_reset_values(0);
    reg_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b0)
      fail("frame_done after the host reset");

    // Second host reset, then a write and its read-back in the first cycles after it
    wait_writeback(49 * 5);
    @(posedge hclk);
    #6.1;
    host_reset_assert();
    u_ahb.flush();
    host_reset_release_minimum();
    u_ahb.push_word(1, REG_IRQ_ENABLE, 32'h1, ticket[0]);
    u_ahb.push_word(0, REG_IRQ_ENABLE, 32'h0, ticket[1]);
    u_ahb.wait_ticket(ticket[1], 50);
    if (u_ahb.result_error[ticket[0] % QUEUE] || u_ahb.result_error[ticket[1] % QUEUE])
      fail("ERROR in the first cycles after the host reset");
    if (u_ahb.result_data[ticket[1] % QUEUE] !== 32'h1)
      fail($sformatf("IRQ_ENABLE written in the first cycle after the host reset reads %h",
                     u_ahb.result_data[ticket[1] % QUEUE]));
    note("write and read-back in the first cycles after the host reset");
    reg_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b0)
      fail("frame_done after the second host reset");

    // Every frame still ends in one frame_done, and the streams still match
    wait_frames(0, case_frames);
    finish_encode();

    // Minimum host reset in each hclk cycle of a CTRL start's crossing
    // Between them, cases small and crop hold every configuration field away
    // from its reset value, so that a field taken after the reset shows.
    start_waits = ctrl_waits;
    for (int delay = 0; delay <= start_waits + 3; delay++)
      host_reset_in_start(delay);
    load_case("crop");
    for (int delay = 0; delay <= start_waits + 3; delay++)
      host_reset_in_start(delay);
    note($sformatf("host reset in each of %0d cycles of a CTRL start's crossing, cases small and crop", start_waits + 4));
  endtask

  // Assert hresetn inside a CTRL start's crossing, then check that the core
  // took the start with the configuration as written exactly when the slave
  // had sent it, at the end of the write's first wait state, and that a CTRL
  // write right after the reset waits behind it
  task automatic host_reset_in_start(input int delay);
    logic [31:0] value;
    int ticket;
    bit sent;
    string sent_text;
    restart_streams();
    reg_write(REG_IRQ_STATUS, 32'h3);
    program_config(case_config[6]);
    ctrl_arm();
    u_ahb.push_word(1, REG_CTRL, 32'h1, ticket);
    while (u_ahb.head <= ticket)
      @(negedge hclk);
    wait_hclk(delay);
    #(0.5 + 0.9 * real'(delay % 10));
    sent = ctrl_wait_seen;
    sent_text = sent ? "sent" : "not sent";
    ctrl_watch = 0;
    host_reset_assert();
    u_ahb.flush();
    host_reset_release_minimum();
    u_ahb.wait_ticket(ticket, 200);
    write_ctrl(32'h0);
    note($sformatf("host reset %0d cycles into a CTRL start, %s by the slave; the next CTRL write took %0d wait states",
                   delay, sent_text, ctrl_waits));
    reg_read(REG_STATUS, value);
    if (value !== {31'h0, sent})
      fail($sformatf("STATUS %h after a host reset %0d cycles into a CTRL start, which the slave had %s", value, delay,
                     sent_text));
    if (sent) begin
      reg_write(REG_IRQ_ENABLE, 32'h1);
      wait_frames(0, case_frames);
      finish_encode();
    end else begin
      wait_clk(200);
      if (src_sent != 0)
        fail($sformatf("%0d source beats taken after a start cut short by the host reset", src_sent));
    end
  endtask

  // Drive every input at random with both resets released
  task automatic random_inputs(input int cycles);
    u_bs_sink.ignore = 1;
    u_wb_sink.ignore = 1;
    u_bs_sink.stall_percent = 50;
    u_wb_sink.stall_percent = 50;
    idle_check = 0;
    src_random = 1;
    u_ahb.random_drive = 1;
    u_ahb.check_idle_slave = 0;
    wait_clk(cycles);
  endtask

  task automatic end_random_inputs();
    src_random = 0;
    src_enable = 0;
    u_ahb.random_drive = 0;
    u_bs_sink.stall_percent = 0;
    u_wb_sink.stall_percent = 0;
  endtask

  task automatic run_reset_both();
    // Random inputs from the random start state, then both resets at once
    random_inputs(40);
    core_reset_assert();
    host_reset_assert();
    end_random_inputs();
    wait_clk(2);
    idle_check = 1;
    fork
      core_reset_release_minimum();
      begin
        wait_minimum_on_hclk();
        wait_hclk(5);
        hresetn <= 1'b1;
      end
    join
    wait_clk(4);
    u_bs_sink.ignore = 0;
    u_wb_sink.ignore = 0;
    u_ahb.check_idle_slave = 1;
    wait_hclk(10);
    check_reset_values(1);
    note("both resets from a random start, rst_n released first");

    // Again, with hresetn released first
    random_inputs(60);
    #(0.37);
    core_reset_assert();
    host_reset_assert();
    end_random_inputs();
    u_ahb.flush();
    wait_clk(2);
    idle_check = 1;
    fork
      host_reset_release_minimum();
      begin
        wait_minimum_on_clk();
        wait_clk(11);
        rst_n <= 1'b1;
      end
    join
    wait_clk(4);
    u_bs_sink.ignore = 0;
    u_wb_sink.ignore = 0;
    u_ahb.check_idle_slave = 1;
    wait_hclk(10);
    check_reset_values(1);
    note("both resets from random traffic, hresetn released first");

    encode_case("small");
  endtask
