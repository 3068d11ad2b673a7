module fp32_mul (
  input clk,
  input [31:0] a,
  input [15:0] weight,
  output reg [31:0] product
);

  // The weight is BF16, so its significand has eight bits and the partial
  // product array has eight rows. A weight with exponent 0 or 0xFF counts
  // as zero.
  wire [23:0] a_significand = {1'b1, a[22:0]};
  wire [7:0] weight_significand = {1'b1, weight[6:0]};

  wire [31:0] rows [0:7];

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_row
      assign rows[j] = weight_significand[j] ? {8'd0, a_significand} << j : 32'd0;
    end
  endgenerate

  function [63:0] carry_save(input [31:0] x, input [31:0] y, input [31:0] z);
    carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // reduce eight rows to two
  wire [31:0] level1 [0:5];
  wire [31:0] level2 [0:3];
  wire [31:0] level3 [0:2];
  wire [31:0] level4 [0:1];

  assign {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
  assign level1[4] = rows[6];
  assign level1[5] = rows[7];
  assign {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);

  reg [31:0] partial_sum;
  reg [31:0] partial_carry;
  reg signed [9:0] partial_exponent;
  reg partial_sign;
  reg partial_zero;

  always @(posedge clk) begin
    partial_sum <= level4[0];
    partial_carry <= level4[1];
    partial_exponent <= $signed({2'd0, a[30:23]}) + $signed({2'd0, weight[14:7]}) - 10'sd127;
    partial_sign <= a[31] ^ weight[15];
    partial_zero <= (a[30:23] == 8'd0) | (weight[14:7] == 8'd0) | (weight[14:7] == 8'hFF);
  end

  // The exact product lies in [1, 4). Select the 24 significant bits, then
  // decide the rounding.
  wire [31:0] exact = partial_sum + partial_carry;
  wire high = exact[31];
  wire [23:0] significand = high ? exact[31:8] : exact[30:7];
  wire round_bit = high ? exact[7] : exact[6];
  wire sticky = high ? exact[6:0] != 7'd0 : exact[5:0] != 6'd0;
  wire round_up = round_bit & (sticky | significand[0]);

  // range flags for both outcomes of the rounding carry, so that the last
  // stage only selects
  wire signed [9:0] exponent_low = partial_exponent;
  wire signed [9:0] exponent_high = partial_exponent + 10'sd1;
  wire signed [9:0] exponent = high ? exponent_high : exponent_low;

  reg [23:0] round_significand;
  reg round_increment;
  reg [7:0] round_exponent;
  reg [7:0] round_exponent_next;
  reg round_sign;
  reg flush_plain;
  reg flush_carry;
  reg saturate_plain;
  reg saturate_carry;

  always @(posedge clk) begin
    round_significand <= significand;
    round_increment <= round_up;
    round_exponent <= exponent[7:0];
    round_exponent_next <= exponent[7:0] + 8'd1;
    round_sign <= partial_sign;
    flush_plain <= partial_zero | (high ? exponent_high <= 10'sd0 : exponent_low <= 10'sd0);
    flush_carry <= partial_zero | (high ? exponent_high <= -10'sd1 : exponent_low <= -10'sd1);
    saturate_plain <= high ? exponent_high >= 10'sd255 : exponent_low >= 10'sd255;
    saturate_carry <= high ? exponent_high >= 10'sd254 : exponent_low >= 10'sd254;
  end

  // round to nearest even; the significand starts with a one, so a clear
  // top bit after the increment means it carried out
  wire [23:0] rounded = round_significand + {23'd0, round_increment};
  wire carry = ~rounded[23];
  wire flush = carry ? flush_carry : flush_plain;
  wire saturate = carry ? saturate_carry : saturate_plain;

  always @(posedge clk) begin
    if (flush)
      product <= 32'd0;
    else if (saturate)
      product <= {round_sign, 31'h7F7F_FFFF};
    else
      product <= {round_sign, carry ? round_exponent_next : round_exponent, rounded[22:0]};
  end

endmodule
