--- a/model/sru_model.sv
+++ b/model/sru_model.sv
@@ -19,7 +19,7 @@
   // REVISION fields
   localparam logic [15:0] BLOCK_IDENTIFIER = 16'h5352;
   localparam logic [7:0]  BASE_REVISION    = 8'd1;
-  localparam logic [7:0]  METAL_REVISION   = 8'd1;
+  localparam logic [7:0]  METAL_REVISION   = 8'd2;
 
   typedef struct packed {
     logic [511:0] data;
--- a/tb/sru_tb_pkg.sv
+++ b/tb/sru_tb_pkg.sv
@@ -150,9 +150,9 @@
     errors = 0;
     model  = new(8);
 
-    // Revision of release 1.1
-    if (model.revision() !== 32'h5352_0101) begin
-      $display("ERROR model case revision: %h, expected 53520101", model.revision());
+    // Revision of release 1.2
+    if (model.revision() !== 32'h5352_0102) begin
+      $display("ERROR model case revision: %h, expected 53520102", model.revision());
       errors++;
     end
 
