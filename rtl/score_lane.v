module score_lane #(
  parameter HEADS = 1
) (
  input clk,
  input head_select,
  input [HEADS*256-1:0] query_elements,
  input [HEADS*16-1:0] query_scales,
  input [HEADS*16-1:0] query_weights,
  input [255:0] key_elements,
  input [15:0] key_scales,
  output [31:0] weighted_head
);

  localparam WEIGHT_DELAY = 8;

  // head of this cycle
  wire [255:0] elements;
  wire [15:0] scales;
  wire [15:0] weight;

  generate
    if (HEADS == 1) begin : g_single
      assign elements = query_elements;
      assign scales = query_scales;
      assign weight = query_weights;
    end else begin : g_shared
      // The weight is used eight cycles after the elements, so the head
      // select travels with the data to pick the matching weight.
      reg [WEIGHT_DELAY-1:0] select_delay;

      always @(posedge clk)
        select_delay <= {select_delay[WEIGHT_DELAY-2:0], head_select};

      assign elements = head_select ? query_elements[511:256] : query_elements[255:0];
      assign scales = head_select ? query_scales[31:16] : query_scales[15:0];
      assign weight = select_delay[WEIGHT_DELAY-1] ? query_weights[31:16] : query_weights[15:0];
    end
  endgenerate

  // block dot products
  wire [31:0] block_low;
  wire [31:0] block_high;

  block_dot u_block_low (
    .clk(clk),
    .query_elements(elements[127:0]),
    .query_scale(scales[7:0]),
    .key_elements(key_elements[127:0]),
    .key_scale(key_scales[7:0]),
    .value(block_low)
  );

  block_dot u_block_high (
    .clk(clk),
    .query_elements(elements[255:128]),
    .query_scale(scales[15:8]),
    .key_elements(key_elements[255:128]),
    .key_scale(key_scales[15:8]),
    .value(block_high)
  );

  // head dot product
  wire [31:0] head;

  fp32_add u_head_add (
    .clk(clk),
    .a(block_low),
    .b(block_high),
    .sum(head)
  );

  // Clearing the exponent is enough for ReLU, because the multiplier takes
  // exponent zero as zero.
  wire [31:0] head_relu = {1'b0, head[31] ? 8'd0 : head[30:23], head[22:0]};

  fp32_mul u_weight_mul (
    .clk(clk),
    .a(head_relu),
    .weight(weight),
    .product(weighted_head)
  );

endmodule
