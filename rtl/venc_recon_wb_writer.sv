// Writeback RAM write scheduler

module venc_recon_wb_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bank,
  input  logic         alloc,
  input  logic         alloc_i4,
  input  logic [1:0]   alloc_area,
  input  logic [3:0]   alloc_blk,
  input  logic [127:0] alloc_pred,
  output logic         full,
  input  logic         recon_load,
  input  logic         recon_i4,
  input  logic [127:0] recon,
  output logic [127:0] pred,
  input  logic         sc_valid,
  output logic         sc_ready,
  input  logic [7:0]   sc_addr,
  input  logic [31:0]  sc_data,
  output logic         idle,
  output logic         wbram_p0_en,
  output logic         wbram_p0_we,
  output logic [3:0]   wbram_p0_wmask,
  output logic [8:0]   wbram_p0_addr,
  output logic [31:0]  wbram_p0_wdata
);

  localparam logic [1:0] AREA_I16 = 2'd1;
  localparam logic [1:0] AREA_CHROMA = 2'd2;

  localparam int ENTRIES = 4;

  // Entry 0 serves Intra 4x4 blocks only; entries 1 to 3 are a queue of second-pass blocks.
  // An entry holds the prediction from acceptance and the reconstruction after it.
  logic [ENTRIES-1:0][127:0] pix;
  logic [ENTRIES-1:0][1:0]   area;
  logic [ENTRIES-1:0][3:0]   blk;
  logic [ENTRIES-1:0][1:0]   row;
  logic [ENTRIES-1:0]        ready;
  logic [1:0]                allocated;
  logic [1:0]                alloc_slot;
  logic [1:0]                recon_slot;
  logic [1:0]                head;
  logic [1:0]                alloc_target;
  logic [1:0]                recon_target;
  logic                      issue;
  logic [1:0]                source;
  logic                      finish;
  logic [7:0]                offset;
  logic [ENTRIES-1:0]        gclk_entry;

  // Step a queue slot 1, 2, 3, 1, ...
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd3) ? 2'd1 : slot + 2'd1;
  endfunction

  always_comb begin
    alloc_target = alloc_i4 ? 2'd0 : alloc_slot;
    recon_target = recon_i4 ? 2'd0 : recon_slot;
    pred = pix[recon_target];
    full = allocated == 2'd3;
  end

  // Pick the word to write: Intra 4x4 first, then the source words, then the head of the queue.
  // The source words go ahead of the queue because the intra loop holds its slot until the
  // block's source words are out, while a full queue only holds back second-pass jobs.
  always_comb begin
    issue = 1'b0;
    source = 2'd0;
    if (ready[0]) begin
      issue = 1'b1;
    end else if (ready[head] && !sc_valid) begin
      issue = 1'b1;
      source = head;
    end
    finish = issue && (row[source] == 2'd3);
    sc_ready = !ready[0];
    idle = (allocated == 2'd0) && !ready[0];
  end

  // Find the word of the block row in the bank
  always_comb begin
    logic [3:0] b;
    b = blk[source];
    if (area[source] == AREA_CHROMA) begin
      offset = 8'd192 + {3'd0, b[2], b[1], row[source], b[0]};
    end else begin
      offset = {1'b0, area[source] == AREA_I16, b[3], b[1], row[source], b[2], b[0]};
    end
  end

  // Hold the prediction, then the reconstruction
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic take_pred;
    logic take_recon;

    assign take_pred = alloc && (alloc_target == 2'(e));
    assign take_recon = recon_load && (recon_target == 2'(e));

    venc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_pred | take_recon),
      .test_enable (scan_en),
      .gclk        (gclk_entry[e])
    );

    logic [127:0] pix_q;
    logic [1:0]   area_q;
    logic [3:0]   blk_q;

    always_ff @(posedge gclk_entry[e]) begin
      if (take_recon) begin
        pix_q <= recon;
      end else begin
        pix_q <= alloc_pred;
        area_q <= alloc_area;
        blk_q <= alloc_blk;
      end
    end

    assign pix[e] = pix_q;
    assign area[e] = area_q;
    assign blk[e] = blk_q;
  end

  // Track the rows written and the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      row <= '0;
      allocated <= '0;
      alloc_slot <= 2'd1;
      recon_slot <= 2'd1;
      head <= 2'd1;
    end else begin
      if (issue) begin
        row[source] <= row[source] + 2'd1;
      end
      if (finish) begin
        ready[source] <= 1'b0;
      end
      if (recon_load) begin
        ready[recon_target] <= 1'b1;
        row[recon_target] <= 2'd0;
      end
      if (alloc && !alloc_i4) begin
        alloc_slot <= next_slot(alloc_slot);
      end
      if (recon_load && !recon_i4) begin
        recon_slot <= next_slot(recon_slot);
      end
      if (finish && (source != 2'd0)) begin
        head <= next_slot(head);
      end
      allocated <= allocated + 2'(alloc && !alloc_i4) - 2'(finish && (source != 2'd0));
    end
  end

  // Drive the port from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbram_p0_en <= 1'b0;
      wbram_p0_we <= 1'b0;
      wbram_p0_addr <= '0;
    end else begin
      wbram_p0_en <= issue | sc_valid;
      wbram_p0_we <= issue | sc_valid;
      if (issue) begin
        wbram_p0_addr <= {bank, offset};
      end else if (sc_valid) begin
        wbram_p0_addr <= {bank, sc_addr};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      wbram_p0_wdata <= pix[source][32 * row[source] +: 32];
    end else if (sc_valid) begin
      wbram_p0_wdata <= sc_data;
    end
  end

  assign wbram_p0_wmask = 4'hf;

  // Intra 4x4 blocks come far enough apart that their entry has been written out
  always_ff @(posedge clk) begin
    if (alloc && alloc_i4) begin
      assert (!ready[0])
        else $error("venc_recon_wb_writer: Intra 4x4 entry taken before it was written");
    end
  end

endmodule
