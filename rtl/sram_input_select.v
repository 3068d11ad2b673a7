module sram_input_select (
    input  wire         bist_select,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_wbit,
    input  wire         read_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire         enable_request,
    output wire         write_request,
    output wire [7:0]   macro_address,
    output wire [127:0] macro_write_data
);

    assign enable_request = bist_select ? bist_ce : (read_enable | write_enable);
    assign write_request = bist_select ? bist_we : write_enable;
    assign macro_address = bist_select ? bist_addr : address;
    assign macro_write_data = bist_select ? {128{bist_wbit}} : write_data;

endmodule
