Revision 1.3 without the reset term of its clock gate enables, for the cost
study of that term only: every enable that ORs in its domain's reset
(!rst_n, !core_rst_n or !link_rst_n) loses that term. No layout or bench
uses this patch.

--- a/rtl/adc_rx.sv
+++ b/rtl/adc_rx.sv
@@ -78,7 +78,7 @@
 
     clock_gate u_convert_gate (
         .clk     (core_clk),
-        .en      (!core_rst_n || soft_clear || convert_event),
+        .en      (soft_clear || convert_event),
         .test_en (test_en),
         .gclk    (convert_clk)
     );
@@ -419,7 +419,7 @@
     // Take the strobe's row number
     clock_gate u_row_number_gate (
         .clk     (link_clk),
-        .en      (!link_rst_n || convert_hit),
+        .en      (convert_hit),
         .test_en (test_en),
         .gclk    (row_number_clk)
     );
@@ -435,7 +435,7 @@
     // Hold the last entry of a full row
     clock_gate u_hold_entry_gate (
         .clk     (link_clk),
-        .en      (!link_rst_n || (hold_load && !link_clear)),
+        .en      ((hold_load && !link_clear)),
         .test_en (test_en),
         .gclk    (hold_entry_clk)
     );
@@ -451,7 +451,7 @@
     // Spill entry
     clock_gate u_spill_entry_gate (
         .clk     (link_clk),
-        .en      (!link_rst_n || (spill_load && !link_clear)),
+        .en      ((spill_load && !link_clear)),
         .test_en (test_en),
         .gclk    (spill_entry_clk)
     );
@@ -467,7 +467,7 @@
     // Row number of the waiting close
     clock_gate u_close_waiting_gate (
         .clk     (link_clk),
-        .en      (!link_rst_n || (close_waiting_load && !link_clear)),
+        .en      (close_waiting_load && !link_clear),
         .test_en (test_en),
         .gclk    (close_waiting_clk)
     );
