diff -ru a/model/sru_model.sv b/model/sru_model.sv
--- a/model/sru_model.sv
+++ b/model/sru_model.sv
@@ -24,13 +24,16 @@
   // REVISION fields of the half-depth block
   localparam logic [15:0] HALF_BLOCK_IDENTIFIER = 16'h5348;
   localparam logic [7:0]  HALF_BASE_REVISION    = 8'd1;
-  localparam logic [7:0]  HALF_METAL_REVISION   = 8'd1;
+  localparam logic [7:0]  HALF_METAL_REVISION   = 8'd2;
 
   // STATUS bits that answer a START
   localparam int ANSWER_DONE    = 1;
   localparam int ANSWER_IGNORED = 5;
   localparam int ANSWER_ABORTED = 7;
 
+  // STATUS bit set by a drain request for a row past the banks
+  localparam int ROW_ERROR_BIT = 8;
+
   typedef struct packed {
     logic [511:0] data;
     logic [15:0]  mask;
@@ -90,6 +93,9 @@
     int unsigned     beats;
     real             allowance;
 
+    // ROW_ERROR after the last clk_ctl edge
+    bit              row_error;
+
     function new(int lanes_setting = 8, int rows_setting = ROW_SPACE);
       lanes        = lanes_setting;
       rows         = rows_setting;
@@ -101,6 +107,7 @@
         end
       end
       pass_open = 1'b0;
+      row_error = 1'b0;
       clear_outcome();
     endfunction
 
@@ -221,13 +228,18 @@
     // irq from STATUS and CONTROL as read
     function logic interrupt(logic [31:0] status, logic [31:0] control);
       return (status[ANSWER_DONE] & control[1]) |
-             ((status[ANSWER_IGNORED] | status[ANSWER_ABORTED]) & control[2]);
+             ((status[ANSWER_IGNORED] | status[ANSWER_ABORTED] | status[ROW_ERROR_BIT]) & control[2]);
     endfunction
 
     function logic [31:0] control_written(logic [31:0] control, logic [31:0] data, logic [3:0] strobe);
       return strobe[0] ? {29'd0, data[2:1], 1'b0} : control;
     endfunction
 
+    // ROW_ERROR lies in byte 1 and takes its strobe
+    function bit row_error_cleared(logic [31:0] data, logic [3:0] strobe);
+      return strobe[1] & data[ROW_ERROR_BIT];
+    endfunction
+
     function logic [31:0] status_cleared(logic [31:0] status, logic [31:0] data, logic [3:0] strobe);
       logic [31:0] clear;
       clear = '0;
@@ -236,6 +248,7 @@
         clear[ANSWER_IGNORED] = data[ANSWER_IGNORED];
         clear[ANSWER_ABORTED] = data[ANSWER_ABORTED];
       end
+      clear[ROW_ERROR_BIT] = row_error_cleared(data, strobe);
       return status & ~clear;
     endfunction
 
@@ -273,6 +286,40 @@
       return ANSWER_ABORTED;
     endfunction
 
+    // --------------------------------------------------------------------------
+    // Row error
+    // --------------------------------------------------------------------------
+
+    // Rows from the bank depth to 255 lie past the banks, so the full depth has none
+    function bit row_past_banks(int row);
+      return row >= rows;
+    endfunction
+
+    // A request transferred at core edge accept is registered at that edge, flagged at the next and held
+    // for one more, so the control domain sees it at edges accept+2 and accept+3 and at half rate samples
+    // it exactly once
+    function bit row_error_sampled(longint accept, longint edge_number);
+      return edge_number == accept + 2 || edge_number == accept + 3;
+    endfunction
+
+    // clk_ctl edge that sets ROW_ERROR for a request transferred at core edge accept, where clk_ctl
+    // edges have the parity of ctl_edge
+    function longint row_error_edge(longint accept, longint ctl_edge);
+      return accept + 2 + ((accept + 2 - ctl_edge) & 1);
+    endfunction
+
+    // ROW_ERROR at one clk_ctl edge: the control reset clears it, and a request that the edge samples
+    // sets it over a clearing write. The core reset takes no part.
+    function void row_error_step(bit in_reset, bit requested, bit cleared);
+      if (in_reset) begin
+        row_error = 1'b0;
+      end else if (requested) begin
+        row_error = 1'b1;
+      end else if (cleared) begin
+        row_error = 1'b0;
+      end
+    endfunction
+
     // Throughput allowance in cycles, one added for the pipeline start
     function real cycle_allowance();
       return allowance + 1.0;
