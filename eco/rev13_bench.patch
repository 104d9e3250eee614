Revision 1.3: the bench expects REVISION 0x0103, and its worst_row run also
plays the row_pairs scene, whose records check xmax where a single run sets it

--- a/tb/wmsp_tb.sv
+++ b/tb/wmsp_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [6:0] REG_BIST_SIG0 = 7'h20;
 
   localparam logic [15:0] CHIP_ID = 16'h574D;
-  localparam logic [15:0] REVISION = 16'h0102;
+  localparam logic [15:0] REVISION = 16'h0103;
   localparam int FRAME_BUDGET = 11800;
 
   localparam logic [15:0] CTRL_RUN = 16'h0001;
@@ -700,6 +700,16 @@
     u_adc.extra_frame = -1;
   endtask
 
+  // The worst row, then two-row bubbles whose last column comes from the
+  // upper row in some and from the lower row in others, so that every
+  // record's xmax is checked where a single run sets it
+  task automatic run_worst_row();
+    run_scene_test("worst_row");
+    note("two-row bubbles");
+    restart_chip();
+    play_scene("row_pairs", 16'h0000);
+  endtask
+
   // SPI frames cut short by spi_cs_n must leave no trace
   task automatic abort_transfers();
     int cuts [9] = '{1, 7, 8, 9, 15, 16, 17, 24, 31};
@@ -1656,7 +1666,7 @@
       "merge_free":   run_scene_test("merge_free");
       "thin":         run_scene_test("thin");
       "slug":         run_scene_test("slug");
-      "worst_row":    run_scene_test("worst_row");
+      "worst_row":    run_worst_row();
       "exhaustion":   run_exhaustion();
       "row_errors":   run_row_errors();
       "resets":       run_resets();
