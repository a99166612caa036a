// Miter of smw_merge against a mutated copy for the straddle high-line proof.
module smw_merge_miter #(
  parameter int NUM_STREAMS = 4,
  parameter int SID_W = 3,
  parameter int LINES = 128,
  parameter int IDX_W = 7,
  parameter int WINDOW = 4,
  parameter int LINE_W = 34,
  parameter int LCNT_W = 9
) (
  input  logic clk,
  input  logic rst,
  input  logic vec_valid,
  input  logic [SID_W-1:0] vec_sid,
  input  logic vec_flush,
  input  logic [15:0] vec_tag,
  input  logic [LINE_W-1:0] vec_line,
  input  logic [5:0] vec_offset,
  input  logic vec_straddle,
  input  logic [255:0] vec_data,
  input  logic [31:0] vec_be,
  input  logic close_ready,
  input  logic ret_valid,
  input  logic [IDX_W-1:0] ret_idx,
  input  logic [SID_W-1:0] ret_sid,
  input  logic [1:0] ret_resp,
  input  logic flush_evt_ready,
  input  logic error_evt_ready,
  input  logic [NUM_STREAMS-1:0] hold_close_req
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic vec_ready;
    logic wr_valid;
    logic [IDX_W-1:0] wr_idx;
    logic [5:0] wr_offset;
    logic wr_half;
    logic wr_alloc;
    logic [LINE_W-1:0] wr_line;
    logic [SID_W-1:0] wr_sid;
    logic [255:0] wr_data;
    logic [31:0] wr_be;
    logic close_valid;
    logic [IDX_W-1:0] close_idx;
    logic ret_ready;
    logic flush_evt_valid;
    logic [31:0] flush_evt_data;
    logic error_evt_valid;
    logic [31:0] error_evt_data;
    logic [NUM_STREAMS-1:0] hold_close_ack;
    logic [NUM_STREAMS-1:0][LCNT_W-1:0] merged_count;
    logic [NUM_STREAMS-1:0][LCNT_W-1:0] closed_count;
    logic [NUM_STREAMS-1:0][LCNT_W-1:0] retired_count;
    logic [NUM_STREAMS-1:0] line_open;
  } merge_out_t;

  merge_out_t ref_out;
  merge_out_t mut_out;

  smw_merge #(
    .NUM_STREAMS(NUM_STREAMS),
    .SID_W      (SID_W),
    .LINES      (LINES),
    .IDX_W      (IDX_W),
    .WINDOW     (WINDOW),
    .LINE_W     (LINE_W),
    .LCNT_W     (LCNT_W)
  ) u_ref (
    .clk_g          ({4{clk}}),
    .rst            (rst),
    .vec_valid      (vec_valid),
    .vec_ready      (ref_out.vec_ready),
    .vec_sid        (vec_sid),
    .vec_flush      (vec_flush),
    .vec_tag        (vec_tag),
    .vec_line       (vec_line),
    .vec_offset     (vec_offset),
    .vec_straddle   (vec_straddle),
    .vec_data       (vec_data),
    .vec_be         (vec_be),
    .wr_valid       (ref_out.wr_valid),
    .wr_idx         (ref_out.wr_idx),
    .wr_offset      (ref_out.wr_offset),
    .wr_half        (ref_out.wr_half),
    .wr_alloc       (ref_out.wr_alloc),
    .wr_line        (ref_out.wr_line),
    .wr_sid         (ref_out.wr_sid),
    .wr_data        (ref_out.wr_data),
    .wr_be          (ref_out.wr_be),
    .close_valid    (ref_out.close_valid),
    .close_ready    (close_ready),
    .close_idx      (ref_out.close_idx),
    .ret_valid      (ret_valid),
    .ret_ready      (ref_out.ret_ready),
    .ret_idx        (ret_idx),
    .ret_sid        (ret_sid),
    .ret_resp       (ret_resp),
    .flush_evt_valid(ref_out.flush_evt_valid),
    .flush_evt_ready(flush_evt_ready),
    .flush_evt_data (ref_out.flush_evt_data),
    .error_evt_valid(ref_out.error_evt_valid),
    .error_evt_ready(error_evt_ready),
    .error_evt_data (ref_out.error_evt_data),
    .hold_close_req (hold_close_req),
    .hold_close_ack (ref_out.hold_close_ack),
    .merged_count   (ref_out.merged_count),
    .closed_count   (ref_out.closed_count),
    .retired_count  (ref_out.retired_count),
    .line_open      (ref_out.line_open)
  );

  smw_merge_mut #(
    .NUM_STREAMS(NUM_STREAMS),
    .SID_W      (SID_W),
    .LINES      (LINES),
    .IDX_W      (IDX_W),
    .WINDOW     (WINDOW),
    .LINE_W     (LINE_W),
    .LCNT_W     (LCNT_W)
  ) u_mut (
    .clk_g          ({4{clk}}),
    .rst            (rst),
    .vec_valid      (vec_valid),
    .vec_ready      (mut_out.vec_ready),
    .vec_sid        (vec_sid),
    .vec_flush      (vec_flush),
    .vec_tag        (vec_tag),
    .vec_line       (vec_line),
    .vec_offset     (vec_offset),
    .vec_straddle   (vec_straddle),
    .vec_data       (vec_data),
    .vec_be         (vec_be),
    .wr_valid       (mut_out.wr_valid),
    .wr_idx         (mut_out.wr_idx),
    .wr_offset      (mut_out.wr_offset),
    .wr_half        (mut_out.wr_half),
    .wr_alloc       (mut_out.wr_alloc),
    .wr_line        (mut_out.wr_line),
    .wr_sid         (mut_out.wr_sid),
    .wr_data        (mut_out.wr_data),
    .wr_be          (mut_out.wr_be),
    .close_valid    (mut_out.close_valid),
    .close_ready    (close_ready),
    .close_idx      (mut_out.close_idx),
    .ret_valid      (ret_valid),
    .ret_ready      (mut_out.ret_ready),
    .ret_idx        (ret_idx),
    .ret_sid        (ret_sid),
    .ret_resp       (ret_resp),
    .flush_evt_valid(mut_out.flush_evt_valid),
    .flush_evt_ready(flush_evt_ready),
    .flush_evt_data (mut_out.flush_evt_data),
    .error_evt_valid(mut_out.error_evt_valid),
    .error_evt_ready(error_evt_ready),
    .error_evt_data (mut_out.error_evt_data),
    .hold_close_req (hold_close_req),
    .hold_close_ack (mut_out.hold_close_ack),
    .merged_count   (mut_out.merged_count),
    .closed_count   (mut_out.closed_count),
    .retired_count  (mut_out.retired_count),
    .line_open      (mut_out.line_open)
  );

  // FIRST CYCLE
  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  // Both copies power up in the same arbitrary state. The registers without a
  // reset (write data, pool entries, window lines) would otherwise differ after
  // reset even between two unmutated copies.
  always_comb begin
    if (first_q) begin
      assume (rst);
      assume (u_ref.state_q == u_mut.state_q);
      assume (u_ref.pool_mem_q == u_mut.pool_mem_q);
      assume (u_ref.win_line_q == u_mut.win_line_q);
      assume (u_ref.win_idx_q == u_mut.win_idx_q);
      assume (u_ref.wr_data == u_mut.wr_data);
    end
  end

  // OUTPUT EQUIVALENCE
  always_comb begin
    out_vec_ready: assert (ref_out.vec_ready == mut_out.vec_ready);
    out_wr_valid: assert (ref_out.wr_valid == mut_out.wr_valid);
    out_wr_idx: assert (ref_out.wr_idx == mut_out.wr_idx);
    out_wr_offset: assert (ref_out.wr_offset == mut_out.wr_offset);
    out_wr_half: assert (ref_out.wr_half == mut_out.wr_half);
    out_wr_alloc: assert (ref_out.wr_alloc == mut_out.wr_alloc);
    out_wr_line: assert (ref_out.wr_line == mut_out.wr_line);
    out_wr_sid: assert (ref_out.wr_sid == mut_out.wr_sid);
    out_wr_data: assert (ref_out.wr_data == mut_out.wr_data);
    out_wr_be: assert (ref_out.wr_be == mut_out.wr_be);
    out_close_valid: assert (ref_out.close_valid == mut_out.close_valid);
    out_close_idx: assert (ref_out.close_idx == mut_out.close_idx);
    out_ret_ready: assert (ref_out.ret_ready == mut_out.ret_ready);
    out_flush_evt_valid: assert (ref_out.flush_evt_valid == mut_out.flush_evt_valid);
    out_flush_evt_data: assert (ref_out.flush_evt_data == mut_out.flush_evt_data);
    out_error_evt_valid: assert (ref_out.error_evt_valid == mut_out.error_evt_valid);
    out_error_evt_data: assert (ref_out.error_evt_data == mut_out.error_evt_data);
    out_hold_close_ack: assert (ref_out.hold_close_ack == mut_out.hold_close_ack);
    out_merged_count: assert (ref_out.merged_count == mut_out.merged_count);
    out_closed_count: assert (ref_out.closed_count == mut_out.closed_count);
    out_retired_count: assert (ref_out.retired_count == mut_out.retired_count);
    out_line_open: assert (ref_out.line_open == mut_out.line_open);
  end

  // INDUCTION LEMMAS
  // Every register except the high line matches, and the high line matches
  // whenever the second half of a straddle is pending. This makes the output
  // check 1-inductive.
  always_comb begin
    same_windows: assert (u_ref.win_valid_q == u_mut.win_valid_q && u_ref.win_ptr_q == u_mut.win_ptr_q
                          && u_ref.win_line_q == u_mut.win_line_q && u_ref.win_idx_q == u_mut.win_idx_q);
    same_streams: assert (u_ref.merged_q == u_mut.merged_q && u_ref.closed_q == u_mut.closed_q
                          && u_ref.retired_q == u_mut.retired_q && u_ref.flush_busy_q == u_mut.flush_busy_q
                          && u_ref.flush_tag_q == u_mut.flush_tag_q && u_ref.flush_target_q == u_mut.flush_target_q
                          && u_ref.hold_pick_q == u_mut.hold_pick_q && u_ref.hold_ack_q == u_mut.hold_ack_q);
    same_half: assert (u_ref.half_q == u_mut.half_q);
    same_high_line: assert (!u_ref.half_q || u_ref.high_line_q == u_mut.high_line_q);
    same_pool: assert (u_ref.head_valid_q == u_mut.head_valid_q && u_ref.head_idx_q == u_mut.head_idx_q
                       && u_ref.fresh_q == u_mut.fresh_q && u_ref.pool_mem_q == u_mut.pool_mem_q
                       && u_ref.pool_rd_q == u_mut.pool_rd_q && u_ref.pool_wr_q == u_mut.pool_wr_q
                       && u_ref.pool_count_q == u_mut.pool_count_q);
    same_close_queue: assert (u_ref.cq_mem_q == u_mut.cq_mem_q && u_ref.cq_rd_q == u_mut.cq_rd_q
                              && u_ref.cq_wr_q == u_mut.cq_wr_q && u_ref.cq_count_q == u_mut.cq_count_q);
    same_retire: assert (u_ref.ret_q_valid == u_mut.ret_q_valid && u_ref.ret_q_idx == u_mut.ret_q_idx
                         && u_ref.ret_q_sid == u_mut.ret_q_sid && u_ref.ret_q_resp == u_mut.ret_q_resp
                         && u_ref.fevt_valid_q == u_mut.fevt_valid_q && u_ref.fevt_data_q == u_mut.fevt_data_q);
  end

endmodule
