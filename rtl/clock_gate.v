module clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire test_enable,
    output wire clk_out
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (clk_out),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk_in)
    );

endmodule
