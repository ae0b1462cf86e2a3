// Through-bus pipeline stage

module venc_thru (
  input  logic         hclk,
  input  logic [173:0] cap_wr_in,
  output logic [173:0] cap_wr_out,
  input  logic [3:0]   cap_credit_in,
  output logic [3:0]   cap_credit_out
);

  // Register both directions without reset
  // hclk keeps running through hresetn, so the stage passes on whatever its
  // neighbours drive, credits returned just after reset included.
  always_ff @(posedge hclk) begin
    cap_wr_out <= cap_wr_in;
    cap_credit_out <= cap_credit_in;
  end

endmodule
