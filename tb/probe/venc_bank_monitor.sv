// Writeback bank monitor

module venc_bank_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       start_mb,
  input logic [1:0] bank_busy,
  input logic [1:0] bank_pcm
);

  int held_cycles = 0;
  int redirected = 0;

  // Count the cycles in which a bank waits only for stage 3's I_PCM reads, and the MB starts that it turned away
  always @(posedge clk) begin
    if (rst_n) begin
      if ((bank_pcm & ~bank_busy) != 2'b00)
        held_cycles++;
      if (start_mb && bank_pcm[0] && !bank_busy[0])
        redirected++;
    end
  end

  final begin
    $display("FIGURE pcm_bank_held_cycles %0d", held_cycles);
    $display("FIGURE pcm_bank_redirected_starts %0d", redirected);
  end

endmodule

bind venc_intra venc_bank_monitor u_bank_monitor (.*);
