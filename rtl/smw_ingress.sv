// Result port register, packet decode, iterators and FIFO write.
module smw_ingress #(
  parameter int NUM_STREAMS = 4,
  parameter int SID_W       = 3,
  parameter int ADDR_W      = 40,
  parameter int LINE_W      = 34
) (
  input  logic [3:0]             clk_g,
  input  logic                   rst,
  input  logic                   scan_en,

  // RESULT PORT
  input  logic                   res_valid,
  output logic                   res_ready,
  input  logic [255:0]           res_data,
  input  logic [31:0]            res_be,
  input  logic [SID_W-1:0]       res_sid,
  input  logic                   res_cfg,

  // ROOM BEHIND THE PORT
  input  logic                   fifo_room,
  input  logic                   evt_room,

  // FIFO WRITE
  output logic                   wr_valid,
  output logic [SID_W-1:0]       wr_sid,
  output logic                   wr_flush,
  output logic [ADDR_W-1:0]      wr_addr,     // flush tag in bits 15:0
  output logic [31:0]            wr_be,
  output logic [255:0]           wr_data,

  // PENDING RANGE UPDATE
  output logic                   acc_valid,
  output logic [SID_W-1:0]       acc_sid,
  output logic [LINE_W-1:0]      acc_line_lo,
  output logic [LINE_W-1:0]      acc_line_hi,

  // EVENTS
  output logic                   ing_evt_valid,
  output logic [31:0]            ing_evt_data
);

  localparam int CTRL_GROUP = 3;
  localparam int LEVELS = 4;

  localparam logic [3:0] OP_DESCRIPTOR = 4'd1;
  localparam logic [3:0] OP_FLUSH      = 4'd2;

  localparam logic [3:0] EVT_NO_DESCRIPTOR = 4'd3;
  localparam logic [3:0] EVT_BAD_CONFIG    = 4'd4;
  localparam logic [3:0] EVT_BAD_STREAM    = 4'd5;

  // PORT DECODE
  logic                   take;
  logic                   sid_ok;
  logic [3:0]             opcode;
  logic [NUM_STREAMS-1:0] in_vector;
  logic [NUM_STREAMS-1:0] in_load;

  assign take = res_valid & res_ready;
  assign sid_ok = res_sid < SID_W'(NUM_STREAMS);
  assign opcode = res_data[3:0];

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_decode
    assign in_vector[s] = take & !res_cfg & (res_sid == SID_W'(s));
    assign in_load[s] = take & res_cfg & (res_sid == SID_W'(s)) & (opcode == OP_DESCRIPTOR);
  end

  // C0 CONTROL REGISTERS
  // The packet is decoded per stream on its way in so that the C1 iterator
  // step and descriptor load start straight from flops. Because ready is
  // registered, three packets can still arrive at C1 after room is sampled
  // (the one in C0, one taken at this edge and one at the next), so the room
  // inputs ask for three free places and C1 never stalls.
  logic                   ready_q;
  logic [NUM_STREAMS-1:0] c0_vector_q;
  logic [NUM_STREAMS-1:0] c0_load_q;
  logic                   c0_flush_q;
  logic                   c0_bad_stream_q;
  logic                   c0_bad_config_q;
  logic [SID_W-1:0]       c0_sid_q;

  always_ff @(posedge clk_g[CTRL_GROUP]) begin
    if (rst) begin
      ready_q <= 1'b0;
      c0_vector_q <= '0;
      c0_load_q <= '0;
      c0_flush_q <= 1'b0;
      c0_bad_stream_q <= 1'b0;
      c0_bad_config_q <= 1'b0;
      c0_sid_q <= '0;
    end else begin
      ready_q <= fifo_room & evt_room;
      c0_vector_q <= in_vector;
      c0_load_q <= in_load;
      c0_flush_q <= take & res_cfg & sid_ok & (opcode == OP_FLUSH);
      c0_bad_stream_q <= take & !sid_ok;
      c0_bad_config_q <= take & res_cfg & sid_ok & (opcode != OP_DESCRIPTOR) & (opcode != OP_FLUSH);
      if (take) begin
        c0_sid_q <= res_sid;
      end
    end
  end

  assign res_ready = ready_q;

  // C0 DATA REGISTERS
  localparam int DATA_W = 256 + 32;

  logic [DATA_W-1:0] in_packet;
  logic [DATA_W-1:0] c0_packet_q;
  logic [255:0]      c0_data;
  logic [31:0]       c0_be;

  assign in_packet = {res_be, res_data};

  for (genvar g = 0; g < 4; g++) begin : g_slice
    localparam int LO = g * DATA_W / 4;
    localparam int HI = (g + 1) * DATA_W / 4 - 1;
    logic         packet_clk;
    logic [HI:LO] part_q;

    smw_clock_gate u_gate (
      .clk    (clk_g[g]),
      .en     (take),
      .test_en(scan_en),
      .gclk   (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
      part_q <= in_packet[HI:LO];
    end

    assign c0_packet_q[HI:LO] = part_q;
  end

  assign c0_data = c0_packet_q[255:0];
  assign c0_be = c0_packet_q[DATA_W-1:256];

  // DESCRIPTOR FIELDS
  // Base plus each stride is summed here once for all streams, which keeps
  // this add out of the iterator step loop.
  logic [ADDR_W-1:0]             load_addr;
  logic [LINE_W-1:0]             load_line_hi;
  logic [LEVELS-1:0][ADDR_W-1:0] load_next;
  logic [LEVELS-1:0][31:0]       load_stride;
  logic [LEVELS-1:0][15:0]       load_reload;
  logic [LEVELS-1:0]             load_last;

  assign load_addr = c0_data[47:8];
  assign load_line_hi = load_addr[ADDR_W-1:6] + LINE_W'(load_addr[5] & (load_addr[4:0] != 5'd0));

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    assign load_stride[k] = c0_data[48 + 32 * k +: 32];
    assign load_reload[k] = c0_data[176 + 16 * k +: 16] - 16'd1;
    assign load_last[k] = c0_data[176 + 16 * k +: 16] == 16'd1;
    assign load_next[k] = load_addr + {{(ADDR_W-32){load_stride[k][31]}}, load_stride[k]};
  end

  // ITERATORS
  logic [NUM_STREAMS-1:0]             it_valid;
  logic [NUM_STREAMS-1:0][ADDR_W-1:0] it_addr;
  logic [NUM_STREAMS-1:0][LINE_W-1:0] it_line_hi;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    smw_iterator #(
      .ADDR_W(ADDR_W),
      .LINE_W(LINE_W)
    ) u_iterator (
      .clk_g       (clk_g),
      .rst         (rst),
      .load        (c0_load_q[s]),
      .load_addr   (load_addr),
      .load_line_hi(load_line_hi),
      .load_next   (load_next),
      .load_stride (load_stride),
      .load_reload (load_reload),
      .load_last   (load_last),
      .step        (c0_vector_q[s]),
      .valid       (it_valid[s]),
      .addr        (it_addr[s]),
      .line_hi     (it_line_hi[s])
    );
  end

  // C1 VECTOR SELECT
  logic [NUM_STREAMS-1:0] accept;
  logic                   no_descriptor;
  logic [ADDR_W-1:0]      vector_addr;
  logic [LINE_W-1:0]      vector_line_hi;

  assign accept = c0_vector_q & it_valid;
  assign no_descriptor = |(c0_vector_q & ~it_valid);

  always_comb begin
    vector_addr = '0;
    vector_line_hi = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (c0_vector_q[s]) begin
        vector_addr = vector_addr | it_addr[s];
        vector_line_hi = vector_line_hi | it_line_hi[s];
      end
    end
  end

  // C1 FIFO WRITE
  assign wr_valid = (|accept) | c0_flush_q;
  assign wr_sid = c0_sid_q;
  assign wr_flush = c0_flush_q;
  assign wr_addr = c0_flush_q ? ADDR_W'(c0_data[23:8]) : vector_addr;
  assign wr_be = c0_flush_q ? 32'd0 : c0_be;
  assign wr_data = c0_data;

  // C1 RANGE UPDATE
  assign acc_valid = |accept;
  assign acc_sid = c0_sid_q;
  assign acc_line_lo = vector_addr[ADDR_W-1:6];
  assign acc_line_hi = vector_line_hi;

  // C1 EVENTS
  logic [3:0] evt_code;
  logic [7:0] evt_detail;

  always_comb begin
    evt_code = EVT_NO_DESCRIPTOR;
    evt_detail = 8'd0;
    if (c0_bad_stream_q) begin
      evt_code = EVT_BAD_STREAM;
    end else if (c0_bad_config_q) begin
      evt_code = EVT_BAD_CONFIG;
      evt_detail = {4'd0, c0_data[3:0]};
    end
  end

  assign ing_evt_valid = c0_bad_stream_q | c0_bad_config_q | no_descriptor;
  assign ing_evt_data = {evt_code, 4'(c0_sid_q), evt_detail, 16'd0};

endmodule
