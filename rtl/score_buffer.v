module score_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_mode,
    input  wire         scan_en,

    input  wire         score_valid,
    input  wire [31:0]  score_key,
    input  wire [12:0]  score_token,
    input  wire         score_last,

    input  wire         read_enable,
    input  wire [10:0]  read_word,
    input  wire [3:0]   read_lanes,
    output reg          read_valid,
    output reg  [10:0]  read_data_word,
    output reg  [3:0]   read_data_lanes,
    output reg  [127:0] read_data,
    output wire         read_busy,

    input  wire         bist_select,
    input  wire         bist_ram_ce,
    input  wire         bist_ram_we,
    input  wire [7:0]   bist_ram_addr,
    input  wire         bist_ram_wbit,
    input  wire         bist_ram_check,
    input  wire         bist_ram_expect,
    output wire [7:0]   bist_ram_error
);

    reg  [127:0] pack_data;
    reg          write_pending;
    reg  [10:0]  write_word;
    reg          read_pending;
    reg  [7:0]   read_select;
    reg  [127:0] read_merge;
    reg  [10:0]  read_pending_word;
    reg  [3:0]   read_pending_lanes;
    wire [7:0]   bank_address;
    wire [127:0] bank_read_data [0:7];
    integer      f;
    integer      m;

    // write packing
    always @(posedge clk) begin
        if (score_valid) begin
            for (f = 0; f < 4; f = f + 1) begin
                if (score_token[1:0] == f[1:0])
                    pack_data[32*f +: 32] <= score_key;
                else if (score_token[1:0] == 2'd0)
                    pack_data[32*f +: 32] <= 32'd0;
            end
            write_word <= score_token[12:2];
        end
    end

    always @(posedge clk) begin
        if (reset)
            write_pending <= 1'b0;
        else
            write_pending <= score_valid & ((score_token[1:0] == 2'd3) | score_last);
    end

    // banks
    assign bank_address = write_pending ? write_word[7:0] : read_word[7:0];

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : u_bank
            sram_256x128 u_ram (
                .clk          (clk),
                .reset        (reset),
                .scan_mode    (scan_mode),
                .scan_en      (scan_en),
                .read_enable  (read_enable & ~write_pending & (read_word[10:8] == b)),
                .write_enable (write_pending & (write_word[10:8] == b)),
                .address      (bank_address),
                .write_data   (pack_data),
                .read_data    (bank_read_data[b]),
                .bist_select  (bist_select),
                .bist_ce      (bist_ram_ce),
                .bist_we      (bist_ram_we),
                .bist_addr    (bist_ram_addr),
                .bist_wbit    (bist_ram_wbit),
                .bist_check   (bist_ram_check),
                .bist_expect  (bist_ram_expect),
                .bist_error   (bist_ram_error[b])
            );
        end
    endgenerate

    // read pipeline
    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_pending <= read_enable & ~write_pending;
            read_valid <= read_pending;
        end
    end

    // one-hot select, so an idle read returns zero rather than a macro's x
    always @(*) begin
        read_merge = 128'd0;
        for (m = 0; m < 8; m = m + 1)
            read_merge = read_merge | ({128{read_select[m]}} & bank_read_data[m]);
    end

    always @(posedge clk) begin
        for (m = 0; m < 8; m = m + 1)
            read_select[m] <= read_enable & ~write_pending & (read_word[10:8] == m[2:0]);
        read_pending_word <= read_word;
        read_pending_lanes <= read_lanes;
        read_data_word <= read_pending_word;
        read_data_lanes <= read_pending_lanes;
        read_data <= read_merge;
    end

    assign read_busy = read_pending | read_valid;

endmodule
