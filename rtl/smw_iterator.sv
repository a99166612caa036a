// Four-level affine address iterator of one store stream.
module smw_iterator #(
  parameter int ADDR_W = 40,
  parameter int LINE_W = 34
) (
  input  logic [3:0]             clk_g,
  input  logic                   rst,

  // DESCRIPTOR LOAD
  input  logic                   load,
  input  logic [ADDR_W-1:0]      load_addr,
  input  logic [LINE_W-1:0]      load_line_hi,
  input  logic [3:0][ADDR_W-1:0] load_next,    // base plus each stride
  input  logic [3:0][31:0]       load_stride,
  input  logic [3:0][15:0]       load_reload,  // count minus one
  input  logic [3:0]             load_last,    // count of one

  // STEP
  input  logic                   step,
  output logic                   valid,
  output logic [ADDR_W-1:0]      addr,
  output logic [LINE_W-1:0]      line_hi
);

  localparam int CTRL_GROUP = 1;
  localparam int LEVELS = 4;
  localparam int LOW_W = ADDR_W / 2;
  localparam int HIGH_W = ADDR_W - LOW_W;

  // The step addresses are held split in two halves with the carry out of
  // the low half not yet added into the high half, so each step adder is
  // half as wide. The value is {high + pending, low}.
  typedef struct packed {
    logic [HIGH_W-1:0] high;
    logic              pending;
    logic [LOW_W-1:0]  low;
  } split_t;

  localparam int SPLIT_W = $bits(split_t);

  // WIDE STATE
  logic [ADDR_W-1:0]             current_q;      // address of the next vector
  logic [LINE_W-1:0]             current_hi_q;   // line of current + 31
  split_t                        source_q;       // address of the vector after it
  split_t [LEVELS-1:1]           next_q;         // address after a count-up at levels 1 to 3
  logic [LEVELS-1:0][31:0]       stride_q;
  logic [LEVELS-1:0][15:0]       reload_q;
  logic [LEVELS-1:0][15:0]       remain_q;       // steps left before the level wraps
  logic [LEVELS-1:0]             last_q;
  logic [LEVELS-1:0]             reload_zero_q;

  logic [ADDR_W-1:0]             current_d;
  logic [LINE_W-1:0]             current_hi_d;
  split_t                        source_d;
  split_t [LEVELS-1:1]           next_d;
  logic [LEVELS-1:0][31:0]       stride_d;
  logic [LEVELS-1:0][15:0]       reload_d;
  logic [LEVELS-1:0][15:0]       remain_d;
  logic [LEVELS-1:0]             last_d;
  logic [LEVELS-1:0]             reload_zero_d;
  logic [LEVELS-1:0]             select_d;

  logic valid_q;
  logic valid_d;

  // LEVEL CARRIES
  logic [LEVELS:0] carry;

  assign carry[0] = 1'b1;

  for (genvar k = 1; k <= LEVELS; k++) begin : g_carry
    assign carry[k] = carry[k-1] & last_q[k-1];
  end

  // STEP ADDERS
  // Every level at or below the one that counts up restarts from the new
  // address, so one adder per level serves every case. The adders start
  // straight from source_q and the level select follows them, which keeps
  // the step loop to one half-width add and one multiplexer.
  split_t [LEVELS-1:0] sum;
  split_t [LEVELS-1:0] loaded;
  split_t [LEVELS-1:0] level_value;

  for (genvar k = 0; k < LEVELS; k++) begin : g_sum
    assign {sum[k].pending, sum[k].low} = {1'b0, source_q.low} + {1'b0, stride_q[k][LOW_W-1:0]};
    assign sum[k].high = source_q.high + {{(ADDR_W-32){stride_q[k][31]}}, stride_q[k][31:LOW_W]} + HIGH_W'(source_q.pending);
    assign loaded[k] = {load_next[k][ADDR_W-1:LOW_W], 1'b0, load_next[k][LOW_W-1:0]};
  end

  assign level_value[0] = load ? loaded[0] : sum[0];

  for (genvar k = 1; k < LEVELS; k++) begin : g_level
    assign level_value[k] = load ? loaded[k] : (carry[k] ? sum[k] : next_q[k]);
  end

  // INDEX COUNTERS
  always_comb begin
    stride_d = stride_q;
    reload_d = reload_q;
    remain_d = remain_q;
    last_d = last_q;
    reload_zero_d = reload_zero_q;
    valid_d = valid_q;
    if (load) begin
      stride_d = load_stride;
      reload_d = load_reload;
      remain_d = load_reload;
      for (int k = 0; k < LEVELS; k++) begin
        last_d[k] = load_last[k];
        reload_zero_d[k] = load_last[k];
      end
      valid_d = 1'b1;
    end else if (step) begin
      for (int k = 0; k < LEVELS; k++) begin
        if (carry[k]) begin
          if (last_q[k]) begin
            remain_d[k] = reload_q[k];
            last_d[k] = reload_zero_q[k];
          end else begin
            remain_d[k] = remain_q[k] - 16'd1;
            last_d[k] = remain_q[k] == 16'd1;
          end
        end
      end
      if (carry[LEVELS]) begin
        valid_d = 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      select_d[k] = !last_d[k];
      for (int i = 0; i < LEVELS; i++) begin
        if (i < k) begin
          select_d[k] = select_d[k] & last_d[i];
        end
      end
    end
  end

  // ADDRESSES
  split_t            source_next;
  logic [ADDR_W-1:0] source_addr;
  logic [LINE_W-1:0] source_hi;
  logic [LOW_W-6:0]  source_hi_low;

  assign source_addr = {source_q.high + HIGH_W'(source_q.pending), source_q.low};
  assign source_hi_low = {1'b0, source_q.low[LOW_W-1:6]} + (LOW_W-5)'(source_q.low[5] & (source_q.low[4:0] != 5'd0));
  assign source_hi = {source_q.high + HIGH_W'(source_q.pending) + HIGH_W'(source_hi_low[LOW_W-6]), source_hi_low[LOW_W-7:0]};

  always_comb begin
    source_next = '0;
    for (int k = 0; k < LEVELS; k++) begin
      if (select_d[k]) begin
        source_next = source_next | level_value[k];
      end
    end
  end

  always_comb begin
    current_d = current_q;
    current_hi_d = current_hi_q;
    source_d = source_q;
    next_d = next_q;
    if (load || step) begin
      current_d = load ? load_addr : source_addr;
      current_hi_d = load ? load_line_hi : source_hi;
      source_d = source_next;
      for (int k = 1; k < LEVELS; k++) begin
        next_d[k] = level_value[k];
      end
    end
  end

  // REGISTERS
  localparam int STATE_W = ADDR_W + LINE_W + LEVELS * SPLIT_W + LEVELS * (32 + 16 + 16 + 2);

  logic [STATE_W-1:0] state_d;
  logic [STATE_W-1:0] state_q;

  assign state_d = {current_d, current_hi_d, source_d, next_d, stride_d, reload_d, remain_d, last_d, reload_zero_d};
  assign {current_q, current_hi_q, source_q, next_q, stride_q, reload_q, remain_q, last_q, reload_zero_q} = state_q;

  for (genvar g = 0; g < 4; g++) begin : g_slice
    localparam int LO = g * STATE_W / 4;
    localparam int HI = (g + 1) * STATE_W / 4 - 1;
    logic [HI:LO] part_q;
    always_ff @(posedge clk_g[g]) begin
      part_q <= state_d[HI:LO];
    end
    assign state_q[HI:LO] = part_q;
  end

  always_ff @(posedge clk_g[CTRL_GROUP]) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid_d;
    end
  end

  assign valid = valid_q;
  assign addr = current_q;
  assign line_hi = current_hi_q;

endmodule
