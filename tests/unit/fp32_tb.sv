`timescale 1ns/1ps

module fp32_tb;

  parameter MULTIPLY = 0;
  parameter LATENCY = 4;
  parameter VECTORS = "fp32_add.hex";

  reg clk = 1'b0;
  reg [31:0] a = 32'd0;
  reg [31:0] b = 32'd0;
  wire [31:0] result;

  generate
    if (MULTIPLY) begin : g_mul
      fp32_mul dut (.clk(clk), .a(a), .weight(b[15:0]), .product(result));
    end else begin : g_add
      fp32_add dut (.clk(clk), .a(a), .b(b), .sum(result));
    end
  endgenerate

  always #0.5 clk = ~clk;

  reg [31:0] expected [0:LATENCY-1];
  reg [31:0] sent_a [0:LATENCY-1];
  reg [31:0] sent_b [0:LATENCY-1];
  reg sent [0:LATENCY-1];
  reg [31:0] next_a;
  reg [31:0] next_b;
  reg [31:0] next_result;
  integer file;
  integer fields;
  integer checked;
  integer errors;
  integer stage;

  initial begin
    checked = 0;
    errors = 0;
    for (stage = 0; stage < LATENCY; stage = stage + 1)
      sent[stage] = 1'b0;
    file = $fopen(VECTORS, "r");
    if (file == 0)
      $fatal(1, "FAIL: cannot open %s", VECTORS);
    fields = 3;
    while (fields == 3 || sent[LATENCY-1]) begin
      fields = $fscanf(file, "%h %h %h\n", next_a, next_b, next_result);
      @(negedge clk);
      if (sent[LATENCY-1]) begin
        checked = checked + 1;
        if (result !== expected[LATENCY-1]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("mismatch: %h %h gives %h, expected %h", sent_a[LATENCY-1], sent_b[LATENCY-1],
                     result, expected[LATENCY-1]);
        end
      end
      for (stage = LATENCY - 1; stage > 0; stage = stage - 1) begin
        sent[stage] = sent[stage-1];
        expected[stage] = expected[stage-1];
        sent_a[stage] = sent_a[stage-1];
        sent_b[stage] = sent_b[stage-1];
      end
      sent[0] = fields == 3;
      expected[0] = next_result;
      sent_a[0] = next_a;
      sent_b[0] = next_b;
      a = next_a;
      b = next_b;
    end
    $display("%s: %0d vectors, %0d errors", VECTORS, checked, errors);
    if (errors != 0 || checked == 0)
      $fatal(1, "FAIL");
    $finish;
  end

endmodule
