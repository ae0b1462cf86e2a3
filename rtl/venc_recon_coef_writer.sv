// Coefficient RAM write scheduler

module venc_recon_coef_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              alloc,
  output logic              full,
  input  logic              load,
  input  logic              load_i4,
  input  logic [8:0]        load_base,
  input  logic [2:0]        load_first,
  input  logic [2:0]        load_last,
  input  logic [15:0][11:0] load_mag,
  input  logic [15:0]       load_sign,
  output logic              idle,
  output logic              coef_p0_en,
  output logic              coef_p0_we,
  output logic [3:0]        coef_p0_wmask,
  output logic [8:0]        coef_p0_addr,
  output logic [31:0]       coef_p0_wdata
);

  // Entry 0 serves Intra 4x4 blocks only; entries 1 and 2 are a queue for the others.
  logic [2:0][15:0][12:0] level;
  logic [2:0][8:0]        base;
  logic [2:0][2:0]        word;
  logic [2:0][2:0]        last;
  logic [2:0]             pending;
  logic [1:0]             allocated;
  logic                   load_slot;
  logic                   head;
  logic [1:0]             target;
  logic                   issue;
  logic [1:0]             source;
  logic                   finish;
  logic [25:0]            pair;
  logic [2:0]             gclk_entry;

  // Pick the entry to write: Intra 4x4 first, then the head of the queue
  always_comb begin
    issue = 1'b0;
    source = 2'd0;
    if (pending[0]) begin
      issue = 1'b1;
    end else if (pending[2'd1 + 2'(head)]) begin
      issue = 1'b1;
      source = 2'd1 + 2'(head);
    end
    finish = issue && (word[source] == last[source]);
    pair = {level[source][2 * word[source] + 1], level[source][2 * word[source]]};
    target = load_i4 ? 2'd0 : 2'd1 + 2'(load_slot);
    full = allocated == 2'd2;
    idle = (allocated == 2'd0) && !pending[0] && !load;
  end

  // Load an entry from the level stage
  for (genvar e = 0; e < 3; e++) begin : g_entry
    venc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && (target == 2'(e))),
      .test_enable (scan_en),
      .gclk        (gclk_entry[e])
    );

    logic [15:0][12:0] level_q;
    logic [8:0]        base_q;
    logic [2:0]        last_q;

    always_ff @(posedge gclk_entry[e]) begin
      for (int k = 0; k < 16; k++) begin
        level_q[k] <= {load_sign[k], load_mag[k]};
      end
      base_q <= load_base;
      last_q <= load_last;
    end

    assign level[e] = level_q;
    assign base[e] = base_q;
    assign last[e] = last_q;
  end

  // Track the words written and the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      word <= '0;
      allocated <= '0;
      load_slot <= 1'b0;
      head <= 1'b0;
    end else begin
      if (issue) begin
        word[source] <= word[source] + 3'd1;
      end
      if (finish) begin
        pending[source] <= 1'b0;
      end
      if (load) begin
        pending[target] <= 1'b1;
        word[target] <= load_first;
      end
      if (load && !load_i4) begin
        load_slot <= ~load_slot;
      end
      if (finish && (source != 2'd0)) begin
        head <= ~head;
      end
      allocated <= allocated + 2'(alloc) - 2'(finish && (source != 2'd0));
    end
  end

  // Drive the port from registers
  function automatic logic [15:0] twos(input logic [12:0] value);
    return value[12] ? -{4'd0, value[11:0]} : {4'd0, value[11:0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_p0_en <= 1'b0;
      coef_p0_we <= 1'b0;
      coef_p0_addr <= '0;
    end else begin
      coef_p0_en <= issue;
      coef_p0_we <= issue;
      if (issue) begin
        coef_p0_addr <= base[source] + 9'(word[source]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      coef_p0_wdata <= {twos(pair[25:13]), twos(pair[12:0])};
    end
  end

  assign coef_p0_wmask = 4'hf;

  // Intra 4x4 blocks come far enough apart that their entry has been written out
  always_ff @(posedge clk) begin
    if (load && load_i4) begin
      assert (!pending[0])
        else $error("venc_recon_coef_writer: Intra 4x4 entry loaded before it was written");
    end
  end

endmodule
