`timescale 1ns/1ps

module bonobo_idx_tb;

  localparam real APB_PERIOD = 10.0;
  localparam real TAP_PERIOD = 20.0;

  localparam integer MAX_TOKENS = 8192;
  localparam integer MAX_REQUESTS = 1024;
  localparam integer CORE_RESET_CYCLES = 16;
  localparam integer APB_RESET_CYCLES = 4;
  localparam integer RESET_LATENCY = 6;
  localparam integer BANK_CLEAR_CYCLES = 64;
  localparam integer MARCH_CYCLES = 2560;
  localparam integer SKIP_SEARCH_CYCLES = 100;
  localparam integer WINDOW_PCLK_CYCLES = 8;
  localparam integer EVENT_PCLK_CYCLES = 16;

  localparam [11:0] ADDR_K = 12'h000;
  localparam [11:0] ADDR_LENGTH = 12'h004;
  localparam [11:0] ADDR_STATUS = 12'h008;
  localparam [11:0] ADDR_FLAGS = 12'h00C;
  localparam [11:0] ADDR_LAST_LENGTH = 12'h010;
  localparam [11:0] ADDR_REQUEST_COUNT = 12'h014;
  localparam [11:0] ADDR_SURPLUS_COUNT = 12'h018;
  localparam [11:0] ADDR_ERROR_COUNT = 12'h01C;
  localparam [11:0] ADDR_SCORE_INDEX = 12'h020;
  localparam [11:0] ADDR_SCORE_DATA = 12'h024;
  localparam [11:0] ADDR_BIST_SUMMARY = 12'h030;
  localparam [11:0] ADDR_BIST_ADDR = 12'h040;

  localparam [31:0] STATUS_IDLE = 32'h01;
  localparam [31:0] STATUS_CONFIG_PENDING = 32'h02;
  localparam [31:0] STATUS_BIST_RUNNING = 32'h04;
  localparam [31:0] STATUS_SCORE_VALID = 32'h08;
  localparam [31:0] STATUS_CORE_READY = 32'h10;
  localparam [31:0] STATUS_FLAG_ANY = 32'h20;

  localparam [31:0] FLAG_EARLY_LAST = 32'h01;
  localparam [31:0] FLAG_SURPLUS = 32'h02;
  localparam [31:0] FLAG_SCALE_ERROR = 32'h04;
  localparam [31:0] FLAG_WEIGHT_ERROR = 32'h08;
  localparam [31:0] FLAG_FRAME_ERROR = 32'h10;

  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_BIST_START = 4'b1000;
  localparam [3:0] IR_BIST_RESULT = 4'b1001;
  localparam [3:0] IR_BYPASS = 4'b1111;
  localparam [31:0] IDCODE_VALUE = 32'h3B1D_0A5B;

  localparam integer PROFILE_RELU = 0;
  localparam integer PROFILE_SPREAD = 1;
  localparam integer PROFILE_TIES = 2;
  localparam integer PROFILE_NEGATIVE = 3;
  localparam integer PROFILE_EXTREME = 4;
  localparam integer PROFILE_CARRY = 5;
  localparam integer PROFILE_SATURATED = 6;
  localparam integer PROFILE_WIDE = 7;

  localparam integer MARK_FIRST_QUERY = 1;
  localparam integer MARK_FIRST_KEY = 2;
  localparam integer MARK_LAST_KEY = 4;

  localparam integer SINK_ALWAYS = 0;
  localparam integer SINK_RANDOM = 1;
  localparam integer SINK_BURSTS = 2;

  // ports

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [255:0] s_axis_tdata = '0;
  reg [32:0] s_axis_tuser = '0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  reg m_axis_tready = 1'b0;
  reg pclk = 1'b0;
  reg presetn = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = '0;
  reg [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  reg tck = 1'b0;
  reg trst_n = 1'b1;
  reg tap_tms = 1'b1;
  reg tap_tdi = 1'b0;
  wire tap_tdo;
  wire tap_tdo_en;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [23:0] scan_in = '0;
  wire [23:0] scan_out;

  bonobo_idx dut (
    .clk (clk),
    .rst_n (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pclk (pclk),
    .presetn (presetn),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck (tck),
    .trst_n (trst_n),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // clocks

  real core_period = 1.0;
  bit tck_enable = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    #0.137;
    forever begin
      clk = 1'b1;
      #(core_period / 2.0);
      clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.71;
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  initial begin
    #7.93;
    forever begin
      wait (tck_enable);
      tck = 1'b1;
      #(TAP_PERIOD / 2.0);
      tck = 1'b0;
      #(TAP_PERIOD / 2.0);
    end
  end

  // verdict

  integer error_count = 0;
  string test_name = "workload";
  real watchdog_ns = 200000.0;
  bit figure_seen = 1'b0;
  integer figure_cycles = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_value(input string what, input longint got, input longint expected);
    if (got != expected)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (figure_seen)
      $display("FIGURE select_cycles %0d", figure_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in +test=%s", error_count, test_name);
    $finish;
    forever
      @(posedge clk);
  endtask

  task automatic stop_run(input string message);
    fail(message);
    finish_run();
  endtask

  initial begin
    #1.0;
    #(watchdog_ns);
    stop_run($sformatf("watchdog: +test=%s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // fp32 reference arithmetic

  function automatic logic [31:0] fp_round(input bit negative, input logic [63:0] magnitude, input integer exponent);
    integer length;
    integer shift;
    integer biased;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    if (magnitude == 0)
      return 32'h0;
    length = 0;
    for (int i = 63; i >= 0; i--)
      if (magnitude[i] && length == 0)
        length = i + 1;
    shift = length - 24;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude - (kept << shift);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
    end else begin
      kept = magnitude << (-shift);
    end
    biased = exponent + shift + 150;
    if (biased >= 255)
      return negative ? 32'hFF7F_FFFF : 32'h7F7F_FFFF;
    if (biased <= 0)
      return 32'h0;
    return {negative, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] greater;
    logic [31:0] lesser;
    integer difference;
    logic [63:0] magnitude_greater;
    logic [63:0] magnitude_lesser;
    if (a[30:23] == 0)
      return (b[30:23] == 0) ? 32'h0 : b;
    if (b[30:23] == 0)
      return a;
    if (a[30:0] >= b[30:0]) begin
      greater = a;
      lesser = b;
    end else begin
      greater = b;
      lesser = a;
    end
    difference = int'(greater[30:23]) - int'(lesser[30:23]);

    // beyond 39 positions the smaller operand is under a quarter of the larger one's ulp
    if (difference > 39)
      return greater;
    magnitude_greater = {40'd1, greater[22:0]} << difference;
    magnitude_lesser = {40'd1, lesser[22:0]};
    if (greater[31] == lesser[31])
      return fp_round(greater[31], magnitude_greater + magnitude_lesser, int'(lesser[30:23]) - 150);
    if (magnitude_greater == magnitude_lesser)
      return 32'h0;
    return fp_round(greater[31], magnitude_greater - magnitude_lesser, int'(lesser[30:23]) - 150);
  endfunction

  function automatic logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
    logic [63:0] product;
    if (a[30:23] == 0 || b[30:23] == 0)
      return 32'h0;
    product = {40'd1, a[22:0]} * {40'd1, b[22:0]};
    return fp_round(a[31] ^ b[31], product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  function automatic logic [31:0] relu(input logic [31:0] value);
    return value[31] ? 32'h0 : value;
  endfunction

  function automatic integer e2m1_halves(input logic [3:0] code);
    integer magnitude;
    case (code[2:0])
      3'd0: magnitude = 0;
      3'd1: magnitude = 1;
      3'd2: magnitude = 2;
      3'd3: magnitude = 3;
      3'd4: magnitude = 4;
      3'd5: magnitude = 6;
      3'd6: magnitude = 8;
      default: magnitude = 12;
    endcase
    return code[3] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] block_value(input integer total, input logic [7:0] query_scale, input logic [7:0] key_scale);
    if (query_scale == 8'hFF || key_scale == 8'hFF || total == 0)
      return 32'h0;
    return fp_round(total < 0, 64'(total < 0 ? -total : total), int'(query_scale) + int'(key_scale) - 256);
  endfunction

  function automatic logic [31:0] weight_value(input logic [15:0] bf16);
    if (bf16[14:7] == 8'h00 || bf16[14:7] == 8'hFF)
      return 32'h0;
    return {bf16, 16'h0};
  endfunction

  function automatic logic [31:0] score_key(input logic [31:0] score);
    return score[31] ? ~score : (score | 32'h8000_0000);
  endfunction

  // request data and model

  logic [255:0] query_data [0:3];
  logic [15:0] query_scale [0:3];
  logic [15:0] query_weight [0:3];
  logic [63:0] query_signs;
  logic [255:0] key_data [0:MAX_TOKENS-1];
  logic [15:0] key_scale [0:MAX_TOKENS-1];
  logic key_query_flag [0:MAX_TOKENS-1];
  logic [31:0] model_key [0:MAX_TOKENS-1];
  logic [31:0] stored_key [0:MAX_TOKENS-1];
  logic [255:0] tie_pool_data [0:3];
  logic [15:0] tie_pool_scale [0:3];
  integer selected [$];
  logic [31:0] model_threshold;

  // the query is packed as {weight, scale, elements} per head, head 0 lowest
  function automatic logic [31:0] token_score(input logic [1151:0] query, input logic [255:0] data, input logic [15:0] scale);
    integer key_halves [0:63];
    integer query_halves [0:63];
    logic [31:0] weighted [0:3];
    logic [287:0] head_query;
    integer total_low;
    integer total_high;
    logic [31:0] head;
    for (int i = 0; i < 64; i++)
      key_halves[i] = e2m1_halves(data[4*i +: 4]);
    for (int h = 0; h < 4; h++) begin
      head_query = query[288*h +: 288];
      for (int i = 0; i < 64; i++)
        query_halves[i] = e2m1_halves(head_query[4*i +: 4]);
      total_low = 0;
      total_high = 0;
      for (int i = 0; i < 32; i++) begin
        total_low = total_low + query_halves[i] * key_halves[i];
        total_high = total_high + query_halves[i + 32] * key_halves[i + 32];
      end
      head = relu(fp_add(block_value(total_low, head_query[263:256], scale[7:0]),
                         block_value(total_high, head_query[271:264], scale[15:8])));
      weighted[h] = fp_mul(head, weight_value(head_query[287:272]));
    end
    return fp_add(fp_add(weighted[0], weighted[1]), fp_add(weighted[2], weighted[3]));
  endfunction

  task automatic score_tokens(input integer count);
    logic [1151:0] query;
    for (int h = 0; h < 4; h++)
      query[288*h +: 288] = {query_weight[h], query_scale[h], query_data[h]};
    for (int t = 0; t < count; t++)
      model_key[t] = score_key(token_score(query, key_data[t], key_scale[t]));
  endtask

  task automatic select_tokens(input integer count, input integer k);
    logic [31:0] sorted [];
    integer above;
    integer ties;
    selected.delete();
    model_threshold = 32'h0;
    if (k >= count) begin
      for (int t = 0; t < count; t++)
        selected.push_back(t);
      return;
    end
    sorted = new[count];
    for (int t = 0; t < count; t++)
      sorted[t] = model_key[t];
    sorted.rsort();
    model_threshold = sorted[k - 1];
    above = 0;
    for (int t = 0; t < count; t++)
      if (model_key[t] > model_threshold)
        above = above + 1;
    ties = k - above;
    for (int t = 0; t < count; t++) begin
      if (model_key[t] > model_threshold) begin
        selected.push_back(t);
      end else if (model_key[t] == model_threshold && ties > 0) begin
        selected.push_back(t);
        ties = ties - 1;
      end
    end
  endtask

  // data generator

  localparam integer SIGNS_RANDOM = 0;
  localparam integer SIGNS_GIVEN = 1;
  localparam integer SIGNS_OPPOSED = 2;

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] step_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [63:0] next_random();
    return step_random(random_state);
  endfunction

  // 64 e2m1 elements with magnitudes from lowest to 7
  function automatic logic [255:0] random_elements(inout logic [63:0] state, input logic [63:0] signs,
                                                   input integer sign_mode, input integer lowest);
    logic [63:0] value;
    logic [255:0] elements;
    logic sign;
    for (int i = 0; i < 64; i++) begin
      value = step_random(state);
      case (sign_mode)
        SIGNS_GIVEN: sign = signs[i];
        SIGNS_OPPOSED: sign = !signs[i];
        default: sign = value[47];
      endcase
      elements[4*i +: 4] = {sign, 3'(lowest + int'(value[31:0] % 32'(8 - lowest)))};
    end
    return elements;
  endfunction

  function automatic integer random_below(input integer limit);
    logic [63:0] value;
    value = next_random();
    return int'(value % 64'(limit));
  endfunction

  function automatic integer random_between(input integer low, input integer high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [7:0] extreme_scale();
    case (random_below(12))
      0: return 8'h00;
      1: return 8'h01;
      2: return 8'h10;
      3: return 8'hF0;
      4: return 8'hFD;
      5: return 8'hFE;
      6: return 8'hFF;
      default: return 8'(random_between(110, 145));
    endcase
  endfunction

  function automatic logic [15:0] random_weight(input integer profile);
    logic [7:0] exponent;
    logic sign;
    exponent = 8'(random_between(122, 132));
    sign = 1'b0;
    case (profile)
      PROFILE_SPREAD, PROFILE_TIES: sign = (random_below(4) == 0);
      PROFILE_NEGATIVE: sign = 1'b1;
      PROFILE_EXTREME: begin
        sign = random_below(2) == 1;
        case (random_below(6))
          0: exponent = 8'h00;
          1: exponent = 8'hFF;
          2: exponent = 8'h01;
          3: exponent = 8'hFE;
          default: exponent = 8'(random_between(100, 160));
        endcase
      end
      default: sign = 1'b0;
    endcase
    return {sign, exponent, 7'(random_below(128))};
  endfunction

  task automatic generate_query(input integer profile);
    integer sign_mode;
    query_signs = next_random();
    sign_mode = (profile == PROFILE_RELU || profile == PROFILE_NEGATIVE || profile == PROFILE_SATURATED ||
                 profile == PROFILE_WIDE) ? SIGNS_GIVEN : SIGNS_RANDOM;
    for (int h = 0; h < 4; h++) begin
      query_data[h] = random_elements(random_state, query_signs, sign_mode, 1);
      if (profile == PROFILE_CARRY)
        query_scale[h] = {8'd100, 8'd100};
      else if (profile == PROFILE_EXTREME)
        query_scale[h] = {extreme_scale(), extreme_scale()};
      else
        query_scale[h] = {8'(random_between(124, 130)), 8'(random_between(124, 130))};
      query_weight[h] = random_weight(profile);
    end

    // every head holds 24 elements of 6.0 and 8 of 0.5 in each block, so that each lane's multiplier sees the carry
    if (profile == PROFILE_CARRY) begin
      for (int h = 0; h < 4; h++) begin
        query_weight[h] = 16'h3FC1;
        for (int i = 0; i < 64; i++)
          query_data[h][4*i +: 4] = (i % 32 < 24) ? 4'h7 : 4'h1;
      end
    end

    // heads 1 and 3 weighted wide_shift binades above heads 0 and 2, or below when wide_swap is set
    if (profile == PROFILE_WIDE)
      for (int h = 0; h < 4; h++)
        query_weight[h] = {1'(random_below(2)), 8'((h % 2 == 1) != wide_swap ? 100 + wide_shift : 100), 7'(random_below(128))};

    // the most negative finite weight on every head
    if (profile == PROFILE_SATURATED)
      for (int h = 0; h < 4; h++)
        query_weight[h] = 16'hFF7F;
    for (int p = 0; p < 4; p++) begin
      tie_pool_data[p] = random_elements(random_state, 64'h0, SIGNS_RANDOM, 0);
      tie_pool_scale[p] = {8'(random_between(124, 130)), 8'(random_between(124, 130))};
    end
  endtask

  task automatic build_key(input integer profile, input integer token);
    key_query_flag[token] = 1'b0;
    case (profile)
      PROFILE_RELU: begin

        // a key against every query sign makes every head sum negative, so ReLU gives zero
        if (random_below(100) < 85)
          key_data[token] = random_elements(random_state, query_signs, SIGNS_OPPOSED, 0);
        else
          key_data[token] = random_elements(random_state, query_signs, SIGNS_RANDOM, 0);
        key_scale[token] = {8'(random_between(122, 132)), 8'(random_between(122, 132))};
      end
      PROFILE_TIES: begin
        key_data[token] = tie_pool_data[random_below(4)];
        key_scale[token] = tie_pool_scale[0];
      end
      PROFILE_EXTREME: begin
        key_data[token] = random_elements(random_state, 64'h0, SIGNS_RANDOM, 0);
        key_scale[token] = {extreme_scale(), extreme_scale()};
      end
      PROFILE_CARRY: begin

        // block sums 2,716 and 2,122 twelve binades apart give the head significand 11,126,858,
        // and times 1.5078125 it rounds up into the next binade, at biased exponent 75, 95 or 115
        // for the scale base 80
        if (token % 4 == 3) begin
          key_data[token] = random_elements(random_state, 64'h0, SIGNS_RANDOM, 0);
          key_scale[token] = {8'd100, 8'd100};
        end else begin
          key_data[token] = '0;
          for (int i = 0; i < 18; i++)
            key_data[token][4*i +: 4] = 4'h7;
          key_data[token][4*18 +: 4] = 4'h6;
          key_data[token][4*19 +: 4] = 4'h2;
          key_data[token][4*24 +: 4] = 4'h4;
          for (int i = 32; i < 46; i++)
            key_data[token][4*i +: 4] = 4'h7;
          key_data[token][4*46 +: 4] = 4'h6;
          key_data[token][4*56 +: 4] = 4'h6;
          key_data[token][4*57 +: 4] = 4'h2;
          key_scale[token] = {8'(carry_scale + 20 * (token % 4)), 8'(carry_scale + 12 + 20 * (token % 4))};
        end
      end
      PROFILE_WIDE: begin

        // keys aligned with the query signs, so that no head is cut to zero by ReLU
        key_data[token] = random_elements(random_state, query_signs, SIGNS_GIVEN, 0);
        key_scale[token] = {8'(random_between(120, 134)), 8'(random_between(120, 134))};
      end
      PROFILE_SATURATED: begin

        // tokens 0 to 3 saturate to the key 0x0080_0000 in the lowest top-byte bucket, and the rest score +0
        if (token < 4)
          key_data[token] = random_elements(random_state, query_signs, SIGNS_GIVEN, 7);
        else
          key_data[token] = '0;
        key_scale[token] = {8'd127, 8'd127};
      end
      default: begin
        key_data[token] = random_elements(random_state, 64'h0, SIGNS_RANDOM, 0);
        key_scale[token] = {8'(random_between(120, 134)), 8'(random_between(120, 134))};
      end
    endcase
  endtask

  task automatic generate_keys(input integer profile, input integer count);
    for (int t = 0; t < count; t++)
      build_key(profile, t);
  endtask

  // give the first tokens large positive scores, to show stale keys in a later short segment
  task automatic generate_boost(input integer count);
    for (int t = 0; t < count; t++) begin
      key_data[t] = random_elements(random_state, query_signs, SIGNS_GIVEN, 7);
      key_scale[t] = {8'(135 + t), 8'(135 + t)};
    end
  endtask

  // request bookkeeping

  logic [289:0] source_beats [$];
  integer source_marks [$];
  integer source_owner [$];
  logic [72:0] expected_beats [$];
  integer expected_owner [$];

  integer request_total = 0;
  integer request_settled = 0;
  integer request_k [0:MAX_REQUESTS-1];
  integer request_length [0:MAX_REQUESTS-1];
  integer request_count [0:MAX_REQUESTS-1];
  bit request_early [0:MAX_REQUESTS-1];
  bit request_figure [0:MAX_REQUESTS-1];
  bit request_taken [0:MAX_REQUESTS-1];
  bit request_keys_done [0:MAX_REQUESTS-1];
  bit request_done [0:MAX_REQUESTS-1];
  integer request_query_cycle [0:MAX_REQUESTS-1];
  integer request_query_wait [0:MAX_REQUESTS-1];
  integer request_first_key_cycle [0:MAX_REQUESTS-1];
  integer request_last_key_cycle [0:MAX_REQUESTS-1];
  integer request_done_cycle [0:MAX_REQUESTS-1];
  real request_first_key_time [0:MAX_REQUESTS-1];
  real request_last_key_time [0:MAX_REQUESTS-1];
  integer request_beats_seen [0:MAX_REQUESTS-1];

  integer expected_requests = 0;
  integer expected_surplus = 0;
  integer expected_scale_errors = 0;
  integer expected_weight_errors = 0;
  integer expected_frame_errors = 0;
  logic [31:0] expected_flags = 32'h0;
  logic [31:0] expected_last_length = 32'h0;

  integer stray_before = 0;
  bit stray_inside = 1'b0;
  integer query_last_on = -1;

  integer carry_scale = 80;
  integer wide_shift = 0;
  bit wide_swap = 1'b0;
  integer apb_k = 2048;
  integer apb_length = 8192;

  function automatic logic [289:0] make_beat(input logic last, input logic [32:0] user, input logic [255:0] data);
    return {last, user, data};
  endfunction

  function automatic bit scale_error_of(input logic [15:0] scale);
    return scale[7:0] == 8'hFF || scale[15:8] == 8'hFF;
  endfunction

  // the last of keys_sent beats carries tlast
  task automatic enqueue_request(input integer k, input integer length, input integer keys_sent, input integer tlast_at);
    integer count;
    integer request;
    bit early;
    integer surplus;
    integer scale_errors;
    integer weight_errors;
    integer frame_errors;
    integer fields;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    integer mark;
    logic [32:0] user;

    early = 1'b0;
    if (tlast_at < length) begin
      count = tlast_at;
      early = 1'b1;
    end else begin
      count = length;
    end
    surplus = keys_sent - count;
    if (keys_sent < 1 || tlast_at != keys_sent)
      stop_run($sformatf("bench: request of %0d keys with tlast at %0d and LENGTH %0d is not framed", keys_sent, tlast_at, length));

    // surplus beats carry no scale error, so that only segment beats count
    for (int t = count; t < keys_sent; t++)
      if (scale_error_of(key_scale[t]))
        key_scale[t] = 16'h7F7F;

    score_tokens(count);
    select_tokens(count, k);

    request = request_total;
    request_total = request_total + 1;
    request_k[request] = k;
    request_length[request] = length;
    request_count[request] = count;
    request_early[request] = early;
    request_figure[request] = (count == 8192 && k == 2048 && sink_mode == SINK_ALWAYS);
    request_taken[request] = 1'b0;
    request_keys_done[request] = 1'b0;
    request_done[request] = 1'b0;
    request_beats_seen[request] = 0;

    // expected index beats
    for (int start = 0; start < selected.size(); start += 4) begin
      fields = (selected.size() - start < 4) ? selected.size() - start : 4;
      data = 64'h0;
      for (int f = 0; f < fields; f++)
        data[16*f +: 16] = 16'(selected[start + f]);
      last = (start + 4 >= selected.size());
      keep = last ? 8'(8'hFF >> (8 - 2 * fields)) : 8'hFF;
      expected_beats.push_back({last, keep, data});
      expected_owner.push_back(request);
    end

    // stored keys that the window will show
    for (int t = 0; t < count; t++)
      stored_key[t] = model_key[t];
    for (int t = count; t < ((count + 3) / 4) * 4; t++)
      stored_key[t] = 32'h0;

    // status events
    if (early)
      expected_flags = expected_flags | FLAG_EARLY_LAST;
    if (surplus > 0) begin
      expected_surplus = expected_surplus + surplus;
      expected_flags = expected_flags | FLAG_SURPLUS;
    end
    scale_errors = 0;
    weight_errors = 0;
    frame_errors = stray_before + (stray_inside ? 1 : 0) + (query_last_on >= 0 ? 1 : 0);
    for (int h = 0; h < 4; h++) begin
      if (scale_error_of(query_scale[h]))
        scale_errors = scale_errors + 1;
      if (query_weight[h][14:7] == 8'hFF)
        weight_errors = weight_errors + 1;
    end
    for (int t = 0; t < count; t++) begin
      if (scale_error_of(key_scale[t]))
        scale_errors = scale_errors + 1;
      if (key_query_flag[t])
        frame_errors = frame_errors + 1;
    end
    expected_scale_errors = expected_scale_errors + scale_errors;
    expected_weight_errors = expected_weight_errors + weight_errors;
    expected_frame_errors = expected_frame_errors + frame_errors;
    if (scale_errors > 0)
      expected_flags = expected_flags | FLAG_SCALE_ERROR;
    if (weight_errors > 0)
      expected_flags = expected_flags | FLAG_WEIGHT_ERROR;
    if (frame_errors > 0)
      expected_flags = expected_flags | FLAG_FRAME_ERROR;

    // beats
    for (int s = 0; s < stray_before; s++)
      push_beat(make_beat(1'b0, {1'b0, 16'h0, 16'h7F7F}, {next_random(), next_random(), next_random(), next_random()}), 0, request);
    for (int h = 0; h < 4; h++) begin
      mark = (h == 0) ? MARK_FIRST_QUERY : 0;
      push_beat(make_beat(query_last_on == h, {1'b1, query_weight[h], query_scale[h]}, query_data[h]), mark, request);
      if (h == 0 && stray_inside)
        push_beat(make_beat(1'b0, {1'b0, 16'h0, 16'h8080}, {next_random(), next_random(), next_random(), next_random()}), 0, request);
    end
    for (int t = 0; t < keys_sent; t++) begin
      mark = 0;
      if (t == 0)
        mark = mark | MARK_FIRST_KEY;
      if (t == count - 1)
        mark = mark | MARK_LAST_KEY;
      user = {key_query_flag[t], 16'h0, key_scale[t]};
      push_beat(make_beat(t + 1 == tlast_at, user, key_data[t]), mark, request);
    end

    stray_before = 0;
    stray_inside = 1'b0;
    query_last_on = -1;
    for (int t = 0; t < keys_sent; t++)
      key_query_flag[t] = 1'b0;
  endtask

  function automatic void push_beat(input logic [289:0] beat, input integer mark, input integer request);
    source_beats.push_back(beat);
    source_marks.push_back(mark);
    source_owner.push_back(request);
  endfunction

  // model work runs in one process, so that each call site stays small

  localparam integer COMMAND_QUERY = 1;
  localparam integer COMMAND_KEYS = 2;
  localparam integer COMMAND_BOOST = 3;
  localparam integer COMMAND_REQUEST = 4;
  localparam integer COMMAND_SCORE = 5;
  localparam integer COMMAND_SELECT = 6;

  integer model_command = 0;
  integer model_arguments [0:3];

  initial begin : model_server
    forever begin
      wait (model_command != 0);
      case (model_command)
        COMMAND_QUERY: generate_query(model_arguments[0]);
        COMMAND_KEYS: generate_keys(model_arguments[0], model_arguments[1]);
        COMMAND_BOOST: generate_boost(model_arguments[0]);
        COMMAND_REQUEST: enqueue_request(model_arguments[0], model_arguments[1], model_arguments[2], model_arguments[3]);
        COMMAND_SCORE: score_tokens(model_arguments[0]);
        default: select_tokens(model_arguments[0], model_arguments[1]);
      endcase
      model_command = 0;
    end
  end

  task automatic model_call(input integer command, input integer first, input integer second = 0,
                            input integer third = 0, input integer fourth = 0);
    model_arguments[0] = first;
    model_arguments[1] = second;
    model_arguments[2] = third;
    model_arguments[3] = fourth;
    model_command = command;
    wait (model_command == 0);
  endtask

  task automatic build_query(input integer profile);
    model_call(COMMAND_QUERY, profile);
  endtask

  task automatic build_keys(input integer profile, input integer count);
    model_call(COMMAND_KEYS, profile, count);
  endtask

  task automatic boost_first_tokens(input integer count);
    model_call(COMMAND_BOOST, count);
  endtask

  task automatic queue_request(input integer k, input integer length, input integer keys_sent, input integer tlast_at);
    model_call(COMMAND_REQUEST, k, length, keys_sent, tlast_at);
  endtask

  task automatic compute_keys(input integer count);
    model_call(COMMAND_SCORE, count);
  endtask

  task automatic select_model(input integer count, input integer k);
    model_call(COMMAND_SELECT, count, k);
  endtask

  // core driver and monitor on the falling edge of clk

  integer core_cycle = 0;
  bit core_reset_drive = 1'b1;
  integer reset_low_cycles = 0;
  bit checks_armed = 1'b0;
  bit source_holding = 1'b0;
  bit source_pause = 1'b0;
  integer source_gap_percent = 0;
  bit source_junk = 1'b0;
  integer sink_mode = SINK_ALWAYS;
  integer sink_ready_percent = 100;
  integer sink_burst_left = 0;
  bit sink_burst_ready = 1'b1;
  bit sink_ignore = 1'b0;
  bit sink_hold_last = 1'b0;
  bit stall_pending = 1'b0;
  logic [72:0] stall_beat;
  integer ready_low_run = 0;
  integer ready_low_longest = 0;
  bit release_watch = 1'b0;
  integer release_cycle = 0;
  integer beats_taken = 0;
  integer index_beats_taken = 0;
  integer stray_index_beats = 0;

  always @(negedge clk) begin : core_tick
    bit ready_now;
    bit in_reset;
    integer low_before;
    bit sink_ready;
    logic [72:0] out_beat;
    integer mark;
    integer owner;

    core_cycle = core_cycle + 1;
    ready_now = s_axis_tready;
    out_beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    in_reset = checks_armed && !rst_n && reset_low_cycles > RESET_LATENCY;
    low_before = ready_low_run;

    // ports closed in reset
    if (in_reset && ready_now)
      fail($sformatf("s_axis_tready high %0d cycles after rst_n fell", reset_low_cycles));
    if (in_reset && m_axis_tvalid)
      fail($sformatf("m_axis_tvalid high %0d cycles after rst_n fell", reset_low_cycles));

    // closed while the banks clear after a core reset
    if (checks_armed && ready_now) begin
      if (release_watch && core_cycle - release_cycle < BANK_CLEAR_CYCLES)
        fail($sformatf("s_axis_tready rose %0d cycles after rst_n rose, inside the bank clear", core_cycle - release_cycle));
      release_watch = 1'b0;
      ready_low_run = 0;
    end else if (checks_armed) begin
      ready_low_run = ready_low_run + 1;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end

    // source
    if (source_pause || !checks_armed)
      source_holding = 1'b0;
    else if (!source_holding && source_beats.size() > 0)
      source_holding = (source_gap_percent == 0) || ($urandom_range(99) >= source_gap_percent);
    s_axis_tvalid = source_holding;
    if (source_holding) begin
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = source_beats[0];
    end else if (source_junk) begin
      s_axis_tlast = 1'($urandom);
      s_axis_tuser = {1'($urandom), $urandom};
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else begin
      s_axis_tlast = 1'b0;
      s_axis_tuser = '0;
      s_axis_tdata = '0;
    end
    if (source_holding && ready_now) begin
      if (in_reset)
        fail("a key stream beat was taken while the core was in reset");
      void'(source_beats.pop_front());
      mark = source_marks.pop_front();
      owner = source_owner.pop_front();
      beats_taken = beats_taken + 1;
      if ((mark & MARK_FIRST_QUERY) != 0) begin
        request_taken[owner] = 1'b1;
        request_query_cycle[owner] = core_cycle;
        request_query_wait[owner] = low_before;
      end
      if ((mark & MARK_FIRST_KEY) != 0) begin
        request_first_key_cycle[owner] = core_cycle;
        request_first_key_time[owner] = $realtime + core_period / 2.0;
      end
      if ((mark & MARK_LAST_KEY) != 0) begin
        request_keys_done[owner] = 1'b1;
        request_last_key_cycle[owner] = core_cycle;
        request_last_key_time[owner] = $realtime + core_period / 2.0;
      end
      source_holding = 1'b0;
    end

    // sink
    case (sink_mode)
      SINK_RANDOM: sink_ready = $urandom_range(99) < sink_ready_percent;
      SINK_BURSTS: begin
        if (sink_burst_left == 0) begin
          sink_burst_ready = !sink_burst_ready;
          sink_burst_left = $urandom_range(sink_burst_ready ? 24 : 40, 1);
        end
        sink_burst_left = sink_burst_left - 1;
        sink_ready = sink_burst_ready;
      end
      default: sink_ready = 1'b1;
    endcase
    if (sink_hold_last && expected_beats.size() == 1)
      sink_ready = 1'b0;
    m_axis_tready = sink_ready;

    // a stalled index beat holds until taken
    if (checks_armed && rst_n && reset_low_cycles == 0 && !sink_ignore && stall_pending) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (out_beat != stall_beat)
        fail($sformatf("index beat changed while stalled: %h then %h", stall_beat, out_beat));
    end
    stall_pending = checks_armed && rst_n && m_axis_tvalid && !sink_ready;
    stall_beat = out_beat;

    if (checks_armed && m_axis_tvalid && sink_ready && !sink_ignore)
      take_index_beat(out_beat);

    // core reset drive
    rst_n = !core_reset_drive;
    if (!rst_n) begin
      reset_low_cycles = reset_low_cycles + 1;
      if (reset_low_cycles >= RESET_LATENCY)
        checks_armed = 1'b1;
    end else begin
      if (reset_low_cycles > 0 && checks_armed) begin
        release_watch = 1'b1;
        release_cycle = core_cycle;
      end
      reset_low_cycles = 0;
    end
  end

  function automatic void take_index_beat(input logic [72:0] beat);
    logic [72:0] expected;
    integer owner;
    string tokens;
    index_beats_taken = index_beats_taken + 1;
    if (expected_beats.size() == 0) begin
      stray_index_beats = stray_index_beats + 1;
      if (stray_index_beats <= 4)
        fail($sformatf("index beat with none expected: tlast %0b tkeep %02h tdata %016h", beat[72], beat[71:64], beat[63:0]));
      return;
    end
    expected = expected_beats.pop_front();
    owner = expected_owner.pop_front();
    if (beat != expected) begin
      tokens = $sformatf("%0d %0d %0d %0d", beat[15:0], beat[31:16], beat[47:32], beat[63:48]);
      fail($sformatf("request %0d index beat %0d: got tlast %0b tkeep %02h tokens %s, expected tlast %0b tkeep %02h tokens %0d %0d %0d %0d",
                     owner, request_beats_seen[owner], beat[72], beat[71:64], tokens, expected[72], expected[71:64],
                     expected[15:0], expected[31:16], expected[47:32], expected[63:48]));
    end
    request_beats_seen[owner] = request_beats_seen[owner] + 1;
    if (expected[72]) begin
      request_done[owner] = 1'b1;
      request_done_cycle[owner] = core_cycle;
      request_settled = request_settled + 1;
      expected_requests = expected_requests + 1;
      expected_last_length = {15'h0, request_early[owner], 2'b0, 14'(request_count[owner])};
      if (request_figure[owner] && sink_mode == SINK_ALWAYS) begin
        figure_seen = 1'b1;
        if (core_cycle - request_last_key_cycle[owner] > figure_cycles)
          figure_cycles = core_cycle - request_last_key_cycle[owner];
      end
    end
  endfunction

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_requests(input integer limit);
    integer waited;
    waited = 0;
    while ((request_settled < request_total || source_beats.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (request_settled < request_total || source_beats.size() > 0)
      stop_run($sformatf("timeout: %0d of %0d requests complete after %0d cycles, %0d beats not taken, %0d index beats outstanding",
                         request_settled, request_total, limit, source_beats.size(), expected_beats.size()));
    core_cycles(4);
  endtask

  task automatic wait_taken(input integer request, input integer limit);
    integer waited;
    waited = 0;
    while (!request_taken[request] && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!request_taken[request])
      stop_run($sformatf("timeout: the first query beat of request %0d was not taken in %0d cycles", request, limit));
  endtask

  task automatic wait_keys_done(input integer request, input integer limit);
    integer waited;
    waited = 0;
    while (!request_keys_done[request] && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!request_keys_done[request])
      stop_run($sformatf("timeout: the last key of request %0d was not taken in %0d cycles", request, limit));
  endtask

  task automatic flush_traffic();
    source_beats.delete();
    source_marks.delete();
    source_owner.delete();
    source_holding = 1'b0;
    expected_beats.delete();
    expected_owner.delete();
    request_settled = request_total;
  endtask

  // core reset in two halves, so that a test can queue the next request while rst_n is low
  task automatic core_reset_begin();
    @(posedge clk);
    source_pause = 1'b1;
    sink_ignore = 1'b1;
    core_reset_drive = 1'b1;
    core_cycles(RESET_LATENCY + 1);
    flush_traffic();
    source_pause = 1'b0;
  endtask

  task automatic core_reset_end(input integer cycles);
    while (reset_low_cycles < cycles)
      @(posedge clk);
    core_reset_drive = 1'b0;
    sink_ignore = 1'b0;
    @(posedge clk);
  endtask

  task automatic pulse_core_reset(input integer cycles);
    core_reset_begin();
    core_reset_end(cycles);
  endtask

  // apb master

  bit apb_waits_allowed = 1'b0;
  real apb_complete_time = 0.0;

  bit apb_command = 1'b0;
  bit apb_command_write;
  logic [11:0] apb_command_address;
  logic [31:0] apb_command_data;
  logic [31:0] apb_answer_data;
  bit apb_answer_error;

  // one access per command, so that each call site stays small
  initial begin : apb_master
    integer waits;
    forever begin
      wait (apb_command);
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_command_write;
      apb_paddr = apb_command_address;
      apb_pwdata = apb_command_write ? apb_command_data : $urandom;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      #1.0;
      while (!apb_pready && waits < 2000) begin
        @(negedge pclk);
        #1.0;
        waits = waits + 1;
      end
      if (!apb_pready)
        stop_run($sformatf("APB access to 0x%03h never completed", apb_command_address));
      if (waits > 0 && !apb_waits_allowed)
        fail($sformatf("APB access to 0x%03h took %0d wait states outside an APB reset", apb_command_address, waits));
      apb_answer_data = apb_prdata;
      apb_answer_error = apb_pslverr;
      apb_complete_time = $realtime + APB_PERIOD / 2.0 - 1.0;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_waits_allowed = 1'b0;
      apb_command = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    apb_command_write = write;
    apb_command_address = address;
    apb_command_data = data;
    apb_command = 1'b1;
    wait (!apb_command);
    read_data = apb_answer_data;
    error = apb_answer_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error != expect_error)
      fail($sformatf("APB write of 0x%0h to 0x%03h: pslverr %0b, expected %0b", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error != expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  // poll until match or deadline
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what, input integer deadline = EVENT_PCLK_CYCLES + 4);
    logic [31:0] data;
    real start;
    start = $realtime;
    apb_read(address, data);
    while ((data & mask) != (expected & mask) && $realtime - start < deadline * APB_PERIOD)
      apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (0x%03h): got 0x%0h, expected 0x%0h under mask 0x%0h", what, address, data & mask, expected & mask, mask));
  endtask

  // a value that has settled reads the same again
  task automatic apb_expect_held(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    apb_expect(address, mask, expected, what);
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (0x%03h) read again: got 0x%0h, expected 0x%0h under mask 0x%0h", what, address, data & mask, expected & mask, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what, input integer limit);
    logic [31:0] data;
    integer reads;
    reads = 0;
    apb_read(ADDR_STATUS, data);
    while ((data & mask) != expected && reads < limit) begin
      apb_read(ADDR_STATUS, data);
      reads = reads + 1;
    end
    if ((data & mask) != expected)
      stop_run($sformatf("timeout: STATUS 0x%0h never reached 0x%0h under mask 0x%0h (%s)", data, expected, mask, what));
  endtask

  task automatic configure(input integer k, input integer length);
    apb_write(ADDR_K, k);
    apb_write(ADDR_LENGTH, length);
    apb_k = k;
    apb_length = length;
    wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "configuration", 200);
  endtask

  task automatic check_counters();
    apb_expect_held(ADDR_REQUEST_COUNT, 32'hFFFF_FFFF, expected_requests & 32'hFFFF, "REQUEST_COUNT");
    apb_expect_held(ADDR_LAST_LENGTH, 32'hFFFF_FFFF, expected_last_length, "LAST_LENGTH");
    apb_expect_held(ADDR_SURPLUS_COUNT, 32'hFFFF_FFFF, expected_surplus > 32'hFFFF ? 32'hFFFF : expected_surplus, "SURPLUS_COUNT");
    apb_expect_held(ADDR_ERROR_COUNT, 32'hFFFF_FFFF,
               {8'h0, 8'(expected_frame_errors > 255 ? 255 : expected_frame_errors),
                8'(expected_weight_errors > 255 ? 255 : expected_weight_errors),
                8'(expected_scale_errors > 255 ? 255 : expected_scale_errors)}, "ERROR_COUNT");
    apb_expect(ADDR_FLAGS, 32'hFFFF_FFFF, expected_flags, "FLAGS");
    apb_expect(ADDR_STATUS, STATUS_FLAG_ANY, flag_any_expected(), "STATUS.flag_any");
  endtask

  function automatic logic [31:0] flag_any_expected();
    return (expected_flags != 32'h0) ? STATUS_FLAG_ANY : 32'h0;
  endfunction

  task automatic clear_flags(input logic [31:0] bits, input string what);
    apb_write(ADDR_FLAGS, bits);
    expected_flags = expected_flags & ~bits;
    apb_expect(ADDR_FLAGS, 32'hFFFF_FFFF, expected_flags, {"FLAGS after ", what});
    apb_expect(ADDR_STATUS, STATUS_FLAG_ANY, flag_any_expected(), {"STATUS.flag_any after ", what});
  endtask

  // STATUS.flag_any follows one flag alone, is kept by every other write and falls with the flag
  task automatic check_flag_alone(input logic [31:0] flag, input string name);
    if (expected_flags != flag)
      stop_run($sformatf("bench: FLAGS is expected at 0x%0h, not %s alone", expected_flags, name));
    check_counters();
    configure(apb_k, apb_length);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    clear_flags(32'h0, {"a write of 0 with ", name, " set"});
    clear_flags(~flag, {"clearing every flag but ", name});
    clear_flags(flag, {"clearing ", name});
  endtask

  // take the counters as they read now, after an event whose counts the bench cannot know
  task automatic adopt_counters();
    logic [31:0] data;
    apb_read(ADDR_REQUEST_COUNT, data);
    expected_requests = data;
    apb_read(ADDR_SURPLUS_COUNT, data);
    expected_surplus = data;
    apb_read(ADDR_ERROR_COUNT, data);
    expected_scale_errors = data[7:0];
    expected_weight_errors = data[15:8];
    expected_frame_errors = data[23:16];
    apb_read(ADDR_FLAGS, data);
    expected_flags = data;
    apb_read(ADDR_LAST_LENGTH, data);
    expected_last_length = data;
  endtask

  task automatic clear_counters_expected();
    expected_requests = 0;
    expected_surplus = 0;
    expected_scale_errors = 0;
    expected_weight_errors = 0;
    expected_frame_errors = 0;
    expected_flags = 32'h0;
    expected_last_length = 32'h0;
    apb_k = 2048;
    apb_length = 8192;
  endtask

  task automatic check_idle_status();
    apb_expect(ADDR_STATUS, STATUS_IDLE | STATUS_CONFIG_PENDING | STATUS_BIST_RUNNING | STATUS_CORE_READY | STATUS_FLAG_ANY,
               STATUS_IDLE | STATUS_CORE_READY | flag_any_expected(), "STATUS when idle");
  endtask

  task automatic check_reset_registers();
    apb_expect(ADDR_K, 32'hFFFF_FFFF, 2048, "K after reset");
    apb_expect(ADDR_LENGTH, 32'hFFFF_FFFF, 8192, "LENGTH after reset");
    apb_expect(ADDR_FLAGS, 32'hFFFF_FFFF, 0, "FLAGS after reset");
    apb_expect(ADDR_LAST_LENGTH, 32'hFFFF_FFFF, 0, "LAST_LENGTH after reset");
    apb_expect(ADDR_REQUEST_COUNT, 32'hFFFF_FFFF, 0, "REQUEST_COUNT after reset");
    apb_expect(ADDR_SURPLUS_COUNT, 32'hFFFF_FFFF, 0, "SURPLUS_COUNT after reset");
    apb_expect(ADDR_ERROR_COUNT, 32'hFFFF_FFFF, 0, "ERROR_COUNT after reset");
    apb_expect(ADDR_SCORE_INDEX, 32'hFFFF_FFFF, 0, "SCORE_INDEX after reset");
    apb_expect(ADDR_SCORE_DATA, 32'hFFFF_FFFF, 0, "SCORE_DATA after reset");
    apb_expect(ADDR_BIST_SUMMARY, 32'hFFFF_FFFF, 0, "BIST_SUMMARY after reset");
    apb_expect(ADDR_BIST_ADDR + 12'h4 * 11, 32'hFFFF_FFFF, 0, "BIST_ADDR_11 after reset");
    check_idle_status();
  endtask

  // score window

  task automatic window_read(input integer token, output logic [31:0] key);
    logic [31:0] status;
    real written;
    real idle_seen;
    integer reads;
    apb_write(ADDR_SCORE_INDEX, token);
    written = apb_complete_time;
    idle_seen = -1.0;
    reads = 0;
    apb_read(ADDR_STATUS, status);
    while (!status[3] && reads < 100) begin
      // the fetch waits for the slice to fall idle, so the bound counts from
      // the first STATUS read that shows idle, or from the write if later
      if (status[0] && idle_seen < 0.0)
        idle_seen = (apb_complete_time > written) ? apb_complete_time : written;
      if (status[0] && apb_complete_time - idle_seen > WINDOW_PCLK_CYCLES * APB_PERIOD)
        fail($sformatf("score window: token %0d not served within %0d pclk cycles of the slice falling idle", token, WINDOW_PCLK_CYCLES));
      apb_read(ADDR_STATUS, status);
      reads = reads + 1;
    end
    if (!status[3])
      stop_run($sformatf("timeout: score window fetch of token %0d never completed", token));
    apb_read(ADDR_SCORE_DATA, key);
  endtask

  task automatic window_check(input integer token);
    logic [31:0] key;
    window_read(token, key);
    if (key != stored_key[token])
      fail($sformatf("score window token %0d: got key %08h, expected %08h", token, key, stored_key[token]));
  endtask

  // tap master, tdo taken on the rising edge

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo, output bit tdo_enable);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    tdo_enable = tap_tdo_en;
  endtask

  task automatic tap_move(input bit tms);
    bit tdo;
    bit tdo_enable;
    tap_step(tms, 1'b0, tdo, tdo_enable);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // from Run-Test/Idle back to it, through Pause after bit pause_at - 1 when pause_at is above 0
  task automatic tap_shift(input bit instruction, input integer length, input logic [127:0] data_in, output logic [127:0] data_out,
                           input integer pause_at = 0);
    bit tdo;
    bit tdo_enable;
    data_out = '0;
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], tdo, tdo_enable);
      data_out[i] = tdo;
      if (!tdo_enable)
        fail($sformatf("tap_tdo_en low in %s bit %0d", instruction ? "Shift-IR" : "Shift-DR", i));
      if (i == pause_at - 1 && i != length - 1) begin
        for (int step = 0; step < 3; step++) begin
          tap_step(step == 2, 1'b0, tdo, tdo_enable);
          if (tdo_enable)
            fail($sformatf("tap_tdo_en high on the way through %s", instruction ? "Pause-IR" : "Pause-DR"));
        end
        tap_move(1'b0);
      end
    end
    tap_step(1'b1, 1'b0, tdo, tdo_enable);
    if (tdo_enable)
      fail("tap_tdo_en high in an Exit1 state");
    tap_move(1'b0);
  endtask

  task automatic tap_load_ir(input logic [3:0] instruction);
    logic [127:0] captured;
    tap_shift(1'b1, 4, {124'h0, instruction}, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_check_idcode(input string when);
    logic [127:0] captured;
    tap_shift(1'b0, 32, 128'h0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %s: got %08h, expected %08h", when, captured[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass(input string when);
    logic [127:0] captured;
    logic [127:0] pattern;
    pattern = {95'h0, 1'b1, 32'hB3C5_2E69};
    tap_shift(1'b0, 33, pattern, captured);
    if (captured[32:0] != {pattern[31:0], 1'b0})
      fail($sformatf("BYPASS %s: shifted out %09h for %08h, expected one bit of delay after a captured 0", when, captured[32:0], pattern[31:0]));
  endtask

  // bist

  integer stuck_macro = -1;
  integer stuck_address = 0;
  integer stuck_bit = 0;
  integer stuck_value = 0;

  // march c- over one stuck cell and an optional second cell stuck at 1
  function automatic integer march_first_failure(input integer words, input integer address, input integer value,
                                                 input integer second = -1);
    bit expected;
    integer position;
    for (int march_step = 1; march_step < 6; march_step++) begin
      expected = (march_step == 2 || march_step == 4);
      for (int step = 0; step < words; step++) begin
        position = (march_step == 3 || march_step == 4) ? words - 1 - step : step;
        if (position == address && value[0] != expected)
          return position;
        if (position == second && !expected)
          return position;
      end
    end
    return -1;
  endfunction

  // the bank sequence over a mask pin stuck at 1: march c-, then ones written through one field's
  // mask at a time, a read against that field alone and zeros through the same mask
  function automatic integer bank_mask_first_failure(input integer mask_bit);
    logic [63:0] memory [64];
    logic [63:0] stuck;
    logic [63:0] mask;
    logic [63:0] expected;
    bit value;
    integer position;
    stuck = 64'h0;
    stuck[mask_bit] = 1'b1;
    for (int word = 0; word < 64; word++)
      memory[word] = 64'h0;

    // march c- with the mask at ones
    for (int march_step = 0; march_step < 6; march_step++) begin
      for (int step = 0; step < 64; step++) begin
        position = (march_step == 3 || march_step == 4) ? 63 - step : step;
        if (march_step > 0) begin
          value = (march_step == 2 || march_step == 4);
          if (memory[position] != {64{value}})
            return position;
        end
        if (march_step < 5) begin
          value = (march_step == 1 || march_step == 3);
          memory[position] = {64{value}};
        end
      end
    end

    // masked-write elements
    for (int field = 0; field < 4; field++) begin
      mask = (64'hFFFF << (16 * field)) | stuck;
      expected = 64'hFFFF << (16 * field);
      for (int word = 0; word < 64; word++) begin
        memory[word] = memory[word] | mask;
        if (memory[word] != expected)
          return word;
        memory[word] = memory[word] & ~mask;
      end
    end
    return -1;
  endfunction

  task automatic bist_start();
    logic [127:0] captured;
    tap_load_ir(IR_BIST_START);
    tap_shift(1'b0, 1, 128'h1, captured);
  endtask

  task automatic bist_wait(input integer limit_reads);
    logic [127:0] captured;
    integer reads;
    tap_load_ir(IR_BIST_START);
    reads = 0;
    tap_shift(1'b0, 1, 128'h0, captured);
    while (captured[0] && reads < limit_reads) begin
      tap_shift(1'b0, 1, 128'h0, captured);
      reads = reads + 1;
    end
    if (captured[0])
      stop_run("timeout: the BIST request at the TAP never fell");
    apb_expect(ADDR_BIST_SUMMARY, 32'h0300_0000, 32'h0100_0000, "BIST_SUMMARY valid and not running after the run", 40);
  endtask

  task automatic check_bist_failures(input logic [11:0] fail_flags, input integer fail_address [12]);
    logic [127:0] captured;
    logic [9:0] field;

    tap_load_ir(IR_BIST_RESULT);
    tap_shift(1'b0, 120, 128'h0, captured);
    for (int m = 0; m < 12; m++) begin
      field = captured[10*m +: 10];
      if (!field[0])
        fail($sformatf("BIST_RESULT macro %0d: done is 0", m));
      if (field[1] != fail_flags[m])
        fail($sformatf("BIST_RESULT macro %0d: fail is %0b, expected %0b", m, field[1], fail_flags[m]));
      if (fail_flags[m] && field[9:2] != 8'(fail_address[m]))
        fail($sformatf("BIST_RESULT macro %0d: first failing address %0d, expected %0d", m, field[9:2], fail_address[m]));
      if (!fail_flags[m] && field[9:2] != 8'h0)
        fail($sformatf("BIST_RESULT macro %0d: failing address %0d without a failure", m, field[9:2]));
    end

    apb_expect_held(ADDR_BIST_SUMMARY, 32'hFFFF_FFFF, {6'h0, 1'b0, 1'b1, fail_flags, 12'hFFF}, "BIST_SUMMARY");
    for (int m = 0; m < 12; m++)
      apb_expect(ADDR_BIST_ADDR + 12'(4 * m), 32'hFFFF_FFFF,
                 fail_flags[m] ? {23'h0, 1'b1, 8'(fail_address[m])} : 32'h0, $sformatf("BIST_ADDR_%0d", m));
  endtask

  task automatic check_bist_results(input integer fail_macro, input integer fail_address);
    logic [11:0] fail_flags;
    integer addresses [12];
    for (int m = 0; m < 12; m++) begin
      fail_flags[m] = (m == fail_macro);
      addresses[m] = (m == fail_macro) ? fail_address : 0;
    end
    check_bist_failures(fail_flags, addresses);
  endtask

  task automatic check_bist_cleared(input string when);
    logic [127:0] captured;
    apb_expect(ADDR_BIST_SUMMARY, 32'hFFFF_FFFF, 32'h0, $sformatf("BIST_SUMMARY %s", when));
    tap_load_ir(IR_BIST_RESULT);
    tap_shift(1'b0, 120, 128'h0, captured);
    if (captured[119:0] != 120'h0)
      fail($sformatf("BIST_RESULT %s: %030h, expected zeros", when, captured[119:0]));
  endtask

  // power-up

  task automatic power_up(input bit minimum, input bit tck_running);
    tck_enable = tck_running;
    fork
      begin
        core_cycles(minimum ? CORE_RESET_CYCLES : 2 * CORE_RESET_CYCLES);
        core_reset_drive = 1'b0;
      end
      begin
        repeat (minimum ? APB_RESET_CYCLES : 2 * APB_RESET_CYCLES) @(posedge pclk);
        #2.0;
        presetn = 1'b1;
        apb_waits_allowed = 1'b1;
      end
      begin
        if (tck_running) begin
          repeat (minimum ? 1 : 2) @(posedge tck);
          #3.0;
          trst_n = 1'b1;
        end
      end
    join
    wait_status(STATUS_CORE_READY | STATUS_CONFIG_PENDING, STATUS_CORE_READY, "power-up", 200);
  endtask

  // tests

  task automatic run_workload();
    integer request;
    integer zeros;
    watchdog_ns = 60000.0;
    power_up(1'b0, 1'b1);
    check_reset_registers();

    build_query(PROFILE_RELU);
    build_keys(PROFILE_RELU, MAX_TOKENS);
    request = request_total;
    queue_request(2048, 8192, 8192, 8192);
    zeros = 0;
    for (int t = 0; t < MAX_TOKENS; t++)
      if (model_key[t] == 32'h8000_0000)
        zeros = zeros + 1;
    if (model_threshold != 32'h8000_0000 || zeros < 6000)
      fail($sformatf("bench: workload has %0d zero scores and threshold %08h, not a zero threshold", zeros, model_threshold));
    wait_requests(40000);

    $display("FIGURE score_start_ns %0.3f", request_first_key_time[request]);
    $display("FIGURE score_end_ns %0.3f", request_last_key_time[request]);
    check_counters();
    check_idle_status();
  endtask

  task automatic run_scores();
    integer token;
    integer wide_shifts [6] = '{3, 17, 40, 59, 70, 100};
    watchdog_ns = 200000.0;
    power_up(1'b0, 1'b1);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, MAX_TOKENS);
    queue_request(2048, 8192, 8192, 8192);
    wait_requests(40000);
    check_counters();

    for (int t = 0; t < 4; t++) begin
      window_check(t);
      window_check(MAX_TOKENS - 1 - t);
    end
    for (int i = 0; i < 240; i++) begin
      token = random_below(MAX_TOKENS);
      window_check(token);
    end

    // weight products that carry into the next binade
    build_query(PROFILE_CARRY);
    build_keys(PROFILE_CARRY, 8);
    configure(4, 8);
    queue_request(4, 8, 8, 8);
    wait_requests(4000);
    for (int t = 0; t < 8; t++)
      window_check(t);
    if (model_key[0] != 32'hA680_0000)
      fail($sformatf("bench: the carry key scores %08h, expected 2^-50", model_key[0]));

    // the same carry at biased exponents 15 to 55 and 135 to 175, which flip the upper exponent bits
    for (int base = 0; base < 2; base++) begin
      carry_scale = (base == 0) ? 20 : 140;
      build_query(PROFILE_CARRY);
      build_keys(PROFILE_CARRY, 8);
      queue_request(4, 8, 8, 8);
      wait_requests(4000);
      for (int t = 0; t < 8; t++)
        window_check(t);
    end
    carry_scale = 80;

    // head pairs weighted 3 to 100 binades apart in both operand orders, so that the head additions
    // align over every bit of the exponent difference, with both signs
    configure(8, 32);
    foreach (wide_shifts[step]) begin
      for (int swap = 0; swap < 2; swap++) begin
        wide_shift = wide_shifts[step];
        wide_swap = swap;
        build_query(PROFILE_WIDE);
        build_keys(PROFILE_WIDE, 32);
        queue_request(8, 32, 32, 32);
        wait_requests(4000);
        for (int t = 0; t < 32; t++)
          window_check(t);
      end
    end
  endtask

  task automatic edge_pair(input integer full_k, input integer short_count, input integer short_k);
    build_query(PROFILE_RELU);
    build_keys(PROFILE_RELU, MAX_TOKENS);
    boost_first_tokens(8);
    configure(full_k, 8192);
    queue_request(full_k, 8192, 8192, 8192);
    wait_requests(40000);

    // the short segment scores at or below zero, so any stale key would outrank it
    build_query(PROFILE_NEGATIVE);
    build_keys(PROFILE_SPREAD, short_count);
    if (short_count % 2 == 1) begin
      configure(short_k, short_count);
      queue_request(short_k, short_count, short_count, short_count);
    end else begin
      configure(short_k, 8192);
      queue_request(short_k, 8192, short_count, short_count);
    end
    wait_requests(4000);
    for (int t = 0; t < ((short_count + 3) / 4) * 4; t++)
      window_check(t);
  endtask

  task automatic run_edges();
    integer request;
    integer count;
    integer cut;
    integer above;
    integer ties;
    watchdog_ns = 400000.0;
    power_up(1'b0, 1'b1);
    tap_move(1'b0);

    // full segments, then N = 1 to 7
    edge_pair(1, 1, 1);
    edge_pair(8192, 2, 1);
    edge_pair(4000, 3, 5);
    edge_pair(8192, 4, 2);
    edge_pair(100, 5, 2);
    edge_pair(8192, 6, 6);
    edge_pair(7000, 7, 3);

    // requests that skip the search, each with a searched request right behind it
    for (int pair = 0; pair < 3; pair++) begin
      configure(6, 8192);
      build_query(PROFILE_SPREAD);
      build_keys(PROFILE_SPREAD, 1 + 2 * pair);
      request = request_total;
      queue_request(6, 8192, 1 + 2 * pair, 1 + 2 * pair);
      build_query(PROFILE_SPREAD);
      build_keys(PROFILE_SPREAD, 8 + 40 * pair);
      queue_request(6, 8192, 8 + 40 * pair, 8 + 40 * pair);
      wait_requests(4000);
      if (request_done_cycle[request] - request_last_key_cycle[request] > SKIP_SEARCH_CYCLES)
        fail($sformatf("request with k >= N ended %0d cycles after its last key, as if it had searched",
                       request_done_cycle[request] - request_last_key_cycle[request]));
    end

    // after a bist run
    bist_start();
    bist_wait(400);
    check_bist_results(-1, 0);
    build_query(PROFILE_NEGATIVE);
    build_keys(PROFILE_SPREAD, 5);
    configure(2, 5);
    queue_request(2, 5, 5, 5);
    wait_requests(6000);

    // ties across the last word
    count = 1023;
    build_query(PROFILE_TIES);
    build_keys(PROFILE_TIES, count);
    compute_keys(count);
    cut = count - 2;
    above = 0;
    ties = 0;
    for (int t = 0; t < count; t++) begin
      if (model_key[t] > model_key[cut])
        above = above + 1;
      else if (model_key[t] == model_key[cut] && t <= cut)
        ties = ties + 1;
    end
    configure(above + ties, count);
    queue_request(above + ties, count, count, count);
    wait_requests(12000);

    // partly filled last word past token 2048
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 2051);
    configure(2050, 2051);
    queue_request(2050, 2051, 2051, 2051);
    wait_requests(12000);

    // negative weights
    build_query(PROFILE_NEGATIVE);
    build_keys(PROFILE_RELU, 300);
    configure(50, 300);
    queue_request(50, 300, 300, 300);
    wait_requests(6000);

    // threshold in top-byte bucket 0x00 with N mod 4 = 1 and 2
    // Pass 1 then compares the zero keys in the last word's unused fields with
    // the prefix 0x00, which they match.
    for (int length = 5; length <= 6; length++) begin
      build_query(PROFILE_SATURATED);
      build_keys(PROFILE_SATURATED, length);
      configure(length - 3, length);
      queue_request(length - 3, length, length, length);
      wait_requests(4000);
      if (model_threshold != 32'h0080_0000)
        fail($sformatf("bench: saturated segment of %0d has threshold %08h, not 0x0080_0000", length, model_threshold));
      for (int t = 0; t < 8; t++)
        window_check(t);
    end

    // extreme scales and weights
    for (int pass = 0; pass < 3; pass++) begin
      build_query(PROFILE_EXTREME);
      build_keys(PROFILE_EXTREME, 600);
      configure(100 + 50 * pass, 600);
      queue_request(100 + 50 * pass, 600, 600, 600);
      wait_requests(8000);
      for (int t = 0; t < 600; t += 37)
        window_check(t);
    end
    check_counters();
  endtask

  task automatic run_backpressure();
    logic [31:0] data;
    integer waited;
    watchdog_ns = 100000.0;
    power_up(1'b0, 1'b1);
    source_gap_percent = 25;
    source_junk = 1'b1;

    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 3000);
    configure(1000, 3000);
    queue_request(1000, 3000, 3000, 3000);
    wait_requests(30000);

    sink_ready_percent = 10;
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 1500);
    configure(1499, 1500);
    queue_request(1499, 1500, 1500, 1500);
    wait_requests(30000);

    sink_mode = SINK_BURSTS;
    build_query(PROFILE_RELU);
    build_keys(PROFILE_RELU, 2048);
    configure(2048, 2048);
    queue_request(2048, 2048, 2048, 2048);
    wait_requests(30000);

    // two requests back to back
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 90;
    configure(300, 8192);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 777);
    queue_request(300, 8192, 777, 777);
    build_query(PROFILE_TIES);
    build_keys(PROFILE_TIES, 1200);
    queue_request(300, 8192, 1200, 1200);
    wait_requests(30000);

    sink_ready_percent = 30;
    configure(1, 8192);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 64);
    queue_request(1, 8192, 64, 64);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 9);
    queue_request(1, 8192, 9, 9);
    wait_requests(10000);
    check_counters();

    // the last index beat held, so the request is neither complete nor counted
    sink_mode = SINK_ALWAYS;
    sink_hold_last = 1'b1;
    configure(50, 8192);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 200);
    queue_request(50, 8192, 200, 200);
    waited = 0;
    while (!(expected_beats.size() == 1 && m_axis_tvalid) && waited < 10000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!m_axis_tvalid)
      stop_run("timeout: the last index beat of the held request never came");
    core_cycles(300);
    for (int r = 0; r < 4; r++) begin
      apb_read(ADDR_REQUEST_COUNT, data);
      expect_value("REQUEST_COUNT while the last index beat is held", data, expected_requests & 32'hFFFF);
      apb_read(ADDR_STATUS, data);
      expect_value("STATUS.idle while the last index beat is held", data & STATUS_IDLE, 0);
    end
    sink_hold_last = 1'b0;
    wait_requests(1000);
    check_counters();
  endtask

  task automatic run_framing();
    logic [31:0] data;
    integer request;
    watchdog_ns = 150000.0;
    power_up(1'b0, 1'b1);

    // early tlast, then a full request
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 1500);
    queue_request(2048, 8192, 1500, 1500);
    wait_requests(20000);
    apb_expect(ADDR_LAST_LENGTH, 32'hFFFF_FFFF, 32'h0001_0000 | 1500, "LAST_LENGTH after an early tlast");
    apb_expect(ADDR_FLAGS, FLAG_EARLY_LAST, FLAG_EARLY_LAST, "FLAGS.early_last");
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, MAX_TOKENS);
    queue_request(2048, 8192, 8192, 8192);
    wait_requests(40000);
    check_flag_alone(FLAG_EARLY_LAST, "early_last");

    // surplus keys, then a normal request
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, MAX_TOKENS);
    configure(1000, 4096);
    queue_request(1000, 4096, 8192, 8192);
    build_query(PROFILE_TIES);
    build_keys(PROFILE_TIES, 4096);
    queue_request(1000, 4096, 4096, 4096);
    wait_requests(60000);
    check_counters();

    // one surplus beat
    configure(40, 100);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 101);
    queue_request(40, 100, 101, 101);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 100);
    queue_request(40, 100, 100, 100);
    wait_requests(8000);
    check_flag_alone(FLAG_SURPLUS, "surplus");

    // frame errors
    configure(30, 200);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 200);
    stray_before = 3;
    stray_inside = 1'b1;
    query_last_on = 2;
    key_query_flag[0] = 1'b1;
    key_query_flag[117] = 1'b1;
    queue_request(30, 200, 200, 200);
    wait_requests(8000);
    check_flag_alone(FLAG_FRAME_ERROR, "frame_error");

    // scale error on one key block
    configure(10, 40);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 40);
    key_scale[17] = 16'hFF80;
    queue_request(10, 40, 40, 40);
    wait_requests(4000);
    check_flag_alone(FLAG_SCALE_ERROR, "scale_error");

    // infinite weight on one head
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 40);
    query_weight[2] = 16'h7F80;
    queue_request(10, 40, 40, 40);
    wait_requests(4000);
    check_flag_alone(FLAG_WEIGHT_ERROR, "weight_error");

    // query flag on a surplus beat
    configure(10, 50);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 60);
    key_query_flag[55] = 1'b1;
    queue_request(10, 50, 60, 60);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 50);
    queue_request(10, 50, 50, 50);
    wait_requests(8000);
    check_counters();

    // the other four flags from one request
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 30);
    query_weight[0] = 16'hFF80;
    key_scale[3] = 16'h80FF;
    key_query_flag[12] = 1'b1;
    queue_request(10, 50, 30, 30);
    wait_requests(8000);
    check_counters();
    if (expected_flags != 32'h1F)
      fail($sformatf("bench: FLAGS is expected at 0x%0h, not with every flag set", expected_flags));

    // flags write one to clear
    clear_flags(32'h0, "writing 0");
    clear_flags(FLAG_EARLY_LAST | FLAG_FRAME_ERROR, "clearing two bits");
    clear_flags(FLAG_SURPLUS, "clearing surplus");
    clear_flags(FLAG_SCALE_ERROR, "clearing scale_error");
    clear_flags(32'hFFFF_FFFF, "clearing all");

    // counts after a flag clear
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 20);
    queue_request(10, 50, 20, 20);
    wait_requests(4000);
    check_counters();
    apb_read(ADDR_REQUEST_COUNT, data);
    if (data != 32'(request_total))
      fail($sformatf("REQUEST_COUNT %0d after %0d requests", data, request_total));

    // a scale error on every key, so that many fall between two count snapshots, then the count saturates
    configure(10, 300);
    for (int burst = 0; burst < 2; burst++) begin
      build_query(PROFILE_SPREAD);
      build_keys(PROFILE_SPREAD, burst == 0 ? 120 : 300);
      for (int t = 0; t < (burst == 0 ? 120 : 300); t++)
        key_scale[t] = (t % 3 == 0) ? 16'h80FF : 16'hFF80;
      queue_request(10, 300, burst == 0 ? 120 : 300, burst == 0 ? 120 : 300);
      wait_requests(8000);
      check_counters();
    end
    if (expected_scale_errors < 255)
      fail($sformatf("bench: %0d scale errors do not reach the saturation of ERROR_COUNT", expected_scale_errors));
  endtask

  // eight keys ending in tlast
  task automatic queue_probe(input integer k, input integer length);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 8);
    queue_request(k, length, 8, 8);
  endtask

  // presetn falls at once, at any phase of pclk
  task automatic pulse_apb_reset(input integer cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    apb_waits_allowed = 1'b1;
    clear_counters_expected();
  endtask

  task automatic pulse_tap_reset();
    @(negedge tck);
    trst_n = 1'b0;
    @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // tap_tdo_en under trst_n with tck stopped
  integer tdo_enable_reset_samples = 0;
  integer tdo_enable_reset_highs = 0;

  initial
    forever begin
      @(posedge pclk);
      if (!trst_n && !tck_enable) begin
        tdo_enable_reset_samples = tdo_enable_reset_samples + 1;
        if (tap_tdo_en !== 1'b0)
          tdo_enable_reset_highs = tdo_enable_reset_highs + 1;
      end
    end

  task automatic check_tdo_enable_reset();
    tap_reset_by_tms();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);

    // stop tck low in Shift-DR, after the falling edge that enabled tdo
    @(negedge tck);
    tck_enable = 1'b0;
    #(TAP_PERIOD);
    if (tap_tdo_en !== 1'b1)
      fail("tap_tdo_en low in Shift-DR after its falling edge");

    tap_tms = 1'b1;
    trst_n = 1'b0;
    #(2.0);
    if (tap_tdo_en !== 1'b0)
      fail("tap_tdo_en high 2 ns after trst_n fell in Shift-DR with tck stopped");
    #(3.0 * TAP_PERIOD);
    if (tap_tdo_en !== 1'b0)
      fail("tap_tdo_en high with trst_n low and tck stopped");
    trst_n = 1'b1;
    #(2.0 * TAP_PERIOD);
    if (tap_tdo_en !== 1'b0)
      fail("tap_tdo_en high after trst_n rose with tck stopped");

    tck_enable = 1'b1;
    repeat (3)
      tap_move(1'b1);
    if (tap_tdo_en !== 1'b0)
      fail("tap_tdo_en high in Test-Logic-Reset with tck running");
    tap_move(1'b0);
    tap_check_idcode("after trst_n in Shift-DR with tck stopped");
  endtask

  // a K write whose access phase ends at each edge from before presetn falls to
  // after the synchronized reset ends, at two phases of the fall
  task automatic apb_write_across_reset();
    localparam integer WINDOW_CYCLES = 6;
    real fall;
    real rise;
    real completed;
    integer value;
    integer expected;
    logic [31:0] data;
    bit error;
    for (int phase = 0; phase < 2; phase++) begin
      for (int position = 0; position < 12; position++) begin
        value = 26 + position + 16 * phase;
        @(posedge pclk);
        fork
          begin
            #(2.0 * APB_PERIOD + 2.5 + 5.0 * phase);
            presetn = 1'b0;
            fall = $realtime;
            repeat (APB_RESET_CYCLES)
              @(posedge pclk);
            #(APB_PERIOD / 4.0);
            presetn = 1'b1;
            rise = $realtime;
          end
          begin
            // edge 1 after the fall comes 3 periods after the start, and the setup phase ends at edge position - 1
            #((position + 0.5) * APB_PERIOD - 1.0);
            apb_waits_allowed = 1'b1;
            apb_access(1'b1, ADDR_K, value, data, error);
            completed = apb_complete_time;
            if (error)
              fail($sformatf("K write at edge %0d of presetn: pslverr", position));
          end
        join
        clear_counters_expected();

        // undone before the reset acts, or held until it is over
        expected = (completed < rise) ? 2048 : value;
        if (completed > fall && completed < rise && completed - fall > WINDOW_CYCLES * APB_PERIOD)
          fail($sformatf("K write completed %0.1f ns after presetn fell", completed - fall));
        apb_waits_allowed = 1'b1;
        apb_read(ADDR_K, data);
        if (data != expected)
          fail($sformatf("K write of %0d completing %0.1f ns after presetn fell and %0.1f ns after it rose: K reads %0d, expected %0d",
                         value, completed - fall, completed - rise, data, expected));
        apb_k = expected;
        wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "configuration after a write across presetn", 200);
        queue_probe(expected, 8192);
        wait_requests(4000);
      end
    end
  endtask

  // rst_n a given number of cycles after the last handshake that the bench has counted
  task automatic reset_after_handshake(input integer offset);
    core_cycles(offset - 1);
    core_reset_begin();
    core_reset_end(CORE_RESET_CYCLES);
  endtask

  integer counts_lost = 0;

  task automatic check_counts_kept(input string what, input integer offset);
    integer errors_before;
    errors_before = error_count;
    check_counters();
    if (error_count != errors_before) begin
      counts_lost = counts_lost + 1;
      $display("counts lost: %s with rst_n %0d cycles later", what, offset);
      adopt_counters();
    end
  endtask

  task automatic report_counts_lost(input string what, input integer cases);
    if (counts_lost > 0)
      fail($sformatf("%0d of %0d cases lost %s across rst_n", counts_lost, cases, what));
    counts_lost = 0;
  endtask

  // completions whose last index beat is taken shortly before rst_n
  task automatic reset_after_completions();
    integer request;
    integer keys;
    configure(2, 4);
    for (int offset = 8; offset <= 60; offset += 4) begin
      if (expected_flags != 32'h0)
        clear_flags(expected_flags, "clearing before a completion");
      keys = 1 + (offset / 4) % 2;
      build_query(PROFILE_SPREAD);
      build_keys(PROFILE_SPREAD, keys);
      request = request_total;
      queue_request(2, 4, keys, keys);
      while (!request_done[request])
        @(posedge clk);
      reset_after_handshake(offset);
      check_counts_kept("completion", offset);
    end
    report_counts_lost("a completion", 14);
  endtask

  // frame errors taken shortly before rst_n
  task automatic reset_after_frame_errors();
    for (int offset = 8; offset <= 60; offset += 4) begin
      if (expected_flags != 32'h0)
        clear_flags(expected_flags, "clearing before frame errors");
      for (int s = 0; s < 8; s++)
        push_beat(make_beat(1'b0, {1'b0, 16'h0, 16'h7F7F}, {next_random(), next_random(), next_random(), next_random()}), 0, 0);
      expected_frame_errors = expected_frame_errors + 8;
      expected_flags = expected_flags | FLAG_FRAME_ERROR;
      while (source_beats.size() > 0)
        @(posedge clk);
      reset_after_handshake(offset);
      check_counts_kept("frame errors", offset);
    end
    report_counts_lost("frame errors", 14);
  endtask

  task automatic run_resets();
    integer request;
    integer value;
    logic [31:0] data;
    logic [127:0] captured;
    watchdog_ns = 150000.0;

    // minimum resets at power-up
    power_up(1'b1, 1'b1);
    check_reset_registers();
    tap_move(1'b0);
    tap_check_idcode("after power-up");
    queue_probe(2048, 8192);
    wait_requests(4000);

    // rst_n alone during keys
    configure(37, 600);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 600);
    request = request_total;
    queue_request(37, 600, 600, 600);
    wait_taken(request, 2000);
    core_cycles(300);
    core_reset_begin();
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 600);
    request = request_total;
    queue_request(37, 600, 600, 600);
    core_reset_end(CORE_RESET_CYCLES);
    wait_requests(6000);
    apb_expect(ADDR_K, 32'hFFFF_FFFF, 37, "K after a core reset");

    // rst_n alone during selection
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 600);
    request = request_total;
    queue_request(37, 600, 600, 600);
    wait_keys_done(request, 4000);
    core_cycles(100);
    if (request_done[request])
      fail("bench: the request finished before the reset in its selection");
    core_reset_begin();
    queue_probe(37, 600);
    core_reset_end(CORE_RESET_CYCLES);
    wait_requests(4000);

    // rst_n alone during the index stream
    configure(600, 600);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 20;
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 600);
    request = request_total;
    queue_request(600, 600, 600, 600);
    while (request_beats_seen[request] < 20 && !request_done[request])
      @(posedge clk);
    core_reset_begin();
    sink_mode = SINK_ALWAYS;
    queue_probe(600, 600);
    core_reset_end(CORE_RESET_CYCLES);
    wait_requests(4000);
    adopt_counters();
    if (expected_flags == 32'h0)
      stop_run("bench: no flag is set before presetn");
    apb_expect(ADDR_STATUS, STATUS_FLAG_ANY, STATUS_FLAG_ANY, "STATUS.flag_any before presetn");

    // presetn alone during keys
    configure(37, 600);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 600);
    request = request_total;
    queue_request(37, 600, 600, 600);
    wait_taken(request, 2000);
    pulse_apb_reset(APB_RESET_CYCLES);
    apb_write(ADDR_K, 5);
    apb_k = 5;
    apb_expect(ADDR_K, 32'hFFFF_FFFF, 5, "K written in the first cycle after presetn");
    apb_expect(ADDR_LENGTH, 32'hFFFF_FFFF, 8192, "LENGTH after presetn");
    apb_expect(ADDR_STATUS, STATUS_FLAG_ANY, 32'h0, "STATUS.flag_any after presetn");
    wait_requests(6000);
    check_counters();
    wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "configuration after presetn", 200);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 40);
    queue_request(5, 8192, 40, 40);
    wait_requests(4000);
    check_counters();

    // APB access inside presetn
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    fork
      begin
        apb_waits_allowed = 1'b1;
        apb_write(ADDR_K, 9);
      end
      begin
        repeat (6) @(posedge pclk);
        #1.0;
        if (apb_pready)
          fail("apb_pready high while presetn is low");
        #1.0;
        presetn = 1'b1;
      end
    join
    clear_counters_expected();
    apb_k = 9;
    apb_expect(ADDR_K, 32'hFFFF_FFFF, 9, "K written during presetn");
    wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "configuration after presetn", 200);
    queue_probe(9, 8192);
    wait_requests(4000);

    // trst_n alone inside a shift
    fork
      begin
        tap_load_ir(IR_BYPASS);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        repeat (10)
          tap_move(1'b0);
        pulse_tap_reset();
        tap_move(1'b0);
        tap_check_idcode("after trst_n in Shift-DR");
        tap_load_ir(IR_BYPASS);
        tap_check_bypass("after trst_n");
      end
      begin
        queue_probe(9, 8192);
        wait_requests(4000);
      end
    join

    // trst_n with tck stopped
    tck_enable = 1'b0;
    #(3.0 * TAP_PERIOD);
    trst_n = 1'b0;
    #(2.0 * TAP_PERIOD);
    trst_n = 1'b1;
    #(TAP_PERIOD);
    tck_enable = 1'b1;
    tap_move(1'b0);
    bist_start();
    bist_wait(400);
    check_bist_results(-1, 0);

    // trst_n alone after a run
    pulse_tap_reset();
    request = request_total;
    queue_probe(9, 8192);
    wait_requests(4000);
    if (request_query_wait[request] > 4)
      fail($sformatf("first query beat after trst_n waited %0d cycles", request_query_wait[request]));
    tap_move(1'b0);
    tap_load_ir(IR_BIST_START);
    tap_shift(1'b0, 1, 128'h0, captured);
    if (captured[0])
      fail("BIST request high after trst_n");
    ready_low_longest = 0;
    core_cycles(3000);
    if (ready_low_longest > 0)
      fail($sformatf("s_axis_tready fell for %0d cycles after trst_n with the slice idle", ready_low_longest));
    check_bist_results(-1, 0);

    // rst_n alone after a run
    core_reset_begin();
    request = request_total;
    queue_probe(9, 8192);
    core_reset_end(CORE_RESET_CYCLES);
    wait_requests(4000);
    if (request_query_wait[request] > 400)
      fail($sformatf("first query beat after rst_n waited %0d cycles", request_query_wait[request]));
    ready_low_longest = 0;
    core_cycles(3000);
    if (ready_low_longest > 0)
      fail($sformatf("s_axis_tready fell for %0d cycles after rst_n with the slice idle", ready_low_longest));
    check_bist_cleared("after rst_n");

    // all resets together
    adopt_counters();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_apb_reset(APB_RESET_CYCLES);
      pulse_tap_reset();
    join
    apb_expect(ADDR_K, 32'hFFFF_FFFF, 2048, "K after every reset");
    apb_expect(ADDR_REQUEST_COUNT, 32'hFFFF_FFFF, 0, "REQUEST_COUNT after every reset");
    wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "configuration after every reset", 200);
    tap_move(1'b0);
    tap_check_idcode("after every reset");
    queue_probe(2048, 8192);
    wait_requests(4000);
    check_counters();

    // rst_n inside a long presetn, so no configuration reaches the core and the port stays closed
    fork
      pulse_apb_reset(60);
      begin
        repeat (10)
          @(posedge pclk);
        pulse_core_reset(CORE_RESET_CYCLES);
        for (int c = 0; c < 300; c++) begin
          @(posedge clk);
          if (s_axis_tready) begin
            fail($sformatf("s_axis_tready high %0d cycles after rst_n rose, with presetn still low", c));
            break;
          end
        end
      end
    join
    wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "configuration after presetn outlasts rst_n", 200);
    queue_probe(2048, 8192);
    wait_requests(4000);
    check_counters();

    // rst_n across a configuration transfer
    configure(6, 7);
    for (int offset = 0; offset < 40; offset++) begin
      value = (offset % 2 == 0) ? 3 : 5;
      apb_write(ADDR_K, value);
      #(1.0 * offset);
      core_reset_begin();
      queue_probe(value, 7);
      core_reset_end(CORE_RESET_CYCLES);
      wait_requests(4000);
    end

    // presetn across a configuration transfer
    for (int offset = 0; offset < 28; offset++) begin
      apb_write(ADDR_K, (offset % 2 == 0) ? 3 : 5);
      #(2.5 * (offset % 14));
      if (offset >= 14) begin
        fork
          pulse_apb_reset(APB_RESET_CYCLES);
          begin
            core_reset_begin();
            core_reset_end(CORE_RESET_CYCLES);
          end
        join
      end else begin
        pulse_apb_reset(APB_RESET_CYCLES);
      end
      apb_write(ADDR_LENGTH, 7);
      wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "configuration after presetn", 200);
      queue_probe(2048, 7);
      wait_requests(4000);
    end
    check_tdo_enable_reset();

    apb_write_across_reset();

    // counts taken shortly before rst_n
    reset_after_completions();
    reset_after_frame_errors();
  endtask

  task automatic run_config();
    integer first;
    integer second;
    integer bound_values [4] = '{7, 3, 2, 6};
    logic [31:0] data;
    watchdog_ns = 80000.0;
    power_up(1'b0, 1'b1);
    check_reset_registers();

    // out-of-range k and LENGTH
    configure(13, 300);
    apb_write(ADDR_K, 0, 1'b1);
    apb_write(ADDR_K, 8193, 1'b1);
    apb_write(ADDR_K, 16383, 1'b1);
    apb_write(ADDR_K, 32'h0001_0005, 1'b1);
    apb_write(ADDR_LENGTH, 0, 1'b1);
    apb_write(ADDR_LENGTH, 8193, 1'b1);
    apb_write(ADDR_LENGTH, 32'h8000_0100, 1'b1);
    apb_expect(ADDR_K, 32'hFFFF_FFFF, 13, "K after illegal writes");
    apb_expect(ADDR_LENGTH, 32'hFFFF_FFFF, 300, "LENGTH after illegal writes");
    check_idle_status();
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 300);
    queue_request(13, 300, 300, 300);
    wait_requests(6000);

    // legal limits
    configure(1, 8192);
    configure(8192, 1);
    apb_expect(ADDR_K, 32'hFFFF_FFFF, 8192, "K at 8192");
    apb_expect(ADDR_LENGTH, 32'hFFFF_FFFF, 1, "LENGTH at 1");
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 1);
    queue_request(8192, 1, 1, 1);
    wait_requests(4000);

    // unmapped and read-only addresses
    apb_read(12'h028, data, 1'b1);
    expect_value("read data of an unmapped address", data, 0);
    apb_read(12'h034, data, 1'b1);
    apb_read(12'h070, data, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_read(12'h006, data, 1'b1);
    expect_value("read data of a misaligned address", data, 0);
    apb_write(12'h002, 32'h0000_0007, 1'b1);
    apb_write(12'h028, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_K, 32'hFFFF_FFFF, 8192, "K after a misaligned write");
    read_only_check(ADDR_LAST_LENGTH);
    read_only_check(ADDR_REQUEST_COUNT);
    read_only_check(ADDR_SURPLUS_COUNT);
    read_only_check(ADDR_ERROR_COUNT);
    read_only_check(ADDR_SCORE_DATA);
    read_only_check(ADDR_BIST_SUMMARY);
    read_only_check(ADDR_BIST_ADDR);
    read_only_check(ADDR_BIST_ADDR + 12'h2C);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    check_idle_status();
    apb_write(ADDR_SCORE_INDEX, 32'hFFFF_E005);
    apb_expect(ADDR_SCORE_INDEX, 32'hFFFF_FFFF, 32'h0000_0005, "SCORE_INDEX keeps bits 12:0");

    // a write to another register sends no configuration
    configure(8192, 1);
    apb_write(ADDR_FLAGS, 32'h0);
    apb_read(ADDR_STATUS, data);
    expect_value("STATUS.config_pending right after a FLAGS write", data & STATUS_CONFIG_PENDING, 0);
    apb_write(ADDR_SCORE_INDEX, 32'h0000_0003);
    apb_read(ADDR_STATUS, data);
    expect_value("STATUS.config_pending right after a SCORE_INDEX write", data & STATUS_CONFIG_PENDING, 0);

    // K write after the next query is taken
    configure(500, 3000);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 3000);
    first = request_total;
    queue_request(500, 3000, 3000, 3000);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 1000);
    second = request_total;
    queue_request(500, 3000, 1000, 1000);
    wait_taken(second, 30000);
    apb_write(ADDR_K, 20);
    apb_write(ADDR_LENGTH, 400);
    apb_k = 20;
    apb_length = 400;
    if (request_done[first])
      fail("bench: the first request finished before the configuration write");
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 400);
    queue_request(20, 400, 400, 400);
    wait_requests(30000);
    if (request_query_cycle[second] > request_done_cycle[first])
      fail("bench: the second request's first query beat was not taken during the first request");

    // transfer bound of a write
    foreach (bound_values[pass]) begin
      apb_write(ADDR_K, bound_values[pass]);
      #(3.0 * APB_PERIOD + 4.0 * core_period - (APB_PERIOD / 2.0 - 1.0) + 0.5);
      queue_probe(bound_values[pass], 400);
      wait_requests(4000);
    end
    apb_write(ADDR_LENGTH, 5);
    #(3.0 * APB_PERIOD + 4.0 * core_period - (APB_PERIOD / 2.0 - 1.0) + 0.5);
    queue_probe(6, 5);
    wait_requests(4000);

    // status during a request
    configure(100, 2000);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 2000);
    first = request_total;
    queue_request(100, 2000, 2000, 2000);
    wait_taken(first, 2000);
    repeat (EVENT_PCLK_CYCLES)
      @(posedge pclk);
    apb_read(ADDR_STATUS, data);
    if (data[0] || !data[4])
      fail($sformatf("STATUS 0x%0h during a request, expected idle 0 and core_ready 1", data));
    wait_requests(20000);
    check_idle_status();
    check_counters();
  endtask

  task automatic read_only_check(input logic [11:0] address);
    logic [31:0] previous;
    logic [31:0] after;
    apb_read(address, previous);
    apb_write(address, ~previous, 1'b1);
    apb_read(address, after);
    if (after != previous)
      fail($sformatf("read-only register 0x%03h changed from 0x%0h to 0x%0h on a write", address, previous, after));
  endtask

  // a fetch dropped by presetn during a request, and a new index written while the request runs
  task automatic window_fetch_across_reset();
    integer request;
    integer dropped;
    integer token;
    logic [31:0] key;
    for (int delay = 2; delay <= 5; delay++) begin
      configure(3, 400);
      build_query(PROFILE_SPREAD);
      build_keys(PROFILE_SPREAD, 400);
      request = request_total;
      queue_request(3, 400, 400, 400);
      wait_taken(request, 2000);
      core_cycles(200);
      dropped = random_below(200);
      token = random_between(200, 399);
      apb_write(ADDR_SCORE_INDEX, dropped);
      repeat (delay)
        @(posedge pclk);
      pulse_apb_reset(APB_RESET_CYCLES);
      repeat (8)
        @(posedge pclk);
      apb_write(ADDR_SCORE_INDEX, token);
      if (request_done[request])
        fail("bench: the request finished before the index write after presetn");
      wait_requests(20000);
      wait_status(STATUS_SCORE_VALID, STATUS_SCORE_VALID, "fetch after presetn", 40);
      apb_read(ADDR_SCORE_DATA, key);
      if (key != stored_key[token])
        fail($sformatf("score window after presetn dropped token %0d: token %0d got %08h, expected %08h",
                       dropped, token, key, stored_key[token]));
    end
  endtask

  task automatic run_window();
    integer request;
    logic [31:0] status;
    logic [31:0] key;
    watchdog_ns = 150000.0;
    power_up(1'b0, 1'b1);

    // sample across a full segment
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, MAX_TOKENS);
    configure(3000, 8192);
    queue_request(3000, 8192, 8192, 8192);
    wait_requests(40000);
    for (int t = 0; t < 8; t++)
      window_check(t);
    for (int t = 8; t < MAX_TOKENS - 8; t += 37)
      window_check(t);
    for (int t = MAX_TOKENS - 8; t < MAX_TOKENS; t++)
      window_check(t);

    // fetch while busy
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 30;
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 2000);
    configure(700, 2000);
    request = request_total;
    queue_request(700, 2000, 2000, 2000);
    wait_keys_done(request, 6000);
    apb_write(ADDR_SCORE_INDEX, 1234);
    while (!request_done[request]) begin
      apb_read(ADDR_STATUS, status);
      if (status[3] && !request_done[request])
        fail("STATUS.score_valid set while the slice is busy");
      if (status[0] && !request_done[request])
        fail("STATUS.idle set while a request is in progress");
    end
    wait_requests(20000);
    sink_mode = SINK_ALWAYS;
    wait_status(STATUS_SCORE_VALID, STATUS_SCORE_VALID, "fetch after busy", 40);
    apb_read(ADDR_SCORE_DATA, key);
    if (key != stored_key[1234])
      fail($sformatf("score window after busy: token 1234 got %08h, expected %08h", key, stored_key[1234]));

    // unused fields of the last word
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 13);
    configure(4, 13);
    queue_request(4, 13, 13, 13);
    wait_requests(4000);
    for (int t = 0; t < 16; t++)
      window_check(t);

    // last index write wins
    apb_write(ADDR_SCORE_INDEX, 3);
    apb_write(ADDR_SCORE_INDEX, 11);
    wait_status(STATUS_SCORE_VALID, STATUS_SCORE_VALID, "second fetch", 40);
    apb_read(ADDR_SCORE_DATA, key);
    if (key != stored_key[11])
      fail($sformatf("score window after two writes: got %08h, expected the key of token 11 %08h", key, stored_key[11]));

    window_fetch_across_reset();
  endtask

  logic [319:0] numerics_beats [0:MAX_TOKENS+7];
  logic [32:0] numerics_keys [0:MAX_TOKENS-1];
  logic [16:0] numerics_indices [0:MAX_TOKENS-1];
  logic [16:0] numerics_config [0:1];

  task automatic run_numerics();
    integer beat_total;
    integer key_total;
    integer count;
    integer k;
    integer length;
    integer index_total;
    integer request;
    integer mismatches;
    logic [319:0] beat;
    watchdog_ns = 150000.0;

    for (int i = 0; i < MAX_TOKENS + 8; i++)
      numerics_beats[i] = {320{1'b1}};
    for (int i = 0; i < MAX_TOKENS; i++) begin
      numerics_keys[i] = {33{1'b1}};
      numerics_indices[i] = {17{1'b1}};
    end
    numerics_config[0] = {17{1'b1}};
    numerics_config[1] = {17{1'b1}};
    $readmemh("tests/cases/numerics_beats.hex", numerics_beats);
    $readmemh("tests/cases/numerics_keys.hex", numerics_keys);
    $readmemh("tests/cases/numerics_indices.hex", numerics_indices);
    $readmemh("tests/cases/numerics_config.hex", numerics_config);
    if (numerics_config[0][16] || numerics_config[1][16])
      stop_run("tests/cases/numerics_config.hex holds no k and LENGTH");
    k = numerics_config[0];
    length = numerics_config[1];
    beat_total = 0;
    while (beat_total < MAX_TOKENS + 8 && numerics_beats[beat_total][319:290] == 0)
      beat_total = beat_total + 1;
    key_total = 0;
    while (key_total < MAX_TOKENS && !numerics_keys[key_total][32])
      key_total = key_total + 1;
    index_total = 0;
    while (index_total < MAX_TOKENS && !numerics_indices[index_total][16])
      index_total = index_total + 1;

    // one request of four query beats and its keys
    if (beat_total < 5)
      stop_run("tests/cases/numerics_beats.hex holds no request");
    for (int h = 0; h < 4; h++) begin
      beat = numerics_beats[h];
      if (!beat[288])
        stop_run($sformatf("numerics beat %0d is not a query beat", h));
      query_data[h] = beat[255:0];
      query_scale[h] = beat[271:256];
      query_weight[h] = beat[287:272];
    end
    count = 0;
    for (int i = 4; i < beat_total && count < length; i++) begin
      beat = numerics_beats[i];
      key_data[count] = beat[255:0];
      key_scale[count] = beat[271:256];
      key_query_flag[count] = beat[288];
      count = count + 1;
      if (beat[289])
        break;
    end
    if (4 + count != beat_total)
      stop_run($sformatf("numerics beats: %0d beats for one request of %0d keys", beat_total, count));
    if (key_total != count || index_total != (k < count ? k : count))
      stop_run($sformatf("numerics files: %0d keys and %0d indices for N = %0d and k = %0d", key_total, index_total, count, k));

    // bench model against the vectors
    compute_keys(count);
    mismatches = 0;
    for (int t = 0; t < count; t++)
      if (model_key[t] != numerics_keys[t][31:0]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10)
          fail($sformatf("numerics token %0d: bench model key %08h, vector key %08h", t, model_key[t], numerics_keys[t][31:0]));
      end
    select_model(count, k);
    if (selected.size() != index_total)
      fail($sformatf("numerics: bench model selects %0d indices, vectors %0d", selected.size(), index_total));
    for (int i = 0; i < index_total && i < selected.size(); i++)
      if (selected[i] != numerics_indices[i][15:0])
        fail($sformatf("numerics index %0d: bench model %0d, vector %0d", i, selected[i], numerics_indices[i][15:0]));
    for (int t = 0; t < count; t++)
      model_key[t] = numerics_keys[t][31:0];

    // design against the vectors
    power_up(1'b0, 1'b1);
    configure(k, length);
    request = request_total;
    if (!numerics_beats[beat_total - 1][289])
      stop_run("numerics beats: the last key carries no tlast");
    queue_request(k, length, count, count);

    // vector beats as written
    for (int i = 0; i < beat_total; i++)
      source_beats[i] = numerics_beats[i][289:0];
    for (int t = 0; t < count; t++)
      stored_key[t] = numerics_keys[t][31:0];
    expected_beats.delete();
    expected_owner.delete();
    for (int start = 0; start < index_total; start += 4) begin
      logic [63:0] data;
      integer fields;
      fields = (index_total - start < 4) ? index_total - start : 4;
      data = 64'h0;
      for (int f = 0; f < fields; f++)
        data[16*f +: 16] = numerics_indices[start + f][15:0];
      expected_beats.push_back({start + 4 >= index_total, (start + 4 >= index_total) ? 8'(8'hFF >> (8 - 2 * fields)) : 8'hFF, data});
      expected_owner.push_back(request);
    end
    wait_requests(20000);
    check_counters();
    for (int t = 0; t < count; t++)
      window_check(t);
  endtask

  // power-up with trst_n low and tck stopped, as the run begins
  task automatic check_tdo_enable_power_up();
    if (tdo_enable_reset_samples == 0)
      fail("tap_tdo_en never sampled with trst_n low and tck stopped");
    else if (tdo_enable_reset_highs > 0)
      fail($sformatf("tap_tdo_en not low in %0d of %0d pclk cycles with trst_n low and tck stopped",
                     tdo_enable_reset_highs, tdo_enable_reset_samples));
  endtask

  // update on the falling edge of tck, with tck stopped right after it
  task automatic check_update_falling_edge();
    bit tdo;
    bit tdo_enable;
    integer cycles;

    // BIST_START with 1
    tap_load_ir(IR_BIST_START);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, tdo, tdo_enable);
    tap_move(1'b1);
    @(negedge tck);
    tck_enable = 1'b0;
    cycles = 0;
    while (s_axis_tready && cycles < 400) begin
      core_cycles(1);
      cycles = cycles + 1;
    end
    if (s_axis_tready)
      fail("no BIST run within 400 cycles of the falling edge in Update-DR, with tck stopped after it");
    else
      wait_status(STATUS_BIST_RUNNING, STATUS_BIST_RUNNING, "BIST running with tck stopped in Update-DR", 100);

    // tck restarts on a rising edge, which takes tms low to Run-Test/Idle
    tap_tms = 1'b0;
    tck_enable = 1'b1;
    tap_move(1'b0);
    bist_wait(400);
    check_bist_results(-1, 0);

    // BYPASS through Update-IR
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_BYPASS[i], tdo, tdo_enable);
    tap_move(1'b1);
    @(negedge tck);
    tck_enable = 1'b0;
    #(3.0 * TAP_PERIOD);
    tap_tms = 1'b0;
    tck_enable = 1'b1;
    tap_move(1'b0);
    tap_check_bypass("loaded with tck stopped after the falling edge in Update-IR");
  endtask

  task automatic run_bist();
    integer request;
    logic [31:0] data;
    logic [127:0] captured;
    real reset_delays [4] = '{2.0, 8.0, 14.0, 26.0};
    watchdog_ns = 300000.0;

    // slice without tck
    power_up(1'b0, 1'b0);
    check_reset_registers();
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 100);
    configure(10, 100);
    queue_request(10, 100, 100, 100);
    wait_requests(4000);
    ready_low_longest = 0;
    core_cycles(500);
    if (ready_low_longest > 0)
      fail("s_axis_tready fell with tck stopped and the slice idle");

    // IDCODE and BYPASS
    #(2.0 * TAP_PERIOD);
    trst_n = 1'b1;
    #(2.0 * TAP_PERIOD);
    tck_enable = 1'b1;
    tap_move(1'b0);
    tap_check_idcode("after trst_n with tck stopped");
    tap_load_ir(IR_BYPASS);
    tap_check_bypass("for 1111");
    tap_load_ir(4'b0110);
    tap_check_bypass("for an unused code");

    // Pause-IR and Pause-DR hold the shift registers
    tap_shift(1'b1, 4, {124'h0, IR_BYPASS}, captured, 2);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("Capture-IR through Pause-IR gave %04b, expected 0001", captured[3:0]));
    tap_shift(1'b0, 33, {95'h0, 1'b1, 32'hB3C5_2E69}, captured, 17);
    if (captured[32:0] != {32'hB3C5_2E69, 1'b0})
      fail($sformatf("BYPASS through Pause-DR: shifted out %09h for b3c52e69", captured[32:0]));
    tap_load_ir(IR_IDCODE);
    tap_check_idcode("as an instruction");
    tap_reset_by_tms();
    tap_check_idcode("after Test-Logic-Reset by tms");

    // BIST_START with 0
    tap_load_ir(IR_BIST_START);
    tap_shift(1'b0, 1, 128'h0, captured);
    if (captured[0])
      fail("BIST request high before any start");
    core_cycles(200);
    apb_expect(ADDR_BIST_SUMMARY, 32'hFFFF_FFFF, 32'h0, "BIST_SUMMARY after BIST_START with 0");
    check_idle_status();

    // run on the idle slice
    bist_start();
    wait_status(STATUS_BIST_RUNNING, STATUS_BIST_RUNNING, "BIST running", 100);
    apb_expect(ADDR_BIST_SUMMARY, 32'h0200_0000, 32'h0200_0000, "BIST_SUMMARY.running");
    apb_read(ADDR_STATUS, data);
    if (data[0])
      fail("STATUS.idle set while BIST runs");
    request = request_total;
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 300);
    configure(30, 300);
    queue_request(30, 300, 300, 300);
    bist_wait(400);
    wait_requests(10000);
    if (request_query_wait[request] < MARCH_CYCLES + BANK_CLEAR_CYCLES)
      fail($sformatf("s_axis_tready was low for only %0d cycles around a BIST run", request_query_wait[request]));
    check_bist_results(-1, 0);

    // Test-Logic-Reset withdraws a request that the engine has not acknowledged
    bist_start();
    tap_reset_by_tms();
    tap_load_ir(IR_BIST_START);
    tap_shift(1'b0, 1, 128'h0, captured);
    if (captured[0])
      fail("BIST request still high after Test-Logic-Reset");
    apb_expect(ADDR_BIST_SUMMARY, 32'h0300_0000, 32'h0100_0000, "BIST_SUMMARY after a run whose request was withdrawn",
               MARCH_CYCLES / 10 + 100);
    check_bist_results(-1, 0);

    // run asked for during a request
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 2000);
    configure(300, 2000);
    request = request_total;
    queue_request(300, 2000, 2000, 2000);
    wait_taken(request, 2000);
    bist_start();
    bist_wait(400);
    wait_requests(10000);
    check_bist_results(-1, 0);

    // zero keys after the march
    for (int t = 0; t < 2000; t += 251)
      stored_key[t] = 32'h0;
    for (int t = 0; t < 2000; t += 251)
      window_check(t);

    // run asked for between the query beats of a request, which completes first
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 50);
    configure(10, 50);
    request = request_total;
    queue_request(10, 50, 50, 50);
    wait_taken(request, 2000);
    source_pause = 1'b1;
    bist_start();
    core_cycles(200);
    source_pause = 1'b0;
    bist_wait(400);
    wait_requests(10000);
    check_bist_results(-1, 0);

    // run asked for while discarded beats stream in, so the framing is between requests and the port closes
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 20);
    configure(10, 20);
    stray_before = 3000;
    queue_request(10, 20, 20, 20);
    ready_low_longest = 0;
    bist_start();
    bist_wait(400);
    wait_requests(10000);
    if (ready_low_longest < MARCH_CYCLES + BANK_CLEAR_CYCLES)
      fail($sformatf("s_axis_tready was low for only %0d cycles in a row around a BIST run asked for between requests",
                     ready_low_longest));
    check_bist_results(-1, 0);
    check_counters();

    // run asked for during keys, with surplus beats that the port takes up to tlast before it closes
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 1300);
    configure(300, 1000);
    request = request_total;
    queue_request(300, 1000, 1300, 1300);
    wait_taken(request, 2000);
    bist_start();
    for (int cycle = 0; cycle < 3000 && source_beats.size() > 0; cycle++)
      core_cycles(1);
    if (source_beats.size() > 0)
      fail($sformatf("%0d surplus beats held back by a pending BIST run", source_beats.size()));
    bist_wait(400);
    wait_requests(10000);
    check_bist_results(-1, 0);

    // run asked for during a request, with the next request offered while it selects
    configure(300, 8192);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 2000);
    request = request_total;
    queue_request(300, 8192, 2000, 2000);
    wait_taken(request, 2000);
    bist_start();
    wait_keys_done(request, 6000);
    core_cycles(200);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 600);
    queue_request(300, 8192, 600, 600);
    bist_wait(400);
    wait_requests(12000);
    if (request_query_wait[request + 1] < MARCH_CYCLES + BANK_CLEAR_CYCLES)
      fail($sformatf("a request offered while a BIST run was pending waited only %0d cycles", request_query_wait[request + 1]));
    check_bist_results(-1, 0);
    configure(300, 2000);

    // run asked for during a request, with the next request offered right behind its last key
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 2000);
    request = request_total;
    queue_request(300, 2000, 2000, 2000);
    wait_taken(request, 2000);
    bist_start();
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 600);
    queue_request(300, 2000, 600, 600);
    if (request_keys_done[request])
      fail("the next request was queued only after the last key of the one before");
    bist_wait(400);
    wait_requests(12000);
    if (request_query_wait[request + 1] < MARCH_CYCLES + BANK_CLEAR_CYCLES)
      fail($sformatf("a request offered right behind the last key with a BIST run pending waited only %0d cycles", request_query_wait[request + 1]));
    check_bist_results(-1, 0);

    // trst_n alone after a run
    pulse_tap_reset();
    request = request_total;
    queue_probe(300, 2000);
    wait_requests(4000);
    if (request_query_wait[request] > 4)
      fail($sformatf("first query beat after trst_n waited %0d cycles", request_query_wait[request]));
    ready_low_longest = 0;
    core_cycles(3000);
    if (ready_low_longest > 0)
      fail("false BIST start after trst_n");
    check_bist_results(-1, 0);

    // rst_n alone after a run
    core_reset_begin();
    request = request_total;
    queue_probe(300, 2000);
    core_reset_end(CORE_RESET_CYCLES);
    wait_requests(4000);
    ready_low_longest = 0;
    core_cycles(3000);
    if (ready_low_longest > 0)
      fail("false BIST start after rst_n");
    check_bist_cleared("after rst_n");
    tap_load_ir(IR_IDCODE);
    tap_check_idcode("after rst_n");

    // results captured across a core reset
    // The TAP follows the results flag through a tck synchronizer, so for up to
    // two tck cycles after a core reset it can still take the held results, which
    // the reset has cleared. rst_n falls 2 to 26 ns after a tck edge and
    // Capture-DR comes two edges later, so the capture lands about 13 to 37 ns
    // after the fall.
    foreach (reset_delays[i]) begin
      bist_start();
      bist_wait(400);
      tap_load_ir(IR_BIST_RESULT);
      fork
        tap_shift(1'b0, 120, 128'h0, captured);
        begin
          @(posedge tck);
          #(reset_delays[i]);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      if (captured[119:0] != 120'h0)
        fail($sformatf("BIST_RESULT captured about %0.0f ns after rst_n fell: %030h, expected zeros",
                       39.0 - reset_delays[i], captured[119:0]));
      wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "core ready after rst_n", 200);
    end
    check_bist_cleared("after rst_n across a capture");
    check_tdo_enable_power_up();
    check_update_falling_edge();
    window_bist();
  endtask

  // score window against a bist run

  // The first read with score_valid set decides. A fetch served before the run shows the
  // key of its token, and one served after the run and the bank clear shows zero.
  task automatic window_bist_expect(input integer token, input logic [31:0] key_before, input bit before_allowed,
                                    input string what);
    logic [31:0] status;
    logic [31:0] key;
    bit running_seen;
    bit after_run;
    integer reads;
    running_seen = 1'b0;
    reads = 0;
    apb_read(ADDR_STATUS, status);
    while (!status[3] && reads < 400) begin
      running_seen = running_seen | status[2];
      apb_read(ADDR_STATUS, status);
      reads = reads + 1;
    end
    if (!status[3])
      stop_run($sformatf("timeout: score window fetch of token %0d %s never completed", token, what));
    after_run = running_seen && !status[2];
    apb_read(ADDR_SCORE_DATA, key);
    if (after_run && key != 32'h0)
      fail($sformatf("score window token %0d %s: got %08h after the BIST run, expected 00000000", token, what, key));
    if (!after_run && !before_allowed)
      fail($sformatf("score window token %0d %s: served with %08h before the BIST run and the bank clear were over",
                     token, what, key));
    else if (!after_run && key != key_before)
      fail($sformatf("score window token %0d %s: got %08h before the BIST run ended, expected its key %08h",
                     token, what, key, key_before));
  endtask

  // Two requests of 52 keys go back to back, so the second one's query beats wait in the skid
  // buffer. The last index beat is held until the fetch and the BIST request have reached the
  // core, so that both wait for the slice to fall idle.
  task automatic window_bist_queued(input integer token, input bit index_first);
    integer request;
    logic [31:0] key_before;
    string what;
    what = index_first ? "written before BIST_START" : "written after BIST_START";
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 52);
    request = request_total;
    sink_hold_last = 1'b1;
    queue_request(18, 52, 52, 52);
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 52);
    queue_request(18, 52, 52, 52);
    key_before = stored_key[token];

    wait_taken(request, 2000);
    core_cycles(150);
    if (index_first)
      apb_write(ADDR_SCORE_INDEX, token);
    bist_start();
    if (!index_first)
      apb_write(ADDR_SCORE_INDEX, token);
    core_cycles(20);
    if (request_done[request + 1])
      fail($sformatf("bench: the requests ended before the fetch %s reached the core", what));
    sink_hold_last = 1'b0;

    window_bist_expect(token, key_before, index_first, what);
    bist_wait(400);
    wait_requests(4000);
    check_bist_results(-1, 0);
  endtask

  // On an idle slice, SCORE_INDEX is written at a fixed pclk edge while tck restarts
  // delay ns after it, so the Update-DR of BIST_START moves across the write in 1 ns steps.
  task automatic window_bist_idle(input integer token, input integer delay);
    logic [127:0] captured;
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 40);
    queue_request(10, 40, 40, 40);
    wait_requests(4000);

    tck_enable = 1'b0;
    #(2.0 * TAP_PERIOD);
    @(posedge pclk);
    fork
      begin
        #(1.0 * delay);
        tck_enable = 1'b1;
        tap_shift(1'b0, 1, 128'h1, captured);
      end
      begin
        #(10.0 * APB_PERIOD);
        apb_write(ADDR_SCORE_INDEX, token);
      end
    join

    window_bist_expect(token, stored_key[token], 1'b1, $sformatf("written near Update-DR, tck %0d ns later", delay));
    bist_wait(400);
  endtask

  task automatic window_bist();
    configure(18, 52);
    window_bist_queued(10, 1'b0);
    window_bist_queued(3, 1'b1);
    configure(10, 40);
    tap_load_ir(IR_BIST_START);
    for (int delay = 0; delay < 30; delay++)
      window_bist_idle((7 * delay) % 36, delay);
  endtask

  // a stuck cell in a score macro and a write mask pin stuck at 1 in a bank, each optional
  task automatic run_bist_fault();
    logic [11:0] fail_flags;
    integer addresses [12];
    integer words;
    integer mask_macro;
    integer mask_bit;
    watchdog_ns = 100000.0;
    fail_flags = 12'h0;
    for (int m = 0; m < 12; m++)
      addresses[m] = 0;

    // stuck cell
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      if (!$value$plusargs("stuck_addr=%d", stuck_address) || !$value$plusargs("stuck_bit=%d", stuck_bit)
          || !$value$plusargs("stuck_value=%d", stuck_value))
        stop_run("+stuck_macro needs +stuck_addr, +stuck_bit and +stuck_value");
      if (stuck_macro < 0 || stuck_macro > 11)
        stop_run($sformatf("+stuck_macro=%0d names no macro", stuck_macro));
      words = (stuck_macro < 8) ? 256 : 64;
      addresses[stuck_macro] = march_first_failure(words, stuck_address, stuck_value);
      if (addresses[stuck_macro] < 0)
        stop_run("bench: the stuck cell gives no March C- failure");
      fail_flags[stuck_macro] = 1'b1;
    end

    // stuck mask pin
    mask_macro = -1;
    if ($value$plusargs("stuck_mask_macro=%d", mask_macro)) begin
      if (!$value$plusargs("stuck_mask_bit=%d", mask_bit))
        stop_run("+stuck_mask_macro needs +stuck_mask_bit");
      if (mask_macro < 8 || mask_macro > 11 || mask_bit < 0 || mask_bit > 63)
        stop_run($sformatf("+stuck_mask_macro=%0d +stuck_mask_bit=%0d names no bank mask pin", mask_macro, mask_bit));
      if (mask_macro == stuck_macro)
        stop_run("bench: the stuck cell and the stuck mask pin must be in different macros");
      addresses[mask_macro] = bank_mask_first_failure(mask_bit);
      if (addresses[mask_macro] < 0)
        stop_run("bench: the stuck mask pin gives no BIST failure");
      fail_flags[mask_macro] = 1'b1;
    end
    if (fail_flags == 12'h0)
      stop_run("this run needs +stuck_macro or +stuck_mask_macro");

    power_up(1'b0, 1'b1);
    tap_move(1'b0);
    bist_start();
    bist_wait(400);
    check_bist_failures(fail_flags, addresses);

    // request clear of the faulty score macro
    // A bank mask pin stuck at 1 changes the counts unless it is one of the top two bits of a
    // field, which every update writes as zero. The request is left out for any other pin.
    if (stuck_macro >= 0 && stuck_macro < 8 && (mask_macro < 0 || mask_bit % 16 >= 14)) begin
      build_query(PROFILE_SPREAD);
      build_keys(PROFILE_SPREAD, 1000);
      configure(100, 1000);
      queue_request(100, 1000, 1000, 1000);
      wait_requests(8000);
    end
  endtask

  // one stuck cell in every macro, placed by the macro models from the macro number
  task automatic run_bist_fault_every();
    integer addresses [12];
    integer words;
    integer first;
    watchdog_ns = 100000.0;
    if (!$test$plusargs("stuck_every"))
      stop_run("this run needs +stuck_every");
    for (int m = 0; m < 12; m++) begin
      words = (m < 8) ? 256 : 64;
      first = (37 * m + 19) % words;
      addresses[m] = march_first_failure(words, first, m % 2, (m % 2 == 1) ? (first + words) / 2 : -1);
      if (addresses[m] < 0)
        stop_run($sformatf("bench: the stuck cell of macro %0d gives no March C- failure", m));
    end

    power_up(1'b0, 1'b1);
    tap_move(1'b0);
    bist_start();
    bist_wait(400);
    check_bist_failures(12'hFFF, addresses);
  endtask

`ifdef MEMORY_SHADOW_PROBE
  // memory shadow in scan_mode
  // This part drives scan_mode and scan_en, so it is built only with the probe below. Held at
  // their initial zeros, they let the simulator drop the scan logic and keep the other runs fast.

  integer scan_enable_percent = 0;

  always @(negedge clk)
    if (scan_enable_percent > 0)
      scan_en = $urandom_range(99) < scan_enable_percent;

  task automatic set_scan_mode(input bit value);
    @(negedge clk);
    scan_mode = value;
  endtask

  // beats that the slice may or may not take, with no index beat judged
  task automatic scan_traffic(input integer keys, input integer limit);
    integer waited;
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, keys);
    queue_request(keys / 10, keys, keys, keys);
    waited = 0;
    while (source_beats.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    flush_traffic();
  endtask

  // memory shadow totals
  // The probes at the end of this file are bound into the memory wrappers and their macros, and
  // report here.

  integer shadow_units = 0;
  integer shadow_wrappers = 0;
  integer shadow_pins = 0;
  integer shadow_reported = 0;
  bit shadow_report = 1'b0;
  integer shadow_errors = 0;
  integer shadow_capture_checks = 0;
  integer shadow_hold_checks = 0;
  integer shadow_pin_checks = 0;
  integer shadow_groups_seen = 0;
  integer shadow_bits_seen = 0;
  integer shadow_bits = 0;
  integer shadow_inputs_seen = 0;
  integer shadow_inputs = 0;
  integer probe_scan_cycles = 0;
  bit march_watch = 1'b0;
  bit idle_watch = 1'b0;
  integer march_probes_done = 0;
  integer probe_shift_cycles = 0;

  function automatic void shadow_fail(input string message);
    shadow_errors = shadow_errors + 1;
    fail({"memory shadow: ", message});
  endfunction

  initial
    forever begin
      @(negedge clk);
      #(core_period * 0.4);
      if (scan_mode)
        probe_scan_cycles = probe_scan_cycles + 1;
      if (scan_mode && scan_en)
        probe_shift_cycles = probe_shift_cycles + 1;
    end

  // every group and every read bit must have been seen at 0 and at 1 in scan_mode
  // A flattened slice, as the sign-off mutation check builds it, keeps no wrapper to bind into, so
  // only the macro pins are checked there.
  task automatic probe_report();
    shadow_report = 1'b1;
    core_cycles(4);
    if (shadow_pins != 12)
      fail($sformatf("memory shadow: %0d macro pin probes bound, expected 12", shadow_pins));
    if (shadow_units != 0 && shadow_wrappers != 12)
      fail($sformatf("memory shadow: %0d wrapper probes bound in a slice with its hierarchy, expected 12", shadow_wrappers));
    if (shadow_reported != shadow_wrappers)
      fail($sformatf("memory shadow: %0d of %0d wrapper probes reported", shadow_reported, shadow_wrappers));
    $display("memory shadow: %0d cycles in scan_mode, %0d of them with scan_en high", probe_scan_cycles, probe_shift_cycles);
    $display("memory shadow: %0d enable checks at the 12 macros' pins", shadow_pin_checks);
    if (shadow_wrappers == 0) begin
      $display("memory shadow: the slice is flattened, so no wrapper probe is bound and only the macro enables were checked");
    end else begin
      if (shadow_bits_seen != shadow_bits)
        fail($sformatf("memory shadow: %0d of %0d read bits seen at both values in scan_mode", shadow_bits_seen, shadow_bits));
      $display("memory shadow: %0d capture checks and %0d hold checks on the %0d wrappers, %0d mismatches",
               shadow_capture_checks, shadow_hold_checks, shadow_wrappers, shadow_errors);
      $display("memory shadow: %0d of %0d groups and %0d of %0d read bits seen at both values in scan_mode",
               shadow_groups_seen, 16 * shadow_wrappers, shadow_bits_seen, shadow_bits);
      $display("memory shadow: %0d of %0d macro inputs seen at both values in scan_mode, enables before their gating",
               shadow_inputs_seen, shadow_inputs);
    end
  endtask

  task automatic run_scan_shadow();
    logic [31:0] data;
    watchdog_ns = 120000.0;
    power_up(1'b0, 1'b1);
    tap_move(1'b0);

    // function, with every observation register held
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 1000);
    configure(100, 1000);
    queue_request(100, 1000, 1000, 1000);
    wait_requests(8000);

    // no macro access while idle, then a functional bist run access by access
    core_cycles(100);
    idle_watch = 1'b1;
    core_cycles(200);
    idle_watch = 1'b0;
    march_watch = 1'b1;
    bist_start();
    bist_wait(400);
    check_bist_results(-1, 0);
    march_watch = 1'b0;
    core_cycles(4);
    if (march_probes_done != shadow_pins)
      fail($sformatf("memory shadow: %0d of %0d macros watched through the functional BIST run", march_probes_done, shadow_pins));

    // capture: a bist run
    set_scan_mode(1'b1);
    core_cycles(50);
    bist_start();
    bist_wait(400);

    // capture: keys and window fetches, with the read data from the observation registers
    sink_ignore = 1'b1;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    scan_traffic(1500, 6000);
    for (int fetch = 0; fetch < 8; fetch++) begin
      apb_write(ADDR_SCORE_INDEX, random_below(8192));
      apb_read(ADDR_STATUS, data);
    end
    core_cycles(2000);

    // shift and capture at random during a bist run and keys
    bist_start();
    scan_enable_percent = 30;
    scan_traffic(1500, 4000);
    core_cycles(1000);
    scan_enable_percent = 0;

    // shift of a chain's length between single captures
    for (int load = 0; load < 4; load++) begin
      @(negedge clk);
      scan_en = 1'b1;
      core_cycles(316);
      @(negedge clk);
      scan_en = 1'b0;
      core_cycles(1);
    end

    // function again after every reset
    // The TAP reset goes first, so that no BIST request from the shift above outlives the core reset.
    set_scan_mode(1'b0);
    pulse_tap_reset();
    core_cycles(20);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_apb_reset(APB_RESET_CYCLES);
    join
    sink_mode = SINK_ALWAYS;
    check_reset_registers();
    tap_move(1'b0);
    tap_check_idcode("after scan_mode and every reset");
    check_bist_cleared("after scan_mode and every reset");
    build_query(PROFILE_SPREAD);
    build_keys(PROFILE_SPREAD, 1000);
    configure(100, 1000);
    queue_request(100, 1000, 1000, 1000);
    wait_requests(8000);
    for (int t = 0; t < 1000; t += 97)
      window_check(t);
    probe_report();
  endtask
`endif

  // run selection

  initial begin
    integer seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 64'(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int t = 0; t < MAX_TOKENS; t++) begin
      key_query_flag[t] = 1'b0;
      stored_key[t] = 32'h0;
    end

    // trst_n falls at time zero, as from the unknown level of power-up, so that its asynchronous clear acts
    trst_n = 1'b0;
    case (test_name)
      "workload": run_workload();
      "scores": run_scores();
      "edges": run_edges();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "resets": run_resets();
      "config": run_config();
      "window": run_window();
      "numerics": run_numerics();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "bist_fault_every": run_bist_fault_every();
`ifdef MEMORY_SHADOW_PROBE
      "scan_shadow": run_scan_shadow();
`else
      "scan_shadow": stop_run("+test=scan_shadow needs the bench built with MEMORY_SHADOW_PROBE defined");
`endif
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    if (source_beats.size() != 0 || expected_beats.size() != 0)
      fail($sformatf("%0d key stream beats and %0d index beats left at the end", source_beats.size(), expected_beats.size()));
    core_cycles(20);
    finish_run();
  end

endmodule

`ifdef MEMORY_SHADOW_PROBE
// memory shadow probes
// The wrappers' scan-mode logic shows at no port of the RTL, so these probes are bound into the
// wrappers and read their nets there. They sample once a cycle, after the bench's falling-edge
// drivers and before the rising edge of clk.

module score_shadow_probe (
  input wire [15:0] observation,
  input wire [127:0] read_data,
  input wire [127:0] macro_read,
  input wire [127:0] pin_data,
  input wire [7:0] pin_address,
  input wire access,
  input wire write,
  input wire write_bit
);

  string name;
  logic [15:0] expected;
  logic [15:0] held;
  bit started = 1'b0;
  bit clocked = 1'b0;
  logic [15:0] group_low = '0;
  logic [15:0] group_high = '0;
  logic [127:0] bit_low = '0;
  logic [127:0] bit_high = '0;
  logic [137:0] input_low = '0;
  logic [137:0] input_high = '0;
  integer capture_checks = 0;
  integer hold_checks = 0;

  // observation groups by the table of the specification
  function automatic logic [15:0] groups_of(input logic [127:0] data, input logic [7:0] address, input bit enable,
                                            input bit write_enable, input bit bit_stem, input logic [127:0] read_word);
    logic [15:0] groups;
    groups = 16'h0;
    for (int i = 0; i < 128; i++)
      groups[i % 16] ^= data[i];
    for (int i = 0; i < 8; i++) begin
      groups[i] ^= address[i];
      groups[i] ^= |read_word[16*i +: 16];
      groups[8 + i] ^= &read_word[16*i +: 16];
    end
    groups[8] ^= enable;
    groups[9] ^= write_enable;
    groups[10] ^= bit_stem;
    return groups;
  endfunction

  // scan-mode read data, bit b from register bit b mod 16
  function automatic logic [127:0] scan_read(input logic [15:0] register);
    logic [127:0] data;
    for (int b = 0; b < 128; b++)
      data[b] = register[b % 16];
    return data;
  endfunction

  function automatic void sample();
    logic [127:0] mapped;
    logic [137:0] inputs;

    // capture of the inputs of the cycle before, or hold
    if (started && clocked && observation != expected)
      bonobo_idx_tb.shadow_fail($sformatf("%s observation %04h, expected %04h from the inputs of the cycle before",
                                          name, observation, expected));
    if (started && !clocked && observation != held)
      bonobo_idx_tb.shadow_fail($sformatf("%s observation changed from %04h to %04h with scan_mode and scan_en low",
                                          name, held, observation));
    if (started && clocked)
      capture_checks = capture_checks + 1;
    if (started && !clocked)
      hold_checks = hold_checks + 1;

    // read data source
    if (bonobo_idx_tb.scan_mode) begin
      mapped = scan_read(observation);
      if (read_data != mapped)
        bonobo_idx_tb.shadow_fail($sformatf("%s read data %032h in scan_mode, expected %032h from observation %04h",
                                            name, read_data, mapped, observation));
      group_low |= ~observation;
      group_high |= observation;
      bit_low |= ~read_data;
      bit_high |= read_data;
      inputs = {write, access, pin_address, pin_data};
      input_low |= ~inputs;
      input_high |= inputs;
    end else if (read_data != macro_read) begin
      bonobo_idx_tb.shadow_fail($sformatf("%s read data %032h with scan_mode low, the macro gives %032h",
                                          name, read_data, macro_read));
    end

    expected = groups_of(pin_data, pin_address, access, write, write_bit, read_data);
    held = observation;
    clocked = bonobo_idx_tb.scan_mode | bonobo_idx_tb.scan_en;
    started = 1'b1;
  endfunction

  function automatic void report();
    if ((group_low & group_high) != 16'hFFFF)
      bonobo_idx_tb.fail($sformatf("memory shadow: %s groups never seen at both values: %04h", name, ~(group_low & group_high)));
    bonobo_idx_tb.shadow_capture_checks += capture_checks;
    bonobo_idx_tb.shadow_hold_checks += hold_checks;
    bonobo_idx_tb.shadow_groups_seen += $countones(group_low & group_high);
    bonobo_idx_tb.shadow_bits_seen += $countones(bit_low & bit_high);
    bonobo_idx_tb.shadow_bits += 128;
    bonobo_idx_tb.shadow_inputs_seen += $countones(input_low & input_high);
    bonobo_idx_tb.shadow_inputs += 138;
    bonobo_idx_tb.shadow_reported++;
  endfunction

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 8);
    bonobo_idx_tb.shadow_wrappers++;
    forever begin
      @(negedge bonobo_idx_tb.clk);
      #(bonobo_idx_tb.core_period * 0.4);
      sample();
      if (bonobo_idx_tb.shadow_report) begin
        report();
        break;
      end
    end
  end

endmodule

module bank_shadow_probe (
  input wire [15:0] observation,
  input wire [63:0] read_data,
  input wire [63:0] macro_read,
  input wire [63:0] pin_data,
  input wire [63:0] pin_mask,
  input wire [5:0] pin_read_address,
  input wire [5:0] pin_write_address,
  input wire read,
  input wire write,
  input wire write_bit
);

  string name;
  logic [15:0] expected;
  logic [15:0] held;
  bit started = 1'b0;
  bit clocked = 1'b0;
  logic [15:0] group_low = '0;
  logic [15:0] group_high = '0;
  logic [63:0] bit_low = '0;
  logic [63:0] bit_high = '0;
  logic [141:0] input_low = '0;
  logic [141:0] input_high = '0;
  integer capture_checks = 0;
  integer hold_checks = 0;

  // observation groups by the table of the specification
  function automatic logic [15:0] groups_of(input logic [63:0] data, input logic [63:0] mask, input logic [5:0] read_address,
                                            input logic [5:0] write_address, input bit read_enable, input bit write_enable,
                                            input bit bit_stem, input logic [63:0] read_word);
    logic [15:0] groups;
    groups = 16'h0;
    for (int field = 0; field < 4; field++)
      for (int j = 0; j < 16; j++) begin
        groups[(j + field) % 16] ^= data[16*field + j];
        groups[(j + 4*field + 2) % 16] ^= mask[16*field + j];
      end
    for (int i = 0; i < 6; i++) begin
      groups[i] ^= read_address[i];
      groups[6 + i] ^= write_address[i];
    end
    for (int field = 0; field < 4; field++) begin
      groups[field] ^= &read_word[16*field +: 16];
      groups[8 + field] ^= |read_word[16*field +: 16];
    end
    groups[12] ^= read_enable;
    groups[13] ^= write_enable;
    groups[14] ^= bit_stem;
    return groups;
  endfunction

  // scan-mode read data, bit j of field k from register bit (j + 4k) mod 16
  function automatic logic [63:0] scan_read(input logic [15:0] register);
    logic [63:0] data;
    for (int field = 0; field < 4; field++)
      for (int j = 0; j < 16; j++)
        data[16*field + j] = register[(j + 4*field) % 16];
    return data;
  endfunction

  function automatic void sample();
    logic [63:0] mapped;
    logic [141:0] inputs;

    // capture of the inputs of the cycle before, or hold
    if (started && clocked && observation != expected)
      bonobo_idx_tb.shadow_fail($sformatf("%s observation %04h, expected %04h from the inputs of the cycle before",
                                          name, observation, expected));
    if (started && !clocked && observation != held)
      bonobo_idx_tb.shadow_fail($sformatf("%s observation changed from %04h to %04h with scan_mode and scan_en low",
                                          name, held, observation));
    if (started && clocked)
      capture_checks = capture_checks + 1;
    if (started && !clocked)
      hold_checks = hold_checks + 1;

    // read data source
    if (bonobo_idx_tb.scan_mode) begin
      mapped = scan_read(observation);
      if (read_data != mapped)
        bonobo_idx_tb.shadow_fail($sformatf("%s read data %016h in scan_mode, expected %016h from observation %04h",
                                            name, read_data, mapped, observation));
      group_low |= ~observation;
      group_high |= observation;
      bit_low |= ~read_data;
      bit_high |= read_data;
      inputs = {write, read, pin_write_address, pin_read_address, pin_mask, pin_data};
      input_low |= ~inputs;
      input_high |= inputs;
    end else if (read_data != macro_read) begin
      bonobo_idx_tb.shadow_fail($sformatf("%s read data %016h with scan_mode low, the macro gives %016h",
                                          name, read_data, macro_read));
    end

    expected = groups_of(pin_data, pin_mask, pin_read_address, pin_write_address, read, write, write_bit, read_data);
    held = observation;
    clocked = bonobo_idx_tb.scan_mode | bonobo_idx_tb.scan_en;
    started = 1'b1;
  endfunction

  function automatic void report();
    if ((group_low & group_high) != 16'hFFFF)
      bonobo_idx_tb.fail($sformatf("memory shadow: %s groups never seen at both values: %04h", name, ~(group_low & group_high)));
    bonobo_idx_tb.shadow_capture_checks += capture_checks;
    bonobo_idx_tb.shadow_hold_checks += hold_checks;
    bonobo_idx_tb.shadow_groups_seen += $countones(group_low & group_high);
    bonobo_idx_tb.shadow_bits_seen += $countones(bit_low & bit_high);
    bonobo_idx_tb.shadow_bits += 64;
    bonobo_idx_tb.shadow_inputs_seen += $countones(input_low & input_high);
    bonobo_idx_tb.shadow_inputs += 142;
    bonobo_idx_tb.shadow_reported++;
  endfunction

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 8);
    bonobo_idx_tb.shadow_wrappers++;
    forever begin
      @(negedge bonobo_idx_tb.clk);
      #(bonobo_idx_tb.core_period * 0.4);
      sample();
      if (bonobo_idx_tb.shadow_report) begin
        report();
        break;
      end
    end
  end

endmodule

// macro pins
// These probes attach to the macro models, which a flattened slice keeps as well. In scan_mode the
// enables must be off. While the bench watches a BIST run, the accesses must follow the march of
// the specification in order, and while it watches the idle slice there must be none.

module score_pin_probe (
  input wire enable,
  input wire write,
  input wire [7:0] address,
  input wire [127:0] data
);

  string name;
  integer step = 0;
  bit watching = 1'b0;

  // operation of march step s: element, address, write and value
  function automatic void march_operation(input integer s, output bit is_write, output integer word, output bit value);
    integer element;
    integer position;
    integer index;
    if (s < 256) begin
      element = 0;
      position = s;
    end else if (s < 2304) begin
      element = 1 + (s - 256) / 512;
      position = ((s - 256) % 512) / 2;
    end else begin
      element = 5;
      position = s - 2304;
    end
    index = (element == 0 || element == 5) ? 0 : (s - 256) % 2;
    word = (element == 3 || element == 4) ? 255 - position : position;
    is_write = (element == 0) || (element < 5 && index == 1);
    value = (element == 1 || element == 3);
  endfunction

  function automatic void check_access();
    bit is_write;
    integer word;
    bit value;
    if (step >= 2560) begin
      bonobo_idx_tb.shadow_fail($sformatf("%s access after the 2560 march operations: write %0b address %0d", name, write, address));
      return;
    end
    march_operation(step, is_write, word, value);
    if (write != is_write || address != 8'(word) || (is_write && data != {128{value}}))
      bonobo_idx_tb.shadow_fail($sformatf("%s march operation %0d: write %0b address %0d data %032h, expected write %0b address %0d%s",
                                          name, step, write, address, data, is_write, word,
                                          is_write ? $sformatf(" data all %0b", value) : ""));
    step = step + 1;
  endfunction

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 6);
    bonobo_idx_tb.shadow_pins++;
    forever begin
      @(negedge bonobo_idx_tb.clk);
      #(bonobo_idx_tb.core_period * 0.4);
      if (bonobo_idx_tb.scan_mode) begin
        bonobo_idx_tb.shadow_pin_checks++;
        if (enable || write)
          bonobo_idx_tb.shadow_fail($sformatf("%s ce_in %0b we_in %0b in scan_mode", name, enable, write));
      end

      // march
      if (bonobo_idx_tb.march_watch && !watching)
        step = 0;
      if (!bonobo_idx_tb.march_watch && watching && step != 2560)
        bonobo_idx_tb.shadow_fail($sformatf("%s made %0d of the 2560 march operations", name, step));
      if (!bonobo_idx_tb.march_watch && watching)
        bonobo_idx_tb.march_probes_done++;
      watching = bonobo_idx_tb.march_watch;
      if (watching && enable)
        check_access();

      // idle slice
      if (bonobo_idx_tb.idle_watch && (enable || write))
        bonobo_idx_tb.shadow_fail($sformatf("%s ce_in %0b we_in %0b address %0d while the slice is idle", name, enable, write, address));
    end
  end

endmodule

module bank_pin_probe (
  input wire read,
  input wire [5:0] read_address,
  input wire write,
  input wire [5:0] write_address,
  input wire [63:0] data,
  input wire [63:0] mask
);

  string name;
  integer step = 0;
  bit watching = 1'b0;

  // march c- with the mask at ones, then for each field ones through its mask, a read and zeros
  function automatic void march_operation(input integer s, output bit is_write, output integer word, output bit value,
                                          output logic [63:0] field_mask);
    integer element;
    integer position;
    integer index;
    field_mask = {64{1'b1}};
    if (s < 64) begin
      element = 0;
      position = s;
      index = 0;
    end else if (s < 576) begin
      element = 1 + (s - 64) / 128;
      position = ((s - 64) % 128) / 2;
      index = (s - 64) % 2;
    end else if (s < 640) begin
      element = 5;
      position = s - 576;
      index = 0;
    end else begin
      element = 6 + (s - 640) / 192;
      position = ((s - 640) % 192) / 3;
      index = (s - 640) % 3;
    end
    word = (element == 3 || element == 4) ? 63 - position : position;
    if (element < 6) begin
      is_write = (element == 0) || (element < 5 && index == 1);
      value = (element == 1 || element == 3);
    end else begin
      is_write = index != 1;
      value = index == 0;
      field_mask = 64'hFFFF << (16 * (element - 6));
    end
  endfunction

  function automatic void check_access(input bit write_port);
    bit is_write;
    integer word;
    bit value;
    logic [63:0] field_mask;
    // the bank clear that follows the run writes zeros
    if (step >= 1408) begin
      if (!write_port || data != 64'h0 || mask != {64{1'b1}})
        bonobo_idx_tb.shadow_fail($sformatf("%s access after the 1408 bank BIST operations: ren_in %0b wen_in %0b wdata_in %016h wmask_in %016h",
                                            name, read, write, data, mask));
      return;
    end
    march_operation(step, is_write, word, value, field_mask);
    if (write_port != is_write || (write_port ? write_address : read_address) != 6'(word) ||
        (is_write && (data != {64{value}} || mask != field_mask)))
      bonobo_idx_tb.shadow_fail($sformatf("%s bank BIST operation %0d: ren_in %0b raddr_in %0d wen_in %0b waddr_in %0d wdata_in %016h wmask_in %016h, expected %s address %0d%s",
                                          name, step, read, read_address, write, write_address, data, mask,
                                          is_write ? "write" : "read", word,
                                          is_write ? $sformatf(" data all %0b mask %016h", value, field_mask) : ""));
    step = step + 1;
  endfunction

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 6);
    bonobo_idx_tb.shadow_pins++;
    forever begin
      @(negedge bonobo_idx_tb.clk);
      #(bonobo_idx_tb.core_period * 0.4);
      if (bonobo_idx_tb.scan_mode) begin
        bonobo_idx_tb.shadow_pin_checks++;
        if (read || write)
          bonobo_idx_tb.shadow_fail($sformatf("%s ren_in %0b wen_in %0b in scan_mode", name, read, write));
      end

      // march and masked-write elements, one operation a cycle
      if (bonobo_idx_tb.march_watch && !watching)
        step = 0;
      if (!bonobo_idx_tb.march_watch && watching && step != 1408)
        bonobo_idx_tb.shadow_fail($sformatf("%s made %0d of the 1408 bank BIST operations", name, step));
      if (!bonobo_idx_tb.march_watch && watching)
        bonobo_idx_tb.march_probes_done++;
      watching = bonobo_idx_tb.march_watch;
      if (watching && read && write)
        bonobo_idx_tb.shadow_fail($sformatf("%s ren_in and wen_in both high in BIST operation %0d", name, step));
      else if (watching && (read || write))
        check_access(write);

      // idle slice
      if (bonobo_idx_tb.idle_watch && (read || write))
        bonobo_idx_tb.shadow_fail($sformatf("%s ren_in %0b wen_in %0b while the slice is idle", name, read, write));
    end
  end

endmodule

// marks a slice that keeps its hierarchy
module shadow_unit_marker;
  initial
    bonobo_idx_tb.shadow_units++;
endmodule

bind sram_256x128 score_shadow_probe shadow (
  .observation (observation),
  .read_data (read_data),
  .macro_read (u_macro.rd_out),
  .pin_data (u_macro.wd_in),
  .pin_address (u_macro.addr_in),
  .access (bist_select ? bist_ce : read_enable | write_enable),
  .write (bist_select ? bist_we : write_enable),
  .write_bit (bist_wbit)
);

bind regfile_64x64 bank_shadow_probe shadow (
  .observation (observation),
  .read_data (read_data),
  .macro_read (u_macro.rdata_out),
  .pin_data (u_macro.wdata_in),
  .pin_mask (u_macro.wmask_in),
  .pin_read_address (u_macro.raddr_in),
  .pin_write_address (u_macro.waddr_in),
  .read (bist_select ? bist_ren : read_enable),
  .write (bist_select ? bist_wen : write_enable),
  .write_bit (bist_wbit)
);

bind fakeram_256x128 score_pin_probe pins (.enable (ce_in), .write (we_in), .address (addr_in), .data (wd_in));
bind fakeregfile_64x64 bank_pin_probe pins (.read (ren_in), .read_address (raddr_in), .write (wen_in),
                                          .write_address (waddr_in), .data (wdata_in), .mask (wmask_in));
bind score_buffer shadow_unit_marker marker ();
bind radix_select shadow_unit_marker marker ();
`endif
