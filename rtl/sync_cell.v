module sync_cell (
    input  wire clk,
    input  wire d,
    output wire q
);

    // no reset: the stages flush while the domain's reset is held, and a reset
    // pin here would put a second input on the first stage
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
