// Output stream checker
`timescale 1ns/1ps

module venc_tb_stream_sink #(
  parameter string NAME = "stream",
  parameter int BITS = 37,
  parameter int FILE_BITS = 40,
  parameter int DEPTH = 65536
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            valid,
  input  logic [BITS-1:0] payload,
  output logic            ready
);

  logic [FILE_BITS-1:0] expected [DEPTH];

  // Settings from the test
  bit   enabled = 0;
  bit   ignore = 0;
  int   expected_count = 0;
  int   stall_percent = 0;
  int   stall_hold = 0;

  // State
  int   received = 0;
  bit   holding = 0;
  logic [BITS-1:0] held_payload;
  int   stall_left = 0;
  real  last_transfer_time = 0.0;

  initial begin
    ready = 1'b1;
    held_payload = '0;
  end

  task automatic fail(input string why);
    $display("BENCH FAIL: %s %s at %0t", NAME, why, $realtime);
    $finish;
  endtask

  // Restart the comparison for a new encode
  task automatic restart(input int count);
    received = 0;
    expected_count = count;
    holding = 0;
    enabled = 1;
  endtask

  // Judge the stream only once rst_n has been asserted
  bit reset_seen = 0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1;
  end

  always @(posedge clk) begin
    // Check that an offered item waits unchanged
    if (holding && rst_n && reset_seen && !ignore) begin
      if (valid !== 1'b1)
        fail($sformatf("valid fell before item %0d was taken", received));
      else if (payload !== held_payload)
        fail($sformatf("item %0d changed while waiting: %h, then %h", received, held_payload, payload));
    end
    holding = rst_n && reset_seen && valid && !ready;
    held_payload = payload;

    // Compare each transfer in order
    if (valid && ready && rst_n && reset_seen && !ignore) begin
      last_transfer_time = $realtime;
      if (!enabled)
        fail($sformatf("transfer %h while none is expected", payload));
      else if (received >= expected_count)
        fail($sformatf("extra item %0d: %h, only %0d expected", received, payload, expected_count));
      else if (payload !== expected[received][BITS-1:0])
        fail($sformatf("item %0d is %h, expected %h", received, payload, expected[received][BITS-1:0]));
      received++;
    end

    // Choose the next ready
    if (stall_left > 0) begin
      stall_left--;
      ready <= 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = stall_hold > 0 ? $urandom_range(stall_hold) : 0;
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

endmodule
