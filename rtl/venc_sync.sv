// Two- or three-stage synchronizer

module venc_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  // Add the third stage where one is asked for
  if (STAGES == 3) begin : g_stage3
    logic sync_stage3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage3 <= 1'b0;
      end else begin
        sync_stage3 <= sync_stage2;
      end
    end

    assign q = sync_stage3;
  end else begin : g_stage2
    assign q = sync_stage2;
  end

endmodule
