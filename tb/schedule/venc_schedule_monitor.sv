// MB schedule monitor

module venc_schedule_monitor
  import venc_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] state,
  input logic       accept,
  input logic       init_now,
  input mb_tag_t    slot_tag,
  input logic [4:0] blk,
  input logic [4:0] sc,
  input logic       hold,
  input logic       slot_end,
  input logic       advance_ok,
  input logic [4:0] i4_rr_count,
  input logic [4:0] side_rr_count,
  input logic       rr_i4,
  input logic       rr_i16,
  input logic       rr_ch,
  input logic       jobs_done,
  input logic       sc_all_done,
  input logic       rm_done,
  input logic       rs_valid,
  input logic       mb_exit,
  input logic       edge_last,
  input logic       edge_busy,
  input logic       qp_pending,
  input logic       slot_valid,
  input logic       resources_ok,
  input logic       writes_ready,
  input logic       luma_write_done,
  input logic       chroma_write_done,
  input logic       modes_write_done,
  input logic       desc_done,
  input logic       win_start,
  input logic       fwd_ok,
  input logic       rec_ok,
  input logic       score_ok,
  input logic       copy_ok,
  input logic       i16_decided,
  input logic       ch_decided,
  input logic       luma_ready,
  input logic       chroma_ready,
  input logic       fwd_busy,
  input logic       rec_busy,
  input logic       fwd_job_valid,
  input logic       rec_job_valid,
  input logic       rj_valid,
  input logic       rj_ready,
  input logic       i4_job_valid,
  input logic [5:0] score_item,
  input logic [3:0] fwd_item,
  input logic [3:0] rec_item,
  input logic [2:0] copy_item
);

  // Print every window of MB number +schedule_windows=N
  int window_mb = -1;

  initial begin
    void'($value$plusargs("schedule_windows=%d", window_mb));
  end

  // Encoding of venc_intra's state register
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] QP = 4'd1;
  localparam logic [3:0] RUN = 4'd3;
  localparam logic [3:0] EDGE = 4'd4;
  localparam logic [3:0] WRITE = 4'd5;

  longint cycle;
  longint t_accept;
  longint t_init;
  longint t_slots_end;
  longint t_i4_back;
  longint t_side_back;
  longint t_jobs;
  longint t_copy;
  longint t_rm_done;
  longint t_summary;
  longint t_exit;
  longint t_edge_start;
  longint t_edge_last;
  longint t_write_end;
  longint t_qp_done;
  longint t_last_window;
  longint t_valid;
  int     hold_cycles;
  int     idle_windows;
  int     windows;
  int     mb_count;
  mb_tag_t mb_tag;
  logic   [3:0] state_q;

  // Print one line per MB when it leaves the write state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      state_q <= IDLE;
      mb_count <= 0;
      t_valid <= -1;
    end else begin
      cycle <= cycle + 1;
      state_q <= state;
      if (state == IDLE && slot_valid && t_valid < 0) begin
        t_valid <= cycle;
      end
      if (accept) begin
        $display("SCHED accept %0d valid %0d x %0d skip %0d", cycle, (t_valid < 0) ? cycle : t_valid,
                 slot_tag.mb_x, slot_tag.skip);
        t_valid <= -1;
        t_accept <= cycle;
        t_init <= -1;
        t_slots_end <= -1;
        t_i4_back <= -1;
        t_side_back <= -1;
        t_jobs <= -1;
        t_copy <= -1;
        t_rm_done <= -1;
        t_summary <= -1;
        t_exit <= -1;
        t_edge_start <= -1;
        t_edge_last <= -1;
        t_qp_done <= -1;
        t_last_window <= -1;
        hold_cycles <= 0;
        idle_windows <= 0;
        windows <= 0;
        mb_tag <= slot_tag;
      end
      if (state == QP && !qp_pending && state_q == QP && t_qp_done < 0) begin
        t_qp_done <= cycle;
      end
      if (init_now) begin
        t_init <= cycle;
      end
      if (state == RUN) begin
        if (hold) begin
          hold_cycles <= hold_cycles + 1;
        end
        if (blk == 5'd15 && (slot_end || hold) && advance_ok) begin
          t_slots_end <= cycle;
        end
        if (rr_i4 && i4_rr_count == 5'd15) begin
          t_i4_back <= cycle;
        end
        if ((rr_i16 || rr_ch) && side_rr_count == 5'd23) begin
          t_side_back <= cycle;
        end
        if (jobs_done && t_jobs < 0) begin
          t_jobs <= cycle;
        end
        if (sc_all_done && t_copy < 0) begin
          t_copy <= cycle;
        end
        if (rm_done) begin
          t_rm_done <= cycle;
        end
        if (rs_valid) begin
          t_summary <= cycle;
        end
        if (mb_exit) begin
          t_exit <= cycle;
        end
        if (win_start && mb_count == window_mb) begin
          $display("WINDOW %0d blk %0d sc %0d fwd_ok %0d rec_ok %0d score_ok %0d copy_ok %0d items %0d %0d %0d %0d ready %0d %0d decided %0d %0d busy %0d %0d jobs %0d %0d rj %0d %0d",
                   cycle - t_accept, blk, sc, fwd_ok, rec_ok, score_ok, copy_ok, score_item, fwd_item,
                   rec_item, copy_item, luma_ready, chroma_ready, i16_decided, ch_decided, fwd_busy, rec_busy,
                   fwd_job_valid, rec_job_valid, rj_valid, rj_ready);
        end
        if (win_start) begin
          if (fwd_ok || rec_ok || score_ok || copy_ok) begin
            windows <= windows + 1;
            t_last_window <= cycle;
          end else if (blk < 5'd16) begin
            idle_windows <= idle_windows + 1;
          end
        end
      end
      if (state == EDGE && edge_busy && t_edge_start < 0) begin
        t_edge_start <= cycle;
      end
      if (edge_last) begin
        t_edge_last <= cycle;
      end
      if (state_q == WRITE && state == IDLE) begin
        mb_count <= mb_count + 1;
        $display("SCHED mb %0d frame %0d x %0d y %0d skip %0d accept %0d init %0d qp %0d slots_end %0d i4_back %0d side_back %0d jobs %0d copy %0d rm_done %0d summary %0d exit %0d edge_start %0d edge_last %0d idle %0d hold %0d windows %0d idle_windows %0d last_window %0d",
                 mb_count, mb_tag.frame_index, mb_tag.mb_x, mb_tag.mb_y, mb_tag.skip, t_accept, t_init, t_qp_done,
                 t_slots_end, t_i4_back, t_side_back, t_jobs, t_copy, t_rm_done, t_summary, t_exit,
                 t_edge_start, t_edge_last, cycle, hold_cycles, windows, idle_windows, t_last_window);
      end
    end
  end

endmodule

bind venc_intra venc_schedule_monitor u_schedule_monitor (.*);
