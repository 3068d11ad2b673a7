module shadow_read_score (
    input wire         clk,
    input wire         reset,
    input wire         read_enable,
    input wire         write_enable,
    input wire [7:0]   address,
    input wire [127:0] write_data,
    input wire         bist_select,
    input wire         bist_ce,
    input wire         bist_we,
    input wire [7:0]   bist_addr,
    input wire         bist_wbit,
    input wire         bist_check,
    input wire         bist_expect
);

    wire [127:0] read_data;
    wire [127:0] macro_read_data;
    wire         bist_error;

    // The script cuts the macro, the clock gates and the observation register to free values and
    // exposes the macro read data as a port.
    sram_256x128 dut (
        .clk             (clk),
        .reset           (reset),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .read_enable     (read_enable),
        .write_enable    (write_enable),
        .address         (address),
        .write_data      (write_data),
        .read_data       (read_data),
        .bist_select     (bist_select),
        .bist_ce         (bist_ce),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr),
        .bist_wbit       (bist_wbit),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_error      (bist_error),
        .macro_read_data (macro_read_data)
    );

    always @* assert (read_data == macro_read_data);

endmodule

module shadow_read_bank (
    input wire        clk,
    input wire        reset,
    input wire        read_enable,
    input wire [5:0]  read_address,
    input wire        write_enable,
    input wire [5:0]  write_address,
    input wire [63:0] write_data,
    input wire [3:0]  write_fields,
    input wire        bist_select,
    input wire        bist_wen,
    input wire [5:0]  bist_waddr,
    input wire        bist_wbit,
    input wire [3:0]  bist_fields,
    input wire        bist_ren,
    input wire [5:0]  bist_raddr,
    input wire        bist_check,
    input wire [3:0]  bist_expect
);

    wire [63:0] read_data;
    wire [63:0] macro_read_data;
    wire        bist_error;

    // cut and exposed as in the score wrapper
    regfile_64x64 dut (
        .clk             (clk),
        .reset           (reset),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .read_data       (read_data),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_fields    (write_fields),
        .bist_select     (bist_select),
        .bist_wen        (bist_wen),
        .bist_waddr      (bist_waddr),
        .bist_wbit       (bist_wbit),
        .bist_fields     (bist_fields),
        .bist_ren        (bist_ren),
        .bist_raddr      (bist_raddr),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_error      (bist_error),
        .macro_read_data (macro_read_data)
    );

    always @* assert (read_data == macro_read_data);

endmodule
