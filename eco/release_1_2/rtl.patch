--- a/rtl/sru_control.sv
+++ b/rtl/sru_control.sv
@@ -52,12 +52,14 @@
 
   localparam logic [15:0] BLOCK_ID       = 16'h5352;
   localparam logic [7:0]  BASE_REVISION  = 8'd1;
-  localparam logic [7:0]  METAL_REVISION = 8'd1;
+  localparam logic [7:0]  METAL_REVISION = 8'd2;
 
-  localparam int START_BIT         = 0;
-  localparam int IRQ_ENABLE_BIT    = 1;
-  localparam int DONE_BIT          = 1;
-  localparam int START_IGNORED_BIT = 5;
+  localparam int START_BIT            = 0;
+  localparam int IRQ_ENABLE_BIT       = 1;
+  localparam int ERROR_IRQ_ENABLE_BIT = 2;
+  localparam int DONE_BIT             = 1;
+  localparam int START_IGNORED_BIT    = 5;
+  localparam int ABORTED_BIT          = 7;
 
   logic        write_ready;
   logic        write_response;
@@ -71,9 +73,12 @@
   logic [5:0]  read_word;
 
   logic        irq_enable;
+  logic        error_irq_enable;
   logic [15:0] vectors;
   logic        done;
   logic        start_ignored;
+  logic        pass_open;
+  logic        aborted;
 
   logic        busy_status;
   logic        core_reset_status;
@@ -93,6 +98,10 @@
   logic        ignored_clear;
   logic        done_set;
   logic        done_clear;
+  logic        pass_opened;
+  logic        done_taken;
+  logic        aborted_set;
+  logic        aborted_clear;
   logic [31:0] read_value;
   logic [7:0]  metal_revision;
 
@@ -110,7 +119,7 @@
   assign axi_rvalid  = read_response & ~ctl_reset;
   assign axi_rdata   = read_data;
   assign axi_rresp   = 2'b00;
-  assign irq         = done & irq_enable & ~ctl_reset;
+  assign irq         = ((done & irq_enable) | ((start_ignored | aborted) & error_irq_enable)) & ~ctl_reset;
 
   assign vectors_setting = vectors;
 
@@ -169,13 +178,14 @@
     read_value = 32'd0;
     case (read_word)
       CONTROL_WORD: begin
-        read_value[IRQ_ENABLE_BIT] = irq_enable;
+        read_value[IRQ_ENABLE_BIT]       = irq_enable;
+        read_value[ERROR_IRQ_ENABLE_BIT] = error_irq_enable;
       end
       VECTORS_WORD: begin
         read_value[15:0] = vectors;
       end
       STATUS_WORD: begin
-        read_value[6:0] = {start_request, start_ignored, length_error_status, overflow_status,
+        read_value[7:0] = {aborted, start_request, start_ignored, length_error_status, overflow_status,
                            core_reset_status, done, busy_status};
       end
       RESULTS_WORD: begin
@@ -232,6 +242,14 @@
 
   always_ff @(posedge clk_ctl) begin
     if (ctl_reset) begin
+      error_irq_enable <= 1'b0;
+    end else if (control_write) begin
+      error_irq_enable <= axi_wdata[ERROR_IRQ_ENABLE_BIT];
+    end
+  end
+
+  always_ff @(posedge clk_ctl) begin
+    if (ctl_reset) begin
       vectors <= 16'd1;
     end else if (vectors_write) begin
       if (axi_wstrb[0]) begin
@@ -325,4 +343,37 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Aborted pass
+  // --------------------------------------------------------------------------
+
+  // A pass is open from the acknowledge that accepts it until its done
+  // request is taken. A start dropped by the core reset never opens one, so
+  // START_IGNORED and ABORTED are never both raised by one start. A control
+  // reset takes no done request, since it holds DONE and the acknowledge low.
+  assign pass_opened   = start_request & start_ack & start_accepted & ~core_in_reset;
+  assign done_taken    = done_set & ~ctl_reset;
+  assign aborted_set   = pass_open & core_in_reset & ~done_taken;
+  assign aborted_clear = status_write & axi_wdata[ABORTED_BIT];
+
+  // Cleared by the core reset rather than the control reset, so a pass that
+  // runs on through a control reset is still reported if the core aborts it
+  always_ff @(posedge clk_ctl) begin
+    if (core_in_reset | done_taken) begin
+      pass_open <= 1'b0;
+    end else if (pass_opened) begin
+      pass_open <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk_ctl) begin
+    if (ctl_reset) begin
+      aborted <= 1'b0;
+    end else if (aborted_set) begin
+      aborted <= 1'b1;
+    end else if (aborted_clear) begin
+      aborted <= 1'b0;
+    end
+  end
+
 endmodule
