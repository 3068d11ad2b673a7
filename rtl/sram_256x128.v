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

    wire         macro_enable;
    wire         macro_write;
    wire [7:0]   macro_address;
    wire [127:0] macro_write_data;
    wire [127:0] macro_read_data;
    wire         macro_clk;
    reg          check_pending;
    reg          expect_value;

    // input select
    assign macro_enable = ~scan_mode & (bist_select ? bist_ce : (read_enable | write_enable));
    assign macro_write = ~scan_mode & (bist_select ? bist_we : write_enable);
    assign macro_address = bist_select ? bist_addr : address;
    assign macro_write_data = bist_select ? {128{bist_wbit}} : write_data;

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

    // x-bounding in scan
    assign read_data = scan_mode ? 128'd0 : macro_read_data;

    // bist compare
    always @(posedge clk) begin
        if (reset) begin
            check_pending <= 1'b0;
            bist_error <= 1'b0;
        end else begin
            check_pending <= bist_select & bist_check;
            bist_error <= check_pending & (expect_value ? ~&read_data : |read_data);
        end
    end

    always @(posedge clk) begin
        expect_value <= bist_expect;
    end

endmodule
