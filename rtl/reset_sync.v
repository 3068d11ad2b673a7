module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset,
    output wire reset_next
);

    reg sync_first;
    reg sync_second;
    reg reset_early;
    reg reset_late;

    // synchronizer
    always @(posedge clk) begin
        sync_first <= reset_n_in;
        sync_second <= sync_first;
    end

    // distribution pipeline
    always @(posedge clk) begin
        reset_early <= ~sync_second;
        reset_late <= reset_early;
    end

    // hold the reset off in scan mode so that capture exercises the logic
    assign reset = reset_late & ~scan_mode;
    assign reset_next = reset_early & ~scan_mode;

endmodule
