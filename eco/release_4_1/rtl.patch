diff -ru a/rtl/kazbek_sru_h.sv b/rtl/kazbek_sru_h.sv
--- a/rtl/kazbek_sru_h.sv
+++ b/rtl/kazbek_sru_h.sv
@@ -5,7 +5,7 @@
 
 `define SRU_ROWS     128
 `define SRU_BANK     sru_sram_h
-`define SRU_REVISION 32'h5348_0101
+`define SRU_REVISION 32'h5348_0102
 
 module kazbek_sru_h
 `include "sru_top.svh"
diff -ru a/rtl/sru_control.sv b/rtl/sru_control.sv
--- a/rtl/sru_control.sv
+++ b/rtl/sru_control.sv
@@ -44,7 +44,10 @@
   input  logic [COUNT_BITS-1:0] result_count,
   input  logic [31:0] segment_count,
   input  logic        length_error,
-  input  logic        overflow
+  input  logic        overflow,
+  // Held high in the core cycles after a drain request for a row that the
+  // banks do not hold, at least one clk_ctl edge long
+  input  logic        row_error_request
 );
 
   localparam logic [5:0] CONTROL_WORD  = 6'h00;
@@ -64,6 +67,7 @@
   localparam int DONE_BIT             = 1;
   localparam int START_IGNORED_BIT    = 5;
   localparam int ABORTED_BIT          = 7;
+  localparam int ROW_ERROR_BIT        = 8;
 
   logic        write_ready;
   logic        write_response;
@@ -106,6 +110,9 @@
   logic        done_taken;
   logic        aborted_set;
   logic        aborted_clear;
+  logic        row_error;
+  logic        status_write_high;
+  logic        row_error_clear;
   logic [31:0] read_value;
   logic [7:0]  metal_revision;
 
@@ -123,7 +130,8 @@
   assign axi_rvalid  = read_response & ~ctl_reset;
   assign axi_rdata   = read_data;
   assign axi_rresp   = 2'b00;
-  assign irq         = ((done & irq_enable) | ((start_ignored | aborted) & error_irq_enable)) & ~ctl_reset;
+  assign irq         = ((done & irq_enable) | ((start_ignored | aborted | row_error) & error_irq_enable))
+                       & ~ctl_reset;
 
   assign vectors_setting = vectors;
 
@@ -158,6 +166,8 @@
   assign control_write = write_fire & (write_word == CONTROL_WORD) & axi_wstrb[0];
   assign vectors_write = write_fire & (write_word == VECTORS_WORD);
   assign status_write  = write_fire & (write_word == STATUS_WORD) & axi_wstrb[0];
+  // STATUS bits 15:8 lie in byte 1 and take its strobe
+  assign status_write_high = write_fire & (write_word == STATUS_WORD) & axi_wstrb[1];
   assign start_write   = control_write & axi_wdata[START_BIT];
 
   // --------------------------------------------------------------------------
@@ -189,8 +199,8 @@
         read_value[15:0] = vectors;
       end
       STATUS_WORD: begin
-        read_value[7:0] = {aborted, start_request, start_ignored, length_error_status, overflow_status,
-                           core_reset_status, done, busy_status};
+        read_value[8:0] = {row_error, aborted, start_request, start_ignored, length_error_status,
+                           overflow_status, core_reset_status, done, busy_status};
       end
       RESULTS_WORD: begin
         read_value[COUNT_BITS-1:0] = result_count_status;
@@ -380,4 +390,23 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Row error
+  // --------------------------------------------------------------------------
+
+  // Set by every drain request for a row past the banks, over a clearing
+  // write, so that a request in the core cycles of that write is kept. The
+  // control reset clears it; the core reset does not.
+  assign row_error_clear = status_write_high & axi_wdata[ROW_ERROR_BIT];
+
+  always_ff @(posedge clk_ctl) begin
+    if (ctl_reset) begin
+      row_error <= 1'b0;
+    end else if (row_error_request) begin
+      row_error <= 1'b1;
+    end else if (row_error_clear) begin
+      row_error <= 1'b0;
+    end
+  end
+
 endmodule
diff -ru a/rtl/sru_drain.sv b/rtl/sru_drain.sv
--- a/rtl/sru_drain.sv
+++ b/rtl/sru_drain.sv
@@ -14,11 +14,9 @@
 
   input  logic                            drain_req_valid,
   output logic                            drain_req_ready,
-  // Rows of the banks' depth: at 128 rows bit 7 is not read, so rows 128 to
-  // 255 read rows 0 to 127
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Rows of the banks' depth: at 128 rows bit 7 only flags the request as
+  // past the banks, and rows 128 to 255 read rows 0 to 127
   input  logic [7:0]                      drain_req_row,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic                            drain_rsp_valid,
   input  logic                            drain_rsp_ready,
   output logic [511:0]                    drain_rsp_data,
@@ -31,7 +29,10 @@
   output logic [7:0]                      bank_write_enable,
   output logic [7:0][ROW_BITS-1:0]        bank_address,
   output logic [7:0][63:0]                bank_write_data,
-  input  logic [7:0][63:0]                bank_read_data
+  input  logic [7:0][63:0]                bank_read_data,
+
+  // High in the two core cycles after a request for a row past the banks
+  output logic                            row_error_request
 );
 
   // Four rows cover the three cycles from acceptance to the response
@@ -124,6 +125,31 @@
 
   assign read_row = bank_read_data;
 
+  // --------------------------------------------------------------------------
+  // Row past the banks
+  // --------------------------------------------------------------------------
+
+  // Bit 7 is taken every cycle beside the row, and each accepted request
+  // past the banks holds its flag in two registers, so that one clk_ctl edge
+  // always samples it, also through a burst. The registers take no core
+  // reset: their input is the accepted request, which the reset already
+  // stops, and a request accepted at the last edge before it is kept.
+  if (ROWS < 256) begin : g_row_error
+    logic row_high;
+    logic row_error_now;
+    logic row_error_held;
+
+    always_ff @(posedge clk) begin
+      row_high       <= drain_req_row[7];
+      row_error_now  <= request_valid & row_high;
+      row_error_held <= row_error_now;
+    end
+
+    assign row_error_request = row_error_now | row_error_held;
+  end else begin : g_no_row_error
+    assign row_error_request = 1'b0;
+  end
+
   bank_read_or_write : assert property (
     @(posedge clk) disable iff (core_reset) request_valid |-> write_enable == 8'd0
   );
diff -ru a/rtl/sru_top.svh b/rtl/sru_top.svh
--- a/rtl/sru_top.svh
+++ b/rtl/sru_top.svh
@@ -71,6 +71,7 @@
   logic        start_ack;
   logic        start_accepted;
   logic        done_request;
+  logic        row_error_request;
   logic        done_ack;
   logic        pass_start;
   logic [15:0] pass_vectors;
@@ -189,7 +190,8 @@
     .result_count    (result_count),
     .segment_count   (segment_count),
     .length_error    (length_error),
-    .overflow        (overflow)
+    .overflow        (overflow),
+    .row_error_request (row_error_request)
   );
 
   sru_pass u_pass (
@@ -382,7 +384,8 @@
     .bank_write_enable (bank_write_enable),
     .bank_address      (bank_address),
     .bank_write_data   (bank_write_data),
-    .bank_read_data    (bank_read_data)
+    .bank_read_data    (bank_read_data),
+    .row_error_request (row_error_request)
   );
 
   `SRU_BANK u_bank0 (
