module compactor (
    input  wire         clk,
    input  wire         reset,

    input  wire         start,
    input  wire [31:0]  threshold,
    input  wire [13:0]  rank,
    input  wire         select_all,
    input  wire [13:0]  total,

    input  wire         read_valid,
    input  wire [10:0]  read_word,
    input  wire [3:0]   read_lanes,
    input  wire [127:0] read_data,
    output wire         read_ready,

    output reg  [63:0]  m_axis_tdata,
    output reg  [7:0]   m_axis_tkeep,
    output reg          m_axis_tvalid,
    output reg          m_axis_tlast,
    input  wire         m_axis_tready,

    output reg          done
);

    localparam DEPTH = 8;

    reg         active;
    reg  [31:0] key_threshold;
    reg  [13:0] tie_rank;
    reg         take_all;

    reg         compare_valid;
    reg  [10:0] compare_word;
    reg  [3:0]  compare_above;
    reg  [3:0]  compare_equal;

    reg  [13:0] ties_seen;
    reg         tie_valid;
    reg  [10:0] tie_word;
    reg  [3:0]  tie_above;
    reg  [3:0]  tie_equal;
    reg  [13:0] tie_base;
    reg  [5:0]  tie_offset;
    wire [14:0] tie_room;
    reg  [3:0]  tie_take;

    reg         select_valid;
    reg  [10:0] select_word;
    reg  [3:0]  select_lanes;
    reg  [13:0] remaining;
    reg  [5:0]  select_before;
    reg  [2:0]  select_count;
    reg  [2:0]  select_taken;
    reg  [3:0]  select_keep;
    reg         remaining_small;
    wire        select_push;
    wire        select_last;

    reg  [15:0] queue [0:DEPTH-1];
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    reg  [3:0]  queue_count;
    wire [15:0] queue_head;
    wire        queue_valid;

    reg  [38:0] hold;
    reg  [1:0]  hold_count;
    reg         flush;
    wire [10:0] head_word;
    wire [3:0]  head_lanes;
    reg  [7:0]  head_order;
    wire [2:0]  head_count;
    wire        head_last;
    wire [2:0]  merged_count;
    reg  [90:0] merged;
    wire        advance;
    wire        pop;
    wire        beat;
    wire        beat_last;
    wire [2:0]  beat_fields;
    wire [51:0] beat_index;
    reg  [63:0] beat_data;
    reg  [7:0]  beat_keep;
    integer     f;
    integer     g;

    // request
    always @(posedge clk) begin
        if (start) begin
            key_threshold <= threshold;
            tie_rank <= rank;
            take_all <= select_all;
        end
    end

    always @(posedge clk) begin
        if (reset)
            active <= 1'b0;
        else if (start)
            active <= 1'b1;
        else if (done)
            active <= 1'b0;
    end

    // key compare
    always @(posedge clk) begin
        if (reset)
            compare_valid <= 1'b0;
        else
            compare_valid <= active & read_valid;
    end

    always @(posedge clk) begin
        compare_word <= read_word;
        for (f = 0; f < 4; f = f + 1) begin
            compare_above[f] <= read_lanes[f] & (take_all | (read_data[32*f +: 32] > key_threshold));
            compare_equal[f] <= read_lanes[f] & ~take_all & (read_data[32*f +: 32] == key_threshold);
        end
    end

    // tie order
    always @(posedge clk) begin
        if (reset) begin
            ties_seen <= 14'd0;
            tie_valid <= 1'b0;
        end else begin
            if (start)
                ties_seen <= 14'd0;
            else if (compare_valid)
                ties_seen <= ties_seen + compare_equal[0] + compare_equal[1] + compare_equal[2] + compare_equal[3];
            tie_valid <= compare_valid;
        end
    end

    always @(posedge clk) begin
        tie_word <= compare_word;
        tie_above <= compare_above;
        tie_equal <= compare_equal;
        tie_base <= ties_seen;
        tie_offset[1:0] <= {1'b0, compare_equal[0]};
        tie_offset[3:2] <= compare_equal[0] + compare_equal[1];
        tie_offset[5:4] <= compare_equal[0] + compare_equal[1] + compare_equal[2];
    end

    assign tie_room = {1'b0, tie_rank} - {1'b0, tie_base};

    always @(*) begin
        tie_take[0] = tie_equal[0] & ~tie_room[14] & (tie_room != 15'd0);
        tie_take[1] = tie_equal[1] & ~tie_room[14] & (tie_room > {13'd0, tie_offset[1:0]});
        tie_take[2] = tie_equal[2] & ~tie_room[14] & (tie_room > {13'd0, tie_offset[3:2]});
        tie_take[3] = tie_equal[3] & ~tie_room[14] & (tie_room > {13'd0, tie_offset[5:4]});
    end

    // selected lanes, trimmed to the indices still owed
    always @(posedge clk) begin
        if (reset)
            select_valid <= 1'b0;
        else
            select_valid <= tie_valid;
    end

    always @(posedge clk) begin
        select_word <= tie_word;
        select_lanes <= tie_above | tie_take;
    end

    always @(*) begin
        select_before[1:0] = {1'b0, select_lanes[0]};
        select_before[3:2] = select_lanes[0] + select_lanes[1];
        select_before[5:4] = select_lanes[0] + select_lanes[1] + select_lanes[2];
        select_count = {1'b0, select_before[5:4]} + {2'b00, select_lanes[3]};
        remaining_small = remaining[13:3] == 11'd0;
        select_keep[0] = select_lanes[0];
        select_keep[1] = select_lanes[1] & (~remaining_small | ({1'b0, select_before[1:0]} < remaining[2:0]));
        select_keep[2] = select_lanes[2] & (~remaining_small | ({1'b0, select_before[3:2]} < remaining[2:0]));
        select_keep[3] = select_lanes[3] & (~remaining_small | ({1'b0, select_before[5:4]} < remaining[2:0]));
        if (remaining_small && remaining[2:0] < select_count)
            select_taken = remaining[2:0];
        else
            select_taken = select_count;
    end

    assign select_push = select_valid & (select_count != 3'd0) & (remaining != 14'd0);
    assign select_last = remaining_small & (remaining[2:0] <= select_count);

    always @(posedge clk) begin
        if (reset)
            remaining <= 14'd0;
        else if (start)
            remaining <= total;
        else if (select_push)
            remaining <= remaining - {11'd0, select_taken};
    end

    // index queue
    always @(posedge clk) begin
        if (select_push)
            queue[queue_write] <= {select_last, select_keep, select_word};
    end

    assign queue_head = queue[queue_read];
    assign queue_valid = queue_count != 4'd0;
    // seven reads can still be in flight behind a full pipeline, so new reads
    // are issued only while the eight-entry queue holds at most one index group
    assign read_ready = queue_count <= 4'd1;

    always @(posedge clk) begin
        if (reset) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (select_push)
                queue_write <= queue_write + 3'd1;
            if (pop)
                queue_read <= queue_read + 3'd1;
            queue_count <= queue_count + {3'd0, select_push} - {3'd0, pop};
        end
    end

    // output pointer loop
    assign head_word = queue_head[10:0];
    assign head_lanes = queue_head[14:11];
    assign head_last = queue_head[15];
    assign head_count = {2'b00, head_lanes[0]} + {2'b00, head_lanes[1]} + {2'b00, head_lanes[2]} + {2'b00, head_lanes[3]};

    always @(*) begin
        case (head_lanes)
            4'b0011: head_order = 8'b00_00_01_00;
            4'b0101: head_order = 8'b00_00_10_00;
            4'b0110: head_order = 8'b00_00_10_01;
            4'b0111: head_order = 8'b00_10_01_00;
            4'b1001: head_order = 8'b00_00_11_00;
            4'b1010: head_order = 8'b00_00_11_01;
            4'b1011: head_order = 8'b00_11_01_00;
            4'b1100: head_order = 8'b00_00_11_10;
            4'b1101: head_order = 8'b00_11_10_00;
            4'b1110: head_order = 8'b00_11_10_01;
            4'b1111: head_order = 8'b11_10_01_00;
            4'b0010: head_order = 8'b00_00_00_01;
            4'b0100: head_order = 8'b00_00_00_10;
            4'b1000: head_order = 8'b00_00_00_11;
            default: head_order = 8'b00_00_00_00;
        endcase
    end
    assign merged_count = {1'b0, hold_count} + head_count;

    always @(*) begin
        merged = 91'd0;
        merged[38:0] = hold;
        case (hold_count)
            2'd0: merged[51:0] = {head_word, head_order[7:6], head_word, head_order[5:4], head_word, head_order[3:2], head_word, head_order[1:0]};
            2'd1: merged[64:13] = {head_word, head_order[7:6], head_word, head_order[5:4], head_word, head_order[3:2], head_word, head_order[1:0]};
            2'd2: merged[77:26] = {head_word, head_order[7:6], head_word, head_order[5:4], head_word, head_order[3:2], head_word, head_order[1:0]};
            default: merged[90:39] = {head_word, head_order[7:6], head_word, head_order[5:4], head_word, head_order[3:2], head_word, head_order[1:0]};
        endcase
    end

    // m_axis_tready stalls the loop directly, so a held beat is never lost or repeated
    assign advance = ~m_axis_tvalid | m_axis_tready;
    assign pop = advance & queue_valid & ~flush;
    assign beat = flush | (queue_valid & (merged_count[2] | head_last));
    assign beat_last = flush | (queue_valid & head_last & (merged_count <= 3'd4));
    assign beat_fields = flush ? {1'b0, hold_count} : (merged_count[2] ? 3'd4 : merged_count);
    assign beat_index = flush ? {13'd0, hold} : merged[51:0];

    always @(*) begin
        for (g = 0; g < 4; g = g + 1) begin
            if (g < beat_fields) begin
                beat_data[16*g +: 16] = {3'd0, beat_index[13*g +: 13]};
                beat_keep[2*g +: 2] = 2'b11;
            end else begin
                beat_data[16*g +: 16] = 16'd0;
                beat_keep[2*g +: 2] = 2'b00;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            hold_count <= 2'd0;
            flush <= 1'b0;
        end else if (advance) begin
            if (flush) begin
                hold_count <= 2'd0;
                flush <= 1'b0;
            end else if (queue_valid) begin
                if (merged_count[2]) begin
                    hold_count <= merged_count[1:0];
                    flush <= head_last & (merged_count[1:0] != 2'd0);
                end else begin
                    hold_count <= head_last ? 2'd0 : merged_count[1:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (advance & queue_valid & ~flush)
            hold <= merged_count[2] ? merged[90:52] : merged[38:0];
    end

    // output register
    always @(posedge clk) begin
        if (reset) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tkeep <= 8'd0;
            m_axis_tlast <= 1'b0;
        end else if (advance) begin
            m_axis_tvalid <= beat;
            if (beat) begin
                m_axis_tkeep <= beat_keep;
                m_axis_tlast <= beat_last;
            end
        end
    end

    always @(posedge clk) begin
        if (advance & beat)
            m_axis_tdata <= beat_data;
    end

    // no reset, so that a last beat taken at the edge where the core reset acts still counts
    always @(posedge clk)
        done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;

endmodule
