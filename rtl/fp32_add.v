module fp32_add (
  input clk,
  input [31:0] a,
  input [31:0] b,
  output reg [31:0] sum
);

  // order by magnitude
  wire a_larger = a[30:0] >= b[30:0];
  wire [31:0] larger = a_larger ? a : b;
  wire [31:0] smaller = a_larger ? b : a;
  wire [7:0] a_minus_b = a[30:23] - b[30:23];
  wire [7:0] b_minus_a = b[30:23] - a[30:23];
  wire [7:0] difference = a_larger ? a_minus_b : b_minus_a;

  reg order_sign;
  reg [7:0] order_exponent;
  reg [23:0] order_larger;
  reg [23:0] order_smaller;
  reg [4:0] order_shift;
  reg order_subtract;

  // a shift of 26 or more leaves only sticky bits, so 31 stands for all of them
  always @(posedge clk) begin
    order_sign <= larger[31];
    order_exponent <= larger[30:23];
    order_larger <= {larger[30:23] != 8'd0, larger[22:0]};
    order_smaller <= {smaller[30:23] != 8'd0, smaller[22:0]};
    order_shift <= (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];
    order_subtract <= a[31] ^ b[31];
  end

  // align
  wire [49:0] shifted = {order_smaller, 26'd0} >> order_shift;

  reg align_sign;
  reg [7:0] align_exponent;
  reg [23:0] align_larger;
  reg [26:0] align_smaller;
  reg align_subtract;

  always @(posedge clk) begin
    align_sign <= order_sign;
    align_exponent <= order_exponent;
    align_larger <= order_larger;
    align_smaller <= {shifted[49:24], shifted[23:0] != 24'd0};
    align_subtract <= order_subtract;
  end

  // add or subtract, count leading zeros
  // one adder for both, with the carry-in of the subtraction in an extra low bit
  wire [27:0] operand_larger = {1'b0, align_larger, 3'd0};
  wire [27:0] operand_smaller = {1'b0, align_smaller} ^ {28{align_subtract}};
  wire [28:0] carry_total = {operand_larger, 1'b1} + {operand_smaller, align_subtract};
  wire [27:0] total = carry_total[28:1];

  reg [4:0] leading_zeros;
  integer i;

  always @* begin
    leading_zeros = 5'd0;
    for (i = 0; i < 28; i = i + 1)
      if (total[i])
        leading_zeros = 5'd27 - i[4:0];
  end

  reg result_sign;
  reg [7:0] result_exponent;
  reg [27:0] result_total;
  reg [4:0] result_shift;
  reg result_zero;

  always @(posedge clk) begin
    result_sign <= align_sign;
    result_exponent <= align_exponent;
    result_total <= total;
    result_shift <= leading_zeros;
    result_zero <= total == 28'd0;
  end

  // normalize and round to nearest even; a clear top bit after the
  // increment means the significand carried out
  wire [27:0] normalized = result_total << result_shift;
  wire [23:0] significand = normalized[27:4];
  wire round_bit = normalized[3];
  wire sticky = normalized[2:0] != 3'd0;
  wire round_up = round_bit & (sticky | significand[0]);
  wire [23:0] rounded = significand + {23'd0, round_up};
  wire carry = ~rounded[23];

  // the exponent is the larger one plus one, less the leading zeros, plus
  // the rounding carry
  wire signed [9:0] exponent_base = $signed({2'd0, result_exponent}) + 10'sd1 - $signed({5'd0, result_shift});
  wire signed [9:0] exponent_next = exponent_base + 10'sd1;
  wire flush = result_zero | (carry ? exponent_next <= 10'sd0 : exponent_base <= 10'sd0);
  wire saturate = carry ? exponent_next >= 10'sd255 : exponent_base >= 10'sd255;
  wire [7:0] exponent = carry ? exponent_next[7:0] : exponent_base[7:0];

  always @(posedge clk) begin
    if (flush)
      sum <= 32'd0;
    else if (saturate)
      sum <= {result_sign, 31'h7F7F_FFFF};
    else
      sum <= {result_sign, exponent, rounded[22:0]};
  end

endmodule
