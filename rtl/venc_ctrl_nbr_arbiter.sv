// Neighbour SRAM arbiter

module venc_ctrl_nbr_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // Stage 2 and stage 3 reads (port 1)
  input  logic        s2_rd_req,
  output logic        s2_rd_gnt,
  input  logic [7:0]  s2_rd_addr,
  input  logic        s3_rd_req,
  output logic        s3_rd_gnt,
  input  logic [7:0]  s3_rd_addr,

  // Stage 2 and stage 3 masked writes (port 0)
  input  logic        s2_wr_req,
  output logic        s2_wr_gnt,
  input  logic [7:0]  s2_wr_addr,
  input  logic [31:0] s2_wr_data,
  input  logic [3:0]  s2_wr_mask,
  input  logic        s3_wr_req,
  output logic        s3_wr_gnt,
  input  logic [7:0]  s3_wr_addr,
  input  logic [31:0] s3_wr_data,
  input  logic [3:0]  s3_wr_mask,

  // SRAM wrapper ports
  output logic        ram_p0_en,
  output logic        ram_p0_we,
  output logic [3:0]  ram_p0_wmask,
  output logic [7:0]  ram_p0_addr,
  output logic [31:0] ram_p0_wdata,
  output logic        ram_p1_en,
  output logic [7:0]  ram_p1_addr
);

  logic       rd_last_s3;
  logic       wr_last_s3;
  logic       wr_waited;
  logic       wr_pick_s3;
  logic       wr_any;
  logic [7:0] wr_addr;
  logic       s2_rd_ok;
  logic       s3_rd_ok;
  logic       wr_conflict;
  logic       wr_go;

  // Pick a write, round robin
  // The pick only moves on a grant, so a write that waited is picked again.
  assign wr_any = s2_wr_req | s3_wr_req;
  assign wr_pick_s3 = s3_wr_req & (~s2_wr_req | ~wr_last_s3);
  assign wr_addr = wr_pick_s3 ? s3_wr_addr : s2_wr_addr;

  // Hold back reads of a word whose write already waited
  // A write loses a same-address conflict once and wins the next cycle, so a
  // stream of reads to one word cannot starve it.
  assign s2_rd_ok = s2_rd_req & ~(wr_waited & (s2_rd_addr == wr_addr));
  assign s3_rd_ok = s3_rd_req & ~(wr_waited & (s3_rd_addr == wr_addr));

  // Grant one read, round robin
  assign s2_rd_gnt = s2_rd_ok & (~s3_rd_ok | rd_last_s3);
  assign s3_rd_gnt = s3_rd_ok & ~s2_rd_gnt;
  assign ram_p1_en = s2_rd_gnt | s3_rd_gnt;
  assign ram_p1_addr = s3_rd_gnt ? s3_rd_addr : s2_rd_addr;

  // Delay a write that meets the read address
  assign wr_conflict = ram_p1_en & (ram_p1_addr == wr_addr);
  assign wr_go = wr_any & ~wr_conflict;
  assign s2_wr_gnt = wr_go & ~wr_pick_s3;
  assign s3_wr_gnt = wr_go & wr_pick_s3;

  // Drive the write port
  assign ram_p0_en = wr_go;
  assign ram_p0_we = wr_go;
  assign ram_p0_addr = wr_addr;
  assign ram_p0_wmask = wr_pick_s3 ? s3_wr_mask : s2_wr_mask;
  assign ram_p0_wdata = wr_pick_s3 ? s3_wr_data : s2_wr_data;

  // Track the last grants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_last_s3 <= 1'b0;
      wr_last_s3 <= 1'b0;
      wr_waited <= 1'b0;
    end else begin
      if (ram_p1_en) begin
        rd_last_s3 <= s3_rd_gnt;
      end
      if (wr_go) begin
        wr_last_s3 <= wr_pick_s3;
      end
      wr_waited <= wr_any & wr_conflict;
    end
  end

  // Check the same-address rule
  always_ff @(posedge clk) begin
    if (rst_n && ram_p0_en && ram_p0_we && ram_p1_en) begin
      assert (ram_p0_addr != ram_p1_addr)
        else $error("venc_ctrl_nbr_arbiter: write and read of address %0d in one cycle", ram_p0_addr);
    end
  end

endmodule
