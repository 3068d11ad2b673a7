--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -142,7 +142,8 @@
                         (apb_pwrite & (hit_k | hit_length) & ~value_legal);
 
     // read data
-    wire [31:0] status_word = {27'd0,
+    wire [31:0] status_word = {26'd0,
+                               |flags,
                                cfg_valid_sync,
                                score_valid,
                                bist_active_sync,
--- a/rtl/tap_ctrl.v
+++ b/rtl/tap_ctrl.v
@@ -36,7 +36,7 @@
     localparam [3:0] BIST_START  = 4'b1000;
     localparam [3:0] BIST_RESULT = 4'b1001;
 
-    localparam [31:0] IDCODE_VALUE = 32'h1B1D_0A5B;
+    localparam [31:0] IDCODE_VALUE = 32'h2B1D_0A5B;
 
     // keep the encoding so that synthesis leaves four asynchronously cleared state flops
     (* fsm_encoding = "none" *)
--- a/tb/bonobo_idx_tb.sv
+++ b/tb/bonobo_idx_tb.sv
@@ -34,6 +34,7 @@
   localparam [31:0] STATUS_BIST_RUNNING = 32'h04;
   localparam [31:0] STATUS_SCORE_VALID = 32'h08;
   localparam [31:0] STATUS_CORE_READY = 32'h10;
+  localparam [31:0] STATUS_FLAG_ANY = 32'h20;
 
   localparam [31:0] FLAG_EARLY_LAST = 32'h01;
   localparam [31:0] FLAG_SURPLUS = 32'h02;
@@ -45,7 +46,7 @@
   localparam [3:0] IR_BIST_START = 4'b1000;
   localparam [3:0] IR_BIST_RESULT = 4'b1001;
   localparam [3:0] IR_BYPASS = 4'b1111;
-  localparam [31:0] IDCODE_VALUE = 32'h1B1D_0A5B;
+  localparam [31:0] IDCODE_VALUE = 32'h2B1D_0A5B;
 
   localparam integer PROFILE_RELU = 0;
   localparam integer PROFILE_SPREAD = 1;
@@ -1177,6 +1178,16 @@
       fail($sformatf("%s (0x%03h): got 0x%0h, expected 0x%0h under mask 0x%0h", what, address, data & mask, expected & mask, mask));
   endtask
 
+  // a value that has settled reads the same again
+  task automatic apb_expect_held(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
+                                 input string what);
+    logic [31:0] data;
+    apb_expect(address, mask, expected, what);
+    apb_read(address, data);
+    if ((data & mask) != (expected & mask))
+      fail($sformatf("%s (0x%03h) read again: got 0x%0h, expected 0x%0h under mask 0x%0h", what, address, data & mask, expected & mask, mask));
+  endtask
+
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what, input integer limit);
     logic [31:0] data;
     integer reads;
@@ -1199,14 +1210,38 @@
   endtask
 
   task automatic check_counters();
-    apb_expect(ADDR_REQUEST_COUNT, 32'hFFFF_FFFF, expected_requests & 32'hFFFF, "REQUEST_COUNT");
-    apb_expect(ADDR_LAST_LENGTH, 32'hFFFF_FFFF, expected_last_length, "LAST_LENGTH");
-    apb_expect(ADDR_SURPLUS_COUNT, 32'hFFFF_FFFF, expected_surplus > 32'hFFFF ? 32'hFFFF : expected_surplus, "SURPLUS_COUNT");
-    apb_expect(ADDR_ERROR_COUNT, 32'hFFFF_FFFF,
+    apb_expect_held(ADDR_REQUEST_COUNT, 32'hFFFF_FFFF, expected_requests & 32'hFFFF, "REQUEST_COUNT");
+    apb_expect_held(ADDR_LAST_LENGTH, 32'hFFFF_FFFF, expected_last_length, "LAST_LENGTH");
+    apb_expect_held(ADDR_SURPLUS_COUNT, 32'hFFFF_FFFF, expected_surplus > 32'hFFFF ? 32'hFFFF : expected_surplus, "SURPLUS_COUNT");
+    apb_expect_held(ADDR_ERROR_COUNT, 32'hFFFF_FFFF,
                {8'h0, 8'(expected_frame_errors > 255 ? 255 : expected_frame_errors),
                 8'(expected_weight_errors > 255 ? 255 : expected_weight_errors),
                 8'(expected_scale_errors > 255 ? 255 : expected_scale_errors)}, "ERROR_COUNT");
     apb_expect(ADDR_FLAGS, 32'hFFFF_FFFF, expected_flags, "FLAGS");
+    apb_expect(ADDR_STATUS, STATUS_FLAG_ANY, flag_any_expected(), "STATUS.flag_any");
+  endtask
+
+  function automatic logic [31:0] flag_any_expected();
+    return (expected_flags != 32'h0) ? STATUS_FLAG_ANY : 32'h0;
+  endfunction
+
+  task automatic clear_flags(input logic [31:0] bits, input string what);
+    apb_write(ADDR_FLAGS, bits);
+    expected_flags = expected_flags & ~bits;
+    apb_expect(ADDR_FLAGS, 32'hFFFF_FFFF, expected_flags, {"FLAGS after ", what});
+    apb_expect(ADDR_STATUS, STATUS_FLAG_ANY, flag_any_expected(), {"STATUS.flag_any after ", what});
+  endtask
+
+  // STATUS.flag_any follows one flag alone, is kept by every other write and falls with the flag
+  task automatic check_flag_alone(input logic [31:0] flag, input string name);
+    if (expected_flags != flag)
+      stop_run($sformatf("bench: FLAGS is expected at 0x%0h, not %s alone", expected_flags, name));
+    check_counters();
+    configure(apb_k, apb_length);
+    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
+    clear_flags(32'h0, {"a write of 0 with ", name, " set"});
+    clear_flags(~flag, {"clearing every flag but ", name});
+    clear_flags(flag, {"clearing ", name});
   endtask
 
   // take the counters as they read now, after an event whose counts the bench cannot know
@@ -1239,8 +1274,8 @@
   endtask
 
   task automatic check_idle_status();
-    apb_expect(ADDR_STATUS, STATUS_IDLE | STATUS_CONFIG_PENDING | STATUS_BIST_RUNNING | STATUS_CORE_READY,
-               STATUS_IDLE | STATUS_CORE_READY, "STATUS when idle");
+    apb_expect(ADDR_STATUS, STATUS_IDLE | STATUS_CONFIG_PENDING | STATUS_BIST_RUNNING | STATUS_CORE_READY | STATUS_FLAG_ANY,
+               STATUS_IDLE | STATUS_CORE_READY | flag_any_expected(), "STATUS when idle");
   endtask
 
   task automatic check_reset_registers();
@@ -1315,8 +1350,9 @@
     tap_move(1'b0);
   endtask
 
-  // from Run-Test/Idle back to it
-  task automatic tap_shift(input bit instruction, input integer length, input logic [127:0] data_in, output logic [127:0] data_out);
+  // from Run-Test/Idle back to it, through Pause after bit pause_at - 1 when pause_at is above 0
+  task automatic tap_shift(input bit instruction, input integer length, input logic [127:0] data_in, output logic [127:0] data_out,
+                           input integer pause_at = 0);
     bit tdo;
     bit tdo_enable;
     data_out = '0;
@@ -1326,10 +1362,18 @@
     tap_move(1'b0);
     tap_move(1'b0);
     for (int i = 0; i < length; i++) begin
-      tap_step(i == length - 1, data_in[i], tdo, tdo_enable);
+      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], tdo, tdo_enable);
       data_out[i] = tdo;
       if (!tdo_enable)
         fail($sformatf("tap_tdo_en low in %s bit %0d", instruction ? "Shift-IR" : "Shift-DR", i));
+      if (i == pause_at - 1 && i != length - 1) begin
+        for (int step = 0; step < 3; step++) begin
+          tap_step(step == 2, 1'b0, tdo, tdo_enable);
+          if (tdo_enable)
+            fail($sformatf("tap_tdo_en high on the way through %s", instruction ? "Pause-IR" : "Pause-DR"));
+        end
+        tap_move(1'b0);
+      end
     end
     tap_step(1'b1, 1'b0, tdo, tdo_enable);
     if (tdo_enable)
@@ -1354,7 +1398,7 @@
   task automatic tap_check_bypass(input string when);
     logic [127:0] captured;
     logic [127:0] pattern;
-    pattern = {96'h0, 32'hB3C5_2E69};
+    pattern = {95'h0, 1'b1, 32'hB3C5_2E69};
     tap_shift(1'b0, 33, pattern, captured);
     if (captured[32:0] != {pattern[31:0], 1'b0})
       fail($sformatf("BYPASS %s: shifted out %09h for %08h, expected one bit of delay after a captured 0", when, captured[32:0], pattern[31:0]));
@@ -1424,7 +1468,7 @@
         fail($sformatf("BIST_RESULT macro %0d: failing address %0d without a failure", m, field[9:2]));
     end
 
-    apb_expect(ADDR_BIST_SUMMARY, 32'hFFFF_FFFF, {6'h0, 1'b0, 1'b1, fail_flags, 12'hFFF}, "BIST_SUMMARY");
+    apb_expect_held(ADDR_BIST_SUMMARY, 32'hFFFF_FFFF, {6'h0, 1'b0, 1'b1, fail_flags, 12'hFFF}, "BIST_SUMMARY");
     for (int m = 0; m < 12; m++)
       apb_expect(ADDR_BIST_ADDR + 12'(4 * m), 32'hFFFF_FFFF,
                  fail_flags[m] ? {23'h0, 1'b1, 8'(fail_address[m])} : 32'h0, $sformatf("BIST_ADDR_%0d", m));
@@ -1619,6 +1663,13 @@
     queue_request(above + ties, count, count, count);
     wait_requests(12000);
 
+    // partly filled last word past token 2048
+    build_query(PROFILE_SPREAD);
+    build_keys(PROFILE_SPREAD, 2051);
+    configure(2050, 2051);
+    queue_request(2050, 2051, 2051, 2051);
+    wait_requests(12000);
+
     // negative weights
     build_query(PROFILE_NEGATIVE);
     build_keys(PROFILE_RELU, 300);
@@ -1723,7 +1774,7 @@
     build_keys(PROFILE_SPREAD, MAX_TOKENS);
     queue_request(2048, 8192, 8192, 8192);
     wait_requests(40000);
-    check_counters();
+    check_flag_alone(FLAG_EARLY_LAST, "early_last");
 
     // surplus keys, then a normal request
     build_query(PROFILE_SPREAD);
@@ -1745,6 +1796,7 @@
     build_keys(PROFILE_SPREAD, 100);
     queue_request(40, 100, 100, 100);
     wait_requests(8000);
+    check_flag_alone(FLAG_SURPLUS, "surplus");
 
     // frame errors
     configure(30, 200);
@@ -1757,7 +1809,24 @@
     key_query_flag[117] = 1'b1;
     queue_request(30, 200, 200, 200);
     wait_requests(8000);
-    check_counters();
+    check_flag_alone(FLAG_FRAME_ERROR, "frame_error");
+
+    // scale error on one key block
+    configure(10, 40);
+    build_query(PROFILE_SPREAD);
+    build_keys(PROFILE_SPREAD, 40);
+    key_scale[17] = 16'hFF80;
+    queue_request(10, 40, 40, 40);
+    wait_requests(4000);
+    check_flag_alone(FLAG_SCALE_ERROR, "scale_error");
+
+    // infinite weight on one head
+    build_query(PROFILE_SPREAD);
+    build_keys(PROFILE_SPREAD, 40);
+    query_weight[2] = 16'h7F80;
+    queue_request(10, 40, 40, 40);
+    wait_requests(4000);
+    check_flag_alone(FLAG_WEIGHT_ERROR, "weight_error");
 
     // query flag on a surplus beat
     configure(10, 50);
@@ -1771,15 +1840,24 @@
     wait_requests(8000);
     check_counters();
 
+    // the other four flags from one request
+    build_query(PROFILE_SPREAD);
+    build_keys(PROFILE_SPREAD, 30);
+    query_weight[0] = 16'hFF80;
+    key_scale[3] = 16'h80FF;
+    key_query_flag[12] = 1'b1;
+    queue_request(10, 50, 30, 30);
+    wait_requests(8000);
+    check_counters();
+    if (expected_flags != 32'h1F)
+      fail($sformatf("bench: FLAGS is expected at 0x%0h, not with every flag set", expected_flags));
+
     // flags write one to clear
-    apb_write(ADDR_FLAGS, 32'h0);
-    apb_expect(ADDR_FLAGS, 32'hFFFF_FFFF, expected_flags, "FLAGS after writing 0");
-    apb_write(ADDR_FLAGS, FLAG_EARLY_LAST | FLAG_FRAME_ERROR);
-    expected_flags = expected_flags & ~(FLAG_EARLY_LAST | FLAG_FRAME_ERROR);
-    apb_expect(ADDR_FLAGS, 32'hFFFF_FFFF, expected_flags, "FLAGS after clearing two bits");
-    apb_write(ADDR_FLAGS, 32'hFFFF_FFFF);
-    expected_flags = 32'h0;
-    apb_expect(ADDR_FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS after clearing all");
+    clear_flags(32'h0, "writing 0");
+    clear_flags(FLAG_EARLY_LAST | FLAG_FRAME_ERROR, "clearing two bits");
+    clear_flags(FLAG_SURPLUS, "clearing surplus");
+    clear_flags(FLAG_SCALE_ERROR, "clearing scale_error");
+    clear_flags(32'hFFFF_FFFF, "clearing all");
 
     // counts after a flag clear
     build_query(PROFILE_SPREAD);
@@ -1879,6 +1957,9 @@
     core_reset_end(CORE_RESET_CYCLES);
     wait_requests(4000);
     adopt_counters();
+    if (expected_flags == 32'h0)
+      stop_run("bench: no flag is set before presetn");
+    apb_expect(ADDR_STATUS, STATUS_FLAG_ANY, STATUS_FLAG_ANY, "STATUS.flag_any before presetn");
 
     // presetn alone during keys
     configure(37, 600);
@@ -1892,6 +1973,7 @@
     apb_k = 5;
     apb_expect(ADDR_K, 32'hFFFF_FFFF, 5, "K written in the first cycle after presetn");
     apb_expect(ADDR_LENGTH, 32'hFFFF_FFFF, 8192, "LENGTH after presetn");
+    apb_expect(ADDR_STATUS, STATUS_FLAG_ANY, 32'h0, "STATUS.flag_any after presetn");
     wait_requests(6000);
     check_counters();
     wait_status(STATUS_CONFIG_PENDING | STATUS_CORE_READY, STATUS_CORE_READY, "configuration after presetn", 200);
@@ -2377,6 +2459,14 @@
     tap_check_bypass("for 1111");
     tap_load_ir(4'b0110);
     tap_check_bypass("for an unused code");
+
+    // Pause-IR and Pause-DR hold the shift registers
+    tap_shift(1'b1, 4, {124'h0, IR_BYPASS}, captured, 2);
+    if (captured[3:0] != 4'b0001)
+      fail($sformatf("Capture-IR through Pause-IR gave %04b, expected 0001", captured[3:0]));
+    tap_shift(1'b0, 33, {95'h0, 1'b1, 32'hB3C5_2E69}, captured, 17);
+    if (captured[32:0] != {32'hB3C5_2E69, 1'b0})
+      fail($sformatf("BYPASS through Pause-DR: shifted out %09h for b3c52e69", captured[32:0]));
     tap_load_ir(IR_IDCODE);
     tap_check_idcode("as an instruction");
     tap_reset_by_tms();
@@ -2409,6 +2499,17 @@
       fail($sformatf("s_axis_tready was low for only %0d cycles around a BIST run", request_query_wait[request]));
     check_bist_results(-1, 0);
 
+    // Test-Logic-Reset withdraws a request that the engine has not acknowledged
+    bist_start();
+    tap_reset_by_tms();
+    tap_load_ir(IR_BIST_START);
+    tap_shift(1'b0, 1, 128'h0, captured);
+    if (captured[0])
+      fail("BIST request still high after Test-Logic-Reset");
+    apb_expect(ADDR_BIST_SUMMARY, 32'h0300_0000, 32'h0100_0000, "BIST_SUMMARY after a run whose request was withdrawn",
+               MARCH_CYCLES / 10 + 100);
+    check_bist_results(-1, 0);
+
     // run asked for during a request
     build_query(PROFILE_SPREAD);
     build_keys(PROFILE_SPREAD, 2000);
@@ -2427,6 +2528,22 @@
     for (int t = 0; t < 2000; t += 251)
       window_check(t);
 
+    // run asked for during keys, with surplus beats that the port takes up to tlast before it closes
+    build_query(PROFILE_SPREAD);
+    build_keys(PROFILE_SPREAD, 1300);
+    configure(300, 1000);
+    request = request_total;
+    queue_request(300, 1000, 1300, 1300);
+    wait_taken(request, 2000);
+    bist_start();
+    for (int cycle = 0; cycle < 3000 && source_beats.size() > 0; cycle++)
+      core_cycles(1);
+    if (source_beats.size() > 0)
+      fail($sformatf("%0d surplus beats held back by a pending BIST run", source_beats.size()));
+    bist_wait(400);
+    wait_requests(10000);
+    check_bist_results(-1, 0);
+
     // run asked for during a request, with the next request offered while it selects
     configure(300, 8192);
     build_query(PROFILE_SPREAD);
