`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 24;
    localparam MARKER_BITS = 16;
    localparam TAIL_BITS = 32;
    localparam HALF_PERIOD = 5.0;

    // {latency, parity} of each chain, written from the chain list
    reg [31:0] chain_info [0:CHAINS-1];
    integer latency [0:CHAINS-1];
    reg parity [0:CHAINS-1];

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

    // a marker of the chain's number, then alternating bits
    function pattern_bit(input integer chain, input integer cycle);
        reg [MARKER_BITS-1:0] marker;
        begin
            marker = {8'hE4, chain[7:0]};
            if (cycle < 0)
                pattern_bit = 1'bx;
            else if (cycle < MARKER_BITS)
                pattern_bit = marker[MARKER_BITS-1-cycle];
            else
                pattern_bit = cycle[0];
        end
    endfunction

    string chain_file;
    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    integer passed;
    integer failed;
    reg expected;

    initial begin
        shift_clock = 1'b0;
        forever #HALF_PERIOD shift_clock = ~shift_clock;
    end

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("scan shift: FAIL, no +chains= file given");
            $fatal(1);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            chain_info[chain] = 32'hxxxxxxxx;
        $readmemh(chain_file, chain_info);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^chain_info[chain] === 1'bx) begin
                $display("scan shift: FAIL, chain %0d is missing from %0s", chain, chain_file);
                $fatal(1);
            end
            latency[chain] = chain_info[chain][31:1];
            parity[chain] = chain_info[chain][0];
            if (latency[chain] > longest)
                longest = latency[chain];
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
            first_error[chain] = -1;
        end
        cycles = longest + MARKER_BITS + TAIL_BITS;

        // Inputs change 2 ns after the rising edge, inside the 4 ns input budget, and
        // outputs are strobed 1 ns before the next one.
        scan_in = {CHAINS{1'b0}};
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge shift_clock);
            #2;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern_bit(chain, cycle);
            #7;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= latency[chain]) begin
                    expected = pattern_bit(chain, cycle - latency[chain]) ^ parity[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                            unknown[chain] = unknown[chain] + 1;
                        else
                            mismatches[chain] = mismatches[chain] + 1;
                        if (first_error[chain] < 0)
                            first_error[chain] = cycle;
                    end
                end
            end
        end

        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (checked[chain] > 0 && mismatches[chain] == 0 && unknown[chain] == 0) begin
                passed = passed + 1;
                $display("scan shift: chain %0d, %0d cycles, %0d bits out, pass",
                         chain, latency[chain], checked[chain]);
            end else begin
                failed = failed + 1;
                $display("scan shift: chain %0d, %0d cycles, %0d bits out, %0d wrong, %0d unknown, first at cycle %0d, FAIL",
                         chain, latency[chain], checked[chain], mismatches[chain], unknown[chain],
                         first_error[chain]);
            end
        end
        $display("scan shift: %0d passed, %0d failed", passed, failed);
        if (failed > 0)
            $fatal(1);
        $finish;
    end

endmodule
