// Stream intake, source slots and skip decision

module venc_input
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Source and reference streams
  input  logic        src_valid,
  input  logic [63:0] src_data,
  output logic        src_ready,
  input  logic        ref_valid,
  input  logic [63:0] ref_data,
  output logic        ref_ready,

  // Configuration
  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic [15:0] cfg_skip_threshold,

  // Frame descriptors
  input  logic        fr_valid,
  output logic        fr_ready,
  input  frame_info_t fr_info,

  // Source buffer write ports
  output logic        src_ram_p0_en,
  output logic        src_ram_p0_we,
  output logic [3:0]  src_ram_p0_wmask,
  output logic [8:0]  src_ram_p0_addr,
  output logic [31:0] src_ram_p0_wdata,
  output logic        ref_ram_p0_en,
  output logic        ref_ram_p0_we,
  output logic [3:0]  ref_ram_p0_wmask,
  output logic [8:0]  ref_ram_p0_addr,
  output logic [31:0] ref_ram_p0_wdata,

  // Slot queue to stage 2
  output logic        slot_valid,
  output logic [2:0]  slot_num,
  output mb_tag_t     slot_tag,
  input  logic        slot_release,

  // MB counts for the status registers
  output logic        count_coded,
  output logic        count_skipped,

  // End of a coded MB's writeback
  input  logic        mb_sent
);

  typedef enum logic [1:0] {
    ST_IDLE  = 2'd0,
    ST_CLAIM = 2'd1,
    ST_RECV  = 2'd2,
    ST_EDGE  = 2'd3
  } state_t;

  state_t      state;
  logic        src_valid_q;
  logic        ref_valid_q;
  logic        ready_q;
  logic        ready_d;
  logic [63:0] src_data_q;
  logic [63:0] ref_data_q;
  logic        take;
  logic        p_frame;
  logic        in_parity;
  frame_info_t frame_store [2];
  logic [7:0]  refresh_col;
  logic [7:0]  mb_x_in;
  logic [7:0]  mb_y_in;
  logic        row_end;
  logic        frame_end;
  logic [2:0]  wr_slot;
  logic [5:0]  beat_in;
  logic [2:0]  edge_cnt;
  logic [3:0]  used;
  logic        room;
  logic        claim;
  logic        mb_done;
  logic        fill;
  logic        fill_skip;
  logic        in_idr;
  logic        ready_next;
  logic        ref_ready_q;
  logic [6:0]  beats_possible;
  logic [7:0]  edge_enable;
  logic [7:0]  edge_gclk;
  logic [63:0] edge_out;

  // Register the stream inputs at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      src_valid_q <= src_valid;
      ref_valid_q <= ref_valid;
      ready_d <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    src_data_q <= src_data;
    ref_data_q <= ref_data;
  end

  // Recover the transfer of the last edge
  // In a P frame a beat is taken only with both valids high, so the
  // reference stream never runs ahead of the source.
  assign p_frame = ~in_idr;
  assign take = ready_d & src_valid_q & (ref_valid_q | ~p_frame);

  // Frame and MB intake state
  assign fr_ready = (state == ST_IDLE) & src_valid_q;
  assign claim = (state == ST_CLAIM) & ((used != 4'd8) | slot_release) & room;
  assign mb_done = (state == ST_RECV) & take & (beat_in == 6'd47);
  assign fill = (mb_done & ~p_frame) | ((state == ST_EDGE) & (edge_cnt == 3'd7));
  assign row_end = (mb_x_in == cfg_width - 8'd1);
  assign frame_end = row_end & (mb_y_in == cfg_height - 8'd1);
  assign beats_possible = {1'b0, beat_in} + {6'd0, take} + {6'd0, ready_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      in_parity <= 1'b0;
      in_idr <= 1'b1;
      refresh_col <= 8'd0;
      mb_x_in <= 8'd0;
      mb_y_in <= 8'd0;
      wr_slot <= 3'd0;
      beat_in <= 6'd0;
      edge_cnt <= 3'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (fr_valid & fr_ready) begin
            state <= ST_CLAIM;
            in_parity <= ~in_parity;
            in_idr <= fr_info.idr;
            refresh_col <= fr_info.refresh_col;
            mb_x_in <= 8'd0;
            mb_y_in <= 8'd0;
          end
        end
        ST_CLAIM: begin
          if (claim) begin
            state <= ST_RECV;
            beat_in <= 6'd0;
          end
        end
        ST_RECV: begin
          if (take) begin
            beat_in <= beat_in + 6'd1;
          end
          if (mb_done & p_frame) begin
            state <= ST_EDGE;
            edge_cnt <= 3'd0;
          end
        end
        default: begin
          edge_cnt <= edge_cnt + 3'd1;
        end
      endcase
      if (fill) begin
        wr_slot <= wr_slot + 3'd1;
        mb_x_in <= row_end ? 8'd0 : mb_x_in + 8'd1;
        if (row_end) begin
          mb_y_in <= mb_y_in + 8'd1;
        end
        state <= frame_end ? ST_IDLE : ST_CLAIM;
      end
    end
  end

  // Register ready for the next edge
  // A beat offered at the coming edge is counted as taken, so ready falls in
  // time for the 48th beat without knowing whether the last offer was taken.
  assign ready_next = claim | ((state == ST_RECV) & (beats_possible < 7'd48));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ref_ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      ref_ready_q <= ready_next & p_frame;
    end
  end

  // Keep the descriptor of each frame that has MBs in the slots
  // Slots never hold MBs of more than two frames, because a frame has at least
  // 16 MBs, so two entries indexed by frame parity are enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_store[0] <= '0;
      frame_store[1] <= '0;
    end else if ((state == ST_IDLE) & fr_valid & fr_ready) begin
      frame_store[~in_parity] <= fr_info;
    end
  end

  // Gather the reference edges
  // Right columns shift in byte 7 of each beat, bottom rows take whole beats.
  always_comb begin
    edge_enable = '0;
    if (take & p_frame & (state == ST_RECV)) begin
      edge_enable[0] = beat_in[0] & (beat_in[5:4] == 2'd0);
      edge_enable[1] = beat_in[0] & (beat_in[5:4] == 2'd1);
      edge_enable[2] = (beat_in[5:3] == 3'd4);
      edge_enable[3] = (beat_in[5:3] == 3'd5);
      edge_enable[4] = (beat_in == 6'd30);
      edge_enable[5] = (beat_in == 6'd31);
      edge_enable[6] = (beat_in == 6'd39);
      edge_enable[7] = (beat_in == 6'd47);
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_edge
    venc_clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (edge_enable[g]),
      .test_enable (scan_en),
      .gclk        (edge_gclk[g])
    );

    if (g < 4) begin : g_column
      logic [63:0] word;

      always_ff @(posedge edge_gclk[g]) begin
        word <= {ref_data_q[63:56], word[63:8]};
      end
    end else begin : g_row
      logic [63:0] word;

      always_ff @(posedge edge_gclk[g]) begin
        word <= ref_data_q;
      end
    end
  end

  // Write source beats and edge words to the slot
  always_comb begin
    case (edge_cnt)
      3'd0: edge_out = g_edge[0].g_column.word;
      3'd1: edge_out = g_edge[1].g_column.word;
      3'd2: edge_out = g_edge[2].g_column.word;
      3'd3: edge_out = g_edge[3].g_column.word;
      3'd4: edge_out = g_edge[4].g_row.word;
      3'd5: edge_out = g_edge[5].g_row.word;
      3'd6: edge_out = g_edge[6].g_row.word;
      default: edge_out = g_edge[7].g_row.word;
    endcase
  end

  always_comb begin
    src_ram_p0_en = 1'b0;
    src_ram_p0_addr = {wr_slot, beat_in};
    src_ram_p0_wdata = src_data_q[31:0];
    ref_ram_p0_wdata = src_data_q[63:32];
    if (state == ST_EDGE) begin
      src_ram_p0_en = 1'b1;
      src_ram_p0_addr = {wr_slot, 3'b110, edge_cnt};
      src_ram_p0_wdata = edge_out[31:0];
      ref_ram_p0_wdata = edge_out[63:32];
    end else if ((state == ST_RECV) & take) begin
      src_ram_p0_en = 1'b1;
    end
  end

  assign src_ram_p0_we = src_ram_p0_en;
  assign src_ram_p0_wmask = 4'hf;
  assign ref_ram_p0_en = src_ram_p0_en;
  assign ref_ram_p0_we = src_ram_p0_en;
  assign ref_ram_p0_wmask = 4'hf;
  assign ref_ram_p0_addr = src_ram_p0_addr;

  // Sum the SAD as beats arrive
  venc_input_sad u_sad (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (take & p_frame & (state == ST_RECV)),
    .beat_first    (beat_in == 6'd0),
    .beat_last     (beat_in == 6'd47),
    .src_beat      (src_data_q),
    .ref_beat      (ref_data_q),
    .threshold     (cfg_skip_threshold),
    .below         (fill_skip)
  );

  // Track the slots
  venc_input_slots u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .claim         (claim),
    .fill          (fill),
    .fill_slot     (wr_slot),
    .fill_parity   (in_parity),
    .fill_skip     (fill_skip & p_frame & (mb_x_in != refresh_col)),
    .fill_refresh  (p_frame & (mb_x_in == refresh_col)),
    .fill_first    ((mb_x_in == 8'd0) & (mb_y_in == 8'd0)),
    .fill_last     (frame_end),
    .frame_even    (frame_store[0]),
    .frame_odd     (frame_store[1]),
    .cfg_width     (cfg_width),
    .used          (used),
    .room          (room),
    .slot_valid    (slot_valid),
    .slot_num      (slot_num),
    .slot_tag      (slot_tag),
    .slot_release  (slot_release),
    .count_coded   (count_coded),
    .count_skipped (count_skipped),
    .mb_sent       (mb_sent)
  );

  // Present ready on both streams
  assign src_ready = ready_q;
  assign ref_ready = ref_ready_q;

  // Accept beats only while receiving
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (state == ST_RECV)
        else $error("venc_input: beat taken outside an open MB");
    end
  end

endmodule
