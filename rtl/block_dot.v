module block_dot (
  input clk,
  input [127:0] query_elements,
  input [7:0] query_scale,
  input [127:0] key_elements,
  input [7:0] key_scale,
  output reg [31:0] value
);

  // An E2M1 magnitude in halves is 2^e times 1 or 1.5, with e = code[2:1]
  // (code 1 is one half). A product in quarters is then 4, 6 or 9 shifted
  // left by eq + ek, over four. Each row holds the product in one's
  // complement offset by 256, and the missing +1 of a negative product is
  // added as a single bit in a free carry position of the tree.
  function [8:0] product_row(input [3:0] query, input [3:0] key);
    reg query_half;
    reg key_half;
    reg [2:0] exponent;
    reg [3:0] pattern;
    reg [10:0] shifted;
    reg [7:0] magnitude;
    reg negative;
    begin
      query_half = query[0] & (query[2:1] != 2'd0);
      key_half = key[0] & (key[2:1] != 2'd0);
      exponent = query[2:1] + key[2:1];
      if (query_half & key_half)
        pattern = 4'd9;
      else if (query_half | key_half)
        pattern = 4'd6;
      else
        pattern = 4'd4;
      shifted = {7'd0, pattern} << exponent;
      if (query[2:0] == 3'd0 || key[2:0] == 3'd0)
        magnitude = 8'd0;
      else
        magnitude = shifted[9:2];
      negative = query[3] ^ key[3];
      product_row = {~negative, magnitude ^ {8{negative}}};
    end
  endfunction

  // A 4:2 compressor with three XOR levels. Each carry row takes one extra
  // bit at its free low position.
  function [27:0] compress(input [13:0] a, input [13:0] b, input [13:0] c, input [13:0] d,
                           input low_bit, input high_bit);
    reg [13:0] majority;
    reg [13:0] carry_in;
    reg [13:0] parity;
    reg [13:0] sum;
    reg [13:0] carry;
    begin
      majority = (a & b) | (a & c) | (b & c);
      carry_in = {majority[12:0], low_bit};
      parity = (a ^ b) ^ (c ^ d);
      sum = parity ^ carry_in;
      carry = (parity & carry_in) | (~parity & d);
      compress = {carry[12:0], high_bit, sum};
    end
  endfunction

  // products
  wire [13:0] rows [0:31];
  wire [31:0] signs;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_product
      assign rows[i] = {5'd0, product_row(query_elements[4*i +: 4], key_elements[4*i +: 4])};
      assign signs[i] = query_elements[4*i + 3] ^ key_elements[4*i + 3];
    end
  endgenerate

  // tree levels 1 and 2
  wire [13:0] level1 [0:15];
  wire [13:0] level2 [0:7];

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_level1
      assign {level1[2*i + 1], level1[2*i]} = compress(rows[4*i], rows[4*i + 1], rows[4*i + 2], rows[4*i + 3],
                                                       signs[2*i], signs[2*i + 1]);
    end
    for (i = 0; i < 4; i = i + 1) begin : g_level2
      assign {level2[2*i + 1], level2[2*i]} = compress(level1[4*i], level1[4*i + 1], level1[4*i + 2], level1[4*i + 3],
                                                       signs[16 + 2*i], signs[17 + 2*i]);
    end
  endgenerate

  // Each row is a register of its own. As an array the rows were inferred as
  // a memory and merged into wide words, which renamed every bit.
  wire [13:0] partial [0:7];
  reg [7:0] partial_signs;
  reg [8:0] scale_sum;
  reg scale_error;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_partial
      reg [13:0] row;

      always @(posedge clk)
        row <= level2[i];

      assign partial[i] = row;
    end
  endgenerate

  always @(posedge clk) begin
    partial_signs <= signs[31:24];
    scale_sum <= query_scale + key_scale;
    scale_error <= (query_scale == 8'hFF) | (key_scale == 8'hFF);
  end

  // tree levels 3 and 4, carry propagate
  wire [13:0] level3 [0:3];
  wire [13:0] level4 [0:1];

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_level3
      assign {level3[2*i + 1], level3[2*i]} = compress(partial[4*i], partial[4*i + 1], partial[4*i + 2], partial[4*i + 3],
                                                       partial_signs[2*i], partial_signs[2*i + 1]);
    end
  endgenerate

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2], level3[3], partial_signs[4], partial_signs[5]);

  // The carry-in rides in an extra low bit so that this stays one two-input
  // adder. The offset of 32 x 256 is 2^13, so it only flips the top bit.
  wire [14:0] carry_sum = {level4[0], partial_signs[6]} + {level4[1], partial_signs[6]};
  wire [13:0] total = {~carry_sum[14], carry_sum[13:1]};

  reg [13:0] sum;
  reg last_sign;
  reg signed [9:0] exponent_base;
  reg zero_scale;

  always @(posedge clk) begin
    sum <= total;
    last_sign <= partial_signs[7];
    exponent_base <= $signed({1'b0, scale_sum}) - 10'sd117;
    zero_scale <= scale_error;
  end

  // magnitude, taking in the last product's +1
  wire negative_sum = sum[13];
  wire [13:0] magnitude_sum = (sum ^ {14{negative_sum}}) + {13'd0, last_sign ^ negative_sum};

  reg [3:0] leading_zeros;
  integer b;

  always @* begin
    leading_zeros = 4'd13;
    for (b = 0; b < 13; b = b + 1)
      if (magnitude_sum[b])
        leading_zeros = 4'd12 - b[3:0];
  end

  reg [12:0] magnitude;
  reg [3:0] shift;
  reg negative;
  reg signed [9:0] exponent_offset;
  reg zero_block;

  always @(posedge clk) begin
    magnitude <= magnitude_sum[12:0];
    shift <= leading_zeros;
    negative <= negative_sum;
    exponent_offset <= exponent_base;
    zero_block <= zero_scale | (magnitude_sum == 14'd0);
  end

  // normalize and scale; the value is S x 2^(eq + ek - 256), so the biased
  // exponent is eq + ek - 117 less the leading zeros
  wire [12:0] normalized = magnitude << shift;
  wire signed [9:0] exponent = exponent_offset - $signed({6'd0, shift});
  wire flush = zero_block | (exponent <= 10'sd0);
  wire saturate = exponent >= 10'sd255;

  always @(posedge clk) begin
    if (flush)
      value <= 32'd0;
    else if (saturate)
      value <= {negative, 31'h7F7F_FFFF};
    else
      value <= {negative, exponent[7:0], normalized[11:0], 11'd0};
  end

endmodule
