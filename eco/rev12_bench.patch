Revision 1.2: bench checks of the out_stall flag in ERRORS[4] and of REVISION 0x0102

--- a/tb/wmsp_tb.sv
+++ b/tb/wmsp_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [6:0] REG_BIST_SIG0 = 7'h20;
 
   localparam logic [15:0] CHIP_ID = 16'h574D;
-  localparam logic [15:0] REVISION = 16'h0101;
+  localparam logic [15:0] REVISION = 16'h0102;
   localparam int FRAME_BUDGET = 11800;
 
   localparam logic [15:0] CTRL_RUN = 16'h0001;
@@ -49,7 +49,7 @@
   localparam logic [15:0] ERROR_EXHAUSTED = 16'h0002;
   localparam logic [15:0] ERROR_ROW_SHORT = 16'h0004;
   localparam logic [15:0] ERROR_ROW_LONG = 16'h0008;
-  localparam logic [15:0] ERROR_OUT_OVERFLOW = 16'h0010;
+  localparam logic [15:0] ERROR_OUT_STALL = 16'h0010;
   localparam logic [15:0] ERROR_BIST_REFUSED = 16'h0020;
 
   // Shortest rst_n pulse, and the wait before the first SPI transfer
@@ -563,6 +563,8 @@
     // Error flags set, then cleared by writing ones
     expected_errors = 16'(scene_params[11] & 32'hF) | extra_errors;
     reg_expect(REG_ERRORS, expected_errors, 16'h003F, "ERRORS");
+    if (!extra_errors[4] && last_read[4])
+      fail($sformatf("out_stall set after scene %s, whose pauses are too short to fill the output FIFO", scene));
     expect_scan_out({expected_errors != 0, bist_levels, 1'b0}, "at the end of the scene");
     reg_write(REG_ERRORS, 16'h003F);
     reg_expect(REG_ERRORS, 16'h0000, 16'h003F, "ERRORS after clearing");
@@ -1252,14 +1254,34 @@
   endtask
 
   // ADC FIFO overflow under a short step period, with a long pause that
-  // fills the output FIFO
+  // fills the output FIFO and sets out_stall
+  localparam int OUT_FIFO_WORDS = 256;
+  localparam int ROW_WORDS = 32;
+  localparam int OVERFLOW_STEP = 100;
+
+  // Twice the time in which one void row a step fills the output FIFO
+  function automatic real stall_hold_ns();
+    return 2.0 * real'(OUT_FIFO_WORDS / ROW_WORDS) * real'(OVERFLOW_STEP) * core_period;
+  endfunction
+
+  // Link soft reset of an idle chip
+  task automatic link_reset_quiet();
+    note("link soft reset with the port quiet");
+    u_checker.expect_nulls(PORT_IDLE);
+    set_control(CTRL_LINK_RESET);
+    reg_poll(REG_CTRL, CTRL_LINK_RESET, 16'h0000, 100.0, "CTRL link soft reset");
+    wait_ns(1000.0);
+    u_checker.check_nulls_done();
+  endtask
+
   task automatic run_overflow();
     int flagged;
+    realtime hold_start;
     watchdog(2000.0);
     u_port.pause_mode = 2;
     restart_chip();
     load_scene("worst_row");
-    configure(scene_params[1], 100, 6600, 8);
+    configure(scene_params[1], OVERFLOW_STEP, 6600, 8);
     load_references();
     u_adc.restart();
     u_adc.enable = 1'b1;
@@ -1273,11 +1295,34 @@
 
     wait_rows(4);
     note("out_pause held for 40 us");
+    hold_start = $realtime;
     u_port.hold_pause = 1'b1;
-    wait_ns(40000.0);
+
+    // Clear out_stall while the full FIFO still holds back a word
+    wait_ns(stall_hold_ns());
+    note("output FIFO full, clearing out_stall");
+    reg_expect(REG_ERRORS, ERROR_OUT_STALL, ERROR_OUT_STALL, "out_stall with the output FIFO full");
+    reg_write(REG_ERRORS, ERROR_OUT_STALL);
+    reg_expect(REG_ERRORS, ERROR_OUT_STALL, ERROR_OUT_STALL, "out_stall after a clear with the output FIFO full");
+    wait_ns(40000.0 - ($realtime - hold_start));
     u_port.hold_pause = 1'b0;
 
+    // Clear it again once frame 1 streams with the FIFO drained
+    wait_rows(64 + 16);
+    note("out_pause released and output FIFO drained, writing 0 and then 1 to ERRORS[4]");
+    reg_write(REG_ERRORS, 16'h0000);
+    reg_expect(REG_ERRORS, ERROR_OUT_STALL, ERROR_OUT_STALL, "out_stall after a write of 0 to ERRORS[4]");
+    reg_write(REG_ERRORS, ERROR_OUT_STALL);
+    reg_expect(REG_ERRORS, 16'h0000, ERROR_OUT_STALL, "out_stall after a write of 1 to ERRORS[4] with the output FIFO drained");
     stop_after_scene();
+
+    // Fill the FIFO once more in the last frame for the reset checks
+    wait_rows(128 + 4);
+    note($sformatf("out_pause held for %0.1f us in the last frame", stall_hold_ns() / 1000.0));
+    u_port.hold_pause = 1'b1;
+    wait_ns(stall_hold_ns());
+    u_port.hold_pause = 1'b0;
+
     wait_quiet();
     u_checker.check_nulls_done();
     if (u_checker.void_packets != 64 * scene_frames)
@@ -1290,9 +1335,21 @@
         flagged++;
     if (flagged == 0)
       fail("no FRAME_END packet shows the ADC FIFO overflow");
-    reg_expect(REG_ERRORS, ERROR_OVERFLOW, ERROR_OVERFLOW | ERROR_OUT_OVERFLOW | ERROR_BIST_REFUSED | ERROR_EXHAUSTED, "ERRORS after overflow");
+    reg_expect(REG_ERRORS, ERROR_OVERFLOW | ERROR_OUT_STALL, ERROR_OVERFLOW | ERROR_OUT_STALL | ERROR_BIST_REFUSED | ERROR_EXHAUSTED,
+               "ERRORS overflow and out_stall after the pauses");
     reg_write(REG_ERRORS, ERROR_OVERFLOW);
     reg_expect(REG_ERRORS, 16'h0000, ERROR_OVERFLOW, "ERRORS after clearing the overflow");
+
+    // Keep out_stall through soft resets, show it alone on scan_out[3], clear it by rst_n
+    core_reset_quiet();
+    reg_expect(REG_ERRORS, ERROR_OUT_STALL, ERROR_OUT_STALL, "out_stall after a core soft reset");
+    link_reset_quiet();
+    reg_expect(REG_ERRORS, ERROR_OUT_STALL, ERROR_OUT_STALL, "out_stall after a link soft reset");
+    reg_write(REG_ERRORS, 16'h003F & ~ERROR_OUT_STALL);
+    reg_expect(REG_ERRORS, ERROR_OUT_STALL, 16'h003F, "ERRORS with out_stall alone");
+    expect_scan_out({1'b1, bist_levels, 1'b0}, "with out_stall alone set");
+    restart_chip();
+    reg_expect(REG_ERRORS, 16'h0000, ERROR_OUT_STALL, "out_stall after rst_n");
   endtask
 
   // Bench-built frames. A void crossing reads 0 and a gas crossing 4095, so
