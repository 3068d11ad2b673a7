`timescale 1ns/1ps
module reset_xcheck_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'bx;
  reg presetn = 1'bx;
  reg trst_n = 1'bx;
  reg tck_running = 1'b0;

  always #0.5 clk = ~clk;
  always #5.1 pclk = ~pclk;
  always #10.3 if (tck_running) tck = ~tck;

  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        tap_tdo;
  wire        tap_tdo_en;
  wire [23:0] scan_out;

  bonobo_idx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (33'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  wire [14:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, apb_pready, apb_pslverr, tap_tdo_en, scan_out[0]};
  integer errors = 0;

  task look(input integer cycles, input [8*40-1:0] phase);
    integer cycle;
    integer unknown;
    begin
      unknown = 0;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(posedge clk);
        if (^control === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= 3)
            $display("unknown control output %0s at %0t: tready %b tvalid %b tlast %b tkeep %b pready %b pslverr %b tdo_en %b scan_out0 %b",
                     phase, $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, apb_pready, apb_pslverr, tap_tdo_en, scan_out[0]);
        end
      end
      if (unknown > 3)
        $display("unknown control output %0s in %0d of %0d cycles", phase, unknown, cycles);
      errors = errors + unknown;
    end
  endtask

  // resets asserted from unknown at their minimum lengths, with tck stopped
  initial begin
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #41;
    presetn = 1'b1;
    #20;
    rst_n = 1'b1;
    #50;

    // trst_n held low, as in functional operation
    look(400, "with trst_n low and tck stopped");

    trst_n = 1'b1;
    #20;
    look(200, "after trst_n rose with tck stopped");

    tck_running = 1'b1;
    #50;
    look(400, "with tck running");

    if (s_axis_tready !== 1'b1) begin
      errors = errors + 1;
      $display("s_axis_tready is %b after the bank clear and the configuration transfer", s_axis_tready);
    end

    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
