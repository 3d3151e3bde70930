--- a/rtl/sru_control.sv
+++ b/rtl/sru_control.sv
@@ -52,7 +52,7 @@
 
   localparam logic [15:0] BLOCK_ID       = 16'h5352;
   localparam logic [7:0]  BASE_REVISION  = 8'd1;
-  localparam logic [7:0]  METAL_REVISION = 8'd1;
+  localparam logic [7:0]  METAL_REVISION = 8'd2;
 
   localparam int START_BIT         = 0;
   localparam int IRQ_ENABLE_BIT    = 1;
