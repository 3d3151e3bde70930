--- a/model/sru_model.sv
+++ b/model/sru_model.sv
@@ -16,6 +16,11 @@
   localparam int LENGTH_LIMIT = 65536;
   localparam int BEAT_LIMIT   = LENGTH_LIMIT / ELEMENTS;
 
+  // REVISION fields
+  localparam logic [15:0] BLOCK_IDENTIFIER = 16'h5352;
+  localparam logic [7:0]  BASE_REVISION    = 8'd1;
+  localparam logic [7:0]  METAL_REVISION   = 8'd1;
+
   typedef struct packed {
     logic [511:0] data;
     logic [15:0]  mask;
@@ -183,6 +188,11 @@
       return segment_total[31:0];
     endfunction
 
+    // Read-only in every state, and never changed by a write
+    function logic [31:0] revision();
+      return {BLOCK_IDENTIFIER, BASE_REVISION, METAL_REVISION};
+    endfunction
+
     // Throughput allowance in cycles, one added for the pipeline start
     function real cycle_allowance();
       return allowance + 1.0;
--- a/tb/sru_tb_pkg.sv
+++ b/tb/sru_tb_pkg.sv
@@ -150,6 +150,12 @@
     errors = 0;
     model  = new(8);
 
+    // Revision of release 1.1
+    if (model.revision() !== 32'h5352_0101) begin
+      $display("ERROR model case revision: %h, expected 53520101", model.revision());
+      errors++;
+    end
+
     // Leftover elements at the pass end
     for (int lane = 0; lane < ELEMENTS; lane++) begin
       word[32*lane +: 32] = lane + 1;
--- a/tb/kazbek_sru_tb.sv
+++ b/tb/kazbek_sru_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [7:0] STATUS   = 8'h08;
   localparam logic [7:0] RESULTS  = 8'h0C;
   localparam logic [7:0] SEGMENTS = 8'h10;
+  localparam logic [7:0] REVISION = 8'h14;
 
   localparam int BUSY          = 0;
   localparam int DONE          = 1;
@@ -223,6 +224,8 @@
   int          starts_written;
   longint      last_write_edge;
   longint      last_read_edge;
+  bit          revision_in_pass;
+  int          revision_passes;
 
   // assertion gate
   bit assertions_on;
@@ -839,6 +842,11 @@
     if (outcome == ANSWERED) begin
       if ($isunknown(data) || axi_rresp !== 2'b00) begin
         fail($sformatf("read of %h returned %h with response %b", address, data, axi_rresp));
+      end else if (address[7:2] == REVISION[7:2]) begin
+        // Same value in every state, so this is checked in reset windows too
+        if (data !== model.revision()) begin
+          fail($sformatf("REVISION reads %h, expected %h", data, model.revision()));
+        end
       end else if (!ctl_window(request_edge)) begin
         case (address[7:2])
           CONTROL[7:2]: begin
@@ -1150,6 +1158,46 @@
     drain_burst = 1'b0;
   endtask
 
+  // REVISION reads on the control port while the element port takes beats
+  task automatic read_revision_in_pass(input int finished_before, input longint deadline);
+    logic [31:0] data;
+    longint      beats_before;
+    int          reads;
+    reads = 0;
+    while (!busy_known && passes_finished == finished_before && cycle < deadline) @(posedge clk);
+    while (busy_known && cycle < deadline) begin
+      beats_before = beats_accepted;
+      read_register(REVISION, data);
+      if (beats_accepted > beats_before) begin
+        reads++;
+      end
+    end
+    if (reads > 0) begin
+      revision_passes++;
+    end
+  endtask
+
+  // Writes to REVISION with every strobe, each followed by a read of every register. The data and its
+  // complement differ from VECTORS and CONTROL in every bit, so a write that lands elsewhere shows.
+  task automatic write_revision_strobes(input logic [31:0] status, input logic [31:0] results,
+                                        input logic [31:0] segments);
+    logic [31:0] data;
+    logic [31:0] value;
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      data = {rng.bits16(), ~shadow_vectors};
+      for (int flip = 0; flip < 2; flip++) begin
+        write_register(REVISION, data, 4'(strobe));
+        read_register(REVISION, value);
+        expect_register(CONTROL, {30'd0, shadow_irq_enable, 1'b0});
+        expect_register(VECTORS, {16'd0, shadow_vectors});
+        expect_register(STATUS, status);
+        expect_register(RESULTS, results);
+        expect_register(SEGMENTS, segments);
+        data = ~data;
+      end
+    end
+  endtask
+
   // One pass of beats already offered, checked result by result
   task automatic run_offered_pass(input int vectors, input int beats, input bit use_irq, input int extra_rows,
                                   input bit busy_checks, input bit burst = 1'b0);
@@ -1157,9 +1205,11 @@
     bit          ignored;
     longint      limit;
     int          outcome;
+    int          finished_before;
 
-    limit   = 8 * beats + 40 * vectors + 600;
-    ignored = 1'b0;
+    limit           = 8 * beats + 40 * vectors + 600;
+    ignored         = 1'b0;
+    finished_before = passes_finished;
     set_vectors(vectors);
     if (shadow_irq_enable != use_irq && rng.chance(50)) begin
       write_register(CONTROL, {30'd0, use_irq, 1'b0}, 4'h1);
@@ -1194,6 +1244,10 @@
       end
     end
 
+    if (revision_in_pass) begin
+      read_revision_in_pass(finished_before, last_write_edge + limit);
+    end
+
     wait_done(status, limit);
     check_finished_pass(status, ignored);
     if (status[DONE] || status[START_IGNORED]) begin
@@ -1259,10 +1313,11 @@
     int  elements;
     int  head_count;
 
-    element_gap = 0;
-    drain_gap   = 0;
-    drain_stall = 0;
-    axi_delay   = 0;
+    element_gap      = 0;
+    drain_gap        = 0;
+    drain_stall      = 0;
+    axi_delay        = 0;
+    revision_in_pass = 1'b1;
     for (int pass = 0; pass < 6; pass++) begin
       vectors = rng.range(2, 3);
       for (int vector = 0; vector < vectors; vector++) begin
@@ -1307,6 +1362,9 @@
     if (lowest < 100.0) begin
       fail($sformatf("throughput %0.2f%% of the allowance, below 100%%", lowest));
     end
+    if (revision_passes != rates.size()) begin
+      fail($sformatf("REVISION read while beats flowed in %0d of %0d passes", revision_passes, rates.size()));
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -1331,6 +1389,7 @@
     bit use_irq;
     int extra_rows;
 
+    revision_in_pass = 1'b1;
     for (int pass = 0; pass < passes; pass++) begin
       element_gap        = heavy ? rng.range(30, 80) : rng.range(0, 40);
       element_withdraw   = (element_gap > 0) ? rng.range(0, 30) : 0;
@@ -1352,6 +1411,8 @@
       extra_rows = rng.range(0, 3);
       run_pass(vectors, use_irq, extra_rows, 1'b1);
     end
+    revision_in_pass = 1'b0;
+    note($sformatf("REVISION read while beats flowed in %0d passes", revision_passes));
   endtask
 
   // --------------------------------------------------------------------------
@@ -1564,6 +1625,7 @@
     meetings  = 0;
 
     // Values after reset, unused offsets
+    read_register(REVISION, data);
     expect_register(CONTROL, 32'h0);
     expect_register(VECTORS, 32'h1);
     expect_register(STATUS, 32'h0);
@@ -1634,6 +1696,10 @@
     end
     write_register(STATUS, 32'h1 << DONE, 4'b1110);
     expect_register(STATUS, 32'h1 << DONE);
+
+    // REVISION ignores writes, with DONE, IRQ_ENABLE and irq high
+    write_register(VECTORS, 32'(rng.range(2, 16'hFFFF)));
+    write_revision_strobes(32'h1 << DONE, 32'(model.result_count()), model.segment_count());
     clear_status();
     drain_results(1, 1'b0);
 
@@ -1648,6 +1714,10 @@
         axi_write(CONTROL, {30'd0, rng.chance(50), 1'b0}, 4'(rng.range(0, 15)), outcome);
         axi_read(CONTROL, data, outcome);
       join
+      fork
+        axi_write(REVISION, rng.next(), 4'(rng.range(0, 15)), outcome);
+        axi_read(REVISION, data, outcome);
+      join
     end
     write_register(CONTROL, 32'h0, 4'h1);
 
@@ -1726,6 +1796,7 @@
     if (sampled_in_core_reset() && data !== '0) begin
       fail($sformatf("SEGMENTS is %h in core reset", data));
     end
+    read_register(REVISION, data);
   endtask
 
   task automatic expect_idle_after_reset();
@@ -1808,39 +1879,43 @@
             axi_read(VECTORS, data, outcome);
             axi_write(CONTROL, {30'd0, rng.chance(50), 1'b0}, 4'h1, outcome);
             axi_read(CONTROL, data, outcome);
+            axi_read(REVISION, data, outcome);
           end
         end
       end
     join
 
-    // An access on every port in the first cycle after the reset ends
+    // An access on every port in the first cycle after the reset ends, REVISION the first read
     drain_queue.push_back(rng.range(0, ROWS - 1));
-    if (core && first_start) begin
-      for (int vector = 0; vector < int'(shadow_vectors); vector++) begin
-        plan_vector(rng.range(1, 4), ANY, 20);
-      end
-      offer_plan();
-      write_start(1'b1);
-      wait_done(status, 1000);
-      check_finished_pass(status, 1'b0);
-      clear_status();
-      drain_results(1, 1'b0);
-    end else if (core) begin
-      expect_idle_after_reset();
-      plan_vector(rng.range(2, 6), ANY, 20);
-      run_pass(1, rng.chance(50), 1, 1'b0);
-    end else begin
-      write_register(VECTORS, 32'(rng.range(2, 9)));
-      expect_register(CONTROL, 32'h0);
-      if (pass_running) begin
-        wait_done(status, 2000);
+    fork
+      read_register(REVISION, data);
+      if (core && first_start) begin
+        for (int vector = 0; vector < int'(shadow_vectors); vector++) begin
+          plan_vector(rng.range(1, 4), ANY, 20);
+        end
+        offer_plan();
+        write_start(1'b1);
+        wait_done(status, 1000);
         check_finished_pass(status, 1'b0);
         clear_status();
         drain_results(1, 1'b0);
+      end else if (core) begin
+        expect_idle_after_reset();
+        plan_vector(rng.range(2, 6), ANY, 20);
+        run_pass(1, rng.chance(50), 1, 1'b0);
       end else begin
-        expect_register(STATUS, 32'h0, 32'hFFFF_FFFE);
+        write_register(VECTORS, 32'(rng.range(2, 9)));
+        expect_register(CONTROL, 32'h0);
+        if (pass_running) begin
+          wait_done(status, 2000);
+          check_finished_pass(status, 1'b0);
+          clear_status();
+          drain_results(1, 1'b0);
+        end else begin
+          expect_register(STATUS, 32'h0, 32'hFFFF_FFFE);
+        end
       end
-    end
+    join
     wait_drained(2000);
   endtask
 
@@ -1848,6 +1923,7 @@
     longint      finished_before;
     longint      beats_before;
     logic [31:0] status;
+    logic [31:0] data;
     int          outcome;
     longint      start_edge;
     int          ignored_count;
@@ -1915,6 +1991,7 @@
         ignored_count++;
         write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
       end
+      read_register(REVISION, data);
       plan_vector(2, ANY, 20);
       run_pass(1, 1'b0, 0, 1'b0);
     end
@@ -1944,6 +2021,7 @@
         drain_results(0, 1'b0);
       end
       waiting_done = 1'b0;
+      read_register(REVISION, data);
       plan_vector(2, ANY, 20);
       run_pass(1, 1'b0, 0, 1'b0);
     end
@@ -2020,6 +2098,7 @@
         end
       join
       axi_delay = 0;
+      read_register(REVISION, data);
       expect_register(VECTORS, 32'h1);
       expect_register(CONTROL, 32'h0);
     end
@@ -2081,6 +2160,7 @@
         waiting_done = 1'b0;
       end
       drain_results(0, 1'b0);
+      read_register(REVISION, data);
     end
     note($sformatf("control resets around a done transfer: %0d of 26 passes reported DONE", reported));
     retime = 2;
