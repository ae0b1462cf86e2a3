// Four-state check of the control outputs
`timescale 1ns/1ps

module venc_xcheck_tb;

  localparam int BEATS = 4096;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  always #4.8075 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 hclk = ~hclk;
  end

  // Design ports
  logic         src_valid = 1'b0;
  logic [63:0]  src_data = '0;
  logic         src_ready;
  logic         ref_valid = 1'b0;
  logic [63:0]  ref_data = '0;
  logic         ref_ready;
  logic         wb_valid;
  logic [63:0]  wb_data;
  logic         wb_last;
  logic         bs_valid;
  logic [31:0]  bs_data;
  logic [3:0]   bs_keep;
  logic         bs_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [173:0] cap_wr_out;
  logic [3:0]   cap_credit_out;
  logic [7:0]   scan_out;

  venc dut (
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
    .wb_ready(1'b1),
    .bs_valid(bs_valid),
    .bs_data(bs_data),
    .bs_keep(bs_keep),
    .bs_last(bs_last),
    .bs_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .cap_wr_in(174'h0),
    .cap_wr_out(cap_wr_out),
    .cap_credit_in(4'h0),
    .cap_credit_out(cap_credit_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // Checks from the first edge after both resets have acted
  bit armed = 0;
  int unknown_count = 0;
  int clk_checks = 0;
  int hclk_checks = 0;

  always @(posedge clk) begin
    if (armed) begin
      clk_checks++;
      if ($isunknown({src_ready, ref_ready, wb_valid, wb_last, bs_valid, bs_last})) begin
        unknown_count++;
        $error("unknown clk-side control output at %0t: src_ready %b ref_ready %b wb_valid %b wb_last %b bs_valid %b bs_last %b",
               $realtime, src_ready, ref_ready, wb_valid, wb_last, bs_valid, bs_last);
      end
    end
  end

  always @(posedge hclk) begin
    if (armed) begin
      hclk_checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
        unknown_count++;
        $error("unknown hclk-side control output at %0t: hreadyout %b hresp %b irq %b", $realtime, ahb_hreadyout, ahb_hresp, irq);
      end
    end
  end

  // Source and reference beats of the minimum frame
  logic [63:0] src_mem [BEATS];
  logic [63:0] ref_mem [BEATS];
  logic [31:0] case_config [8];
  int src_sent = 0;
  int ref_sent = 0;

  always @(posedge clk) begin
    if (src_valid && src_ready === 1'b1)
      src_sent++;
    if (ref_valid && ref_ready === 1'b1)
      ref_sent++;
    src_valid <= src_sent < BEATS;
    src_data <= src_mem[src_sent % BEATS];
    ref_valid <= ref_sent < BEATS;
    ref_data <= ref_mem[ref_sent % BEATS];
  end

  // One non-pipelined AHB write
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= value;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  int cycles = 20000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $readmemh("tests/cases/minframe/src.mem", src_mem);
    $readmemh("tests/cases/minframe/ref.mem", ref_mem);
    $readmemh("tests/cases/minframe/config.mem", case_config);

    // Assert both resets and check from the edge after they have acted
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    run_cycles(2);
    armed = 1;
    run_cycles(10);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    $display("xcheck: out of reset at %0t", $realtime);

    // Encode the minimum frame
    for (int i = 0; i < 8; i++)
      ahb_write(12'h020 + 12'(4 * i), case_config[i]);
    ahb_write(12'h010, 32'h3);
    ahb_write(12'h004, 32'h1);
    run_cycles(cycles / 2);
    $display("xcheck: %0d source beats taken by %0t", src_sent, $realtime);

    // Core reset and host reset in mid-encode
    rst_n = 1'b0;
    run_cycles(10);
    @(posedge clk);
    rst_n <= 1'b1;
    run_cycles(100);
    hresetn = 1'b0;
    run_cycles(10);
    @(posedge hclk);
    hresetn <= 1'b1;
    for (int i = 0; i < 8; i++)
      ahb_write(12'h020 + 12'(4 * i), case_config[i]);
    ahb_write(12'h004, 32'h1);
    run_cycles(cycles / 2);

    $display("xcheck: %0d clk and %0d hclk edges checked, %0d with an unknown control output", clk_checks, hclk_checks,
             unknown_count);
    if (unknown_count == 0 && src_sent > 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
