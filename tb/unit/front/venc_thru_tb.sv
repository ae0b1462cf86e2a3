// Through-bus stage testbench

module venc_thru_tb;

  logic         hclk = 1'b0;
  logic [173:0] cap_wr_in = '0;
  logic [173:0] cap_wr_out;
  logic [3:0]   cap_credit_in = '0;
  logic [3:0]   cap_credit_out;
  logic [173:0] wr_last;
  logic [3:0]   credit_last;
  int           errors = 0;

  venc_thru dut (
    .hclk           (hclk),
    .cap_wr_in      (cap_wr_in),
    .cap_wr_out     (cap_wr_out),
    .cap_credit_in  (cap_credit_in),
    .cap_credit_out (cap_credit_out)
  );

  always #5 hclk = ~hclk;

  // Drive random words and check one stage of delay
  initial begin
    for (int i = 0; i < 200; i++) begin
      @(negedge hclk);
      if (i > 0 && (cap_wr_out != wr_last || cap_credit_out != credit_last)) begin
        $display("ERROR cycle %0d output differs from the previous input", i);
        errors++;
      end
      for (int b = 0; b < 174; b++) begin
        cap_wr_in[b] = 1'($urandom);
      end
      cap_credit_in = 4'($urandom);
      wr_last = cap_wr_in;
      credit_last = cap_credit_in;
      if (i > 1 && cap_wr_out == cap_wr_in) begin
        $display("ERROR cycle %0d output follows the input without a stage", i);
        errors++;
      end
    end
    $display("200 cycles, %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
