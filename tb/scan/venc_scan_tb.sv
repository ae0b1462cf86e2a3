// Scan shift test of the eight chains
`timescale 1ns/1ps

module venc_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  // One waveform for both clocks, as in the shift mode
  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Design ports, held in the shift mode
  logic         src_ready;
  logic         ref_ready;
  logic         wb_valid;
  logic [63:0]  wb_data;
  logic         wb_last;
  logic         bs_valid;
  logic [31:0]  bs_data;
  logic [3:0]   bs_keep;
  logic         bs_last;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [173:0] cap_wr_out;
  logic [3:0]   cap_credit_out;

  venc dut (
    .clk(clk),
    .rst_n(1'b1),
    .src_valid(1'b0),
    .src_data(64'h0),
    .src_ready(src_ready),
    .ref_valid(1'b0),
    .ref_data(64'h0),
    .ref_ready(ref_ready),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .wb_ready(1'b0),
    .bs_valid(bs_valid),
    .bs_data(bs_data),
    .bs_keep(bs_keep),
    .bs_last(bs_last),
    .bs_ready(1'b0),
    .hclk(clk),
    .hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .cap_wr_in(174'h0),
    .cap_wr_out(cap_wr_out),
    .cap_credit_in(4'h0),
    .cap_credit_out(cap_credit_out),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int max_length = 8192;
  int length [CHAINS];
  logic [7:0] inversion;
  logic [7:0] sample;
  logic [7:0] pattern [];
  int mismatches = 0;
  int total = 0;

  // Drive scan_in after the falling edge, sample scan_out just before the rising edge
  task automatic shift(input logic [7:0] value, output logic [7:0] seen);
    @(negedge clk);
    scan_in <= value;
    #(PERIOD_NS / 2.0 - 1.0);
    seen = scan_out;
    @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    $display("scan: shifting with scan_en = scan_mode = 1, chains up to %0d flops", max_length);

    // Flush every chain with zeros; an odd number of inversions then shows as a 1
    for (int cycle = 0; cycle < max_length; cycle++)
      shift(8'h00, sample);
    inversion = sample;
    if ($isunknown(inversion)) begin
      $display("SCAN FAIL: scan_out %b still unknown after %0d shifts", inversion, max_length);
      $error("scan_out unknown");
      $finish;
    end

    // Shift one marker and time it through each chain
    foreach (length[chain])
      length[chain] = -1;
    shift(8'hFF, sample);
    for (int cycle = 1; cycle <= max_length; cycle++) begin
      shift(8'h00, sample);
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] < 0 && sample[chain] !== inversion[chain])
          length[chain] = cycle;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (inversion[chain])
        $display("scan: chain %0d has %0d flops and inverts", chain, length[chain]);
      else
        $display("scan: chain %0d has %0d flops", chain, length[chain]);
      if (length[chain] < 1) begin
        $display("SCAN FAIL: no marker came out of chain %0d within %0d shifts", chain, max_length);
        $error("chain %0d broken", chain);
        $finish;
      end
      total += length[chain];
    end

    // Shift a random pattern through and compare every bit that comes out
    pattern = new[max_length + 64];
    foreach (pattern[cycle])
      pattern[cycle] = 8'($urandom);
    for (int cycle = 0; cycle < pattern.size(); cycle++) begin
      shift(pattern[cycle], sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && sample[chain] !== (pattern[cycle - length[chain]][chain] ^ inversion[chain])) begin
          if (mismatches < 10)
            $display("scan: chain %0d, shift %0d: %b out, %b expected", chain, cycle, sample[chain],
                     pattern[cycle - length[chain]][chain] ^ inversion[chain]);
          mismatches++;
        end
      end
    end

    $display("scan: %0d flops in %0d chains, %0d mismatches over %0d shifts", total, CHAINS, mismatches, pattern.size());
    if (mismatches == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan pattern mismatches");
    end
    $finish;
  end

endmodule
