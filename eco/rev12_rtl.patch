Revision 1.2: output stall flag in ERRORS[4], REVISION 0x0102

--- a/rtl/out_tx.sv
+++ b/rtl/out_tx.sv
@@ -50,7 +50,8 @@
     output logic        out_clk,
     output logic [15:0] out_data,
 
-    output logic        out_idle
+    output logic        out_idle,
+    output logic        out_stall
 );
 
     localparam int DEPTH = 256;
@@ -97,6 +98,9 @@
     assign take_vf = vf_valid && vf_ready;
     assign take_rec = rec_valid && rec_ready;
 
+    // Flag a word that waits on a full FIFO
+    assign out_stall = fifo_full && (vf_valid || rec_valid);
+
     // A void word outside a row packet and the rest of a record cut by a
     // FIFO clear are taken and dropped.
     assign keep_vf = take_vf && (vf_row_start || void_open);
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -51,6 +51,7 @@
     input  logic         label_exhausted,
     input  logic         row_short,
     input  logic         row_long,
+    input  logic         out_stall,
     output logic         error_any
 );
 
@@ -77,7 +78,7 @@
     localparam logic [6:0] ADDR_BIST_SIG12   = 7'h2C;
 
     localparam logic [15:0] CHIP_ID = 16'h574D;
-    localparam logic [15:0] REVISION = 16'h0101;
+    localparam logic [15:0] REVISION = 16'h0102;
 
     // SPI clock domain
     logic [5:0]  bit_count;
@@ -310,6 +311,9 @@
             if (row_long) begin
                 errors[3] <= 1'b1;
             end
+            if (out_stall) begin
+                errors[4] <= 1'b1;
+            end
             if (bist_refused) begin
                 errors[5] <= 1'b1;
             end
--- a/rtl/wmsp_core.sv
+++ b/rtl/wmsp_core.sv
@@ -167,6 +167,7 @@
     logic                   features_idle;
     logic                   closer_idle;
     logic                   out_idle;
+    logic                   out_stall;
     logic                   pipeline_idle;
     logic                   error_any;
 
@@ -398,6 +399,7 @@
         .label_exhausted   (label_exhausted),
         .row_short         (row_short_pulse),
         .row_long          (row_long_pulse),
+        .out_stall         (out_stall),
         .error_any         (error_any)
     );
 
@@ -786,7 +788,8 @@
         .out_pause     (out_pause),
         .out_clk       (out_clk),
         .out_data      (out_data),
-        .out_idle      (out_idle)
+        .out_idle      (out_idle),
+        .out_stall     (out_stall)
     );
 
     // Output FIFO port B takes the core clock while BIST runs. The select is a
