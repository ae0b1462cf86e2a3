// CAVLC code table bench

`timescale 1ns/1ps

module venc_cavlc_tables_tb;

  localparam int ENTRIES = 65536;

  logic [63:0] entry [ENTRIES];
  string       table_file;
  int          errors;
  int          checked;

  logic [2:0]  nc_class;
  logic [4:0]  total_coeff;
  logic [1:0]  trailing_ones;
  logic [4:0]  token_len;
  logic [15:0] token_bits;
  logic        chroma_dc;
  logic [3:0]  zeros_total_coeff;
  logic [3:0]  total_zeros;
  logic [3:0]  zeros_len;
  logic [8:0]  zeros_bits;
  logic [3:0]  zeros_left;
  logic [3:0]  run;
  logic [3:0]  run_len;
  logic [10:0] run_bits;
  logic [11:0] magnitude;
  logic        negative;
  logic        first_adjust;
  logic [2:0]  suffix_length;
  logic [4:0]  level_len;
  logic [12:0] level_bits;
  logic [2:0]  suffix_next;

  venc_cavlc_coeff_token u_coeff_token (
    .nc_class      (nc_class),
    .total_coeff   (total_coeff),
    .trailing_ones (trailing_ones),
    .code_len      (token_len),
    .code_bits     (token_bits)
  );

  venc_cavlc_total_zeros u_total_zeros (
    .chroma_dc   (chroma_dc),
    .total_coeff (zeros_total_coeff),
    .total_zeros (total_zeros),
    .code_len    (zeros_len),
    .code_bits   (zeros_bits)
  );

  venc_cavlc_run_before u_run_before (
    .zeros_left (zeros_left),
    .run        (run),
    .code_len   (run_len),
    .code_bits  (run_bits)
  );

  venc_cavlc_level u_level (
    .magnitude     (magnitude),
    .negative      (negative),
    .first_adjust  (first_adjust),
    .suffix_length (suffix_length),
    .code_len      (level_len),
    .code_bits     (level_bits),
    .suffix_next   (suffix_next)
  );

  task automatic compare(string name, logic [63:0] e, int got_len, logic [31:0] got_bits, int got_extra);
    int want_len;
    logic [23:0] want_bits;
    want_len = int'(e[28:24]);
    want_bits = e[23:0];
    if (got_len != want_len || got_bits != 32'(want_bits) || got_extra != int'(e[31:29])) begin
      if (errors < 20) begin
        $display("ERROR: %s inputs %h: %0d bits %h next %0d, expected %0d bits %h next %0d", name, e[59:32],
                 got_len, got_bits, got_extra, want_len, want_bits, e[31:29]);
      end
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("tables=%s", table_file)) begin
      $fatal(1, "venc_cavlc_tables_tb: +tables=FILE missing");
    end
    for (int i = 0; i < ENTRIES; i++) begin
      entry[i] = '1;
    end
    $readmemh(table_file, entry);
    errors = 0;
    checked = 0;
    for (int i = 0; i < ENTRIES && entry[i] !== '1; i++) begin
      case (entry[i][63:60])
        4'd0: begin
          {nc_class, total_coeff, trailing_ones} = entry[i][41:32];
          #1;
          compare("coeff_token", entry[i], int'(token_len), 32'(token_bits), 0);
        end
        4'd1: begin
          {chroma_dc, zeros_total_coeff, total_zeros} = entry[i][40:32];
          #1;
          compare("total_zeros", entry[i], int'(zeros_len), 32'(zeros_bits), 0);
        end
        4'd2: begin
          {zeros_left, run} = entry[i][39:32];
          #1;
          compare("run_before", entry[i], int'(run_len), 32'(run_bits), 0);
        end
        default: begin
          {magnitude, negative, first_adjust, suffix_length} = entry[i][48:32];
          #1;
          compare("level", entry[i], int'(level_len), 32'(level_bits), int'(suffix_next));
        end
      endcase
      checked++;
    end
    $display("venc_cavlc_tables_tb: %0d entries checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
