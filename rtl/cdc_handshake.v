module cdc_handshake #(
    parameter WIDTH = 28
) (
    input  wire             source_clk,
    input  wire             source_reset,
    input  wire             source_send,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_busy,
    input  wire             dest_clk,
    input  wire             dest_reset,
    output reg  [WIDTH-1:0] dest_data,
    output reg              dest_load
);

    reg             pending;
    reg             request;
    reg [WIDTH-1:0] holding;
    reg             acknowledge;
    wire            acknowledge_sync;
    wire            request_sync;
    wire            source_idle;
    wire            launch;
    wire            capture;

    // source side
    sync_cell u_acknowledge_sync (
        .clk (source_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    assign source_idle = (request == acknowledge_sync);
    assign launch = pending & source_idle;
    assign source_busy = pending | ~source_idle;

    // a source reset leaves a transfer pending, so the reset values are sent again
    always @(posedge source_clk) begin
        if (source_reset) begin
            pending <= 1'b1;
            request <= 1'b0;
        end else if (launch) begin
            pending <= source_send;
            request <= ~request;
        end else if (source_send) begin
            pending <= 1'b1;
        end
    end

    always @(posedge source_clk) begin
        if (launch & ~source_reset)
            holding <= source_data;
    end

    // destination side
    sync_cell u_request_sync (
        .clk (dest_clk),
        .d   (request),
        .q   (request_sync)
    );

    assign capture = (request_sync != acknowledge) & ~dest_reset;

    // after a destination reset, a request that stands at 1 is taken again
    always @(posedge dest_clk) begin
        if (dest_reset) begin
            acknowledge <= 1'b0;
            dest_load <= 1'b0;
        end else begin
            acknowledge <= request_sync;
            dest_load <= capture;
        end
    end

    always @(posedge dest_clk) begin
        if (capture)
            dest_data <= holding;
    end

endmodule
