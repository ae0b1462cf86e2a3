// Side job pair buffer

module venc_intra_pairbuf
  import venc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  input  logic         load,
  input  logic [1:0]   load_kind,
  input  logic [2:0]   load_pair,
  input  logic         load_rec,
  input  logic         load_copy,
  input  logic         row_write,
  input  logic [1:0]   row_index,
  input  logic [63:0]  row_src,
  input  logic [63:0]  row_pred,
  output logic         busy,

  output logic         job_valid,
  output job_kind_t    job_kind,
  output logic [3:0]   job_blk,
  output logic [127:0] job_pred,
  output logic [143:0] job_resid,
  input  logic         job_take,

  output logic         sc_valid,
  output logic [7:0]   sc_addr,
  output logic [31:0]  sc_data,
  input  logic         sc_take
);

  // Kinds: 0 luma 16x16, 1 Cb, 2 Cr; two blocks side by side, four rows
  logic [1:0]           kind;
  logic [2:0]           pair;
  logic                 rec;
  logic                 copy;
  logic                 full;
  logic                 half;
  logic                 jobs_sent;
  logic [3:0]           sc_count;
  logic                 needs_sc;
  logic                 release_now;
  wire  [3:0][7:0][7:0] pred;
  wire  [3:0][7:0][8:0] resid;
  logic [7:0][8:0]      row_resid;
  logic [3:0]           gclk_row;
  logic                 gclk_meta;

  // Keep residuals, so that the jobs leave straight from registers
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_resid[i] = 9'({1'b0, row_src[8 * i +: 8]}) - 9'({1'b0, row_pred[8 * i +: 8]});
    end
  end

  // Rows and the job description load through their own clock gates
  for (genvar r = 0; r < 4; r++) begin : g_row
    venc_clock_gate u_gate (
      .clk(clk),
      .enable(row_write && row_index == 2'(r)),
      .test_enable(scan_en),
      .gclk(gclk_row[r])
    );

    logic [7:0][7:0] pred_row;
    logic [7:0][8:0] resid_row;

    always_ff @(posedge gclk_row[r]) begin
      resid_row <= row_resid;
      pred_row <= row_pred;
    end

    assign pred[r] = pred_row;
    assign resid[r] = resid_row;
  end

  venc_clock_gate u_gate_meta (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(gclk_meta)
  );

  always_ff @(posedge gclk_meta) begin
    kind <= load_kind;
    pair <= load_pair;
    rec <= load_rec;
    copy <= load_copy;
  end

  // Fill, send both blocks (or, for a copy, the source words of the chroma rows), free
  assign needs_sc = copy;
  assign release_now = full && jobs_sent && (!needs_sc || sc_count == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      full <= 1'b0;
      half <= 1'b0;
      jobs_sent <= 1'b0;
      sc_count <= 4'd0;
    end else if (clear) begin
      busy <= 1'b0;
      full <= 1'b0;
      half <= 1'b0;
      jobs_sent <= 1'b0;
      sc_count <= 4'd0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        jobs_sent <= load_copy;
      end
      if (row_write && row_index == 2'd3) begin
        full <= 1'b1;
      end
      if (job_take) begin
        half <= !half;
        if (half) begin
          jobs_sent <= 1'b1;
        end
      end
      if (sc_take) begin
        sc_count <= sc_count + 4'd1;
      end
      if (release_now) begin
        busy <= 1'b0;
        full <= 1'b0;
        jobs_sent <= 1'b0;
        sc_count <= 4'd0;
      end
    end
  end

  // Job of the current half
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        job_pred[8 * (4 * r + c) +: 8] = pred[r][4 * half + c];
        job_resid[9 * (4 * r + c) +: 9] = resid[r][4 * half + c];
      end
    end
    job_valid = full && !jobs_sent && !copy;
    if (kind == 2'd0) begin
      job_kind = rec ? JOB_I16_REC : JOB_I16_FWD;
      job_blk = {pair, half};
    end else begin
      job_kind = rec ? JOB_CH_REC : JOB_CH_FWD;
      job_blk = {1'b0, kind == 2'd2, pair[0], half};
    end
  end

  // Chroma source words for I_PCM, two a row, rebuilt as prediction plus residual
  assign sc_valid = full && needs_sc && (sc_count != 4'd8);
  assign sc_addr = 8'd224 + {3'd0, kind == 2'd2, pair[0], sc_count[2:0]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sc_data[8 * i +: 8] = pred[sc_count[2:1]][4 * sc_count[0] + i] + resid[sc_count[2:1]][4 * sc_count[0] + i][7:0];
    end
  end

endmodule
