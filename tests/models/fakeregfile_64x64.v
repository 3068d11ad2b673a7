module fakeregfile_64x64 (
    rclk,
    ren_in,
    raddr_in,
    rdata_out,
    wclk,
    wen_in,
    waddr_in,
    wdata_in,
    wmask_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 64;
    parameter ADDR_WIDTH = 6;

    input rclk;
    input ren_in;
    input [ADDR_WIDTH-1:0] raddr_in;
    output reg [BITS-1:0] rdata_out;
    input wclk;
    input wen_in;
    input [ADDR_WIDTH-1:0] waddr_in;
    input [BITS-1:0] wdata_in;
    input [BITS-1:0] wmask_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    reg [8*512-1:0] instance_path;
    integer macro_index;
    integer stuck_macro;
    integer stuck_addr;
    integer stuck_bit;
    integer stuck_value;
    reg stuck_enable;
    integer second_addr;
    reg second_enable;
    integer stuck_mask_macro;
    integer stuck_mask_bit;
    reg [BITS-1:0] stuck_mask;
    integer i;
    integer j;
    integer digit;
    reg idle_check;
    reg idle_reported;
    reg clock_seen;

    // the bank number follows "u_hist[" or "u_hist_" in the instance path,
    // and the histogram banks are macros 8 to 11 after the score macros
    initial begin
        $sformat(instance_path, "%m");
        macro_index = -1;
        for (i = 511; i >= 7; i = i - 1) begin
            if (macro_index < 0
                && instance_path[8*i +: 8] == "u"
                && instance_path[8*(i-1) +: 8] == "_"
                && instance_path[8*(i-2) +: 8] == "h"
                && instance_path[8*(i-3) +: 8] == "i"
                && instance_path[8*(i-4) +: 8] == "s"
                && instance_path[8*(i-5) +: 8] == "t"
                && (instance_path[8*(i-6) +: 8] == "[" || instance_path[8*(i-6) +: 8] == "_")
                && instance_path[8*(i-7) +: 8] >= "0"
                && instance_path[8*(i-7) +: 8] <= "9") begin
                macro_index = 0;
                j = i - 7;
                digit = 1;
                while (j >= 0 && digit == 1) begin
                    if (instance_path[8*j +: 8] >= "0" && instance_path[8*j +: 8] <= "9") begin
                        macro_index = macro_index * 10 + ({24'd0, instance_path[8*j +: 8]} - 32'd48);
                        j = j - 1;
                    end else begin
                        digit = 0;
                    end
                end
                macro_index = macro_index + 8;
            end
        end

        // idle clock edges are an error only under the functional bench, since
        // scan shift clocks every macro with its enables held off
        idle_check = $test$plusargs("test=") && !$test$plusargs("test=scan_shadow");
        idle_reported = 1'b0;
        clock_seen = 1'b0;

        stuck_enable = 1'b0;
        second_enable = 1'b0;
        second_addr = 0;
        stuck_macro = -1;
        stuck_addr = 0;
        stuck_bit = 0;
        stuck_value = 0;
        // +stuck_every derives the cells of each macro from the macro number
        if ($test$plusargs("stuck_every")) begin
            if (macro_index < 0)
                $display("error: %m: no macro index found in the instance path");
            stuck_macro = macro_index;
            stuck_addr = (37 * macro_index + 19) % WORD_DEPTH;
            stuck_bit = (23 * macro_index + 7) % BITS;
            stuck_value = macro_index % 2;
            stuck_enable = macro_index >= 0;
            $display("note: %m: macro %0d address %0d bit %0d stuck at %0d",
                     macro_index, stuck_addr, stuck_bit, stuck_value);

            // a cell stuck at 1 fails again in the last march element, so a second one
            // above it makes the first failing address differ from the last
            if (macro_index % 2 == 1) begin
                second_addr = (stuck_addr + WORD_DEPTH) / 2;
                second_enable = 1'b1;
                $display("note: %m: macro %0d address %0d bit %0d stuck at 1",
                         macro_index, second_addr, stuck_bit);
            end
        end else if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
            if (!$value$plusargs("stuck_addr=%d", stuck_addr))
                $display("error: %m: +stuck_macro given without +stuck_addr");
            if (!$value$plusargs("stuck_bit=%d", stuck_bit))
                $display("error: %m: +stuck_macro given without +stuck_bit");
            if (!$value$plusargs("stuck_value=%d", stuck_value))
                $display("error: %m: +stuck_macro given without +stuck_value");
            if (macro_index < 0)
                $display("error: %m: no macro index found in the instance path");
            if (macro_index >= 0 && stuck_macro == macro_index) begin
                stuck_enable = 1'b1;
                $display("note: %m: macro %0d address %0d bit %0d stuck at %0d",
                         macro_index, stuck_addr, stuck_bit, stuck_value);
            end
        end

        // +stuck_mask_macro holds one write mask pin of that macro at 1
        stuck_mask = {BITS{1'b0}};
        stuck_mask_macro = -1;
        stuck_mask_bit = 0;
        if ($value$plusargs("stuck_mask_macro=%d", stuck_mask_macro)) begin
            if (!$value$plusargs("stuck_mask_bit=%d", stuck_mask_bit))
                $display("error: %m: +stuck_mask_macro given without +stuck_mask_bit");
            if (macro_index < 0)
                $display("error: %m: no macro index found in the instance path");
            if (macro_index >= 0 && stuck_mask_macro == macro_index) begin
                stuck_mask[stuck_mask_bit] = 1'b1;
                $display("note: %m: macro %0d write mask bit %0d stuck at 1", macro_index, stuck_mask_bit);
            end
        end
    end

    function [BITS-1:0] with_stuck;
        input [BITS-1:0] word;
        input [ADDR_WIDTH-1:0] location;
        begin
            with_stuck = word;
            if (stuck_enable && location == stuck_addr[ADDR_WIDTH-1:0])
                with_stuck[stuck_bit] = stuck_value[0];
            if (second_enable && location == second_addr[ADDR_WIDTH-1:0])
                with_stuck[stuck_bit] = 1'b1;
        end
    endfunction

    // write port, a mask bit of 1 writes that bit
    always @(posedge wclk) begin
        if (wen_in) begin
            if (^waddr_in === 1'bx) begin
                for (j = 0; j < WORD_DEPTH; j = j + 1)
                    mem[j] <= {BITS{1'bx}};
                $display("warning: %m: wen_in=1 with waddr_in=%h at %0t", waddr_in, $time);
            end else begin
                mem[waddr_in] <= with_stuck((mem[waddr_in] & ~(wmask_in | stuck_mask)) |
                                            (wdata_in & (wmask_in | stuck_mask)), waddr_in);
            end
        end else if (wen_in !== 1'b0) begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
                mem[j] <= {BITS{1'bx}};
            $display("warning: %m: wen_in=%b at %0t", wen_in, $time);
        end
    end

    // read port, a read in the cycle of a write to the same word returns the old word
    always @(posedge rclk) begin

        // no edge without an access
        // The wrapper drives both port clocks from one gate, so an edge with
        // neither port enabled is idle. The first edge is not judged, because a
        // netlist started from a random state can hold its gate open.
        clock_seen <= 1'b1;
        if (idle_check && clock_seen && ren_in === 1'b0 && wen_in === 1'b0 && !idle_reported) begin
            idle_reported <= 1'b1;
            $error("clock edge with ren_in and wen_in low at %0t, the macro clock is not gated by its access", $time);
        end

        if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
            rdata_out <= with_stuck(mem[raddr_in], raddr_in);
        else
            rdata_out <= {BITS{1'bx}};
    end

endmodule
