module apb_regs (
    input  wire        pclk,
    input  wire        preset,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    input  wire        clk,
    input  wire        reset,
    input  wire        count_reset,
    output wire [13:0] cfg_k,
    output wire [13:0] cfg_length,
    output reg         cfg_valid,
    input  wire        ev_request_done,
    input  wire [13:0] done_length,
    input  wire        done_early,
    input  wire        ev_frame_error,
    input  wire        ev_surplus,
    input  wire        ev_scale_error,
    input  wire        ev_weight_error,
    input  wire        slice_idle,
    input  wire        bist_active,
    output reg         window_request,
    output reg  [12:0] window_token,
    input  wire        window_done,
    input  wire [31:0] window_data,
    input  wire        bist_results_valid,
    input  wire [11:0] bist_done_flags,
    input  wire [11:0] bist_fail_flags,
    input  wire [95:0] bist_fail_addr
);

    localparam [9:0] WORD_K             = 10'h000;
    localparam [9:0] WORD_LENGTH        = 10'h001;
    localparam [9:0] WORD_STATUS        = 10'h002;
    localparam [9:0] WORD_FLAGS         = 10'h003;
    localparam [9:0] WORD_LAST_LENGTH   = 10'h004;
    localparam [9:0] WORD_REQUEST_COUNT = 10'h005;
    localparam [9:0] WORD_SURPLUS_COUNT = 10'h006;
    localparam [9:0] WORD_ERROR_COUNT   = 10'h007;
    localparam [9:0] WORD_SCORE_INDEX   = 10'h008;
    localparam [9:0] WORD_SCORE_DATA    = 10'h009;
    localparam [9:0] WORD_BIST_SUMMARY  = 10'h00C;

    localparam [13:0] K_RESET      = 14'd2048;
    localparam [13:0] LENGTH_RESET = 14'd8192;

    // register state, pclk
    reg  [13:0] k_value;
    reg  [13:0] length_value;
    reg  [4:0]  flags;
    reg  [13:0] last_length;
    reg         last_early;
    reg  [15:0] request_count;
    reg  [15:0] surplus_count;
    reg  [7:0]  scale_count;
    reg  [7:0]  weight_count;
    reg  [7:0]  frame_count;
    reg  [12:0] score_index;
    reg  [31:0] score_data;
    reg         score_valid;
    reg         fetch_pending;
    reg         fetch_request;
    reg  [12:0] fetch_token;
    reg         snapshot_acknowledge;
    reg         bist_loaded;
    reg  [11:0] bist_done_copy;
    reg  [11:0] bist_fail_copy;
    reg  [95:0] bist_addr_copy;

    // core state, clk
    reg         core_idle;
    reg  [7:0]  pending_requests;
    reg  [7:0]  pending_surplus;
    reg  [7:0]  pending_scale;
    reg  [7:0]  pending_weight;
    reg  [7:0]  pending_frame;
    reg         pending_early;
    reg  [13:0] latest_length;
    reg         latest_early;
    reg         snapshot_request;
    reg  [7:0]  snapshot_requests;
    reg  [7:0]  snapshot_surplus;
    reg  [7:0]  snapshot_scale;
    reg  [7:0]  snapshot_weight;
    reg  [7:0]  snapshot_frame;
    reg         snapshot_early;
    reg  [13:0] snapshot_length;
    reg         snapshot_length_early;
    reg         window_answer;
    reg  [31:0] window_result;

    wire        config_busy;

    // synchronized flags
    wire cfg_valid_sync;
    wire core_idle_sync;
    wire bist_active_sync;
    wire bist_results_valid_sync;
    wire snapshot_request_sync;
    wire snapshot_acknowledge_sync;
    wire fetch_request_sync;
    wire window_answer_sync;

    sync_cell u_cfg_valid_sync (.clk(pclk), .d(cfg_valid), .q(cfg_valid_sync));
    sync_cell u_core_idle_sync (.clk(pclk), .d(core_idle), .q(core_idle_sync));
    sync_cell u_bist_active_sync (.clk(pclk), .d(bist_active), .q(bist_active_sync));
    sync_cell u_bist_results_valid_sync (.clk(pclk), .d(bist_results_valid), .q(bist_results_valid_sync));
    sync_cell u_snapshot_request_sync (.clk(pclk), .d(snapshot_request), .q(snapshot_request_sync));
    sync_cell u_window_answer_sync (.clk(pclk), .d(window_answer), .q(window_answer_sync));
    sync_cell u_snapshot_acknowledge_sync (.clk(clk), .d(snapshot_acknowledge), .q(snapshot_acknowledge_sync));
    sync_cell u_fetch_request_sync (.clk(clk), .d(fetch_request), .q(fetch_request_sync));

    // address decode
    wire [9:0] word = apb_paddr[11:2];
    wire       aligned = (apb_paddr[1:0] == 2'b00);
    wire       bist_addr_word = (word[9:4] == 6'h01) & (word[3:0] < 4'd12);
    wire [3:0] bist_macro = word[3:0];

    wire hit_k = aligned & (word == WORD_K);
    wire hit_length = aligned & (word == WORD_LENGTH);
    wire hit_flags = aligned & (word == WORD_FLAGS);
    wire hit_score_index = aligned & (word == WORD_SCORE_INDEX);
    wire hit_read_only = aligned & ((word == WORD_STATUS) |
                                    (word == WORD_LAST_LENGTH) |
                                    (word == WORD_REQUEST_COUNT) |
                                    (word == WORD_SURPLUS_COUNT) |
                                    (word == WORD_ERROR_COUNT) |
                                    (word == WORD_SCORE_DATA) |
                                    (word == WORD_BIST_SUMMARY) |
                                    bist_addr_word);
    wire hit_any = hit_k | hit_length | hit_flags | hit_score_index | hit_read_only;

    // k and LENGTH are checked as whole words, so a set upper bit makes the write illegal
    wire value_legal = (apb_pwdata != 32'd0) & (apb_pwdata <= 32'd8192);

    wire access_error = ~hit_any |
                        (apb_pwrite & hit_read_only) |
                        (apb_pwrite & (hit_k | hit_length) & ~value_legal);

    // read data
    wire [31:0] status_word = {26'd0,
                               |flags,
                               cfg_valid_sync,
                               score_valid,
                               bist_active_sync,
                               config_busy | ~cfg_valid_sync,
                               core_idle_sync};

    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        if (aligned) begin
            case (word)
                WORD_K:             read_data = {18'd0, k_value};
                WORD_LENGTH:        read_data = {18'd0, length_value};
                WORD_STATUS:        read_data = status_word;
                WORD_FLAGS:         read_data = {27'd0, flags};
                WORD_LAST_LENGTH:   read_data = {15'd0, last_early, 2'd0, last_length};
                WORD_REQUEST_COUNT: read_data = {16'd0, request_count};
                WORD_SURPLUS_COUNT: read_data = {16'd0, surplus_count};
                WORD_ERROR_COUNT:   read_data = {8'd0, frame_count, weight_count, scale_count};
                WORD_SCORE_INDEX:   read_data = {19'd0, score_index};
                WORD_SCORE_DATA:    read_data = score_data;
                WORD_BIST_SUMMARY:  read_data = {6'd0, bist_active_sync, bist_loaded,
                                                 bist_loaded ? bist_fail_copy : 12'd0,
                                                 bist_loaded ? bist_done_copy : 12'd0};
                default:            read_data = 32'd0;
            endcase
            if (bist_addr_word & bist_loaded)
                read_data = {23'd0, bist_fail_copy[bist_macro], bist_addr_copy[bist_macro*8 +: 8]};
        end
    end

    // apb response
    wire respond = apb_psel & ~(apb_penable & apb_pready);
    wire complete = apb_psel & apb_penable & apb_pready;
    wire write_commit = complete & apb_pwrite & ~access_error;

    always @(posedge pclk) begin
        if (preset) begin
            apb_pready <= 1'b0;
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= respond;
            if (respond) begin
                apb_prdata <= (apb_pwrite | access_error) ? 32'd0 : read_data;
                apb_pslverr <= access_error;
            end
        end
    end

    // configuration registers
    wire config_write = write_commit & (hit_k | hit_length);

    always @(posedge pclk) begin
        if (preset) begin
            k_value <= K_RESET;
            length_value <= LENGTH_RESET;
        end else if (write_commit) begin
            if (hit_k)
                k_value <= apb_pwdata[13:0];
            if (hit_length)
                length_value <= apb_pwdata[13:0];
        end
    end

    // configuration crossing
    wire        config_send = config_write | (~cfg_valid_sync & ~config_busy);
    wire [27:0] config_data;
    wire        config_load;

    cdc_handshake #(.WIDTH(28)) u_config_crossing (
        .source_clk   (pclk),
        .source_reset (preset),
        .source_send  (config_send),
        .source_data  ({k_value, length_value}),
        .source_busy  (config_busy),
        .dest_clk     (clk),
        .dest_reset   (reset),
        .dest_data    (config_data),
        .dest_load    (config_load)
    );

    assign cfg_k = config_data[27:14];
    assign cfg_length = config_data[13:0];

    always @(posedge clk) begin
        if (reset)
            cfg_valid <= 1'b0;
        else if (config_load)
            cfg_valid <= 1'b1;
    end

    // core status
    always @(posedge clk) begin
        if (reset)
            core_idle <= 1'b0;
        else
            core_idle <= cfg_valid & slice_idle & ~bist_active;
    end

    // event counting, core side
    function [7:0] saturating_step;
        input [7:0] count;
        input       step;
        begin
            saturating_step = (step & (count != 8'hFF)) ? count + 8'd1 : count;
        end
    endfunction

    wire events_waiting = (pending_requests != 8'd0) |
                          (pending_surplus != 8'd0) |
                          (pending_scale != 8'd0) |
                          (pending_weight != 8'd0) |
                          (pending_frame != 8'd0);

    wire snapshot_launch = events_waiting & ~snapshot_request & ~snapshot_acknowledge_sync;
    wire early_event = ev_request_done & done_early;

    // the pending counts and the snapshot request follow presetn, not rst_n,
    // so that a core reset loses no event that has already been counted
    always @(posedge clk) begin
        if (count_reset) begin
            pending_requests <= 8'd0;
            pending_surplus <= 8'd0;
            pending_scale <= 8'd0;
            pending_weight <= 8'd0;
            pending_frame <= 8'd0;
            pending_early <= 1'b0;
        end else if (snapshot_launch) begin
            pending_requests <= {7'd0, ev_request_done};
            pending_surplus <= {7'd0, ev_surplus};
            pending_scale <= {7'd0, ev_scale_error};
            pending_weight <= {7'd0, ev_weight_error};
            pending_frame <= {7'd0, ev_frame_error};
            pending_early <= early_event;
        end else begin
            pending_requests <= saturating_step(pending_requests, ev_request_done);
            pending_surplus <= saturating_step(pending_surplus, ev_surplus);
            pending_scale <= saturating_step(pending_scale, ev_scale_error);
            pending_weight <= saturating_step(pending_weight, ev_weight_error);
            pending_frame <= saturating_step(pending_frame, ev_frame_error);
            pending_early <= pending_early | early_event;
        end
    end

    always @(posedge clk) begin
        if (ev_request_done) begin
            latest_length <= done_length;
            latest_early <= done_early;
        end
    end

    // snapshot to apb, four-phase
    always @(posedge clk) begin
        if (count_reset)
            snapshot_request <= 1'b0;
        else if (snapshot_launch)
            snapshot_request <= 1'b1;
        else if (snapshot_acknowledge_sync)
            snapshot_request <= 1'b0;
    end

    always @(posedge clk) begin
        if (snapshot_launch & ~count_reset) begin
            snapshot_requests <= pending_requests;
            snapshot_surplus <= pending_surplus;
            snapshot_scale <= pending_scale;
            snapshot_weight <= pending_weight;
            snapshot_frame <= pending_frame;
            snapshot_early <= pending_early;
            snapshot_length <= latest_length;
            snapshot_length_early <= latest_early;
        end
    end

    // event counting, apb side
    wire snapshot_take = snapshot_request_sync & ~snapshot_acknowledge;

    wire [16:0] surplus_sum = {1'b0, surplus_count} + {9'd0, snapshot_surplus};
    wire [8:0]  scale_sum = {1'b0, scale_count} + {1'b0, snapshot_scale};
    wire [8:0]  weight_sum = {1'b0, weight_count} + {1'b0, snapshot_weight};
    wire [8:0]  frame_sum = {1'b0, frame_count} + {1'b0, snapshot_frame};

    wire [4:0] flags_raised = {snapshot_frame != 8'd0,
                               snapshot_weight != 8'd0,
                               snapshot_scale != 8'd0,
                               snapshot_surplus != 8'd0,
                               snapshot_early};
    wire [4:0] flags_cleared = (write_commit & hit_flags) ? apb_pwdata[4:0] : 5'd0;

    always @(posedge pclk) begin
        if (preset)
            snapshot_acknowledge <= 1'b0;
        else
            snapshot_acknowledge <= snapshot_request_sync;
    end

    always @(posedge pclk) begin
        if (preset) begin
            flags <= 5'd0;
            last_length <= 14'd0;
            last_early <= 1'b0;
            request_count <= 16'd0;
            surplus_count <= 16'd0;
            scale_count <= 8'd0;
            weight_count <= 8'd0;
            frame_count <= 8'd0;
        end else begin
            flags <= (flags & ~flags_cleared) | (snapshot_take ? flags_raised : 5'd0);
            if (snapshot_take) begin
                if (snapshot_requests != 8'd0) begin
                    last_length <= snapshot_length;
                    last_early <= snapshot_length_early;
                end
                request_count <= request_count + {8'd0, snapshot_requests};
                surplus_count <= surplus_sum[16] ? 16'hFFFF : surplus_sum[15:0];
                scale_count <= scale_sum[8] ? 8'hFF : scale_sum[7:0];
                weight_count <= weight_sum[8] ? 8'hFF : weight_sum[7:0];
                frame_count <= frame_sum[8] ? 8'hFF : frame_sum[7:0];
            end
        end
    end

    // score window, apb side
    wire index_write = write_commit & hit_score_index;
    wire fetch_launch = fetch_pending & ~fetch_request & ~window_answer_sync;
    wire fetch_answer = fetch_request & window_answer_sync;

    always @(posedge pclk) begin
        if (preset) begin
            score_index <= 13'd0;
            score_valid <= 1'b0;
            score_data <= 32'd0;
            fetch_pending <= 1'b0;
            fetch_request <= 1'b0;
        end else begin
            if (index_write)
                score_index <= apb_pwdata[12:0];

            if (index_write)
                fetch_pending <= 1'b1;
            else if (fetch_launch)
                fetch_pending <= 1'b0;

            if (fetch_launch)
                fetch_request <= 1'b1;
            else if (fetch_answer)
                fetch_request <= 1'b0;

            // an answer for an index that has since been overwritten is dropped
            if (index_write) begin
                score_valid <= 1'b0;
            end else if (fetch_answer & ~fetch_pending) begin
                score_valid <= 1'b1;
                score_data <= window_result;
            end
        end
    end

    always @(posedge pclk) begin
        if (fetch_launch & ~preset)
            fetch_token <= score_index;
    end

    // score window, core side
    wire window_start = fetch_request_sync & ~window_request & ~window_answer & ~window_done;

    always @(posedge clk) begin
        if (reset) begin
            window_request <= 1'b0;
            window_answer <= 1'b0;
        end else begin
            if (window_start)
                window_request <= 1'b1;
            else if (window_done)
                window_request <= 1'b0;

            if (window_request & window_done)
                window_answer <= 1'b1;
            else if (~fetch_request_sync)
                window_answer <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (window_start & ~reset)
            window_token <= fetch_token;
        if (window_request & window_done & ~reset)
            window_result <= window_data;
    end

    // bist results, copied once per valid period
    always @(posedge pclk) begin
        if (preset | ~bist_results_valid_sync)
            bist_loaded <= 1'b0;
        else
            bist_loaded <= 1'b1;
    end

    always @(posedge pclk) begin
        if (bist_results_valid_sync & ~bist_loaded) begin
            bist_done_copy <= bist_done_flags;
            bist_fail_copy <= bist_fail_flags;
            bist_addr_copy <= bist_fail_addr;
        end
    end

endmodule
