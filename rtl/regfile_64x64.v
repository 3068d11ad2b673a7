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
    input  wire [3:0]  bist_fields,
    input  wire        bist_ren,
    input  wire [5:0]  bist_raddr,
    input  wire        bist_check,
    input  wire [3:0]  bist_expect,
    output reg         bist_error
);

    wire        read_request;
    wire        write_request;
    wire        macro_read;
    wire        macro_write;
    wire [5:0]  macro_read_address;
    wire [5:0]  macro_write_address;
    wire [63:0] macro_write_data;
    wire [3:0]  mask_fields;
    wire [63:0] macro_write_mask;
    wire [63:0] macro_read_data;
    wire        macro_clk;
    wire [3:0]  field_any;
    wire [3:0]  field_all;
    wire [3:0]  field_error;
    reg  [15:0] observe_next;
    reg  [15:0] observation;
    wire        observe_clk;
    reg         check_pending;
    reg  [3:0]  expect_value;
    integer     i;

    // input select
    // The select is a module of its own so that synthesis keeps the macro input nets that the
    // groups below tap. Within one module it folds their XOR through the multiplexers and
    // observes the functional inputs instead.
    regfile_input_select u_input_select (
        .bist_select         (bist_select),
        .bist_ren            (bist_ren),
        .bist_wen            (bist_wen),
        .bist_raddr          (bist_raddr),
        .bist_waddr          (bist_waddr),
        .bist_wbit           (bist_wbit),
        .bist_fields         (bist_fields),
        .read_enable         (read_enable),
        .write_enable        (write_enable),
        .read_address        (read_address),
        .write_address       (write_address),
        .write_data          (write_data),
        .write_fields        (write_fields),
        .read_request        (read_request),
        .write_request       (write_request),
        .macro_read_address  (macro_read_address),
        .macro_write_address (macro_write_address),
        .macro_write_data    (macro_write_data),
        .mask_fields         (mask_fields)
    );

    assign macro_read = ~scan_mode & read_request;
    assign macro_write = ~scan_mode & write_request;
    assign macro_write_mask = {{16{mask_fields[3]}}, {16{mask_fields[2]}},
                               {16{mask_fields[1]}}, {16{mask_fields[0]}}};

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

    // read select, x-bounding in scan and compare reductions
    regfile_read_select u_read_select (
        .scan_mode       (scan_mode),
        .observation     (observation),
        .macro_read_data (macro_read_data),
        .read_data       (read_data),
        .field_any       (field_any),
        .field_all       (field_all)
    );

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_field
            assign field_error[b] = expect_value[b] ? ~field_all[b] : field_any[b];
        end
    endgenerate

    // observation groups
    // Bit j of field k goes to group j + k, so the four copies of a count bit land in four groups,
    // and mask bit j of field k to group j + 4k + 2, one pin of each field a group. Each group
    // still holds four copies of the BIST write bit, which is tapped at its stem in group 14.
    always @(*) begin
        observe_next = 16'd0;
        for (i = 0; i < 64; i = i + 1) begin
            observe_next[(i % 16 + i / 16) % 16] = observe_next[(i % 16 + i / 16) % 16] ^ macro_write_data[i];
            observe_next[(i % 16 + 4 * (i / 16) + 2) % 16] = observe_next[(i % 16 + 4 * (i / 16) + 2) % 16] ^
                                                             macro_write_mask[i];
        end
        for (i = 0; i < 6; i = i + 1) begin
            observe_next[i] = observe_next[i] ^ macro_read_address[i];
            observe_next[6 + i] = observe_next[6 + i] ^ macro_write_address[i];
        end
        for (i = 0; i < 4; i = i + 1) begin
            observe_next[i] = observe_next[i] ^ field_all[i];
            observe_next[8 + i] = observe_next[8 + i] ^ field_any[i];
        end
        observe_next[12] = observe_next[12] ^ read_request;
        observe_next[13] = observe_next[13] ^ write_request;
        observe_next[14] = observe_next[14] ^ bist_wbit;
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
            bist_error <= check_pending & |field_error;
        end
    end

    always @(posedge clk) begin
        expect_value <= bist_expect;
    end

endmodule
