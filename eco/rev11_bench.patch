Revision 1.1: bench checks of the REVISION register

--- a/tb/wmsp_tb.sv
+++ b/tb/wmsp_tb.sv
@@ -22,12 +22,14 @@
   localparam logic [6:0] REG_REF_DATA0 = 7'h09;
   localparam logic [6:0] REG_REF_CMD = 7'h0D;
   localparam logic [6:0] REG_FRAME_COUNT = 7'h0E;
+  localparam logic [6:0] REG_REVISION = 7'h0F;
   localparam logic [6:0] REG_BIST_CTRL = 7'h10;
   localparam logic [6:0] REG_BIST_FAIL = 7'h11;
   localparam logic [6:0] REG_BIST_FAIL_ADDR = 7'h12;
   localparam logic [6:0] REG_BIST_SIG0 = 7'h20;
 
   localparam logic [15:0] CHIP_ID = 16'h574D;
+  localparam logic [15:0] REVISION = 16'h0101;
   localparam int FRAME_BUDGET = 11800;
 
   localparam logic [15:0] CTRL_RUN = 16'h0001;
@@ -721,9 +723,9 @@
 
   // Read-only, unlisted and read-write registers
   localparam logic [6:0] FIXED_ADDRESS [10] = '{REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_BIST_FAIL,
-      REG_BIST_FAIL_ADDR, REG_BIST_SIG0 + 7'd5, 7'h0F, 7'h13, 7'h2D, 7'h7F};
+      REG_BIST_FAIL_ADDR, REG_BIST_SIG0 + 7'd5, REG_REVISION, 7'h13, 7'h2D, 7'h7F};
   localparam logic [15:0] FIXED_VALUE [10] = '{CHIP_ID, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
-      16'h0000, 16'h0000, 16'h0000, 16'h0000};
+      REVISION, 16'h0000, 16'h0000, 16'h0000};
   localparam logic [15:0] FIXED_MASK [10] = '{16'hFFFF, STATUS_FRAME_ACTIVE | STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL,
       16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
   localparam logic [6:0] FIELD_ADDRESS [8] = '{REG_THRESH, REG_STEP_PERIOD, REG_FRAME_PERIOD, REG_SETTLE,
@@ -733,6 +735,14 @@
   task automatic check_register_map();
     logic [15:0] pattern;
     note("register map");
+
+    // Read REVISION, write its complement and read it and ID again
+    note("REVISION register");
+    reg_expect(REG_REVISION, REVISION, 16'hFFFF, "REVISION");
+    reg_write(REG_REVISION, ~REVISION);
+    reg_expect(REG_REVISION, REVISION, 16'hFFFF, "REVISION after a write of its complement");
+    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID after a write to REVISION");
+
     for (int index = 0; index < 10; index++)
       reg_write(FIXED_ADDRESS[index], 16'($urandom) | 16'h0001);
     for (int index = 0; index < 10; index++)
