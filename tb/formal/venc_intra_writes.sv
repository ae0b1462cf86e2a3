// Line-above write checker

module venc_intra_writes_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] state,
  input logic       skip_mb,
  input logic       luma_write_busy,
  input logic [2:0] luma_write_step,
  input logic       luma_write_done,
  input logic       chroma_write_busy,
  input logic [2:0] chroma_write_step,
  input logic       chroma_write_done
);

  // Codes of venc_intra's state_t, which is local to that module
  localparam logic [3:0] ST_QP = 4'd1;
  localparam logic [3:0] ST_RUN = 4'd3;
  localparam logic [3:0] ST_EDGE = 4'd4;
  localparam logic [3:0] ST_WRITE = 4'd5;

  // Start in reset
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      reset_first: assume (!rst_n);

  always @(*) begin
    if (started) begin
      // Every read of chroma_write_done is ANDed with luma_write_done
      writes_done: assert (!luma_write_done || chroma_write_done);

      // Invariants that make it inductive
      chroma_with_luma: assert (!chroma_write_busy || (luma_write_busy && luma_write_step == chroma_write_step));
      chroma_in_write: assert (!chroma_write_busy || state == ST_WRITE);
      luma_busy_open: assert (!luma_write_busy || !luma_write_done);
      luma_in_run: assert (!luma_write_busy || state == ST_RUN || state == ST_WRITE);
      skip_waits: assert (chroma_write_done || chroma_write_busy
                          || ((state == ST_QP || state == ST_EDGE) && skip_mb && !luma_write_done && !luma_write_busy));
    end
  end

endmodule

bind venc_intra venc_intra_writes_check u_writes_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .state             (state),
  .skip_mb           (skip_mb),
  .luma_write_busy   (luma_write_busy),
  .luma_write_step   (luma_write_step),
  .luma_write_done   (luma_write_done),
  .chroma_write_busy (chroma_write_busy),
  .chroma_write_step (chroma_write_step),
  .chroma_write_done (chroma_write_done)
);

// Kit clock gate, cut out of the proof
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
