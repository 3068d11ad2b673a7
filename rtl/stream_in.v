module stream_in #(
  parameter SCORE_LANES = 4
) (
  input clk,
  input reset,
  input scan_en,
  input [255:0] s_axis_tdata,
  input [32:0] s_axis_tuser,
  input s_axis_tvalid,
  input s_axis_tlast,
  output reg s_axis_tready,
  input port_enable,
  input decode_enable,
  input [13:0] cfg_k,
  input [13:0] cfg_length,
  output reg req_start,
  output [13:0] req_k,
  output [13:0] req_length,
  output input_pending,
  output frame_boundary,
  output reg ev_frame_error,
  output reg ev_surplus,
  output reg ev_scale_error,
  output reg ev_weight_error,
  input pipe_busy,
  output [1023:0] query_elements,
  output [63:0] query_scales,
  output [63:0] query_weights,
  output [SCORE_LANES*256-1:0] key_elements,
  output [SCORE_LANES*16-1:0] key_scales,
  output head_select,
  output reg token_valid,
  output reg token_last,
  output reg token_early
);

  localparam QUERY = 2'd0;
  localparam KEY = 2'd1;
  localparam SURPLUS = 2'd2;

  // beat tag bits
  localparam TAG_QUERY = 0;
  localparam TAG_KEY = 1;
  localparam TAG_LAST = 2;
  localparam TAG_EARLY = 3;
  localparam TAG_FRAME_ERROR = 4;
  localparam TAG_SURPLUS = 5;
  localparam TAG_HEAD = 6;

  // framing at the port handshake
  wire handshake = s_axis_tvalid & s_axis_tready;
  wire query_flag = s_axis_tuser[32];

  reg [1:0] state;
  reg [1:0] query_head;
  reg [13:0] keys_left;
  reg final_key;
  reg [13:0] request_k;
  reg [13:0] request_length;
  reg [7:0] tag;

  always @* begin
    tag = 8'd0;
    tag[TAG_HEAD +: 2] = query_head;
    case (state)
      QUERY: begin
        tag[TAG_QUERY] = query_flag;
        tag[TAG_FRAME_ERROR] = ~query_flag | s_axis_tlast;
      end
      KEY: begin
        tag[TAG_KEY] = 1'b1;
        tag[TAG_LAST] = final_key | s_axis_tlast;
        tag[TAG_EARLY] = s_axis_tlast & ~final_key;
        tag[TAG_FRAME_ERROR] = query_flag;
      end
      default:
        tag[TAG_SURPLUS] = 1'b1;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= QUERY;
      query_head <= 2'd0;
    end else if (handshake) begin
      case (state)
        QUERY:
          if (query_flag) begin
            query_head <= query_head + 2'd1;
            if (query_head == 2'd3)
              state <= KEY;
          end
        KEY:
          if (s_axis_tlast)
            state <= QUERY;
          else if (final_key)
            state <= SURPLUS;
        default:
          if (s_axis_tlast)
            state <= QUERY;
      endcase
    end
  end

  // The port closes for a pending bist run only at a request boundary, and
  // tready is registered, so the boundary counts this cycle's handshake.
  reg boundary_next;

  always @* begin
    boundary_next = (state == QUERY) & (query_head == 2'd0);
    if (handshake)
      case (state)
        QUERY: boundary_next = (query_head == 2'd0) & ~query_flag;
        default: boundary_next = s_axis_tlast;
      endcase
  end

  assign frame_boundary = boundary_next;

  // no reset, since the first query beat loads these before the key phase
  // reads them
  always @(posedge clk) begin
    if (handshake && state == QUERY && query_flag && query_head == 2'd0) begin
      request_k <= cfg_k;
      request_length <= cfg_length;
      keys_left <= cfg_length;
      final_key <= cfg_length == 14'd1;
    end else if (handshake && state == KEY) begin
      keys_left <= keys_left - 14'd1;
      final_key <= keys_left == 14'd2;
    end
  end

  assign req_k = request_k;
  assign req_length = request_length;

  // skid buffer
  reg [1:0] entry_valid;
  reg write_pointer;
  reg read_pointer;
  wire [1:0] entry_clock;
  wire [295:0] entry [0:1];

  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_entry
      reg [295:0] beat;

      // The entry at the write pointer is free whenever tready is high, so it
      // loads on tready alone and entry_valid qualifies what it holds.
      clock_gate u_clock_gate (
        .clk_in(clk),
        .enable(s_axis_tready & (write_pointer == i)),
        .test_enable(scan_en),
        .clk_out(entry_clock[i])
      );

      always @(posedge entry_clock[i])
        beat <= {tag, s_axis_tuser[31:0], s_axis_tdata};

      assign entry[i] = beat;
    end
  endgenerate

  // beat decode
  wire [295:0] head_beat = read_pointer ? entry[1] : entry[0];
  wire head_valid = entry_valid[read_pointer];
  wire [255:0] beat_data = head_beat[255:0];
  wire [15:0] beat_scales = head_beat[271:256];
  wire [15:0] beat_weight = head_beat[287:272];
  wire [7:0] beat_tag = head_beat[295:288];
  wire beat_query = beat_tag[TAG_QUERY];
  wire beat_key = beat_tag[TAG_KEY];
  wire [1:0] beat_head = beat_tag[TAG_HEAD +: 2];
  wire key_slot;

  // Query beats wait for an empty score pipeline, because the lanes read the
  // query scales and weights several cycles after the elements.
  wire take_query = head_valid & beat_query & decode_enable & ~pipe_busy;
  wire take_key = head_valid & beat_key & decode_enable & key_slot;
  wire drop_beat = head_valid & ~beat_query & ~beat_key;
  wire pop = take_query | take_key | drop_beat;

  wire [1:0] valid_after_pop = entry_valid & ~({1'b0, pop} << read_pointer);
  wire [1:0] valid_next = valid_after_pop | ({1'b0, handshake} << write_pointer);

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      write_pointer <= write_pointer ^ handshake;
      read_pointer <= read_pointer ^ pop;
      s_axis_tready <= port_enable & ~(valid_next[0] & valid_next[1]);
    end
  end

  assign input_pending = entry_valid != 2'b00;

  // request start and events
  wire scale_error = (beat_scales[7:0] == 8'hFF) | (beat_scales[15:8] == 8'hFF);

  always @(posedge clk) begin
    if (reset) begin
      req_start <= 1'b0;
      token_valid <= 1'b0;
      ev_frame_error <= 1'b0;
      ev_surplus <= 1'b0;
      ev_scale_error <= 1'b0;
      ev_weight_error <= 1'b0;
    end else begin
      req_start <= take_query & (beat_head == 2'd0);
      token_valid <= take_key;
      ev_frame_error <= pop & beat_tag[TAG_FRAME_ERROR];
      ev_surplus <= pop & beat_tag[TAG_SURPLUS];
      ev_scale_error <= (take_query | take_key) & scale_error;
      ev_weight_error <= take_query & (beat_weight[14:7] == 8'hFF);
    end
    token_last <= take_key & beat_tag[TAG_LAST];
    token_early <= take_key & beat_tag[TAG_EARLY];
  end

  // The query registers and key copies hold the complement of the beat. Their
  // outputs leave the module, and the library flops have only an inverted
  // output, so true storage would cost an inverter on each of 2,240 bits.

  // query registers
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_query
      wire query_clock;
      reg [287:0] query_inverted;

      clock_gate u_clock_gate (
        .clk_in(clk),
        .enable(take_query & (beat_head == i)),
        .test_enable(scan_en),
        .clk_out(query_clock)
      );

      always @(posedge query_clock)
        query_inverted <= ~{beat_weight, beat_scales, beat_data};

      assign query_elements[256*i +: 256] = ~query_inverted[255:0];
      assign query_scales[16*i +: 16] = ~query_inverted[271:256];
      assign query_weights[16*i +: 16] = ~query_inverted[287:272];
    end
  endgenerate

  // per-lane key copies
  generate
    for (i = 0; i < SCORE_LANES; i = i + 1) begin : g_key
      wire key_clock;
      reg [271:0] key_inverted;

      clock_gate u_clock_gate (
        .clk_in(clk),
        .enable(take_key),
        .test_enable(scan_en),
        .clk_out(key_clock)
      );

      always @(posedge key_clock)
        key_inverted <= ~{beat_scales, beat_data};

      assign key_elements[256*i +: 256] = ~key_inverted[255:0];
      assign key_scales[16*i +: 16] = ~key_inverted[271:256];
    end
  endgenerate

  // With fewer than four lanes each key is scored against two heads in
  // consecutive cycles, and a key is taken only in the cycle before the
  // first of them.
  generate
    if (SCORE_LANES == 4) begin : g_one_cycle
      assign key_slot = 1'b1;
      assign head_select = 1'b0;
    end else begin : g_two_cycles
      reg second_head;

      always @(posedge clk)
        if (reset)
          second_head <= 1'b0;
        else
          second_head <= ~second_head;

      assign key_slot = second_head;
      assign head_select = second_head;
    end
  endgenerate

endmodule
