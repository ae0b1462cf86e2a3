// Row QP control

module venc_rate_qp
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_slice_rows,
  input  logic [5:0]  cfg_qp_init,
  input  logic [5:0]  cfg_qp_min,
  input  logic [5:0]  cfg_qp_max,
  input  logic [23:0] cfg_slice_budget,

  // Row QP requests from stage 2
  input  logic        qp_req,
  input  mb_tag_t     qp_req_tag,
  output logic        qp_ack,
  output logic [5:0]  qp_value,

  // Chunks taken into the current slice
  input  logic        chunk_taken,
  input  logic [5:0]  chunk_len,
  input  logic        chunk_mb_end,
  input  logic        chunk_slice_end,
  input  mb_tag_t     chunk_tag,

  // QP of the latest first row, for the slice header
  output logic [5:0]  slice_qp
);

  typedef enum logic [2:0] {
    QP_IDLE,
    QP_WAIT,
    QP_MULTIPLY,
    QP_SCALE,
    QP_COMPARE,
    QP_HOLD
  } qp_state_t;

  qp_state_t   state;
  logic [24:0] slice_bits;
  logic [24:0] row_bits_last;
  logic [24:0] row_bits_prev;
  logic [7:0]  done_y;
  logic [1:0]  done_frame;
  logic        done_valid;
  logic        encode_start;
  logic        row_end;
  logic        taken;
  logic [5:0]  taken_len;
  logic        taken_mb_end;
  logic        taken_slice_end;
  logic        taken_row_last;
  logic [7:0]  taken_y;
  logic [1:0]  taken_frame;
  logic        snapshot_clk;
  logic        arith_load;
  logic        arith_clk;

  logic [7:0]  row_in_slice;
  logic [7:0]  req_row;
  logic [7:0]  req_y;
  logic [1:0]  req_frame;
  logic [7:0]  next_row;
  logic [5:0]  qp_last;
  logic        row_ready;
  logic [24:0] row_bits;

  logic [32:0] product_bits;
  logic [31:0] product_budget;
  logic [7:0]  factor_rows;
  logic [7:0]  factor_budget;
  logic [24:0] multiplicand;
  logic [23:0] budget;
  logic [2:0]  step;
  logic [35:0] budget_high;
  logic [35:0] budget_low;
  logic [5:0]  qp_up;
  logic [5:0]  qp_down;

  // Take each chunk into a register first
  // Counting one cycle later changes no decision, and it keeps the chunk
  // inputs off the 25-bit adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_len <= 6'd0;
      taken_mb_end <= 1'b0;
      taken_slice_end <= 1'b0;
      taken_row_last <= 1'b0;
      taken_y <= 8'd0;
      taken_frame <= 2'd0;
    end else begin
      taken <= chunk_taken;
      if (chunk_taken) begin
        taken_len <= chunk_len;
        taken_mb_end <= chunk_mb_end;
        taken_slice_end <= chunk_slice_end;
        taken_row_last <= (chunk_tag.mb_x == cfg_width - 8'd1);
        taken_y <= chunk_tag.mb_y;
        taken_frame <= chunk_tag.frame_index[1:0];
      end
    end
  end

  // Count the MB-layer bits of the slice
  // A row ends at the MB end of its last column. A trailing skip run can come
  // as a second chunk of that MB, which must not push the snapshots again.
  assign row_end = taken & taken_mb_end & taken_row_last
                 & ~(done_valid & (done_y == taken_y) & (done_frame == taken_frame));

  // Clear the last row end at the first QP request of an encode
  // The previous encode can end on the row and frame index of row 0 of this one,
  // which would then be taken for a repeated row end.
  assign encode_start = (state == QP_IDLE) & qp_req & qp_req_tag.first_mb & qp_req_tag.idr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_bits <= 25'd0;
      done_valid <= 1'b0;
      done_y <= 8'd0;
      done_frame <= 2'd0;
    end else begin
      if (taken) begin
        if (taken_slice_end) begin
          slice_bits <= 25'd0;
        end else begin
          slice_bits <= slice_bits + {19'd0, taken_len};
        end
      end
      if (encode_start) begin
        done_valid <= 1'b0;
      end else if (row_end) begin
        done_valid <= 1'b1;
        done_y <= taken_y;
        done_frame <= taken_frame;
      end
    end
  end

  venc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (row_end),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    row_bits_prev <= row_bits_last;
    row_bits_last <= slice_bits + {19'd0, taken_len};
  end

  // Number the requested row inside its slice
  assign next_row = (qp_req_tag.first_mb | (row_in_slice + 8'd1 == cfg_slice_rows)) ? 8'd0 : row_in_slice + 8'd1;

  // Row j waits until row j-2 is complete in this unit's count
  assign row_ready = done_valid & (done_frame == req_frame)
                   & ((done_y == req_y - 8'd2) | (done_y == req_y - 8'd1));
  assign row_bits = (done_y == req_y - 8'd2) ? row_bits_last : row_bits_prev;

  assign qp_up = (qp_last < cfg_qp_max) ? qp_last + 6'd1 : cfg_qp_max;
  assign qp_down = (qp_last > cfg_qp_min) ? qp_last - 6'd1 : cfg_qp_min;

  // Compare E*S with 9*B*(j-1) and 7*B*(j-1)
  // Both sides of 8A > 9T and 8A < 7T are divided by 8, which keeps the test
  // exact and the products narrow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= QP_IDLE;
      qp_ack <= 1'b0;
      qp_value <= 6'd0;
      qp_last <= 6'd0;
      slice_qp <= 6'd0;
      row_in_slice <= 8'd0;
      req_row <= 8'd0;
      req_y <= 8'd0;
      req_frame <= 2'd0;
      step <= 3'd0;
    end else begin
      qp_ack <= 1'b0;
      case (state)
        QP_IDLE: begin
          if (qp_req) begin
            req_row <= next_row;
            req_y <= qp_req_tag.mb_y;
            req_frame <= qp_req_tag.frame_index[1:0];
            if (next_row == 8'd0) begin
              qp_ack <= 1'b1;
              qp_value <= (qp_req_tag.first_mb & qp_req_tag.idr) ? cfg_qp_init : qp_last;
              qp_last <= (qp_req_tag.first_mb & qp_req_tag.idr) ? cfg_qp_init : qp_last;
              slice_qp <= (qp_req_tag.first_mb & qp_req_tag.idr) ? cfg_qp_init : qp_last;
              row_in_slice <= next_row;
              state <= QP_HOLD;
            end else if (next_row == 8'd1) begin
              qp_ack <= 1'b1;
              qp_value <= qp_last;
              row_in_slice <= next_row;
              state <= QP_HOLD;
            end else begin
              state <= QP_WAIT;
            end
          end
        end
        QP_WAIT: begin
          if (row_ready) begin
            step <= 3'd0;
            state <= QP_MULTIPLY;
          end
        end
        QP_MULTIPLY: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= QP_SCALE;
          end
        end
        QP_SCALE: begin
          state <= QP_COMPARE;
        end
        QP_COMPARE: begin
          qp_ack <= 1'b1;
          if ({3'd0, product_bits} > budget_high) begin
            qp_value <= qp_up;
            qp_last <= qp_up;
          end else if ({3'd0, product_bits} < budget_low) begin
            qp_value <= qp_down;
            qp_last <= qp_down;
          end else begin
            qp_value <= qp_last;
          end
          row_in_slice <= req_row;
          state <= QP_HOLD;
        end
        default: begin
          state <= QP_IDLE;
        end
      endcase
    end
  end

  // Shift and add, most significant factor bit first
  assign arith_load = ((state == QP_WAIT) & row_ready) | (state == QP_MULTIPLY) | (state == QP_SCALE);

  venc_clock_gate u_arith_gate (
    .clk         (clk),
    .enable      (arith_load),
    .test_enable (scan_en),
    .gclk        (arith_clk)
  );

  always_ff @(posedge arith_clk) begin
    if (state == QP_WAIT) begin
      multiplicand <= row_bits;
      budget <= cfg_slice_budget;
      factor_rows <= cfg_slice_rows;
      factor_budget <= req_row - 8'd1;
      product_bits <= 33'd0;
      product_budget <= 32'd0;
    end else if (state == QP_MULTIPLY) begin
      product_bits <= {product_bits[31:0], 1'b0} + ((factor_rows[7]) ? {8'd0, multiplicand} : 33'd0);
      product_budget <= {product_budget[30:0], 1'b0} + ((factor_budget[7]) ? {8'd0, budget} : 32'd0);
      factor_rows <= {factor_rows[6:0], 1'b0};
      factor_budget <= {factor_budget[6:0], 1'b0};
    end else if (state == QP_SCALE) begin
      budget_high <= {1'b0, product_budget, 3'd0} + {4'd0, product_budget};
      budget_low <= {1'b0, product_budget, 3'd0} - {4'd0, product_budget};
    end
  end

endmodule
