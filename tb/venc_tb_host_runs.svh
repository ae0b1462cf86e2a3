// Host interface runs

  // Check the field masks of the writable registers
  task automatic check_register_masks();
    logic [31:0] patterns [3] = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A};
    foreach (patterns[p]) begin
      for (int i = 0; i < 8; i++)
        reg_write(CONFIG_ADDR[i], patterns[p]);
      reg_write(REG_IRQ_ENABLE, patterns[p]);
      for (int i = 0; i < 8; i++)
        reg_expect(CONFIG_ADDR[i], patterns[p] & CONFIG_MASK[i]);
      reg_expect(REG_IRQ_ENABLE, patterns[p] & 32'h3);
    end
    for (int i = 0; i < 8; i++)
      reg_write(CONFIG_ADDR[i], CONFIG_RESET[i]);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    note("register fields read back through their masks");
  endtask

  // Check every ERROR case that needs no running core
  task automatic check_error_responses();
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h054, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_FRAMES_DONE, REG_CODED_MBS, REG_SKIPPED_MBS, REG_BYTES_OUT};
    logic [31:0] value;
    foreach (unmapped[i]) begin
      reg_read_error(unmapped[i]);
      reg_write_error(unmapped[i], 32'hFFFFFFFF);
    end
    foreach (read_only[i])
      reg_write_error(read_only[i], 32'hFFFFFFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0);

    // Sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      access(0, REG_ID, 3'(size), 32'h0, 1, value);
      access(1, REG_WIDTH, 3'(size), 32'h55, 1, value);
    end
    access(0, REG_ID + 12'h1, 3'd2, 32'h0, 1, value);
    access(0, REG_QP + 12'h2, 3'd2, 32'h0, 1, value);
    access(1, REG_WIDTH + 12'h1, 3'd2, 32'h55, 1, value);
    access(1, REG_IRQ_ENABLE + 12'h3, 3'd2, 32'h3, 1, value);
    reg_expect(REG_WIDTH, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);

    // CTRL is write-only and reads 0
    reg_expect(REG_CTRL, 32'h0);
    note("ERROR responses for unmapped, read-only, sized and unaligned accesses");
  endtask

  // Pipelined traffic with wait states from another slave, idle cycles, IDLE and BUSY
  task automatic check_bus_traffic();
    int t [16];
    u_ahb.push_other(3, t[0]);
    u_ahb.push_word(1, REG_SKIP_THRESHOLD, 32'h1234, t[1]);
    u_ahb.push_word(0, REG_SKIP_THRESHOLD, 32'h0, t[2]);
    u_ahb.push_other(0, t[3]);
    u_ahb.push_word(0, REG_ID, 32'h0, t[4]);
    u_ahb.push_other(5, t[5]);
    u_ahb.push(1, 1, 2'b10, 0, 12'h014, 3'd2, 32'h0, 0, t[6]);
    u_ahb.push_other(2, t[7]);
    u_ahb.push_gap(3, t[8]);
    u_ahb.push_address_only(2'b00, 1, REG_CTRL, 32'h1, t[9]);
    u_ahb.push_address_only(2'b01, 1, REG_WIDTH, 32'h77, t[10]);
    u_ahb.push_word(1, REG_HEIGHT, 32'h44, t[11]);
    u_ahb.push_other(4, t[12]);
    u_ahb.push_word(0, REG_HEIGHT, 32'h0, t[13]);
    u_ahb.push_word(0, REG_WIDTH, 32'h0, t[14]);
    u_ahb.push_word(1, REG_SKIP_THRESHOLD, 32'h0, t[15]);
    u_ahb.wait_ticket(t[15], 500);
    if (u_ahb.result_data[t[2] % QUEUE] !== 32'h1234)
      fail($sformatf("read right after a write returned %h", u_ahb.result_data[t[2] % QUEUE]));
    if (u_ahb.result_data[t[4] % QUEUE] !== ID_VALUE)
      fail("ID read after a waited transfer of another slave is wrong");
    if (!u_ahb.result_error[t[6] % QUEUE])
      fail("unmapped read after another slave's wait states gave OKAY");
    if (u_ahb.result_data[t[13] % QUEUE] !== 32'h44)
      fail("HEIGHT read after wait states of another slave is wrong");
    if (u_ahb.result_data[t[14] % QUEUE] !== 32'h0)
      fail("a BUSY transfer wrote WIDTH");
    foreach (t[i])
      if (i != 6 && u_ahb.result_error[t[i] % QUEUE])
        fail($sformatf("bus traffic item %0d gave ERROR", i));
    reg_expect(REG_STATUS, 32'h0);
    reg_write(REG_HEIGHT, 32'h0);
    note("pipelined transfers, other slaves' wait states, IDLE and BUSY cycles");
  endtask

  // Interrupt status, enable and clear, raised by a refused start
  task automatic check_interrupts();
    logic [31:0] value;
    reg_write(REG_WIDTH, 32'h0);
    reg_write(REG_HEIGHT, 32'h0);
    write_ctrl(32'h1);
    wait_status(1, 1'b1, 100);
    reg_expect(REG_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h2);
    check_irq_after(1'b0);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    check_irq_after(1'b1);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    check_irq_after(1'b0);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    check_irq_after(1'b1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h2);
    check_irq_after(1'b1);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    check_irq_after(1'b0);
    reg_expect(REG_STATUS, 32'h2);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    note("irq follows IRQ_STATUS and IRQ_ENABLE; W1C clears one bit at a time");
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    power_on();
    check_reset_values(1);
    check_register_masks();
    check_error_responses();
    check_bus_traffic();
    check_interrupts();

    // CTRL is refused while the core is in reset
    core_reset_assert();
    wait_hclk(3);
    reg_read(REG_STATUS, value);
    if (value[2] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("STATUS %h while rst_n is asserted", value));
    reg_write_error(REG_CTRL, 32'h1);
    reg_write_error(REG_CTRL, 32'h2);
    core_reset_release_minimum();
    wait_status(2, 1'b0, 20);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    note("CTRL writes refused while the core is in reset");

    // Encode with writes that a busy core refuses or ignores
    load_case("minframe");
    begin_encode(case_config[6]);
    reg_expect(REG_STATUS, 32'h1);
    for (int i = 0; i < 8; i++) begin
      reg_write_error(CONFIG_ADDR[i], ~case_config[i]);
      reg_expect(CONFIG_ADDR[i], case_config[i] & CONFIG_MASK[i]);
    end
    write_ctrl(32'h1);
    reg_expect(REG_STATUS, 32'h1);
    note("configuration writes refused and a second start ignored while busy");
    wait_frames(0, case_frames);
    finish_encode();

    // Stop in the first frame: that frame completes and nothing follows
    restart_streams();
    u_bs_sink.expected_count = bs_frame_last[0] + 1;
    u_wb_sink.expected_count = wb_frame_last[0] + 1;
    program_config(32'h0);
    reg_write(REG_IRQ_STATUS, 32'h3);
    write_ctrl(32'h1);
    while (src_sent < 3 * 48) begin
      @(negedge clk);
      check_progress();
    end
    write_ctrl(32'h2);
    wait_status(0, 1'b0, 20000);
    if (u_bs_sink.received != bs_frame_last[0] + 1 || u_wb_sink.received != wb_frame_last[0] + 1)
      fail($sformatf("stop: busy fell at bitstream %0d/%0d, writeback %0d/%0d", u_bs_sink.received,
                     bs_frame_last[0] + 1, u_wb_sink.received, wb_frame_last[0] + 1));
    wait_clk(300);
    if (src_sent != frame_beats || ref_sent != 0)
      fail($sformatf("stop: %0d source and %0d reference beats taken, one frame is %0d", src_sent, ref_sent, frame_beats));
    reg_expect(REG_IRQ_STATUS, 32'h1);
    check_counters(1, 32'(case_width * case_height), 32'h0, 32'h0 + bytes_of_frame(0));
    note("stop ended the encode after the frame in progress");

    // A new start after the stop encodes from the first frame
    encode_case("minframe");
  endtask

  // Bitstream bytes of one frame, from the expected words
  function automatic logic [31:0] bytes_of_frame(input int frame);
    logic [31:0] bytes;
    bytes = 0;
    for (int i = (frame == 0 ? 0 : bs_frame_last[frame - 1] + 1); i <= bs_frame_last[frame]; i++)
      for (int k = 0; k < 4; k++)
        bytes += 32'(u_bs_sink.expected[i][32 + k]);
    return bytes;
  endfunction

  // Starts that the block must refuse
  task automatic refuse_start(input logic [31:0] width, input logic [31:0] height, input logic [31:0] qp);
    logic [31:0] value;
    restart_streams();
    u_bs_sink.restart(0);
    u_wb_sink.restart(0);
    reg_write(REG_WIDTH, width);
    reg_write(REG_HEIGHT, height);
    reg_write(REG_QP, qp);
    reg_write(REG_IRQ_STATUS, 32'h3);
    write_ctrl(32'h1);
    wait_status(1, 1'b1, 100);
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("busy after a refused start (%0dx%0d, QP %h)", width, height, qp));
      wait_clk(30);
    end
    if (src_sent != 0)
      fail($sformatf("a refused start (%0dx%0d, QP %h) took source beats", width, height, qp));
    reg_expect(REG_IRQ_STATUS, 32'h2);
    check_irq_after(1'b1);
    reg_write(REG_IRQ_STATUS, 32'h2);
    check_irq_after(1'b0);
    note($sformatf("start refused: %0dx%0d MBs, QP register %h", width, height, qp));
  endtask

  task automatic run_minframe();
    logic [31:0] value;
    power_on();
    load_case("minframe");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    refuse_start(8, 1, QP_RESET);
    refuse_start(121, 0, QP_RESET);
    refuse_start(5, 3, QP_RESET);
    refuse_start(0, 16, QP_RESET);
    refuse_start(16, 0, QP_RESET);
    refuse_start(121, 1, QP_RESET);
    refuse_start(1, 69, QP_RESET);
    refuse_start(4, 4, 32'h00141E1A);
    refuse_start(4, 4, 32'h00330A05);
    refuse_start(4, 4, 32'h00280A2D);

    // QP limits above 51, with every qp_init from 52 to 63
    reg_write(REG_FRAME_COUNT, 32'd2);
    for (int init = 52; init < 64; init++)
      refuse_start(4, 4, {16'h003F, 8'd52, 8'(init)});
    refuse_start(4, 4, 32'h00343434);

    // Rate control would raise the row QP past 51 from row 2 of this frame
    reg_write(REG_SLICE_ROWS, 32'd24);
    reg_write(REG_SLICE_BUDGET, 32'd0);
    reg_write(REG_FRAME_COUNT, 32'd1);
    refuse_start(1, 24, 32'h003F0028);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // The minimum frame encodes, and the start clears config_error
    begin_encode(case_config[6]);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b0)
      fail("config_error still set after an accepted start");
    wait_frames(0, case_frames);
    finish_encode();

    // Rate control starts afresh: a one-row frame of many bits, then a frame whose row 2 lowers the QP
    encode_case("onerow");
    encode_case("ratestart");

    // The fourth IDR picture since rst_n carries idr_pic_id 2, like the second
    encode_case("minframe");
  endtask

  task automatic run_thru();
    thru_random = 1;
    power_on();
    wait_hclk(100);

    // Host reset pulses of several lengths, then the core reset
    for (int pulse = 0; pulse < 4; pulse++) begin
      #(1.7 * pulse);
      host_reset_assert();
      wait_hclk(pulse == 0 ? 1 : 4 * pulse);
      host_reset_release();
      wait_hclk(50);
    end
    host_reset_assert();
    host_reset_release_minimum();
    wait_hclk(20);
    core_reset_assert();
    core_reset_release_minimum();
    wait_hclk(100);

    // Test mode pins, with a core reset that then bypasses its synchronizer
    // A netlist shifts its scan chains meanwhile, so no output is judged until both resets have acted.
    u_bs_sink.ignore = 1;
    u_wb_sink.ignore = 1;
    u_ahb.check_idle_slave = 0;
    idle_check = 0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    wait_hclk(20);
    core_reset_assert();
    core_reset_release_minimum();
    wait_hclk(20);
    scan_en = 1'b0;
    scan_mode = 1'b0;

    // Both together
    core_reset_assert();
    host_reset_assert();
    wait_clk(2);
    idle_check = 1;
    wait_clk(8);
    host_reset_release();
    core_reset_release();
    u_bs_sink.ignore = 0;
    u_wb_sink.ignore = 0;
    u_ahb.check_idle_slave = 1;
    wait_hclk(200);
    check_reset_values(1);
    thru_random = 0;
    wait_hclk(5);
    note($sformatf("through-bus checked in %0d hclk cycles", thru_checked));

    // Encode after the test-mode spell, whose open clock gates loaded every gated register
    encode_case("minframe");
  endtask
