--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "rtl/sru_sram.sv",
     "rtl/sru_clock_reset.sv",
     "rtl/sru_pass.sv",
+    "rtl/sru_metal_bit.sv",
     "rtl/sru_control.sv",
     "rtl/sru_drain.sv",
     "rtl/sru_ingress.sv",
--- a/rtl/sru_control.sv
+++ b/rtl/sru_control.sv
@@ -48,6 +48,11 @@
   localparam logic [5:0] STATUS_WORD   = 6'h02;
   localparam logic [5:0] RESULTS_WORD  = 6'h03;
   localparam logic [5:0] SEGMENTS_WORD = 6'h04;
+  localparam logic [5:0] REVISION_WORD = 6'h05;
+
+  localparam logic [15:0] BLOCK_ID       = 16'h5352;
+  localparam logic [7:0]  BASE_REVISION  = 8'd1;
+  localparam logic [7:0]  METAL_REVISION = 8'd1;
 
   localparam int START_BIT         = 0;
   localparam int IRQ_ENABLE_BIT    = 1;
@@ -89,6 +94,7 @@
   logic        done_set;
   logic        done_clear;
   logic [31:0] read_value;
+  logic [7:0]  metal_revision;
 
   // --------------------------------------------------------------------------
   // Port outputs
@@ -178,6 +184,9 @@
       SEGMENTS_WORD: begin
         read_value = segment_count_status;
       end
+      REVISION_WORD: begin
+        read_value = {BLOCK_ID, BASE_REVISION, metal_revision};
+      end
       default: begin
         read_value = 32'd0;
       end
@@ -195,6 +204,21 @@
   end
 
   // --------------------------------------------------------------------------
+  // Revision
+  // --------------------------------------------------------------------------
+
+  // The metal revision comes from tie cells rather than constants, so that
+  // a metal-only change can step it. The other fields may fold into the mux.
+  sru_metal_bit #(.VALUE(METAL_REVISION[0])) u_metal_bit_0 (.value(metal_revision[0]));
+  sru_metal_bit #(.VALUE(METAL_REVISION[1])) u_metal_bit_1 (.value(metal_revision[1]));
+  sru_metal_bit #(.VALUE(METAL_REVISION[2])) u_metal_bit_2 (.value(metal_revision[2]));
+  sru_metal_bit #(.VALUE(METAL_REVISION[3])) u_metal_bit_3 (.value(metal_revision[3]));
+  sru_metal_bit #(.VALUE(METAL_REVISION[4])) u_metal_bit_4 (.value(metal_revision[4]));
+  sru_metal_bit #(.VALUE(METAL_REVISION[5])) u_metal_bit_5 (.value(metal_revision[5]));
+  sru_metal_bit #(.VALUE(METAL_REVISION[6])) u_metal_bit_6 (.value(metal_revision[6]));
+  sru_metal_bit #(.VALUE(METAL_REVISION[7])) u_metal_bit_7 (.value(metal_revision[7]));
+
+  // --------------------------------------------------------------------------
   // Control and pass length
   // --------------------------------------------------------------------------
 
--- a/rtl/sru_metal_bit.sv
+++ b/rtl/sru_metal_bit.sv
@@ -0,0 +1,29 @@
+// ============================================================================
+// sru_metal_bit.sv
+// One metal revision bit from a tie cell pair
+// ============================================================================
+
+module sru_metal_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Both ties are kept, the unread one with its output open beside the read
+  // one, so that a change of the metal and via layers alone flips the bit.
+  (* keep *)
+  TIEHIx1_ASAP7_75t_R u_tie_high (
+    .H (high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_R u_tie_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
