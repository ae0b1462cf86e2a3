// Source slot queue

module venc_input_slots
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Intake side
  input  logic        claim,
  input  logic        fill,
  input  logic [2:0]  fill_slot,
  input  logic        fill_parity,
  input  logic        fill_skip,
  input  logic        fill_refresh,
  input  logic        fill_first,
  input  logic        fill_last,
  input  frame_info_t frame_even,
  input  frame_info_t frame_odd,
  input  logic [7:0]  cfg_width,
  output logic [3:0]  used,
  output logic        room,

  // Stage 2 side
  output logic        slot_valid,
  output logic [2:0]  slot_num,
  output mb_tag_t     slot_tag,
  input  logic        slot_release,
  output logic        count_coded,
  output logic        count_skipped,

  // Writeback side
  input  logic        mb_sent
);

  localparam int HELD_MAX = 11;

  logic [7:0]  skip_flag;
  logic [7:0]  parity_flag;
  logic [7:0]  refresh_flag;
  logic [7:0]  first_flag;
  logic [7:0]  last_flag;
  logic        fill_d;
  logic [3:0]  filled;
  logic [3:0]  filled_next;
  logic [2:0]  head;
  logic [2:0]  head_next;
  logic [7:0]  head_x;
  logic [7:0]  head_y;
  logic [7:0]  head_x_next;
  logic [7:0]  head_y_next;
  frame_info_t head_frame;
  mb_tag_t     tag_next;

  // Record the MB flags of a filled slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_flag <= '0;
      parity_flag <= '0;
      refresh_flag <= '0;
      first_flag <= '0;
      last_flag <= '0;
    end else if (fill) begin
      skip_flag[fill_slot] <= fill_skip;
      parity_flag[fill_slot] <= fill_parity;
      refresh_flag[fill_slot] <= fill_refresh;
      first_flag[fill_slot] <= fill_first;
      last_flag[fill_slot] <= fill_last;
    end
  end

  // Count claimed and filled slots
  // A fill is counted one cycle late, once its flags are in the registers
  // that the next tag is built from.
  assign filled_next = filled + {3'd0, fill_d} - {3'd0, slot_release};
  assign head_next = head + {2'd0, slot_release};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_d <= 1'b0;
      filled <= 4'd0;
      used <= 4'd0;
      head <= 3'd0;
    end else begin
      fill_d <= fill;
      filled <= filled_next;
      used <= used + {3'd0, claim} - {3'd0, slot_release};
      head <= head_next;
    end
  end

  // Step the head MB position on release
  always_comb begin
    head_x_next = head_x;
    head_y_next = head_y;
    if (slot_release) begin
      if (slot_tag.last_mb) begin
        head_x_next = 8'd0;
        head_y_next = 8'd0;
      end else if (slot_tag.mb_x == cfg_width - 8'd1) begin
        head_x_next = 8'd0;
        head_y_next = head_y + 8'd1;
      end else begin
        head_x_next = head_x + 8'd1;
      end
    end
  end

  // Build the tag of the next head slot
  assign head_frame = parity_flag[head_next] ? frame_odd : frame_even;

  always_comb begin
    tag_next.mb_x = head_x_next;
    tag_next.mb_y = head_y_next;
    tag_next.frame_index = head_frame.frame_index;
    tag_next.frame_num = head_frame.frame_num;
    tag_next.idr = head_frame.idr;
    tag_next.refresh_mb = refresh_flag[head_next];
    tag_next.refresh_start = head_frame.refresh_start;
    tag_next.mmco5 = head_frame.mmco5;
    tag_next.first_mb = first_flag[head_next];
    tag_next.last_mb = last_flag[head_next];
    tag_next.last_frame = head_frame.last_frame;
    tag_next.skip = skip_flag[head_next];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_x <= 8'd0;
      head_y <= 8'd0;
      slot_valid <= 1'b0;
      slot_num <= 3'd0;
      slot_tag <= '0;
      count_coded <= 1'b0;
      count_skipped <= 1'b0;
    end else begin
      head_x <= head_x_next;
      head_y <= head_y_next;
      slot_valid <= (filled_next != 4'd0);
      slot_num <= head_next;
      slot_tag <= tag_next;
      count_coded <= slot_release & ~slot_tag.skip;
      count_skipped <= slot_release & slot_tag.skip;
    end
  end

  // Follow the MBs that stage 2 has released, oldest first
  // A bit is 1 for a coded MB whose writeback has not ended and 0 for a skipped MB.
  // A skipped MB sends nothing, so it leaves once every MB before it has left,
  // which keeps a coded MB at the head whenever the list is not empty.
  logic [HELD_MAX-1:0] unsent;
  logic [3:0]          passed;
  logic [HELD_MAX-1:0] unsent_next;
  logic [3:0]          passed_next;

  always_comb begin
    logic [HELD_MAX-1:0] order;
    logic [3:0]          count;
    logic [3:0]          first;
    order = unsent;
    count = passed;

    // Append the released MB
    if (slot_release) begin
      order[count] = ~slot_tag.skip;
      count = count + 4'd1;
    end

    // Retire the head at the end of its writeback, then the skipped MBs up to the next coded one
    if (mb_sent) begin
      order[0] = 1'b0;
    end
    first = count;
    for (int i = HELD_MAX - 1; i >= 0; i--) begin
      if (order[i]) begin
        first = 4'(i);
      end
    end
    unsent_next = order >> first;
    passed_next = count - first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent <= '0;
      passed <= 4'd0;
    end else begin
      unsent <= unsent_next;
      passed <= passed_next;
    end
  end

  // Take a new MB only while fewer than HELD_MAX are held from the oldest unsent one on
  assign room = ({1'b0, used} + {1'b0, passed}) < 5'(HELD_MAX);

  // Retire only a coded MB, and never hold more than HELD_MAX
  always_ff @(posedge clk) begin
    if (rst_n && mb_sent) begin
      assert (passed != 4'd0 && unsent[0])
        else $error("venc_input_slots: writeback ended with no coded MB past stage 2");
    end
    if (rst_n) begin
      assert (({1'b0, used} + {1'b0, passed}) <= 5'(HELD_MAX))
        else $error("venc_input_slots: %0d MBs held", used + passed);
    end
  end

  // Release only a valid head slot
  always_ff @(posedge clk) begin
    if (rst_n && slot_release) begin
      assert (slot_valid)
        else $error("venc_input_slots: release without a valid slot");
    end
  end

endmodule
