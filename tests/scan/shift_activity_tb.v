`timescale 1ns/10ps

module shift_activity_tb;

    localparam CHAINS = 24;
    localparam HALF_PERIOD = 5.0;

    reg shift_clock;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    wire s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire [7:0] m_axis_tkeep;
    wire m_axis_tvalid;
    wire m_axis_tlast;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire tap_tdo;
    wire tap_tdo_en;

    // the tester drives all three clocks from one source in shift
    bonobo_idx dut (
        .clk           (shift_clock),
        .rst_n         (1'b1),
        .s_axis_tdata  (256'd0),
        .s_axis_tuser  (33'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b0),
        .pclk          (shift_clock),
        .presetn       (1'b1),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .tck           (shift_clock),
        .trst_n        (1'b0),
        .tap_tms       (1'b1),
        .tap_tdi       (1'b0),
        .tap_tdo       (tap_tdo),
        .tap_tdo_en    (tap_tdo_en),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    string vcd_file;
    integer fill_cycles;
    integer measured_cycles;
    integer seed;
    integer first_seed;
    integer cycle;
    integer chain;
    integer toggles;
    integer unknown;
    real window_start;
    real window_end;
    reg [CHAINS-1:0] previous_out;

    initial begin
        shift_clock = 1'b0;
        forever #HALF_PERIOD shift_clock = ~shift_clock;
    end

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("fill=%d", fill_cycles) ||
            !$value$plusargs("cycles=%d", measured_cycles)) begin
            $display("shift activity: FAIL, give +vcd=, +fill= and +cycles=");
            $fatal(1);
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        first_seed = seed;
        if (fill_cycles < 1 || measured_cycles < 1) begin
            $display("shift activity: FAIL, +fill= and +cycles= must be positive");
            $fatal(1);
        end

        // fill every chain with random data
        scan_in = {CHAINS{1'b0}};
        for (cycle = 0; cycle < fill_cycles; cycle = cycle + 1) begin
            @(posedge shift_clock);
            #2;
            scan_in = $random(seed);
        end

        // The window opens 1 ns after a rising edge and closes 1 ns after the
        // edge measured_cycles later, so it holds exactly measured_cycles rising
        // and falling edges of every clock.
        @(posedge shift_clock);
        #1;
        window_start = $realtime;
        $dumpfile(vcd_file);
        $dumpvars(1, dut);
        toggles = 0;
        unknown = 0;
        previous_out = scan_out;
        for (cycle = 0; cycle < measured_cycles; cycle = cycle + 1) begin
            #1;
            scan_in = $random(seed);
            #7;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                    unknown = unknown + 1;
                else if (scan_out[chain] !== previous_out[chain])
                    toggles = toggles + 1;
            end
            previous_out = scan_out;
            #2;
        end
        window_end = $realtime;
        $dumpflush;

        $display("shift activity: window %0.1f to %0.1f ns, %0d cycles after %0d to fill, seed %0d",
                 window_start, window_end, measured_cycles, fill_cycles, first_seed);
        $display("shift activity: scan_out toggled %0d times in %0d bits, %0d unknown",
                 toggles, measured_cycles * CHAINS, unknown);
        if (unknown > 0 || toggles == 0) begin
            $display("shift activity: FAIL, the chains do not carry random data");
            $fatal(1);
        end
        $display("shift activity: pass");
        $finish;
    end

endmodule
