module tap_ctrl (
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tap_tms,
    input  wire         tap_tdi,
    output reg          tap_tdo,
    output reg          tap_tdo_en,
    input  wire         clk,
    input  wire         reset,
    output wire         bist_request,
    input  wire         bist_ack,
    input  wire         bist_results_valid,
    input  wire [11:0]  bist_done_flags,
    input  wire [11:0]  bist_fail_flags,
    input  wire [95:0]  bist_fail_addr
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0] IDCODE      = 4'b0001;
    localparam [3:0] BIST_START  = 4'b1000;
    localparam [3:0] BIST_RESULT = 4'b1001;

    localparam [31:0] IDCODE_VALUE = 32'h3B1D_0A5B;

    // keep the encoding so that synthesis leaves four asynchronously cleared state flops
    (* fsm_encoding = "none" *)
    reg  [3:0]   state;
    reg  [3:0]   next_state;
    reg  [3:0]   instruction;
    reg  [3:0]   instruction_shift;
    reg  [31:0]  idcode_shift;
    reg  [119:0] result_shift;
    reg          bypass_shift;
    reg          start_shift;
    reg          request;
    wire         ack_sync;
    wire         results_valid_sync;
    wire         request_sync;

    // state machine
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (~trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // instruction register
    always @(negedge tck or negedge trst_n) begin
        if (~trst_n)
            instruction <= IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= IDCODE;
        else if (state == UPDATE_IR)
            instruction <= instruction_shift;
    end

    always @(posedge tck) begin
        if (state == CAPTURE_IR)
            instruction_shift <= 4'b0001;
        else if (state == SHIFT_IR)
            instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end

    // data registers
    wire select_idcode = (instruction == IDCODE);
    wire select_start = (instruction == BIST_START);
    wire select_result = (instruction == BIST_RESULT);

    wire capture_dr = (state == CAPTURE_DR);
    wire shift_dr = (state == SHIFT_DR);

    // results are stable while the run's acknowledge stands, or while they are valid and no run is asked for
    wire results_stable = ack_sync | (results_valid_sync & ~request);

    reg [119:0] result_word;
    integer m;

    always @(*) begin
        for (m = 0; m < 12; m = m + 1)
            result_word[10*m +: 10] = {bist_fail_addr[8*m +: 8], bist_fail_flags[m], bist_done_flags[m]};
    end

    always @(posedge tck) begin
        if (capture_dr & select_idcode)
            idcode_shift <= IDCODE_VALUE;
        else if (shift_dr & select_idcode)
            idcode_shift <= {tap_tdi, idcode_shift[31:1]};
    end

    always @(posedge tck) begin
        if (capture_dr & select_result)
            result_shift <= results_stable ? result_word : 120'd0;
        else if (shift_dr & select_result)
            result_shift <= {tap_tdi, result_shift[119:1]};
    end

    always @(posedge tck) begin
        if (capture_dr & select_start)
            start_shift <= request;
        else if (shift_dr & select_start)
            start_shift <= tap_tdi;
    end

    always @(posedge tck) begin
        if (capture_dr)
            bypass_shift <= 1'b0;
        else if (shift_dr)
            bypass_shift <= tap_tdi;
    end

    // bist request, held until the acknowledge is seen
    always @(negedge tck or negedge trst_n) begin
        if (~trst_n)
            request <= 1'b0;
        else if ((state == TEST_LOGIC_RESET) | ack_sync)
            request <= 1'b0;
        else if ((state == UPDATE_DR) & select_start & start_shift)
            request <= 1'b1;
    end

    sync_cell u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    assign bist_request = request_sync & ~reset;

    sync_cell u_ack_sync (
        .clk (tck),
        .d   (bist_ack),
        .q   (ack_sync)
    );

    sync_cell u_results_valid_sync (
        .clk (tck),
        .d   (bist_results_valid),
        .q   (results_valid_sync)
    );

    // test data out, launched on the falling edge
    reg shift_out;

    always @(*) begin
        if (state == SHIFT_IR)
            shift_out = instruction_shift[0];
        else if (select_idcode)
            shift_out = idcode_shift[0];
        else if (select_result)
            shift_out = result_shift[0];
        else if (select_start)
            shift_out = start_shift;
        else
            shift_out = bypass_shift;
    end

    always @(negedge tck) begin
        tap_tdo <= shift_out;
    end

    always @(negedge tck or negedge trst_n) begin
        if (~trst_n)
            tap_tdo_en <= 1'b0;
        else
            tap_tdo_en <= (state == SHIFT_DR) | (state == SHIFT_IR);
    end

endmodule
