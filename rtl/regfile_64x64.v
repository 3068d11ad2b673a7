module regfile_64x64 (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_mode,
    input  wire        scan_en,

    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [3:0]  write_fields,

    input  wire        bist_select,
    input  wire        bist_wen,
    input  wire [5:0]  bist_waddr,
    input  wire        bist_wbit,
    input  wire        bist_ren,
    input  wire [5:0]  bist_raddr,
    input  wire        bist_check,
    input  wire        bist_expect,
    output reg         bist_error
);

    wire        macro_read;
    wire        macro_write;
    wire [5:0]  macro_read_address;
    wire [5:0]  macro_write_address;
    wire [63:0] macro_write_data;
    wire [63:0] macro_write_mask;
    wire [63:0] macro_read_data;
    wire        macro_clk;
    reg         check_pending;
    reg         expect_value;

    // input select
    assign macro_read = ~scan_mode & (bist_select ? bist_ren : read_enable);
    assign macro_write = ~scan_mode & (bist_select ? bist_wen : write_enable);
    assign macro_read_address = bist_select ? bist_raddr : read_address;
    assign macro_write_address = bist_select ? bist_waddr : write_address;
    assign macro_write_data = bist_select ? {64{bist_wbit}} : write_data;
    assign macro_write_mask = bist_select ? {64{1'b1}} :
                              {{16{write_fields[3]}}, {16{write_fields[2]}},
                               {16{write_fields[1]}}, {16{write_fields[0]}}};

    // one gated clock serves both ports
    clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (macro_read | macro_write),
        .test_enable (scan_en),
        .clk_out     (macro_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (macro_clk),
        .ren_in    (macro_read),
        .raddr_in  (macro_read_address),
        .rdata_out (macro_read_data),
        .wclk      (macro_clk),
        .wen_in    (macro_write),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  (macro_write_mask)
    );

    // x-bounding in scan
    assign read_data = scan_mode ? 64'd0 : macro_read_data;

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
