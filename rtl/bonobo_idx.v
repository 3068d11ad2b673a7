module bonobo_idx #(
    parameter SCORE_LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] s_axis_tdata,
    input  wire [32:0]  s_axis_tuser,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,
    output wire [63:0]  m_axis_tdata,
    output wire [7:0]   m_axis_tkeep,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tap_tms,
    input  wire         tap_tdi,
    output wire         tap_tdo,
    output wire         tap_tdo_en,
    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [23:0]  scan_out
);

    localparam HEADS = 4 / SCORE_LANES;

    // resets
    wire core_reset;
    wire apb_reset;
    wire count_reset;

    // stream input
    wire                       port_enable;
    wire                       decode_enable;
    wire [13:0]                cfg_k;
    wire [13:0]                cfg_length;
    wire                       cfg_valid;
    wire                       req_start;
    wire [13:0]                req_k;
    // the segment length is taken from the last score, so the sampled LENGTH is not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0]                req_length;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                       input_pending;
    wire                       frame_boundary;
    wire                       ev_frame_error;
    wire                       ev_surplus;
    wire                       ev_scale_error;
    wire                       ev_weight_error;
    wire [1023:0]              query_elements;
    wire [63:0]                query_scales;
    wire [63:0]                query_weights;
    wire [SCORE_LANES*256-1:0] key_elements;
    wire [SCORE_LANES*16-1:0]  key_scales;
    wire                       head_select;
    wire                       token_valid;
    wire                       token_last;
    wire                       token_early;

    // score pipeline
    wire [SCORE_LANES*32-1:0]  lane_heads;
    wire                       score_valid;
    wire [31:0]                score_key;
    wire [12:0]                score_token;
    wire                       score_last;
    wire                       score_early;
    wire                       pipe_busy;

    // sequencer
    wire                       slice_idle;
    wire                       ev_request_done;
    wire [13:0]                done_length;
    wire                       done_early;
    wire                       window_request;
    wire [12:0]                window_token;
    wire                       window_done;
    wire [31:0]                window_data;
    wire                       rank_load;
    wire                       pass_mode;
    wire [1:0]                 pass_index;
    wire                       sweep_start;
    wire                       sweep_search;
    wire                       sweep_done;
    wire                       update_busy;
    wire                       compact_start;
    wire                       select_all;
    wire [13:0]                select_total;
    wire                       compact_done;

    // score buffer reads
    wire                       read_enable;
    wire [10:0]                read_word;
    wire [3:0]                 read_lanes;
    wire                       read_valid;
    wire [10:0]                read_data_word;
    wire [3:0]                 read_data_lanes;
    wire [127:0]               read_data;
    wire                       read_busy;
    wire                       read_ready;

    // selection results
    wire [31:0]                threshold;
    wire [13:0]                rank;

    // bist
    wire                       bist_request;
    wire                       bist_ack;
    wire                       bist_active;
    wire                       bist_results_valid;
    wire [11:0]                bist_done_flags;
    wire [11:0]                bist_fail_flags;
    wire [95:0]                bist_fail_addr;
    wire                       bist_ram_ce;
    wire                       bist_ram_we;
    wire [7:0]                 bist_ram_addr;
    wire                       bist_ram_wbit;
    wire                       bist_ram_check;
    wire                       bist_ram_expect;
    wire [7:0]                 bist_ram_error;
    wire                       bist_rf_wen;
    wire [5:0]                 bist_rf_waddr;
    wire                       bist_rf_wbit;
    wire [3:0]                 bist_rf_fields;
    wire                       bist_rf_ren;
    wire [5:0]                 bist_rf_raddr;
    wire                       bist_rf_check;
    wire [3:0]                 bist_rf_expect;
    wire [3:0]                 bist_rf_error;

    // the scan step wires the chains, and scan_in stays unconnected until then
    assign scan_out = 24'd0;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .scan_mode  (scan_mode),
        .reset      (core_reset)
    );

    reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .reset_n_in (presetn),
        .scan_mode  (scan_mode),
        .reset      (apb_reset)
    );

    reset_sync u_count_reset_sync (
        .clk        (clk),
        .reset_n_in (presetn),
        .scan_mode  (scan_mode),
        .reset      (count_reset)
    );

    stream_in #(
        .SCORE_LANES (SCORE_LANES)
    ) u_stream (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tready   (s_axis_tready),
        .port_enable     (port_enable),
        .decode_enable   (decode_enable),
        .cfg_k           (cfg_k),
        .cfg_length      (cfg_length),
        .req_start       (req_start),
        .req_k           (req_k),
        .req_length      (req_length),
        .input_pending   (input_pending),
        .frame_boundary  (frame_boundary),
        .ev_frame_error  (ev_frame_error),
        .ev_surplus      (ev_surplus),
        .ev_scale_error  (ev_scale_error),
        .ev_weight_error (ev_weight_error),
        .pipe_busy       (pipe_busy),
        .query_elements  (query_elements),
        .query_scales    (query_scales),
        .query_weights   (query_weights),
        .key_elements    (key_elements),
        .key_scales      (key_scales),
        .head_select     (head_select),
        .token_valid     (token_valid),
        .token_last      (token_last),
        .token_early     (token_early)
    );

    genvar lane;
    generate
        for (lane = 0; lane < SCORE_LANES; lane = lane + 1) begin : u_lane
            score_lane #(
                .HEADS (HEADS)
            ) u_score_lane (
                .clk            (clk),
                .head_select    (head_select),
                .query_elements (query_elements[HEADS*256*lane +: HEADS*256]),
                .query_scales   (query_scales[HEADS*16*lane +: HEADS*16]),
                .query_weights  (query_weights[HEADS*16*lane +: HEADS*16]),
                .key_elements   (key_elements[256*lane +: 256]),
                .key_scales     (key_scales[16*lane +: 16]),
                .weighted_head  (lane_heads[32*lane +: 32])
            );
        end
    endgenerate

    head_sum #(
        .SCORE_LANES (SCORE_LANES)
    ) u_head_sum (
        .clk         (clk),
        .reset       (core_reset),
        .lane_heads  (lane_heads),
        .token_valid (token_valid),
        .token_last  (token_last),
        .token_early (token_early),
        .score_valid (score_valid),
        .score_key   (score_key),
        .score_token (score_token),
        .score_last  (score_last),
        .score_early (score_early),
        .pipe_busy   (pipe_busy)
    );

    seq_ctrl u_seq (
        .clk             (clk),
        .reset           (core_reset),
        .cfg_valid       (cfg_valid),
        .bist_request    (bist_request),
        .bist_ack        (bist_ack),
        .bist_active     (bist_active),
        .input_pending   (input_pending),
        .frame_boundary  (frame_boundary),
        .port_enable     (port_enable),
        .decode_enable   (decode_enable),
        .slice_idle      (slice_idle),
        .req_start       (req_start),
        .req_k           (req_k),
        .score_valid     (score_valid),
        .score_token     (score_token),
        .score_last      (score_last),
        .score_early     (score_early),
        .ev_request_done (ev_request_done),
        .done_length     (done_length),
        .done_early      (done_early),
        .window_request  (window_request),
        .window_token    (window_token),
        .window_done     (window_done),
        .window_data     (window_data),
        .read_enable     (read_enable),
        .read_word       (read_word),
        .read_lanes      (read_lanes),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .read_busy       (read_busy),
        .rank_load       (rank_load),
        .pass_mode       (pass_mode),
        .pass_index      (pass_index),
        .sweep_start     (sweep_start),
        .sweep_search    (sweep_search),
        .sweep_done      (sweep_done),
        .update_busy     (update_busy),
        .compact_start   (compact_start),
        .select_all      (select_all),
        .select_total    (select_total),
        .read_ready      (read_ready),
        .compact_done    (compact_done)
    );

    score_buffer u_score_buffer (
        .clk             (clk),
        .reset           (core_reset),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .score_valid     (score_valid),
        .score_key       (score_key),
        .score_token     (score_token),
        .score_last      (score_last),
        .read_enable     (read_enable),
        .read_word       (read_word),
        .read_lanes      (read_lanes),
        .read_valid      (read_valid),
        .read_data_word  (read_data_word),
        .read_data_lanes (read_data_lanes),
        .read_data       (read_data),
        .read_busy       (read_busy),
        .bist_select     (bist_active),
        .bist_ram_ce     (bist_ram_ce),
        .bist_ram_we     (bist_ram_we),
        .bist_ram_addr   (bist_ram_addr),
        .bist_ram_wbit   (bist_ram_wbit),
        .bist_ram_check  (bist_ram_check),
        .bist_ram_expect (bist_ram_expect),
        .bist_ram_error  (bist_ram_error)
    );

    radix_select u_radix (
        .clk            (clk),
        .reset          (core_reset),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .score_valid    (score_valid),
        .score_bucket   (score_key[31:24]),
        .score_lane     (score_token[1:0]),
        .pass_mode      (pass_mode),
        .pass_index     (pass_index),
        .read_valid     (read_valid),
        .read_lanes     (read_data_lanes),
        .read_data      (read_data),
        .rank_load      (rank_load),
        .rank_init      (req_k),
        .sweep_start    (sweep_start),
        .sweep_search   (sweep_search),
        .sweep_done     (sweep_done),
        .update_busy    (update_busy),
        .threshold      (threshold),
        .rank           (rank),
        .bist_select    (bist_active),
        .bist_rf_wen    (bist_rf_wen),
        .bist_rf_waddr  (bist_rf_waddr),
        .bist_rf_wbit   (bist_rf_wbit),
        .bist_rf_fields (bist_rf_fields),
        .bist_rf_ren    (bist_rf_ren),
        .bist_rf_raddr  (bist_rf_raddr),
        .bist_rf_check  (bist_rf_check),
        .bist_rf_expect (bist_rf_expect),
        .bist_rf_error  (bist_rf_error)
    );

    compactor u_compactor (
        .clk           (clk),
        .reset         (core_reset),
        .start         (compact_start),
        .threshold     (threshold),
        .rank          (rank),
        .select_all    (select_all),
        .total         (select_total),
        .read_valid    (read_valid),
        .read_word     (read_data_word),
        .read_lanes    (read_data_lanes),
        .read_data     (read_data),
        .read_ready    (read_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .done          (compact_done)
    );

    apb_regs u_apb (
        .pclk               (pclk),
        .preset             (apb_reset),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .clk                (clk),
        .reset              (core_reset),
        .count_reset        (count_reset),
        .cfg_k              (cfg_k),
        .cfg_length         (cfg_length),
        .cfg_valid          (cfg_valid),
        .ev_request_done    (ev_request_done),
        .done_length        (done_length),
        .done_early         (done_early),
        .ev_frame_error     (ev_frame_error),
        .ev_surplus         (ev_surplus),
        .ev_scale_error     (ev_scale_error),
        .ev_weight_error    (ev_weight_error),
        .slice_idle         (slice_idle),
        .bist_active        (bist_active),
        .window_request     (window_request),
        .window_token       (window_token),
        .window_done        (window_done),
        .window_data        (window_data),
        .bist_results_valid (bist_results_valid),
        .bist_done_flags    (bist_done_flags),
        .bist_fail_flags    (bist_fail_flags),
        .bist_fail_addr     (bist_fail_addr)
    );

    mbist_ctrl u_mbist (
        .clk                (clk),
        .reset              (core_reset),
        .bist_request       (bist_request),
        .slice_idle         (slice_idle),
        .bist_ack           (bist_ack),
        .bist_active        (bist_active),
        .bist_results_valid (bist_results_valid),
        .bist_done_flags    (bist_done_flags),
        .bist_fail_flags    (bist_fail_flags),
        .bist_fail_addr     (bist_fail_addr),
        .bist_ram_ce        (bist_ram_ce),
        .bist_ram_we        (bist_ram_we),
        .bist_ram_addr      (bist_ram_addr),
        .bist_ram_wbit      (bist_ram_wbit),
        .bist_ram_check     (bist_ram_check),
        .bist_ram_expect    (bist_ram_expect),
        .bist_ram_error     (bist_ram_error),
        .bist_rf_wen        (bist_rf_wen),
        .bist_rf_waddr      (bist_rf_waddr),
        .bist_rf_wbit       (bist_rf_wbit),
        .bist_rf_fields     (bist_rf_fields),
        .bist_rf_ren        (bist_rf_ren),
        .bist_rf_raddr      (bist_rf_raddr),
        .bist_rf_check      (bist_rf_check),
        .bist_rf_expect     (bist_rf_expect),
        .bist_rf_error      (bist_rf_error)
    );

    tap_ctrl u_tap (
        .tck                (tck),
        .trst_n             (trst_n),
        .tap_tms            (tap_tms),
        .tap_tdi            (tap_tdi),
        .tap_tdo            (tap_tdo),
        .tap_tdo_en         (tap_tdo_en),
        .clk                (clk),
        .reset              (core_reset),
        .bist_request       (bist_request),
        .bist_ack           (bist_ack),
        .bist_results_valid (bist_results_valid),
        .bist_done_flags    (bist_done_flags),
        .bist_fail_flags    (bist_fail_flags),
        .bist_fail_addr     (bist_fail_addr)
    );

endmodule
