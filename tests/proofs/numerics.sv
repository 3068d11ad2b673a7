module mul_carry_check (
    input wire        clk,
    input wire [31:0] a,
    input wire [15:0] weight
);

    wire [31:0] product;
    wire        high;
    wire [23:0] significand;
    wire        round_up;
    reg         filled = 1'b0;

    // the ports after product are internal nets that the script exposes
    fp32_mul dut (
        .clk         (clk),
        .a           (a),
        .weight      (weight),
        .product     (product),
        .high        (high),
        .significand (significand),
        .round_up    (round_up)
    );

    always @(posedge clk)
        filled <= 1'b1;

    // a product in [2, 4) never rounds up out of its binade
    always @* if (filled) assert (!(high && significand == 24'hFF_FFFF && round_up));

endmodule

module add_underflow_check (
    input wire        clk,
    input wire [31:0] a,
    input wire [31:0] b
);

    wire [31:0]       sum;
    wire              carry;
    wire              result_zero;
    wire signed [9:0] exponent_next;
    reg  [1:0]        filled = 2'd0;

    fp32_add dut (
        .clk           (clk),
        .a             (a),
        .b             (b),
        .sum           (sum),
        .carry         (carry),
        .result_zero   (result_zero),
        .exponent_next (exponent_next)
    );

    always @(posedge clk)
        if (filled != 2'd3)
            filled <= filled + 2'd1;

    // a sum that rounds up into the next binade never has a negative exponent, for any operands,
    // since a sum that small is exact
    always @* if (filled == 2'd3) assert (!(carry && !result_zero && exponent_next < 10'sd0));

endmodule

module add_cancel_check (
    input wire        clk,
    input wire [31:0] a,
    input wire [31:0] b
);

    wire [31:0] sum;
    wire [27:0] total;
    reg  [1:0]  filled = 2'd0;

    fp32_add dut (
        .clk   (clk),
        .a     (a),
        .b     (b),
        .sum   (sum),
        .total (total)
    );

    // block values: zero, the largest finite magnitude, or normal with the 11 low fraction bits clear
    always @* begin
        assume (a[30:0] == 31'd0 || a[30:0] == 31'h7F7F_FFFF || (a[30:23] != 8'd0 && a[30:23] != 8'hFF && a[10:0] == 11'd0));
        assume (b[30:0] == 31'd0 || b[30:0] == 31'h7F7F_FFFF || (b[30:23] != 8'd0 && b[30:23] != 8'hFF && b[10:0] == 11'd0));
    end

    always @(posedge clk)
        if (filled != 2'd2)
            filled <= filled + 2'd1;

    // a nonzero sum keeps a set bit at position 12 or above, so it has at most 15 leading zeros
    always @* if (filled == 2'd2) assert (total == 28'd0 || total[27:12] != 16'd0);

endmodule

module block_form_check (
    input wire         clk,
    input wire [127:0] query_elements,
    input wire [7:0]   query_scale,
    input wire [127:0] key_elements,
    input wire [7:0]   key_scale
);

    wire [31:0] value;
    reg         filled = 1'b0;

    block_dot dut (
        .clk            (clk),
        .query_elements (query_elements),
        .query_scale    (query_scale),
        .key_elements   (key_elements),
        .key_scale      (key_scale),
        .value          (value)
    );

    always @(posedge clk)
        filled <= 1'b1;

    always @* if (filled) assert (value[30:0] == 31'd0 || value[30:0] == 31'h7F7F_FFFF ||
                                  (value[30:23] != 8'd0 && value[30:23] != 8'hFF && value[10:0] == 11'd0));

endmodule
