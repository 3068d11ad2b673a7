module head_sum #(
  parameter SCORE_LANES = 4,
  // register stages of score_lane from its key input to its output
  parameter LANE_LATENCY = 11
) (
  input clk,
  input reset,
  input [SCORE_LANES*32-1:0] lane_heads,
  input token_valid,
  input token_last,
  input token_early,
  output reg score_valid,
  output reg [31:0] score_key,
  output reg [12:0] score_token,
  output reg score_last,
  output reg score_early,
  output pipe_busy
);

  // With two lanes a token takes two cycles, and the first head of each
  // pair waits one cycle for the second.
  localparam PAIR_DELAY = (SCORE_LANES == 4) ? 0 : 1;
  localparam ADD_LATENCY = 4;
  localparam DEPTH = LANE_LATENCY + PAIR_DELAY + 2 * ADD_LATENCY;

  // token sideband
  reg [DEPTH-1:0] valid_line;
  reg [DEPTH-1:0] last_line;
  reg [DEPTH-1:0] early_line;

  always @(posedge clk) begin
    if (reset)
      valid_line <= {DEPTH{1'b0}};
    else
      valid_line <= {valid_line[DEPTH-2:0], token_valid};
    last_line <= {last_line[DEPTH-2:0], token_last};
    early_line <= {early_line[DEPTH-2:0], token_early};
  end

  assign pipe_busy = token_valid | (valid_line != {DEPTH{1'b0}}) | score_valid;

  // pair operands
  wire [31:0] head0;
  wire [31:0] head1;
  wire [31:0] head2;
  wire [31:0] head3;

  generate
    if (SCORE_LANES == 4) begin : g_four
      assign head0 = lane_heads[31:0];
      assign head1 = lane_heads[63:32];
      assign head2 = lane_heads[95:64];
      assign head3 = lane_heads[127:96];
    end else begin : g_two
      reg [31:0] first_low;
      reg [31:0] first_high;

      always @(posedge clk)
        if (valid_line[LANE_LATENCY-1]) begin
          first_low <= lane_heads[31:0];
          first_high <= lane_heads[63:32];
        end

      assign head0 = first_low;
      assign head1 = lane_heads[31:0];
      assign head2 = first_high;
      assign head3 = lane_heads[63:32];
    end
  endgenerate

  // (h0 + h1) + (h2 + h3)
  wire [31:0] pair_low;
  wire [31:0] pair_high;
  wire [31:0] score;

  fp32_add u_pair_low (
    .clk(clk),
    .a(head0),
    .b(head1),
    .sum(pair_low)
  );

  fp32_add u_pair_high (
    .clk(clk),
    .a(head2),
    .b(head3),
    .sum(pair_high)
  );

  fp32_add u_total (
    .clk(clk),
    .a(pair_low),
    .b(pair_high),
    .sum(score)
  );

  // order-preserving key and token index
  reg [12:0] next_token;
  wire output_valid = valid_line[DEPTH-1];

  always @(posedge clk) begin
    if (reset) begin
      score_valid <= 1'b0;
      next_token <= 13'd0;
    end else begin
      score_valid <= output_valid;
      if (output_valid)
        next_token <= last_line[DEPTH-1] ? 13'd0 : next_token + 13'd1;
    end
    score_key <= score[31] ? ~score : {1'b1, score[30:0]};
    score_token <= next_token;
    score_last <= output_valid & last_line[DEPTH-1];
    score_early <= output_valid & early_line[DEPTH-1];
  end

endmodule
