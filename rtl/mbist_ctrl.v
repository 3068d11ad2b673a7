module mbist_ctrl (
    input  wire        clk,
    input  wire        reset,
    input  wire        bist_request,
    input  wire        slice_idle,
    output reg         bist_ack,
    output reg         bist_active,
    output reg         bist_results_valid,
    output reg  [11:0] bist_done_flags,
    output reg  [11:0] bist_fail_flags,
    output reg  [95:0] bist_fail_addr,
    output reg         bist_ram_ce,
    output reg         bist_ram_we,
    output reg  [7:0]  bist_ram_addr,
    output reg         bist_ram_wbit,
    output reg         bist_ram_check,
    output reg         bist_ram_expect,
    input  wire [7:0]  bist_ram_error,
    output reg         bist_rf_wen,
    output reg  [5:0]  bist_rf_waddr,
    output reg         bist_rf_wbit,
    output reg  [3:0]  bist_rf_fields,
    output reg         bist_rf_ren,
    output reg  [5:0]  bist_rf_raddr,
    output reg         bist_rf_check,
    output reg  [3:0]  bist_rf_expect,
    input  wire [3:0]  bist_rf_error
);

    localparam [7:0] SCORE_LAST = 8'd255;
    localparam [7:0] BANK_LAST  = 8'd63;
    localparam [2:0] FINAL_ELEMENT = 3'd5;
    localparam [3:0] BANK_FINAL_ELEMENT = 4'd9;

    // march c- elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0
    function element_reads;
        input [2:0] element;
        element_reads = (element != 3'd0);
    endfunction

    function element_writes;
        input [2:0] element;
        element_writes = (element != FINAL_ELEMENT);
    endfunction

    function element_descends;
        input [2:0] element;
        element_descends = (element == 3'd3) | (element == 3'd4);
    endfunction

    function read_value;
        input [2:0] element;
        read_value = (element == 3'd2) | (element == 3'd4);
    endfunction

    function write_value;
        input [2:0] element;
        write_value = (element == 3'd1) | (element == 3'd3);
    endfunction

    // sequencer state is {running, element, second, address}
    function [12:0] march_next;
        input [12:0] state;
        input [7:0]  last_address;
        reg          running;
        reg [2:0]    element;
        reg          second;
        reg [7:0]    address;
        reg [2:0]    next_element;
        reg          step_done;
        reg          at_end;
        begin
            {running, element, second, address} = state;
            next_element = element + 3'd1;
            step_done = ~(element_reads(element) & element_writes(element)) | second;
            at_end = element_descends(element) ? (address == 8'd0) : (address == last_address);
            if (running) begin
                if (~step_done) begin
                    second = 1'b1;
                end else begin
                    second = 1'b0;
                    if (at_end) begin
                        if (element == FINAL_ELEMENT) begin
                            running = 1'b0;
                        end else begin
                            element = next_element;
                            address = element_descends(next_element) ? last_address : 8'd0;
                        end
                    end else if (element_descends(element)) begin
                        address = address - 8'd1;
                    end else begin
                        address = address + 8'd1;
                    end
                end
            end
            march_next = {running, element, second, address};
        end
    endfunction

    // The banks follow march c- with four masked-write elements, 6 to 9, one for each field f.
    // Each word gets ones written through field f's mask, a read against field f alone and zeros
    // written through the same mask, so a mask pin stuck at 1 in another field fails the read.
    // Bank state is {running, element, phase, address}.
    function bank_masked;
        input [3:0] element;
        bank_masked = (element > 4'd5);
    endfunction

    function [1:0] bank_last_phase;
        input [3:0] element;
        if (bank_masked(element))
            bank_last_phase = 2'd2;
        else if (element_reads(element[2:0]) & element_writes(element[2:0]))
            bank_last_phase = 2'd1;
        else
            bank_last_phase = 2'd0;
    endfunction

    function [12:0] bank_next;
        input [12:0] state;
        reg          running;
        reg [3:0]    element;
        reg [1:0]    phase;
        reg [5:0]    address;
        reg          descends;
        begin
            {running, element, phase, address} = state;
            descends = ~bank_masked(element) & element_descends(element[2:0]);
            if (running) begin
                if (phase != bank_last_phase(element)) begin
                    phase = phase + 2'd1;
                end else begin
                    phase = 2'd0;
                    if (descends ? (address == 6'd0) : (address == BANK_LAST[5:0])) begin
                        if (element == BANK_FINAL_ELEMENT) begin
                            running = 1'b0;
                        end else begin
                            element = element + 4'd1;
                            address = (~bank_masked(element) & element_descends(element[2:0])) ?
                                      BANK_LAST[5:0] : 6'd0;
                        end
                    end else if (descends) begin
                        address = address - 6'd1;
                    end else begin
                        address = address + 6'd1;
                    end
                end
            end
            bank_next = {running, element, phase, address};
        end
    endfunction

    reg [12:0] score_state;
    reg [12:0] bank_state;

    wire       score_running = score_state[12];
    wire [2:0] score_element = score_state[11:9];
    wire       score_second = score_state[8];
    wire [7:0] score_address = score_state[7:0];
    wire       bank_running = bank_state[12];
    wire [3:0] bank_element = bank_state[11:8];
    wire [1:0] bank_phase = bank_state[7:6];
    wire [5:0] bank_address = bank_state[5:0];
    wire       bank_in_march = ~bank_masked(bank_element);
    wire [3:0] masked_field = 4'b0001 << (bank_element[1:0] - 2'd2);

    // operation of this cycle
    wire score_read = score_running & element_reads(score_element) &
                      (~element_writes(score_element) | ~score_second);
    wire score_write = score_running & element_writes(score_element) &
                       (~element_reads(score_element) | score_second);
    wire score_last = score_running & (score_element == FINAL_ELEMENT) & (score_address == SCORE_LAST);
    wire bank_read = bank_running &
                     (bank_in_march ? element_reads(bank_element[2:0]) &
                                      (~element_writes(bank_element[2:0]) | (bank_phase == 2'd0)) :
                                      (bank_phase == 2'd1));
    wire bank_write = bank_running &
                      (bank_in_march ? element_writes(bank_element[2:0]) &
                                       (~element_reads(bank_element[2:0]) | (bank_phase == 2'd1)) :
                                       (bank_phase != 2'd1));
    wire bank_last = bank_running & (bank_element == BANK_FINAL_ELEMENT) & (bank_phase == 2'd2) &
                     (bank_address == BANK_LAST[5:0]);

    reg         ram_check_early;
    reg         ram_check_late;
    reg  [7:0]  ram_addr_early;
    reg  [7:0]  ram_addr_late;
    reg         ram_last_bus;
    reg         ram_last_early;
    reg         ram_last_late;
    reg         rf_check_early;
    reg         rf_check_late;
    reg  [5:0]  rf_addr_early;
    reg  [5:0]  rf_addr_late;
    reg         rf_last_bus;
    reg         rf_last_early;
    reg         rf_last_late;

    // run control
    wire run_start = bist_request & ~bist_ack & ~bist_active & slice_idle;
    wire score_finished = bist_done_flags[0] | ram_last_late;
    wire bank_finished = bist_done_flags[8] | rf_last_late;
    wire run_end = bist_active & score_finished & bank_finished;

    always @(posedge clk) begin
        if (reset) begin
            bist_active <= 1'b0;
            bist_ack <= 1'b0;
            bist_results_valid <= 1'b0;
        end else begin
            if (run_start)
                bist_active <= 1'b1;
            else if (run_end)
                bist_active <= 1'b0;

            if (run_end)
                bist_ack <= 1'b1;
            else if (~bist_request)
                bist_ack <= 1'b0;

            if (run_start)
                bist_results_valid <= 1'b0;
            else if (run_end)
                bist_results_valid <= 1'b1;
        end
    end

    // sequencers
    always @(posedge clk) begin
        if (reset) begin
            score_state <= 13'd0;
            bank_state <= 13'd0;
        end else if (run_start) begin
            score_state <= {1'b1, 3'd0, 1'b0, 8'd0};
            bank_state <= {1'b1, 4'd0, 2'd0, 6'd0};
        end else begin
            score_state <= march_next(score_state, SCORE_LAST);
            bank_state <= bank_next(bank_state);
        end
    end

    // bist buses
    always @(posedge clk) begin
        if (reset) begin
            bist_ram_ce <= 1'b0;
            bist_ram_we <= 1'b0;
            bist_ram_check <= 1'b0;
            bist_rf_wen <= 1'b0;
            bist_rf_ren <= 1'b0;
            bist_rf_check <= 1'b0;
        end else begin
            bist_ram_ce <= score_read | score_write;
            bist_ram_we <= score_write;
            bist_ram_check <= score_read;
            bist_rf_wen <= bank_write;
            bist_rf_ren <= bank_read;
            bist_rf_check <= bank_read;
        end
    end

    always @(posedge clk) begin
        bist_ram_addr <= score_address;
        bist_ram_wbit <= write_value(score_element);
        bist_ram_expect <= read_value(score_element);
        bist_rf_waddr <= bank_address;
        bist_rf_wbit <= bank_in_march ? write_value(bank_element[2:0]) : (bank_phase == 2'd0);
        bist_rf_fields <= bank_in_march ? 4'b1111 : masked_field;
        bist_rf_raddr <= bank_address;
        bist_rf_expect <= bank_in_march ? {4{read_value(bank_element[2:0])}} : masked_field;
    end

    // the wrappers flag a mismatch two edges after the read cycle, so the address follows in step
    always @(posedge clk) begin
        if (reset) begin
            ram_check_early <= 1'b0;
            ram_check_late <= 1'b0;
            ram_last_bus <= 1'b0;
            ram_last_early <= 1'b0;
            ram_last_late <= 1'b0;
            rf_check_early <= 1'b0;
            rf_check_late <= 1'b0;
            rf_last_bus <= 1'b0;
            rf_last_early <= 1'b0;
            rf_last_late <= 1'b0;
        end else begin
            ram_check_early <= bist_ram_check;
            ram_check_late <= ram_check_early;
            ram_last_bus <= score_last;
            ram_last_early <= ram_last_bus;
            ram_last_late <= ram_last_early;
            rf_check_early <= bist_rf_check;
            rf_check_late <= rf_check_early;
            rf_last_bus <= bank_last;
            rf_last_early <= rf_last_bus;
            rf_last_late <= rf_last_early;
        end
    end

    always @(posedge clk) begin
        ram_addr_early <= bist_ram_addr;
        ram_addr_late <= ram_addr_early;
        rf_addr_early <= bist_rf_raddr;
        rf_addr_late <= rf_addr_early;
    end

    // per-macro results
    integer m;

    always @(posedge clk) begin
        if (reset | run_start) begin
            bist_done_flags <= 12'd0;
            bist_fail_flags <= 12'd0;
            bist_fail_addr <= 96'd0;
        end else begin
            for (m = 0; m < 8; m = m + 1) begin
                if (ram_check_late & bist_ram_error[m] & ~bist_fail_flags[m]) begin
                    bist_fail_flags[m] <= 1'b1;
                    bist_fail_addr[8*m +: 8] <= ram_addr_late;
                end
                if (ram_last_late)
                    bist_done_flags[m] <= 1'b1;
            end
            for (m = 8; m < 12; m = m + 1) begin
                if (rf_check_late & bist_rf_error[m-8] & ~bist_fail_flags[m]) begin
                    bist_fail_flags[m] <= 1'b1;
                    bist_fail_addr[8*m +: 8] <= {2'b00, rf_addr_late};
                end
                if (rf_last_late)
                    bist_done_flags[m] <= 1'b1;
            end
        end
    end

endmodule
