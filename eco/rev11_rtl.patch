Revision 1.1: REVISION register at address 0x0F

--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -69,6 +69,7 @@
     localparam logic [6:0] ADDR_REF_DATA3    = 7'h0C;
     localparam logic [6:0] ADDR_REF_CMD      = 7'h0D;
     localparam logic [6:0] ADDR_FRAME_COUNT  = 7'h0E;
+    localparam logic [6:0] ADDR_REVISION     = 7'h0F;
     localparam logic [6:0] ADDR_BIST_CTRL    = 7'h10;
     localparam logic [6:0] ADDR_BIST_FAIL    = 7'h11;
     localparam logic [6:0] ADDR_BIST_ADDR    = 7'h12;
@@ -76,6 +77,7 @@
     localparam logic [6:0] ADDR_BIST_SIG12   = 7'h2C;
 
     localparam logic [15:0] CHIP_ID = 16'h574D;
+    localparam logic [15:0] REVISION = 16'h0101;
 
     // SPI clock domain
     logic [5:0]  bit_count;
@@ -232,6 +234,7 @@
             ADDR_REF_DATA2: read_value = ref_data[2];
             ADDR_REF_DATA3: read_value = ref_data[3];
             ADDR_FRAME_COUNT: read_value = frame_count;
+            ADDR_REVISION: read_value = REVISION;
             ADDR_BIST_CTRL: read_value = {2'd0, bist_ctrl};
             ADDR_BIST_FAIL: read_value = {bist_fail, 11'd0, bist_fail_macro};
             ADDR_BIST_ADDR: read_value = {7'd0, bist_fail_addr};
