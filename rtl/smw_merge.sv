// Merge stage: window lookup, line allocation, line close order and retire accounting.
module smw_merge #(
  parameter int NUM_STREAMS = 4,
  parameter int SID_W = 3,
  parameter int LINES = 128,
  parameter int IDX_W = 7,
  parameter int WINDOW = 4,
  parameter int LINE_W = 34,
  parameter int LCNT_W = 9
) (
  input  logic [3:0] clk_g,
  input  logic rst,

  input  logic vec_valid,
  output logic vec_ready,
  input  logic [SID_W-1:0] vec_sid,
  input  logic vec_flush,
  input  logic [15:0] vec_tag,
  input  logic [LINE_W-1:0] vec_line,
  input  logic [5:0] vec_offset,
  input  logic vec_straddle,
  input  logic [255:0] vec_data,
  input  logic [31:0] vec_be,

  output logic wr_valid,
  output logic [IDX_W-1:0] wr_idx,
  output logic [5:0] wr_offset,
  output logic wr_half,
  output logic wr_alloc,
  output logic [LINE_W-1:0] wr_line,
  output logic [SID_W-1:0] wr_sid,
  output logic [255:0] wr_data,
  output logic [31:0] wr_be,

  output logic close_valid,
  input  logic close_ready,
  output logic [IDX_W-1:0] close_idx,

  input  logic ret_valid,
  output logic ret_ready,
  input  logic [IDX_W-1:0] ret_idx,
  input  logic [SID_W-1:0] ret_sid,
  input  logic [1:0] ret_resp,

  output logic flush_evt_valid,
  input  logic flush_evt_ready,
  output logic [31:0] flush_evt_data,
  output logic error_evt_valid,
  input  logic error_evt_ready,
  output logic [31:0] error_evt_data,

  input  logic [NUM_STREAMS-1:0] hold_close_req,
  output logic [NUM_STREAMS-1:0] hold_close_ack,
  output logic [NUM_STREAMS-1:0][LCNT_W-1:0] merged_count,
  output logic [NUM_STREAMS-1:0][LCNT_W-1:0] closed_count,
  output logic [NUM_STREAMS-1:0][LCNT_W-1:0] retired_count,
  output logic [NUM_STREAMS-1:0] line_open
);

  localparam int WIN_W = (WINDOW > 1) ? $clog2(WINDOW) : 1;
  localparam int CQ_DEPTH = 2 * WINDOW;
  localparam int CQ_W = $clog2(CQ_DEPTH);
  localparam int SLICE = 256 / 4;
  localparam int FL_SLICE = LINES / 4;

  // WINDOWS
  logic [NUM_STREAMS-1:0][WINDOW-1:0] win_valid_q;
  logic [NUM_STREAMS-1:0][WINDOW-1:0][LINE_W-1:0] win_line_q;
  logic [NUM_STREAMS-1:0][WINDOW-1:0][IDX_W-1:0] win_idx_q;
  logic [NUM_STREAMS-1:0][WIN_W-1:0] win_ptr_q;

  // STREAM STATE
  logic [NUM_STREAMS-1:0][LCNT_W-1:0] merged_q;
  logic [NUM_STREAMS-1:0][LCNT_W-1:0] closed_q;
  logic [NUM_STREAMS-1:0][LCNT_W-1:0] retired_q;
  logic [NUM_STREAMS-1:0] flush_busy_q;
  logic [NUM_STREAMS-1:0][15:0] flush_tag_q;
  logic [NUM_STREAMS-1:0][LCNT_W-1:0] flush_target_q;
  logic [NUM_STREAMS-1:0] hold_pick_q;
  logic [NUM_STREAMS-1:0] hold_ack_q;

  // STRADDLE
  logic half_q;
  logic [LINE_W-1:0] high_line_q;

  // FREE POOL
  logic head_valid_q;
  logic [IDX_W-1:0] head_idx_q;
  logic [IDX_W:0] fresh_q;                     // lines never handed out since reset
  logic [LINES-1:0][IDX_W-1:0] pool_mem_q;
  logic [IDX_W-1:0] pool_rd_q;
  logic [IDX_W-1:0] pool_wr_q;
  logic [IDX_W:0] pool_count_q;

  // CLOSE QUEUE
  logic [CQ_DEPTH-1:0][IDX_W-1:0] cq_mem_q;
  logic [CQ_W-1:0] cq_rd_q;
  logic [CQ_W-1:0] cq_wr_q;
  logic [CQ_W:0] cq_count_q;

  // RETIRE AND EVENTS
  logic ret_q_valid;
  logic [IDX_W-1:0] ret_q_idx;
  logic [SID_W-1:0] ret_q_sid;
  logic [1:0] ret_q_resp;
  logic fevt_valid_q;
  logic [31:0] fevt_data_q;

  // STREAM SELECT
  logic [WINDOW-1:0] sel_valid;
  logic [WINDOW-1:0][LINE_W-1:0] sel_line;
  logic [WINDOW-1:0][IDX_W-1:0] sel_idx;
  logic [WIN_W-1:0] sel_ptr;
  logic sel_flush_busy;

  always_comb begin
    sel_valid = '0;
    sel_line = '0;
    sel_idx = '0;
    sel_ptr = '0;
    sel_flush_busy = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (vec_sid == SID_W'(s)) begin
        sel_valid = sel_valid | win_valid_q[s];
        sel_line = sel_line | win_line_q[s];
        sel_idx = sel_idx | win_idx_q[s];
        sel_ptr = sel_ptr | win_ptr_q[s];
        sel_flush_busy = sel_flush_busy | flush_busy_q[s];
      end
    end
  end

  // HOLD CLOSE PICK
  // The pick is made a cycle ahead from the request and the next queue count,
  // so that hold_act comes straight from flops into the vector decision.
  logic cq_room;
  logic [NUM_STREAMS-1:0] hold_pick;
  logic hold_act;

  assign cq_room = cq_count_q <= (CQ_W + 1)'(CQ_DEPTH - WINDOW);
  assign hold_pick = hold_pick_q;
  assign hold_act = |hold_pick;

  // DECISION
  logic act_flush;
  logic act_vec;
  logic vec_done;
  logic [LINE_W-1:0] cur_line;
  logic [WINDOW-1:0] hit_slot;
  logic hit;
  logic [IDX_W-1:0] hit_idx;
  logic alloc;
  logic evict;

  assign act_flush = vec_valid & vec_flush & !hold_act & cq_room & !sel_flush_busy;
  assign act_vec = vec_valid & !vec_flush & !hold_act & cq_room & head_valid_q;
  assign vec_done = act_vec & (!vec_straddle | half_q);
  assign vec_ready = act_flush | vec_done;
  assign cur_line = half_q ? high_line_q : vec_line;

  always_comb begin
    hit_idx = '0;
    for (int w = 0; w < WINDOW; w++) begin
      hit_slot[w] = sel_valid[w] & (sel_line[w] == cur_line);
      if (hit_slot[w]) begin
        hit_idx = hit_idx | sel_idx[w];
      end
    end
  end

  assign hit = |hit_slot;
  assign alloc = act_vec & !hit;
  assign evict = alloc & sel_valid[sel_ptr];

  // CLOSE LIST
  // Flush, hold and eviction never close in the same cycle, so one ordered list of
  // up to WINDOW lines is pushed, oldest first.
  logic [NUM_STREAMS-1:0] close_stream;
  logic [WINDOW-1:0] close_mask;
  logic [WINDOW-1:0][IDX_W-1:0] close_src_idx;
  logic [WIN_W-1:0] close_ptr;
  logic [WINDOW-1:0][IDX_W-1:0] push_idx;
  logic [WIN_W:0] push_count;

  always_comb begin
    close_stream = '0;
    close_mask = '0;
    close_src_idx = '0;
    close_ptr = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (hold_pick[s]) begin
        close_stream[s] = 1'b1;
        close_mask = win_valid_q[s];
        close_src_idx = win_idx_q[s];
        close_ptr = win_ptr_q[s];
      end
    end
    if (!hold_act && (act_flush || evict)) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        close_stream[s] = vec_sid == SID_W'(s);
      end
      close_src_idx = sel_idx;
      close_ptr = sel_ptr;
      if (act_flush) begin
        close_mask = sel_valid;
      end else begin
        close_mask = '0;
        close_mask[sel_ptr] = 1'b1;
      end
    end
  end

  always_comb begin
    logic [WIN_W-1:0] slot;
    push_idx = '0;
    push_count = '0;
    for (int k = 0; k < WINDOW; k++) begin
      slot = close_ptr + WIN_W'(k);
      if (close_mask[slot]) begin
        push_idx[push_count[WIN_W-1:0]] = close_src_idx[slot];
        push_count = push_count + 1'b1;
      end
    end
  end

  // CLOSE QUEUE NEXT
  logic cq_pop;
  logic [CQ_DEPTH-1:0][IDX_W-1:0] cq_mem_next;

  assign close_valid = cq_count_q != '0;
  assign close_idx = cq_mem_q[cq_rd_q];
  assign cq_pop = close_valid & close_ready;

  always_comb begin
    cq_mem_next = cq_mem_q;
    for (int j = 0; j < WINDOW; j++) begin
      if ((WIN_W + 1)'(j) < push_count) begin
        cq_mem_next[cq_wr_q + CQ_W'(j)] = push_idx[j];
      end
    end
  end

  // RETIRE
  logic ret_take;
  logic ret_error;

  assign ret_error = ret_q_resp[1];
  assign ret_take = ret_q_valid & (!ret_error | error_evt_ready);
  assign ret_ready = !ret_q_valid | ret_take;
  assign error_evt_valid = ret_q_valid & ret_error;
  assign error_evt_data = {4'd2, 4'(ret_q_sid), 6'd0, ret_q_resp, 16'd0};

  // FREE POOL NEXT
  logic pool_need;
  logic pool_bypass;
  logic pool_pop;
  logic pool_push;
  logic head_valid_next;
  logic [IDX_W-1:0] head_idx_next;
  logic [IDX_W:0] fresh_next;

  always_comb begin
    pool_need = !head_valid_q | alloc;
    pool_bypass = 1'b0;
    pool_pop = 1'b0;
    head_valid_next = head_valid_q;
    head_idx_next = head_idx_q;
    fresh_next = fresh_q;
    if (pool_need) begin
      if (fresh_q != (IDX_W + 1)'(LINES)) begin
        head_valid_next = 1'b1;
        head_idx_next = fresh_q[IDX_W-1:0];
        fresh_next = fresh_q + 1'b1;
      end else if (pool_count_q != '0) begin
        head_valid_next = 1'b1;
        head_idx_next = pool_mem_q[pool_rd_q];
        pool_pop = 1'b1;
      end else if (ret_take) begin
        head_valid_next = 1'b1;
        head_idx_next = ret_q_idx;
        pool_bypass = 1'b1;
      end else begin
        head_valid_next = 1'b0;
      end
    end
    pool_push = ret_take & !pool_bypass;
  end

  // FLUSH COMPLETION
  logic [NUM_STREAMS-1:0] flush_due;
  logic fevt_load;
  logic [NUM_STREAMS-1:0] fevt_pick;
  logic [31:0] fevt_data_next;

  always_comb begin
    logic [LCNT_W-1:0] left;
    fevt_pick = '0;
    fevt_data_next = fevt_data_q;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      left = retired_q[s] - flush_target_q[s];
      flush_due[s] = flush_busy_q[s] & !left[LCNT_W-1];
    end
    fevt_load = (!fevt_valid_q | flush_evt_ready) & |flush_due;
    for (int s = NUM_STREAMS - 1; s >= 0; s--) begin
      if (flush_due[s]) begin
        fevt_pick = '0;
        fevt_pick[s] = 1'b1;
        fevt_data_next = {4'd1, 4'(s), 8'd0, flush_tag_q[s]};
      end
    end
    if (!fevt_load) begin
      fevt_pick = '0;
    end
  end

  assign flush_evt_valid = fevt_valid_q;
  assign flush_evt_data = fevt_data_q;

  // NEXT CONTROL STATE
  logic [NUM_STREAMS-1:0][WINDOW-1:0] win_valid_d;
  logic [NUM_STREAMS-1:0][WIN_W-1:0] win_ptr_d;
  logic [NUM_STREAMS-1:0][LCNT_W-1:0] merged_d;
  logic [NUM_STREAMS-1:0][LCNT_W-1:0] closed_d;
  logic [NUM_STREAMS-1:0][LCNT_W-1:0] retired_d;
  logic [NUM_STREAMS-1:0] flush_busy_d;
  logic [NUM_STREAMS-1:0] hold_pick_d;
  logic [NUM_STREAMS-1:0] hold_ack_d;
  logic [NUM_STREAMS-1:0][15:0] flush_tag_d;
  logic [NUM_STREAMS-1:0][LCNT_W-1:0] flush_target_d;
  logic half_d;
  logic [LINE_W-1:0] high_line_d;
  logic head_valid_d;
  logic [IDX_W:0] fresh_d;
  logic [IDX_W-1:0] pool_rd_d;
  logic [IDX_W-1:0] pool_wr_d;
  logic [IDX_W:0] pool_count_d;
  logic [CQ_W-1:0] cq_rd_d;
  logic [CQ_W-1:0] cq_wr_d;
  logic [CQ_W:0] cq_count_d;
  logic ret_q_valid_d;
  logic [IDX_W-1:0] ret_q_idx_d;
  logic [SID_W-1:0] ret_q_sid_d;
  logic [1:0] ret_q_resp_d;
  logic fevt_valid_d;
  logic [31:0] fevt_data_d;
  logic wr_valid_d;
  logic [IDX_W-1:0] wr_idx_d;
  logic [5:0] wr_offset_d;
  logic wr_half_d;
  logic wr_alloc_d;
  logic [LINE_W-1:0] wr_line_d;
  logic [SID_W-1:0] wr_sid_d;
  logic [31:0] wr_be_d;

  always_comb begin
    win_valid_d = win_valid_q;
    win_ptr_d = win_ptr_q;
    merged_d = merged_q;
    closed_d = closed_q;
    retired_d = retired_q;
    flush_busy_d = flush_busy_q;
    hold_ack_d = hold_pick;
    hold_pick_d = '0;
    half_d = half_q;
    head_valid_d = head_valid_next;
    fresh_d = fresh_next;
    pool_rd_d = pool_rd_q;
    pool_wr_d = pool_wr_q;
    pool_count_d = pool_count_q;
    cq_rd_d = cq_rd_q;
    cq_wr_d = cq_wr_q;
    cq_count_d = cq_count_q;
    ret_q_valid_d = ret_q_valid;
    fevt_valid_d = fevt_valid_q;
    wr_valid_d = wr_valid;
    if (rst) begin
      win_valid_d = '0;
      win_ptr_d = '0;
      merged_d = '0;
      closed_d = '0;
      retired_d = '0;
      flush_busy_d = '0;
      hold_pick_d = '0;
      hold_ack_d = '0;
      half_d = 1'b0;
      head_valid_d = 1'b0;
      fresh_d = '0;
      pool_rd_d = '0;
      pool_wr_d = '0;
      pool_count_d = '0;
      cq_rd_d = '0;
      cq_wr_d = '0;
      cq_count_d = '0;
      ret_q_valid_d = 1'b0;
      fevt_valid_d = 1'b0;
      wr_valid_d = 1'b0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (close_stream[s]) begin
          closed_d[s] = closed_q[s] + LCNT_W'(push_count);
        end
        if (hold_pick[s] || (act_flush && vec_sid == SID_W'(s))) begin
          win_valid_d[s] = '0;
        end
        if (alloc && vec_sid == SID_W'(s)) begin
          win_valid_d[s] = win_valid_q[s] | (WINDOW'(1) << sel_ptr);
          win_ptr_d[s] = sel_ptr + 1'b1;
        end
        if (vec_done && vec_sid == SID_W'(s)) begin
          merged_d[s] = merged_q[s] + 1'b1;
        end
        if (ret_take && ret_q_sid == SID_W'(s)) begin
          retired_d[s] = retired_q[s] + 1'b1;
        end
        if (fevt_pick[s]) begin
          flush_busy_d[s] = 1'b0;
        end
        if (act_flush && vec_sid == SID_W'(s)) begin
          flush_busy_d[s] = 1'b1;
        end
      end

      if (act_vec) begin
        half_d = vec_straddle & !half_q;
      end

      if (pool_pop) begin
        pool_rd_d = pool_rd_q + 1'b1;
      end
      if (pool_push) begin
        pool_wr_d = pool_wr_q + 1'b1;
      end
      pool_count_d = pool_count_q + (IDX_W + 1)'(pool_push) - (IDX_W + 1)'(pool_pop);

      cq_wr_d = cq_wr_q + CQ_W'(push_count);
      if (cq_pop) begin
        cq_rd_d = cq_rd_q + 1'b1;
      end
      cq_count_d = cq_count_q + (CQ_W + 1)'(push_count) - (CQ_W + 1)'(cq_pop);

      if (ret_ready) begin
        ret_q_valid_d = ret_valid;
      end

      if (fevt_load) begin
        fevt_valid_d = 1'b1;
      end else if (flush_evt_ready) begin
        fevt_valid_d = 1'b0;
      end

      wr_valid_d = act_vec;

      for (int s = NUM_STREAMS - 1; s >= 0; s--) begin
        if (hold_close_req[s] && !hold_pick_q[s] && cq_count_d <= (CQ_W + 1)'(CQ_DEPTH - WINDOW)) begin
          hold_pick_d = '0;
          hold_pick_d[s] = 1'b1;
        end
      end
    end
  end

  // Fields without a reset keep loading while rst is high.
  always_comb begin
    flush_tag_d = flush_tag_q;
    flush_target_d = flush_target_q;
    high_line_d = high_line_q;
    ret_q_idx_d = ret_q_idx;
    ret_q_sid_d = ret_q_sid;
    ret_q_resp_d = ret_q_resp;
    fevt_data_d = fevt_data_q;
    wr_idx_d = wr_idx;
    wr_offset_d = wr_offset;
    wr_half_d = wr_half;
    wr_alloc_d = wr_alloc;
    wr_line_d = wr_line;
    wr_sid_d = wr_sid;
    wr_be_d = wr_be;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (act_flush && vec_sid == SID_W'(s)) begin
        flush_tag_d[s] = vec_tag;
        flush_target_d[s] = closed_q[s] + LCNT_W'(push_count);
      end
    end
    if (act_vec && !half_q) begin
      high_line_d = vec_line + 1'b1;
    end
    if (ret_ready) begin
      ret_q_idx_d = ret_idx;
      ret_q_sid_d = ret_sid;
      ret_q_resp_d = ret_resp;
    end
    if (fevt_load) begin
      fevt_data_d = fevt_data_next;
    end
    if (act_vec) begin
      wr_idx_d = hit ? hit_idx : head_idx_q;
      wr_offset_d = vec_offset;
      wr_half_d = half_q;
      wr_alloc_d = alloc;
      wr_line_d = cur_line;
      wr_sid_d = vec_sid;
      wr_be_d = vec_be;
    end
  end

  // CONTROL REGISTERS
  // The control state is cut into four contiguous quarters, one per scan group,
  // so the groups stay even for any NUM_STREAMS.
  localparam int STREAM_STATE_W = WINDOW + WIN_W + 4 * LCNT_W + 19;
  localparam int STATE_W = NUM_STREAMS * STREAM_STATE_W + 2 * LINE_W + (CQ_DEPTH + 7) * IDX_W + 3 * CQ_W + 2 * SID_W + 82;

  logic [STATE_W-1:0] state_d;
  logic [STATE_W-1:0] state_q;

  assign state_d = {win_valid_d, win_ptr_d, merged_d, closed_d, retired_d, flush_busy_d, hold_pick_d, hold_ack_d,
                    flush_tag_d, flush_target_d, half_d, high_line_d, head_valid_d, head_idx_next, fresh_d,
                    pool_rd_d, pool_wr_d, pool_count_d, cq_mem_next, cq_rd_d, cq_wr_d, cq_count_d,
                    ret_q_valid_d, ret_q_idx_d, ret_q_sid_d, ret_q_resp_d, fevt_valid_d, fevt_data_d,
                    wr_valid_d, wr_idx_d, wr_offset_d, wr_half_d, wr_alloc_d, wr_line_d, wr_sid_d, wr_be_d};
  assign {win_valid_q, win_ptr_q, merged_q, closed_q, retired_q, flush_busy_q, hold_pick_q, hold_ack_q,
          flush_tag_q, flush_target_q, half_q, high_line_q, head_valid_q, head_idx_q, fresh_q,
          pool_rd_q, pool_wr_q, pool_count_q, cq_mem_q, cq_rd_q, cq_wr_q, cq_count_q,
          ret_q_valid, ret_q_idx, ret_q_sid, ret_q_resp, fevt_valid_q, fevt_data_q,
          wr_valid, wr_idx, wr_offset, wr_half, wr_alloc, wr_line, wr_sid, wr_be} = state_q;

  for (genvar g = 0; g < 4; g++) begin : g_control
    localparam int LO = g * STATE_W / 4;
    localparam int HI = (g + 1) * STATE_W / 4 - 1;
    logic [HI:LO] part_q;
    always_ff @(posedge clk_g[g]) begin
      part_q <= state_d[HI:LO];
    end
    assign state_q[HI:LO] = part_q;
  end

  // SLICED DATA
  for (genvar g = 0; g < 4; g++) begin : g_slice
    logic [SLICE-1:0] data_q;
    logic [FL_SLICE-1:0][IDX_W-1:0] pool_q;

    always_ff @(posedge clk_g[g]) begin
      if (act_vec) begin
        data_q <= vec_data[g*SLICE +: SLICE];
      end
      // Every retire writes the entry at the write pointer, bypassed or not, to keep
      // the window compare out of this enable. A bypass leaves the pool empty, so
      // the entry it writes is never read.
      for (int e = 0; e < FL_SLICE; e++) begin
        if (ret_take && pool_wr_q == IDX_W'(g * FL_SLICE + e)) begin
          pool_q[e] <= ret_q_idx;
        end
      end
    end

    assign wr_data[g*SLICE +: SLICE] = data_q;
    assign pool_mem_q[g*FL_SLICE +: FL_SLICE] = pool_q;
  end

  for (genvar w = 0; w < WINDOW; w++) begin : g_window
    logic [NUM_STREAMS-1:0][LINE_W-1:0] line_q;
    logic [NUM_STREAMS-1:0][IDX_W-1:0] idx_q;

    always_ff @(posedge clk_g[w % 4]) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (alloc && vec_sid == SID_W'(s) && sel_ptr == WIN_W'(w)) begin
          line_q[s] <= cur_line;
          idx_q[s] <= head_idx_q;
        end
      end
    end

    for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
      assign win_line_q[s][w] = line_q[s];
      assign win_idx_q[s][w] = idx_q[s];
    end
  end

  // HAZARD COUNTS
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      line_open[s] = |win_valid_q[s];
    end
  end

  assign merged_count = merged_q;
  assign closed_count = closed_q;
  assign retired_count = retired_q;
  assign hold_close_ack = hold_ack_q;

endmodule
