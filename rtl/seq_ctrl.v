module seq_ctrl (
    input  wire         clk,
    input  wire         reset,

    input  wire         cfg_valid,
    input  wire         bist_request,
    input  wire         bist_ack,
    input  wire         bist_active,
    input  wire         input_pending,
    input  wire         frame_boundary,
    output wire         port_enable,
    output wire         decode_enable,
    output wire         slice_idle,

    input  wire         req_start,
    input  wire [13:0]  req_k,

    input  wire         score_valid,
    input  wire [12:0]  score_token,
    input  wire         score_last,
    input  wire         score_early,

    output wire         ev_request_done,
    output reg  [13:0]  done_length,
    output reg          done_early,

    input  wire         window_request,
    input  wire [12:0]  window_token,
    output reg          window_done,
    output reg  [31:0]  window_data,

    output reg          read_enable,
    output reg  [10:0]  read_word,
    output wire [3:0]   read_lanes,
    input  wire         read_valid,
    input  wire [127:0] read_data,
    input  wire         read_busy,

    output wire         rank_load,
    output wire         pass_mode,
    output wire [1:0]   pass_index,
    output wire         sweep_start,
    output wire         sweep_search,
    input  wire         sweep_done,
    input  wire         update_busy,

    output wire         compact_start,
    output reg          select_all,
    output reg  [13:0]  select_total,
    input  wire         read_ready,
    input  wire         compact_done
);

    localparam CLEAR_START   = 4'd0;
    localparam CLEAR         = 4'd1;
    localparam IDLE          = 4'd2;
    localparam QUERY         = 4'd3;
    localparam KEYS          = 4'd4;
    localparam KEYS_DRAIN    = 4'd5;
    localparam SEARCH_START  = 4'd6;
    localparam SEARCH        = 4'd7;
    localparam PASS          = 4'd8;
    localparam PASS_DRAIN    = 4'd9;
    localparam COMPACT_START = 4'd10;
    localparam COMPACT       = 4'd11;
    localparam COMPACT_DRAIN = 4'd12;
    localparam BIST_HOLD     = 4'd13;

    reg  [3:0]  state;
    reg  [13:0] request_k;
    reg  [12:0] last_token;
    reg  [3:1]  last_lanes;
    reg  [3:1]  read_upper_lanes;
    reg  [1:0]  pass;
    reg  [10:0] next_word;
    reg         issuing;
    reg         output_finished;
    reg         clear_finished;
    reg         window_busy;
    wire        sweep_issue;
    wire        window_issue;
    wire        final_word;
    wire        open_state;

    // port and bist handshakes
    // a pending bist run closes the port only at the port's request boundary,
    // so a request already begun always completes and the slice can fall idle
    assign open_state = (state != CLEAR_START) & (state != CLEAR) & (state != BIST_HOLD);
    assign port_enable = cfg_valid & ~bist_active & open_state
                         & ~(bist_request & ~bist_ack & frame_boundary);
    assign decode_enable = ~bist_active & ((state == IDLE) | (state == QUERY) | (state == KEYS));
    assign slice_idle = (state == IDLE) & ~input_pending & ~req_start & ~window_busy & ~bist_active;

    // unit commands
    assign rank_load = (state == IDLE) & req_start & ~bist_active;
    assign pass_mode = (state == PASS) | (state == PASS_DRAIN);
    assign pass_index = pass;
    assign sweep_start = (state == CLEAR_START) | (state == SEARCH_START) | ((state == COMPACT_START) & select_all);
    assign sweep_search = state == SEARCH_START;
    assign compact_start = state == COMPACT_START;

    // request state
    always @(posedge clk) begin
        if (reset) begin
            state <= CLEAR_START;
            pass <= 2'd0;
        end else begin
            case (state)
                CLEAR_START:
                    state <= CLEAR;
                CLEAR:
                    if (sweep_done)
                        state <= IDLE;
                IDLE:
                    if (bist_active)
                        state <= BIST_HOLD;
                    else if (req_start)
                        state <= QUERY;
                QUERY:
                    if (score_valid)
                        state <= score_last ? KEYS_DRAIN : KEYS;
                KEYS:
                    if (score_valid & score_last)
                        state <= KEYS_DRAIN;
                KEYS_DRAIN:
                    if (~update_busy) begin
                        pass <= 2'd0;
                        state <= select_all ? COMPACT_START : SEARCH_START;
                    end
                SEARCH_START:
                    state <= SEARCH;
                SEARCH:
                    if (sweep_done) begin
                        if (pass == 2'd3) begin
                            state <= COMPACT_START;
                        end else begin
                            pass <= pass + 2'd1;
                            state <= PASS;
                        end
                    end
                PASS:
                    if (final_word)
                        state <= PASS_DRAIN;
                PASS_DRAIN:
                    if (~read_enable & ~read_busy & ~update_busy)
                        state <= SEARCH_START;
                COMPACT_START:
                    state <= COMPACT;
                COMPACT:
                    if (final_word)
                        state <= COMPACT_DRAIN;
                COMPACT_DRAIN:
                    if (output_finished & clear_finished & ~read_enable & ~read_busy)
                        state <= IDLE;
                BIST_HOLD:
                    if (~bist_active)
                        state <= CLEAR_START;
                default:
                    state <= CLEAR_START;
            endcase
        end
    end

    // segment
    always @(posedge clk) begin
        if (rank_load)
            request_k <= req_k;
        if ((state == QUERY || state == KEYS) && score_valid && score_last) begin
            last_token <= score_token;
            done_early <= score_early;
            select_all <= request_k > {1'b0, score_token};
            select_total <= (request_k > {1'b0, score_token}) ? {1'b0, score_token} + 14'd1 : request_k;
            case (score_token[1:0])
                2'd0: last_lanes <= 3'b000;
                2'd1: last_lanes <= 3'b001;
                2'd2: last_lanes <= 3'b011;
                default: last_lanes <= 3'b111;
            endcase
        end
    end

    // a request is done at the handshake of its last index beat, ahead of the bank clear
    assign ev_request_done = compact_done;

    always @(posedge clk)
        done_length <= {1'b0, last_token} + 14'd1;

    // completion of the compaction and of the parallel clear
    always @(posedge clk) begin
        if (reset) begin
            output_finished <= 1'b0;
            clear_finished <= 1'b0;
        end else if (state == COMPACT_START) begin
            output_finished <= 1'b0;
            clear_finished <= ~select_all;
        end else begin
            if (compact_done)
                output_finished <= 1'b1;
            if (sweep_done)
                clear_finished <= 1'b1;
        end
    end

    // buffer reads for the passes and the compaction
    assign sweep_issue = issuing & ((state == PASS) | ((state == COMPACT) & read_ready));
    assign final_word = sweep_issue & (next_word == last_token[12:2]);
    assign window_issue = (state == IDLE) & window_request & ~window_done & ~window_busy
                          & ~input_pending & ~req_start & ~bist_active;

    always @(posedge clk) begin
        if (reset) begin
            issuing <= 1'b0;
        end else if (state == SEARCH_START || state == COMPACT_START) begin
            issuing <= 1'b1;
        end else if (final_word) begin
            issuing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (state == SEARCH_START || state == COMPACT_START)
            next_word <= 11'd0;
        else if (sweep_issue)
            next_word <= next_word + 11'd1;
    end

    always @(posedge clk) begin
        if (reset)
            read_enable <= 1'b0;
        else
            read_enable <= sweep_issue | window_issue;
    end

    always @(posedge clk) begin
        read_word <= window_issue ? window_token[12:2] : next_word;
        read_upper_lanes <= (next_word == last_token[12:2]) ? last_lanes : 3'b111;
    end

    // the first field of a word always holds a token of the segment
    assign read_lanes = {read_upper_lanes, 1'b1};

    // score window
    always @(posedge clk) begin
        if (reset) begin
            window_busy <= 1'b0;
            window_done <= 1'b0;
        end else begin
            if (window_issue)
                window_busy <= 1'b1;
            else if (window_busy & read_valid)
                window_busy <= 1'b0;
            if (window_busy & read_valid)
                window_done <= 1'b1;
            else if (~window_request)
                window_done <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (window_busy & read_valid)
            window_data <= read_data[32*window_token[1:0] +: 32];
    end

endmodule
