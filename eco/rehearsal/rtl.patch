--- a/rtl/sru_control.sv
+++ b/rtl/sru_control.sv
@@ -57,9 +57,11 @@
   localparam int START_BIT            = 0;
   localparam int IRQ_ENABLE_BIT       = 1;
   localparam int ERROR_IRQ_ENABLE_BIT = 2;
+  localparam int OVERFLOW_IRQ_ENABLE_BIT = 3;
   localparam int DONE_BIT             = 1;
   localparam int START_IGNORED_BIT    = 5;
   localparam int ABORTED_BIT          = 7;
+  localparam int OVERFLOW_SEEN_BIT    = 8;
 
   logic        write_ready;
   logic        write_response;
@@ -79,6 +81,9 @@
   logic        start_ignored;
   logic        pass_open;
   logic        aborted;
+  logic        overflow_irq_enable;
+  logic        overflow_seen;
+  logic        overflow_last;
 
   logic        busy_status;
   logic        core_reset_status;
@@ -102,6 +107,8 @@
   logic        done_taken;
   logic        aborted_set;
   logic        aborted_clear;
+  logic        overflow_rise;
+  logic        overflow_seen_clear;
   logic [31:0] read_value;
   logic [7:0]  metal_revision;
 
@@ -119,7 +126,8 @@
   assign axi_rvalid  = read_response & ~ctl_reset;
   assign axi_rdata   = read_data;
   assign axi_rresp   = 2'b00;
-  assign irq         = ((done & irq_enable) | ((start_ignored | aborted) & error_irq_enable)) & ~ctl_reset;
+  assign irq         = ((done & irq_enable) | ((start_ignored | aborted) & error_irq_enable)
+                         | (overflow_seen & overflow_irq_enable)) & ~ctl_reset;
 
   assign vectors_setting = vectors;
 
@@ -180,13 +188,14 @@
       CONTROL_WORD: begin
         read_value[IRQ_ENABLE_BIT]       = irq_enable;
         read_value[ERROR_IRQ_ENABLE_BIT] = error_irq_enable;
+        read_value[OVERFLOW_IRQ_ENABLE_BIT] = overflow_irq_enable;
       end
       VECTORS_WORD: begin
         read_value[15:0] = vectors;
       end
       STATUS_WORD: begin
-        read_value[7:0] = {aborted, start_request, start_ignored, length_error_status, overflow_status,
-                           core_reset_status, done, busy_status};
+        read_value[8:0] = {overflow_seen, aborted, start_request, start_ignored, length_error_status,
+                           overflow_status, core_reset_status, done, busy_status};
       end
       RESULTS_WORD: begin
         read_value[11:0] = result_count_status;
@@ -250,6 +259,14 @@
 
   always_ff @(posedge clk_ctl) begin
     if (ctl_reset) begin
+      overflow_irq_enable <= 1'b0;
+    end else if (control_write) begin
+      overflow_irq_enable <= axi_wdata[OVERFLOW_IRQ_ENABLE_BIT];
+    end
+  end
+
+  always_ff @(posedge clk_ctl) begin
+    if (ctl_reset) begin
       vectors <= 16'd1;
     end else if (vectors_write) begin
       if (axi_wstrb[0]) begin
@@ -376,4 +393,27 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Overflow seen
+  // --------------------------------------------------------------------------
+
+  // Set when the OVERFLOW sample rises, so a W1C clears it while the core
+  // still reports the overflow of the same pass
+  assign overflow_rise       = overflow_status & ~overflow_last;
+  assign overflow_seen_clear = status_write & axi_wdata[OVERFLOW_SEEN_BIT];
+
+  always_ff @(posedge clk_ctl) begin
+    overflow_last <= overflow_status;
+  end
+
+  always_ff @(posedge clk_ctl) begin
+    if (ctl_reset) begin
+      overflow_seen <= 1'b0;
+    end else if (overflow_rise) begin
+      overflow_seen <= 1'b1;
+    end else if (overflow_seen_clear) begin
+      overflow_seen <= 1'b0;
+    end
+  end
+
 endmodule
