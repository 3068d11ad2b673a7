module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 128;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0] rd_out;
    input [ADDR_WIDTH-1:0] addr_in;
    input we_in;
    input [BITS-1:0] wd_in;
    input clk;
    input ce_in;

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
    integer i;
    integer j;
    integer digit;
    reg idle_check;
    reg idle_reported;
    reg clock_seen;

    // the macro index is the number after "u_bank[" or "u_bank_" in the
    // instance path, which also matches a flattened netlist's escaped name
    initial begin
        $sformat(instance_path, "%m");
        macro_index = -1;
        for (i = 511; i >= 7; i = i - 1) begin
            if (macro_index < 0
                && instance_path[8*i +: 8] == "u"
                && instance_path[8*(i-1) +: 8] == "_"
                && instance_path[8*(i-2) +: 8] == "b"
                && instance_path[8*(i-3) +: 8] == "a"
                && instance_path[8*(i-4) +: 8] == "n"
                && instance_path[8*(i-5) +: 8] == "k"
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

    // writes replace the word, unlike the kit's model, which ORs them in
    always @(posedge clk) begin

        // no edge without an access
        // The first edge is not judged, because a netlist started from a random
        // state can hold its clock gate open before the gate has seen a low phase.
        clock_seen <= 1'b1;
        if (idle_check && clock_seen && ce_in === 1'b0 && !idle_reported) begin
            idle_reported <= 1'b1;
            $error("clock edge with ce_in low at %0t, the macro clock is not gated by its access", $time);
        end

        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (j = 0; j < WORD_DEPTH; j = j + 1)
                    mem[j] <= {BITS{1'bx}};
                rd_out <= {BITS{1'bx}};
                $display("warning: %m: ce_in=1 with we_in=%b addr_in=%h at %0t", we_in, addr_in, $time);
            end else begin
                if (we_in)
                    mem[addr_in] <= with_stuck(wd_in, addr_in);
                rd_out <= with_stuck(mem[addr_in], addr_in);
            end
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
