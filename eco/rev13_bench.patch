Revision 1.3: the bench expects REVISION 0x0103

--- a/tb/wmsp_tb.sv
+++ b/tb/wmsp_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [6:0] REG_BIST_SIG0 = 7'h20;
 
   localparam logic [15:0] CHIP_ID = 16'h574D;
-  localparam logic [15:0] REVISION = 16'h0102;
+  localparam logic [15:0] REVISION = 16'h0103;
   localparam int FRAME_BUDGET = 11800;
 
   localparam logic [15:0] CTRL_RUN = 16'h0001;
