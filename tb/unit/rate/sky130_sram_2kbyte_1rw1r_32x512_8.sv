// Quiet bench model of the 512x32 SRAM macro
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [512];
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // Take the inputs at the rising edge, as the macro does
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // Write and read at the falling edge, data out 3 ns later
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_q[i]) begin
          mem[addr0_q][8*i +: 8] <= din0_q[8*i +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #3 mem[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #3 mem[addr1_q];
    end
  end

endmodule
