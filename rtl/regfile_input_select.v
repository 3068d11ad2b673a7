module regfile_input_select (
    input  wire        bist_select,
    input  wire        bist_ren,
    input  wire        bist_wen,
    input  wire [5:0]  bist_raddr,
    input  wire [5:0]  bist_waddr,
    input  wire        bist_wbit,
    input  wire [3:0]  bist_fields,
    input  wire        read_enable,
    input  wire        write_enable,
    input  wire [5:0]  read_address,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [3:0]  write_fields,
    output wire        read_request,
    output wire        write_request,
    output wire [5:0]  macro_read_address,
    output wire [5:0]  macro_write_address,
    output wire [63:0] macro_write_data,
    output wire [3:0]  mask_fields
);

    assign read_request = bist_select ? bist_ren : read_enable;
    assign write_request = bist_select ? bist_wen : write_enable;
    assign macro_read_address = bist_select ? bist_raddr : read_address;
    assign macro_write_address = bist_select ? bist_waddr : write_address;
    assign macro_write_data = bist_select ? {64{bist_wbit}} : write_data;
    assign mask_fields = bist_select ? bist_fields : write_fields;

endmodule
