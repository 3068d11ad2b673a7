module sram_256x128 (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_mode,
    input  wire         scan_en,

    input  wire         read_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data,

    input  wire         bist_select,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_wbit,
    input  wire         bist_check,
    input  wire         bist_expect,
    output reg          bist_error
);

    wire         enable_request;
    wire         write_request;
    wire         macro_enable;
    wire         macro_write;
    wire [7:0]   macro_address;
    wire [127:0] macro_write_data;
    wire [127:0] macro_read_data;
    wire         macro_clk;
    wire [7:0]   slice_any;
    wire [7:0]   slice_all;
    reg  [15:0]  observe_next;
    reg  [15:0]  observation;
    wire         observe_clk;
    reg          check_pending;
    reg          expect_value;
    integer      i;

    // input select
    // The select is a module of its own so that synthesis keeps the macro input nets that the
    // groups below tap. Within one module it folds their XOR through the multiplexers and
    // observes the functional inputs instead.
    sram_input_select u_input_select (
        .bist_select      (bist_select),
        .bist_ce          (bist_ce),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_wbit        (bist_wbit),
        .read_enable      (read_enable),
        .write_enable     (write_enable),
        .address          (address),
        .write_data       (write_data),
        .enable_request   (enable_request),
        .write_request    (write_request),
        .macro_address    (macro_address),
        .macro_write_data (macro_write_data)
    );

    assign macro_enable = ~scan_mode & enable_request;
    assign macro_write = ~scan_mode & write_request;

    clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (macro_enable),
        .test_enable (scan_en),
        .clk_out     (macro_clk)
    );

    fakeram_256x128 u_macro (
        .rd_out  (macro_read_data),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (macro_write_data),
        .clk     (macro_clk),
        .ce_in   (macro_enable)
    );

    // read select, x-bounding in scan and compare reductions
    sram_read_select u_read_select (
        .scan_mode       (scan_mode),
        .observation     (observation),
        .macro_read_data (macro_read_data),
        .read_data       (read_data),
        .slice_any       (slice_any),
        .slice_all       (slice_all)
    );

    // observation groups
    // Write data bit i goes to group i mod 16, so each group holds eight copies of the BIST write
    // bit, which cancel. That bit is therefore tapped once at its stem, in group 10.
    always @(*) begin
        observe_next = 16'd0;
        for (i = 0; i < 128; i = i + 1)
            observe_next[i % 16] = observe_next[i % 16] ^ macro_write_data[i];
        for (i = 0; i < 8; i = i + 1) begin
            observe_next[i] = observe_next[i] ^ macro_address[i] ^ slice_any[i];
            observe_next[8 + i] = observe_next[8 + i] ^ slice_all[i];
        end
        observe_next[8] = observe_next[8] ^ enable_request;
        observe_next[9] = observe_next[9] ^ write_request;
        observe_next[10] = observe_next[10] ^ bist_wbit;
    end

    // The register clocks only in scan_mode or during shift, so it is idle in function.
    clock_gate u_observe_gate (
        .clk_in      (clk),
        .enable      (scan_mode),
        .test_enable (scan_en),
        .clk_out     (observe_clk)
    );

    always @(posedge observe_clk) begin
        observation <= observe_next;
    end

    // bist compare
    always @(posedge clk) begin
        if (reset) begin
            check_pending <= 1'b0;
            bist_error <= 1'b0;
        end else begin
            check_pending <= bist_select & bist_check;
            bist_error <= check_pending & (expect_value ? ~&slice_all : |slice_any);
        end
    end

    always @(posedge clk) begin
        expect_value <= bist_expect;
    end

endmodule
