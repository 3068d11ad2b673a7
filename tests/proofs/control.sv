module apb_ready_check (
    input wire        pclk,
    input wire        preset,
    input wire        apb_psel,
    input wire        apb_penable,
    input wire        apb_pwrite,
    input wire [11:0] apb_paddr,
    input wire [31:0] apb_pwdata,
    input wire        clk,
    input wire        reset
);

    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    reg         started = 1'b0;
    reg         held = 1'b0;

    apb_regs dut (
        .pclk               (pclk),
        .preset             (preset),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .clk                (clk),
        .reset              (reset),
        .cfg_k              (),
        .cfg_length         (),
        .cfg_valid          (),
        .ev_request_done    (1'b0),
        .done_length        (14'd0),
        .done_early         (1'b0),
        .ev_frame_error     (1'b0),
        .ev_surplus         (1'b0),
        .ev_scale_error     (1'b0),
        .ev_weight_error    (1'b0),
        .slice_idle         (1'b0),
        .bist_active        (1'b0),
        .window_request     (),
        .window_token       (),
        .window_done        (1'b0),
        .window_data        (32'd0),
        .bist_results_valid (1'b0),
        .bist_done_flags    (12'd0),
        .bist_fail_flags    (12'd0),
        .bist_fail_addr     (96'd0)
    );

    // the APB protocol: a setup phase is followed by an access phase that holds until pready,
    // and an access phase only follows a setup phase or an access phase that waits
    always @(posedge pclk) begin
        started <= 1'b1;
        held <= apb_psel & ~(apb_penable & apb_pready);
    end

    always @* begin
        if (!started)
            assume (preset);
        assume (!apb_penable || apb_psel);
        if (started && held)
            assume (apb_psel && apb_penable);
        if (started && apb_penable)
            assume (held);
    end

    // pready comes only in an access phase, so a transfer completes on pready alone
    always @* if (started) assert (!apb_pready || (apb_psel && apb_penable));

endmodule

module bist_reset_check (
    input wire       clk,
    input wire       reset,
    input wire       bist_request,
    input wire       slice_idle,
    input wire [7:0] bist_ram_error,
    input wire [3:0] bist_rf_error
);

    wire ram_check_late;
    wire rf_check_late;
    reg  reset_before = 1'b0;
    reg  reset_earlier = 1'b0;

    mbist_ctrl dut (
        .clk                (clk),
        .reset              (reset),
        .bist_request       (bist_request),
        .slice_idle         (slice_idle),
        .bist_ack           (),
        .bist_active        (),
        .bist_results_valid (),
        .bist_done_flags    (),
        .bist_fail_flags    (),
        .bist_fail_addr     (),
        .bist_ram_ce        (),
        .bist_ram_we        (),
        .bist_ram_addr      (),
        .bist_ram_wbit      (),
        .bist_ram_check     (),
        .bist_ram_expect    (),
        .bist_ram_error     (bist_ram_error),
        .bist_rf_wen        (),
        .bist_rf_waddr      (),
        .bist_rf_wbit       (),
        .bist_rf_fields     (),
        .bist_rf_ren        (),
        .bist_rf_raddr      (),
        .bist_rf_check      (),
        .bist_rf_expect     (),
        .bist_rf_error      (bist_rf_error),
        .ram_check_late     (ram_check_late),
        .rf_check_late      (rf_check_late)
    );

    always @(posedge clk) begin
        reset_before <= reset;
        reset_earlier <= reset_before;
    end

    // a compare flag raised in the first cycle after a reset is ignored, because the engine takes
    // flags only in the second cycle after a read, and the reset has emptied that pipeline
    always @* if (reset_earlier) assert (!ram_check_late && !rf_check_late);

endmodule

module reset_scan_check (
    input wire clk,
    input wire reset_n_in
);

    wire reset;
    wire reset_late;

    reset_sync dut (
        .clk        (clk),
        .reset_n_in (reset_n_in),
        .scan_mode  (1'b0),
        .reset      (reset),
        .reset_late (reset_late)
    );

    // with scan_mode low the synchronized reset passes unchanged
    always @* assert (reset == reset_late);

endmodule
