module sync_cell (
    input  wire clk,
    input  wire d,
    output wire q
);

    // the stages have no reset because they flush while the domain's reset is held,
    // and a reset pin would add a second input to the first stage
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
