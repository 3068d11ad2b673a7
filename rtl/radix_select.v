module radix_select (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_mode,
    input  wire         scan_en,

    input  wire         score_valid,
    input  wire [7:0]   score_bucket,
    input  wire [1:0]   score_lane,

    input  wire         pass_mode,
    input  wire [1:0]   pass_index,
    input  wire         read_valid,
    input  wire [3:0]   read_lanes,
    input  wire [127:0] read_data,

    input  wire         rank_load,
    input  wire [13:0]  rank_init,
    input  wire         sweep_start,
    input  wire         sweep_search,
    output reg          sweep_done,
    output wire         update_busy,
    output reg  [31:0]  threshold,
    output reg  [13:0]  rank,

    input  wire         bist_select,
    input  wire         bist_rf_wen,
    input  wire [5:0]   bist_rf_waddr,
    input  wire         bist_rf_wbit,
    input  wire [3:0]   bist_rf_fields,
    input  wire         bist_rf_ren,
    input  wire [5:0]   bist_rf_raddr,
    input  wire         bist_rf_check,
    input  wire [3:0]   bist_rf_expect,
    output wire [3:0]   bist_rf_error
);

    reg  [3:0]   lane_valid;
    reg  [31:0]  lane_bucket;
    reg  [3:0]   lane_keep;
    reg  [31:0]  lane_byte;
    wire [223:0] bank_fields;
    wire [3:0]   stage1_active;
    wire [3:0]   stage2_active;
    wire [3:0]   stage3_active;

    reg          sweeping;
    reg          sweep_reads;
    reg  [5:0]   sweep_address;
    reg          clear_pending;
    reg  [5:0]   clear_address;

    reg  [7:1]   sum_valid;
    reg          search_mode;
    reg  [55:0]  pair_low;
    reg  [55:0]  pair_high;
    reg  [55:0]  bucket_total;
    reg  [13:0]  top_count;
    reg  [13:0]  upper_pair;
    reg  [13:0]  third_count;
    reg  [13:0]  lower_pair;
    reg  [55:0]  prefix;
    reg  [13:0]  above;
    reg  [55:0]  level;
    reg  [13:0]  level_above;
    reg  [5:0]   level_word;
    reg          found;
    reg  [13:0]  found_above;
    reg  [7:0]   found_byte;
    reg  [13:0]  found_count;
    reg          search_finish;
    integer      f;

    // lane filter
    always @(*) begin
        for (f = 0; f < 4; f = f + 1) begin
            case (pass_index)
                2'd1: begin
                    lane_keep[f] = read_data[32*f+24 +: 8] == threshold[31:24];
                    lane_byte[8*f +: 8] = read_data[32*f+16 +: 8];
                end
                2'd2: begin
                    lane_keep[f] = read_data[32*f+16 +: 16] == threshold[31:16];
                    lane_byte[8*f +: 8] = read_data[32*f+8 +: 8];
                end
                default: begin
                    lane_keep[f] = read_data[32*f+8 +: 24] == threshold[31:8];
                    lane_byte[8*f +: 8] = read_data[32*f +: 8];
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            lane_valid <= 4'd0;
        end else begin
            for (f = 0; f < 4; f = f + 1) begin
                if (pass_mode)
                    lane_valid[f] <= read_valid & read_lanes[f] & lane_keep[f];
                else
                    lane_valid[f] <= score_valid & (score_lane == f[1:0]);
            end
        end
    end

    always @(posedge clk) begin
        lane_bucket <= pass_mode ? lane_byte : {4{score_bucket}};
    end

    // histogram banks
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : u_hist
            reg         valid1;
            reg         valid2;
            reg         valid3;
            reg         valid4;
            reg  [7:0]  bucket1;
            reg  [7:0]  bucket2;
            reg  [7:0]  bucket3;
            reg  [7:0]  bucket4;
            reg         forward3;
            reg         forward4;
            reg         forward5;
            reg  [55:0] read_fields;
            wire [13:0] read_count;
            reg  [13:0] count3;
            reg  [13:0] count4;
            reg  [13:0] count5;
            reg  [13:0] base_count;
            // the top two bits of each field are always written zero
            /* verilator lint_off UNUSEDSIGNAL */
            wire [63:0] read_word;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [7:0]  bucket0;
            wire        write_enable;
            wire [5:0]  write_address;
            wire [63:0] write_data;
            wire [3:0]  write_fields;

            assign bucket0 = lane_bucket[8*b +: 8];

            // read the count, and compare with the three updates not yet visible in the bank
            always @(posedge clk) begin
                bucket1 <= bucket0;
                bucket2 <= bucket1;
                read_fields <= {read_word[48 +: 14], read_word[32 +: 14], read_word[16 +: 14], read_word[0 +: 14]};
                forward3 <= valid2 & (bucket2 == bucket1);
                forward4 <= valid3 & (bucket3 == bucket1);
                forward5 <= valid4 & (bucket4 == bucket1);
            end

            assign read_count = read_fields[14*bucket2[1:0] +: 14];

            // same-bucket forwarding loop
            always @(*) begin
                if (forward3)
                    base_count = count3;
                else if (forward4)
                    base_count = count4;
                else if (forward5)
                    base_count = count5;
                else
                    base_count = read_count;
            end

            always @(posedge clk) begin
                count3 <= base_count + 14'd1;
                bucket3 <= bucket2;
                count4 <= count3;
                bucket4 <= bucket3;
                count5 <= count4;
            end

            always @(posedge clk) begin
                if (reset) begin
                    valid1 <= 1'b0;
                    valid2 <= 1'b0;
                    valid3 <= 1'b0;
                    valid4 <= 1'b0;
                end else begin
                    valid1 <= lane_valid[b];
                    valid2 <= valid1;
                    valid3 <= valid2;
                    valid4 <= valid3;
                end
            end

            // the sweep clears a word the cycle after reading it
            assign write_enable = clear_pending | valid3;
            assign write_address = clear_pending ? clear_address : bucket3[7:2];
            assign write_data = clear_pending ? 64'd0 : {4{2'b00, count3}};
            assign write_fields = clear_pending ? 4'b1111 : (4'b0001 << bucket3[1:0]);

            regfile_64x64 u_regfile (
                .clk           (clk),
                .reset         (reset),
                .scan_mode     (scan_mode),
                .scan_en       (scan_en),
                .read_enable   (sweeping ? sweep_reads : lane_valid[b]),
                .read_address  (sweeping ? sweep_address : bucket0[7:2]),
                .read_data     (read_word),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_data),
                .write_fields  (write_fields),
                .bist_select   (bist_select),
                .bist_wen      (bist_rf_wen),
                .bist_waddr    (bist_rf_waddr),
                .bist_wbit     (bist_rf_wbit),
                .bist_fields   (bist_rf_fields),
                .bist_ren      (bist_rf_ren),
                .bist_raddr    (bist_rf_raddr),
                .bist_check    (bist_rf_check),
                .bist_expect   (bist_rf_expect),
                .bist_error    (bist_rf_error[b])
            );

            assign bank_fields[56*b +: 56] = read_fields;
            assign stage1_active[b] = valid1;
            assign stage2_active[b] = valid2;
            assign stage3_active[b] = valid3;
        end
    endgenerate

    assign update_busy = (|lane_valid) | (|stage1_active) | (|stage2_active) | (|stage3_active);

    // sweep addresses, top bucket first
    always @(posedge clk) begin
        if (reset) begin
            sweeping <= 1'b0;
            sweep_reads <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            if (sweep_start) begin
                sweeping <= 1'b1;
                sweep_reads <= sweep_search;
            end else if (sweep_address == 6'd0) begin
                sweeping <= 1'b0;
                sweep_reads <= 1'b0;
            end
            clear_pending <= sweeping;
        end
    end

    always @(posedge clk) begin
        if (sweep_start)
            sweep_address <= 6'd63;
        else if (sweeping)
            sweep_address <= sweep_address - 6'd1;
        clear_address <= sweep_address;
    end

    // bucket sums
    always @(posedge clk) begin
        if (reset)
            sum_valid <= 7'd0;
        else
            sum_valid <= {sum_valid[6:1], sweeping};
    end

    always @(posedge clk) begin
        if (sweep_start)
            search_mode <= sweep_search;
    end

    always @(posedge clk) begin
        for (f = 0; f < 4; f = f + 1) begin
            pair_low[14*f +: 14] <= bank_fields[14*f +: 14] + bank_fields[56+14*f +: 14];
            pair_high[14*f +: 14] <= bank_fields[112+14*f +: 14] + bank_fields[168+14*f +: 14];
            bucket_total[14*f +: 14] <= pair_low[14*f +: 14] + pair_high[14*f +: 14];
        end
        top_count <= bucket_total[42 +: 14];
        upper_pair <= bucket_total[42 +: 14] + bucket_total[28 +: 14];
        third_count <= bucket_total[14 +: 14];
        lower_pair <= bucket_total[14 +: 14] + bucket_total[0 +: 14];
        prefix[42 +: 14] <= top_count;
        prefix[28 +: 14] <= upper_pair;
        prefix[14 +: 14] <= upper_pair + third_count;
        prefix[0 +: 14] <= upper_pair + lower_pair;
    end

    // running count of the buckets above each word, top word first
    always @(posedge clk) begin
        if (sweep_start)
            above <= 14'd0;
        else if (sum_valid[6])
            above <= above + prefix[0 +: 14];
        for (f = 0; f < 4; f = f + 1)
            level[14*f +: 14] <= above + prefix[14*f +: 14];
        level_above <= above;
    end

    // first bucket whose level reaches the rank
    always @(posedge clk) begin
        if (sweep_start)
            level_word <= 6'd63;
        else if (sum_valid[7])
            level_word <= level_word - 6'd1;
    end

    always @(posedge clk) begin
        if (reset) begin
            found <= 1'b0;
            search_finish <= 1'b0;
            sweep_done <= 1'b0;
        end else begin
            if (sweep_start)
                found <= 1'b0;
            else if (sum_valid[7] & search_mode & (level[0 +: 14] >= rank))
                found <= 1'b1;
            search_finish <= sum_valid[7] & (level_word == 6'd0);
            sweep_done <= search_finish;
        end
    end

    always @(*) begin
        if (level[42 +: 14] >= rank) begin
            found_byte = {level_word, 2'd3};
            found_count = level_above;
        end else if (level[28 +: 14] >= rank) begin
            found_byte = {level_word, 2'd2};
            found_count = level[42 +: 14];
        end else if (level[14 +: 14] >= rank) begin
            found_byte = {level_word, 2'd1};
            found_count = level[28 +: 14];
        end else begin
            found_byte = {level_word, 2'd0};
            found_count = level[14 +: 14];
        end
    end

    // a case on the pass keeps the byte write a plain register enable; a
    // variable part-select here was read by synthesis as writing no byte at all
    always @(posedge clk) begin
        if (rank_load) begin
            threshold <= 32'd0;
        end else if (sum_valid[7] & search_mode & ~found & (level[0 +: 14] >= rank)) begin
            case (pass_index)
                2'd0: threshold[31:24] <= found_byte;
                2'd1: threshold[23:16] <= found_byte;
                2'd2: threshold[15:8] <= found_byte;
                default: threshold[7:0] <= found_byte;
            endcase
            found_above <= found_count;
        end
    end

    always @(posedge clk) begin
        if (rank_load)
            rank <= rank_init;
        else if (search_finish & search_mode & found)
            rank <= rank - found_above;
    end

endmodule
