// Held MB monitor

module venc_held_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] used,
  input logic [3:0] passed,
  input logic       limited
);

  int held_max = 0;
  int limited_cycles = 0;

  // Record the most MBs held, and the cycles in which only the limit kept stage 1 from a new MB
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(used) + int'(passed) > held_max)
        held_max = int'(used) + int'(passed);
      if (limited)
        limited_cycles++;
    end
  end

  final begin
    $display("FIGURE held_mbs_max %0d", held_max);
    $display("FIGURE held_limit_cycles %0d", limited_cycles);
  end

endmodule

bind venc_input venc_held_monitor u_held_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .used(used),
  .passed(u_slots.passed),
  .limited((state == ST_CLAIM) && ((used != 4'd8) || slot_release) && !room)
);
