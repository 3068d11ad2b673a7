`timescale 1ns/10ps

module pattern_reference_tb;

    localparam CHAINS = 24;
    localparam SHIFT_CYCLES = 320;

    reg clk;
    reg pclk;
    reg tck;
    reg scan_en;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg apb_penable;
    reg apb_psel;
    reg apb_pwrite;
    reg m_axis_tready;
    reg s_axis_tlast;
    reg s_axis_tvalid;
    reg tap_tdi;
    reg tap_tms;
    reg [11:0] apb_paddr;
    reg [31:0] apb_pwdata;
    reg [255:0] s_axis_tdata;
    reg [32:0] s_axis_tuser;

    wire apb_pready;
    wire apb_pslverr;
    wire m_axis_tlast;
    wire m_axis_tvalid;
    wire s_axis_tready;
    wire tap_tdo;
    wire tap_tdo_en;
    wire [31:0] apb_prdata;
    wire [63:0] m_axis_tdata;
    wire [7:0] m_axis_tkeep;

    bonobo_idx dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .pclk          (pclk),
        .presetn       (1'b1),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .tck           (tck),
        .trst_n        (1'b0),
        .tap_tms       (tap_tms),
        .tap_tdi       (tap_tdi),
        .tap_tdo       (tap_tdo),
        .tap_tdo_en    (tap_tdo_en),
        .scan_en       (scan_en),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    integer out;
    integer pattern;
    integer cycle;
    integer seed;
    integer k;
    reg [8*8-1:0] clock_name;

    // scan flops: write_cells lists them, write_values prints their QN pins
    `include "pattern_reference_cells.vh"

    // the forced inputs in the order of the input lines, tdata from the top bit
    task write_inputs;
        begin
            $fwrite(out, "input apb_penable\ninput apb_psel\ninput apb_pwrite\ninput m_axis_tready\n");
            $fwrite(out, "input s_axis_tlast\ninput s_axis_tvalid\ninput tap_tdi\ninput tap_tms\n");
            for (k = 0; k < 12; k = k + 1)
                $fwrite(out, "input apb_paddr[%0d]\n", k);
            for (k = 0; k < 32; k = k + 1)
                $fwrite(out, "input apb_pwdata[%0d]\n", k);
            for (k = 255; k >= 0; k = k - 1)
                $fwrite(out, "input s_axis_tdata[%0d]\n", k);
            for (k = 0; k < 33; k = k + 1)
                $fwrite(out, "input s_axis_tuser[%0d]\n", k);
        end
    endtask

    task write_force;
        begin
            $fwrite(out, "force %b%b%b%b%b%b%b%b", apb_penable, apb_psel, apb_pwrite, m_axis_tready,
                    s_axis_tlast, s_axis_tvalid, tap_tdi, tap_tms);
            for (k = 0; k < 12; k = k + 1)
                $fwrite(out, "%b", apb_paddr[k]);
            for (k = 0; k < 32; k = k + 1)
                $fwrite(out, "%b", apb_pwdata[k]);
            for (k = 255; k >= 0; k = k - 1)
                $fwrite(out, "%b", s_axis_tdata[k]);
            for (k = 0; k < 33; k = k + 1)
                $fwrite(out, "%b", s_axis_tuser[k]);
            $fwrite(out, "\n");
        end
    endtask

    task write_outputs;
        begin
            $fwrite(out, "output apb_pready\noutput apb_pslverr\noutput m_axis_tlast\noutput m_axis_tvalid\n");
            $fwrite(out, "output s_axis_tready\noutput tap_tdo\noutput tap_tdo_en\n");
            for (k = 0; k < 32; k = k + 1)
                $fwrite(out, "output apb_prdata[%0d]\n", k);
            for (k = 0; k < 64; k = k + 1)
                $fwrite(out, "output m_axis_tdata[%0d]\n", k);
            for (k = 0; k < 8; k = k + 1)
                $fwrite(out, "output m_axis_tkeep[%0d]\n", k);
        end
    endtask

    task write_measure;
        begin
            $fwrite(out, "measure %b%b%b%b%b%b%b", apb_pready, apb_pslverr, m_axis_tlast, m_axis_tvalid,
                    s_axis_tready, tap_tdo, tap_tdo_en);
            for (k = 0; k < 32; k = k + 1)
                $fwrite(out, "%b", apb_prdata[k]);
            for (k = 0; k < 64; k = k + 1)
                $fwrite(out, "%b", m_axis_tdata[k]);
            for (k = 0; k < 8; k = k + 1)
                $fwrite(out, "%b", m_axis_tkeep[k]);
            $fwrite(out, "\n");
        end
    endtask

    // The shift follows the scan procedure: clocks rise together, scan_in
    // changes 2 ns later and the clocks fall at 5 ns.
    task shift;
        begin
            scan_en = 1'b1;
            #10;
            for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
                clk = 1'b1;
                pclk = 1'b1;
                tck = 1'b1;
                #2;
                scan_in = $random(seed);
                #3;
                clk = 1'b0;
                pclk = 1'b0;
                tck = 1'b0;
                #5;
            end
            #10;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        out = $fopen("patterns.txt", "w");
        clk = 1'b0;
        pclk = 1'b0;
        tck = 1'b0;
        scan_en = 1'b0;
        scan_in = {CHAINS{1'b0}};
        {apb_penable, apb_psel, apb_pwrite, m_axis_tready, s_axis_tlast, s_axis_tvalid, tap_tdi} = 7'd0;
        tap_tms = 1'b1;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        s_axis_tdata = 256'd0;
        s_axis_tuser = 33'd0;

        $fwrite(out, "format bonobo_idx_atpg 1\n");
        write_inputs;
        write_outputs;
        write_cells;

        for (pattern = 0; pattern < 6; pattern = pattern + 1) begin
            clock_name = pattern % 3 == 0 ? "clk" : pattern % 3 == 1 ? "pclk" : "tck";
            shift;
            scan_in = {CHAINS{1'b0}};
            $fwrite(out, "pattern %0d %0s\n", pattern, clock_name);

            // capture with the forced inputs, strobing the outputs before the pulse
            scan_en = 1'b0;
            {apb_penable, apb_psel, apb_pwrite, m_axis_tready, s_axis_tlast, s_axis_tvalid, tap_tdi, tap_tms}
                = $random(seed);
            apb_paddr = $random(seed);
            apb_pwdata = $random(seed);
            for (k = 0; k < 8; k = k + 1)
                s_axis_tdata[32*k +: 32] = $random(seed);
            s_axis_tuser = {$random(seed), $random(seed)};
            write_force;
            $fwrite(out, "load ");
            write_values;
            #15;
            write_measure;
            #5;
            if (pattern % 3 == 0)
                clk = 1'b1;
            else if (pattern % 3 == 1)
                pclk = 1'b1;
            else
                tck = 1'b1;
            #10;
            clk = 1'b0;
            pclk = 1'b0;
            tck = 1'b0;
            #10;
            $fwrite(out, "unload ");
            write_values;
            $fwrite(out, "end\n");
            $display("pattern reference: pattern %0d captured on %0s", pattern, clock_name);
        end
        $fclose(out);
        $finish;
    end

endmodule
