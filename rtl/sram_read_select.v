module sram_read_select (
    input  wire         scan_mode,
    input  wire [15:0]  observation,
    input  wire [127:0] macro_read_data,
    output wire [127:0] read_data,
    output wire [7:0]   slice_any,
    output wire [7:0]   slice_all
);

    // scan-mode read data, neighbouring bits from different register bits
    genvar b;
    generate
        for (b = 0; b < 128; b = b + 1) begin : g_bit
            assign read_data[b] = scan_mode ? observation[b % 16] : macro_read_data[b];
        end
    endgenerate

    // compare reductions over slices whose bits have distinct scan-mode sources
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_slice
            assign slice_any[b] = |read_data[16*b +: 16];
            assign slice_all[b] = &read_data[16*b +: 16];
        end
    endgenerate

endmodule
