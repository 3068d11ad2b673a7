module regfile_read_select (
    input  wire        scan_mode,
    input  wire [15:0] observation,
    input  wire [63:0] macro_read_data,
    output wire [63:0] read_data,
    output wire [3:0]  field_any,
    output wire [3:0]  field_all
);

    // scan-mode read data
    // Bit j of field k comes from register bit j + 4k, so neighbouring bits and the four
    // count fields of a word have different sources.
    genvar b;
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_bit
            assign read_data[b] = scan_mode ? observation[(b % 16 + 4 * (b / 16)) % 16] : macro_read_data[b];
        end
    endgenerate

    // compare reductions by field
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_field
            assign field_any[b] = |read_data[16*b +: 16];
            assign field_all[b] = &read_data[16*b +: 16];
        end
    endgenerate

endmodule