@@ -498,7 +498,7 @@
 
         clock_gate u_fifo_entry_gate (
             .clk     (link_clk),
-            .en      (!link_rst_n || (fifo_write && write_bin[ADDR_BITS-1:0] == ADDR_BITS'(i))),
+            .en      ((fifo_write && write_bin[ADDR_BITS-1:0] == ADDR_BITS'(i))),
             .test_en (test_en),
             .gclk    (fifo_entry_clk)
         );
@@ -628,7 +628,7 @@
     // superset of pop, because pop waits on the head entry's row compare.
     clock_gate u_align_gate (
         .clk     (core_clk),
-        .en      (!core_rst_n || soft_clear || core_clear || emit),
+        .en      (soft_clear || core_clear || emit),
         .test_en (test_en),
         .gclk    (align_clk)
     );
@@ -677,7 +677,7 @@
     // Step the expected row
     clock_gate u_out_row_gate (
         .clk     (core_clk),
-        .en      (!core_rst_n || soft_clear || (emit && final_entry)),
+        .en      (soft_clear || (emit && final_entry)),
         .test_en (test_en),
         .gclk    (out_row_clk)
     );
--- a/rtl/calib.sv
+++ b/rtl/calib.sv
@@ -196,7 +196,7 @@
     // Load the accepted entry
     clock_gate u_s0_gate (
         .clk     (clk),
-        .en      (!rst_n || accept),
+        .en      (accept),
         .test_en (test_en),
         .gclk    (s0_clk)
     );
@@ -294,7 +294,7 @@
     // Fill address, cleared at the start and stepped with each fill write
     clock_gate u_fill_addr_gate (
         .clk     (clk),
-        .en      (!rst_n || fill_start || fill_go),
+        .en      (fill_start || fill_go),
         .test_en (test_en),
         .gclk    (fill_addr_clk)
     );
@@ -312,7 +312,7 @@
     // Readback data
     clock_gate u_ref_rdata_gate (
         .clk     (clk),
-        .en      (!rst_n || read_wait2),
+        .en      (read_wait2),
         .test_en (test_en),
         .gclk    (ref_rdata_clk)
     );
@@ -452,7 +452,7 @@
 
         clock_gate u_queue_entry_gate (
             .clk     (clk),
-            .en      (!rst_n || (queue_write && queue_tail == QUEUE_BITS'(i))),
+            .en      ((queue_write && queue_tail == QUEUE_BITS'(i))),
             .test_en (test_en),
             .gclk    (queue_entry_clk)
         );
--- a/rtl/labeler_free.sv
+++ b/rtl/labeler_free.sv
@@ -93,7 +93,7 @@
     // gives them no reset edge otherwise.
     clock_gate u_queue_gate (
         .clk     (clk),
-        .en      (!rst_n || clear || release_now || push_gnt),
+        .en      (clear || release_now || push_gnt),
         .test_en (test_en),
         .gclk    (queue_clk)
     );
@@ -128,7 +128,7 @@
     // Labels released and not yet taken
     clock_gate u_unallocated_gate (
         .clk     (clk),
-        .en      (!rst_n || clear || release_now || take),
+        .en      (clear || release_now || take),
         .test_en (test_en),
         .gclk    (unallocated_clk)
     );
--- a/rtl/out_tx.sv
+++ b/rtl/out_tx.sv
@@ -179,7 +179,7 @@
     // Count the words of the open void row
     clock_gate u_void_gate (
         .clk     (core_clk),
-        .en      (!core_rst_n || writer_clear || keep_vf),
+        .en      (writer_clear || keep_vf),
         .test_en (test_en),
         .gclk    (void_clk)
     );
@@ -245,7 +245,7 @@
     // Allocate slots for each record word and each row packet
     clock_gate u_accept_gate (
         .clk     (core_clk),
-        .en      (!core_rst_n || writer_clear || keep_row || keep_rec),
+        .en      (writer_clear || keep_row || keep_rec),
         .test_en (test_en),
         .gclk    (accept_clk)
     );
@@ -278,7 +278,7 @@
 
     clock_gate u_write_pointer_gate (
         .clk     (core_clk),
-        .en      (!core_rst_n || writer_clear || publish),
+        .en      (writer_clear || publish),
         .test_en (test_en),
         .gclk    (write_pointer_clk)
     );
@@ -388,7 +388,7 @@
     // Step the read pointer with each read
     clock_gate u_read_pointer_gate (
         .clk     (link_clk),
-        .en      (!link_rst_n || link_clear || issue),
+        .en      (link_clear || issue),
         .test_en (test_en),
         .gclk    (read_pointer_clk)
     );
@@ -445,7 +445,7 @@
 
         clock_gate u_queue_entry_gate (
             .clk     (link_clk),
-            .en      (!link_rst_n || (queue_write && queue_tail == 2'(i))),
+            .en      ((queue_write && queue_tail == 2'(i))),
             .test_en (test_en),
             .gclk    (queue_entry_clk)
         );
@@ -462,7 +462,7 @@
     // Count down the NULL run after a reset or clear
     clock_gate u_nulls_gate (
         .clk     (link_clk),
-        .en      (!link_rst_n || link_clear || (send && nulls_left != 6'd0)),
+        .en      (link_clear || (send && nulls_left != 6'd0)),
         .test_en (test_en),
         .gclk    (nulls_clk)
     );
@@ -480,7 +480,7 @@
     // Step through the words of the head entry
     clock_gate u_queue_head_gate (
         .clk     (link_clk),
-        .en      (!link_rst_n || link_clear || (send && nulls_left == 6'd0)),
+        .en      (link_clear || (send && nulls_left == 6'd0)),
         .test_en (test_en),
         .gclk    (queue_head_clk)
     );
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -113,7 +113,7 @@
 
     clock_gate u_config_gate (
         .clk     (clk),
-        .en      (!rst_n || config_load),
+        .en      (config_load),
         .test_en (test_en),
         .gclk    (config_clk)
     );
@@ -136,7 +136,7 @@
     // frame settings do.
     clock_gate u_step_gate (
         .clk     (clk),
-        .en      (!rst_n || soft_clear || config_load || step_last_cycle),
+        .en      (soft_clear || config_load || step_last_cycle),
         .test_en (test_en),
         .gclk    (step_clk)
     );
@@ -165,7 +165,7 @@
     // Row end timer after the strobe of step 63
     clock_gate u_tail_gate (
         .clk     (clk),
-        .en      (!rst_n || soft_clear || strobe_now || tail_active),
+        .en      (soft_clear || strobe_now || tail_active),
         .test_en (test_en),
         .gclk    (tail_clk)
     );
@@ -240,7 +240,7 @@
     // Hold the row of each strobe
     clock_gate u_convert_row_gate (
         .clk     (clk),
-        .en      (!rst_n || strobe_now),
+        .en      (strobe_now),
         .test_en (test_en),
         .gclk    (convert_row_clk)
     );
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -379,7 +379,7 @@
     // it never falls and only a clock edge in reset loads these values.
     clock_gate u_cfg_thresh_gate (
         .clk     (clk),
-        .en      ((write_strobe && write_addr == ADDR_THRESH) || !rst_n),
+        .en      ((write_strobe && write_addr == ADDR_THRESH)),
         .test_en (test_en),
         .gclk    (cfg_thresh_clk)
     );
@@ -394,7 +394,7 @@
 
     clock_gate u_cfg_step_period_gate (
         .clk     (clk),
-        .en      ((write_strobe && write_addr == ADDR_STEP_PERIOD) || !rst_n),
+        .en      ((write_strobe && write_addr == ADDR_STEP_PERIOD)),
         .test_en (test_en),
         .gclk    (cfg_step_period_clk)
     );
@@ -409,7 +409,7 @@
 
     clock_gate u_cfg_frame_period_gate (
         .clk     (clk),
-        .en      ((write_strobe && write_addr == ADDR_FRAME_PERIOD) || !rst_n),
+        .en      ((write_strobe && write_addr == ADDR_FRAME_PERIOD)),
         .test_en (test_en),
         .gclk    (cfg_frame_period_clk)
     );
@@ -424,7 +424,7 @@
 
     clock_gate u_cfg_settle_gate (
         .clk     (clk),
-        .en      ((write_strobe && write_addr == ADDR_SETTLE) || !rst_n),
+        .en      ((write_strobe && write_addr == ADDR_SETTLE)),
         .test_en (test_en),
         .gclk    (cfg_settle_clk)
     );
