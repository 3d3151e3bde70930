--- a/model/sru_model.sv
+++ b/model/sru_model.sv
@@ -19,7 +19,12 @@
   // REVISION fields
   localparam logic [15:0] BLOCK_IDENTIFIER = 16'h5352;
   localparam logic [7:0]  BASE_REVISION    = 8'd1;
-  localparam logic [7:0]  METAL_REVISION   = 8'd1;
+  localparam logic [7:0]  METAL_REVISION   = 8'd2;
+
+  // STATUS bits that answer a START
+  localparam int ANSWER_DONE    = 1;
+  localparam int ANSWER_IGNORED = 5;
+  localparam int ANSWER_ABORTED = 7;
 
   typedef struct packed {
     logic [511:0] data;
@@ -193,6 +198,65 @@
       return {BLOCK_IDENTIFIER, BASE_REVISION, METAL_REVISION};
     endfunction
 
+    // --------------------------------------------------------------------------
+    // Control registers
+    // --------------------------------------------------------------------------
+
+    // irq from STATUS and CONTROL as read
+    function logic interrupt(logic [31:0] status, logic [31:0] control);
+      return (status[ANSWER_DONE] & control[1]) |
+             ((status[ANSWER_IGNORED] | status[ANSWER_ABORTED]) & control[2]);
+    endfunction
+
+    function logic [31:0] control_written(logic [31:0] control, logic [31:0] data, logic [3:0] strobe);
+      return strobe[0] ? {29'd0, data[2:1], 1'b0} : control;
+    endfunction
+
+    function logic [31:0] status_cleared(logic [31:0] status, logic [31:0] data, logic [3:0] strobe);
+      logic [31:0] clear;
+      clear = '0;
+      if (strobe[0]) begin
+        clear[ANSWER_DONE]    = data[ANSWER_DONE];
+        clear[ANSWER_IGNORED] = data[ANSWER_IGNORED];
+        clear[ANSWER_ABORTED] = data[ANSWER_ABORTED];
+      end
+      return status & ~clear;
+    endfunction
+
+    // STATUS bit that answers a START transferred at clk_ctl edge start, and the clk_ctl edge that sets it.
+    // The core reset acts at core edge reset_edge and is sampled by clk_ctl edges up to reset_end (none
+    // when reset_end < reset_edge). Without a reset the done request is taken at done_edge. refused marks
+    // a start that the core does not accept (busy, or VECTORS 0). clk_ctl edges have the parity of start.
+    function int start_answer(longint start, longint reset_edge, longint reset_end, longint done_edge, bit refused,
+                              output longint answer_edge);
+      longint first;
+      first = reset_edge + ((reset_edge - start) & 1);
+
+      // No reset after the write
+      if (reset_end < reset_edge || reset_end < start) begin
+        answer_edge = refused ? start + 2 : done_edge;
+        return refused ? ANSWER_IGNORED : ANSWER_DONE;
+      end
+
+      // Written in core reset, or pending when it is sampled
+      if (start >= reset_edge) begin
+        answer_edge = start;
+        return ANSWER_IGNORED;
+      end
+      if (start + 2 >= reset_edge || refused) begin
+        answer_edge = start + 2;
+        return ANSWER_IGNORED;
+      end
+
+      // Open pass: a done request sampled no later than the reset's own edge is taken
+      if (done_edge <= reset_edge) begin
+        answer_edge = done_edge;
+        return ANSWER_DONE;
+      end
+      answer_edge = first;
+      return ANSWER_ABORTED;
+    endfunction
+
     // Throughput allowance in cycles, one added for the pipeline start
     function real cycle_allowance();
       return allowance + 1.0;
--- a/tb/sru_tb_pkg.sv
+++ b/tb/sru_tb_pkg.sv
@@ -140,6 +140,19 @@
     return 0;
   endfunction
 
+  function automatic int expect_answer(sru_model model, longint start, longint reset_edge, longint reset_end,
+                                       longint done_edge, bit refused, int answer, longint answer_at);
+    longint answer_edge;
+    int     given;
+    given = model.start_answer(start, reset_edge, reset_end, done_edge, refused, answer_edge);
+    if (given != answer || answer_edge != answer_at) begin
+      $display("ERROR model case answer: reset at %0d, done at %0d: bit %0d at %0d, expected bit %0d at %0d",
+               reset_edge, done_edge, given, answer_edge, answer, answer_at);
+      return 1;
+    end
+    return 0;
+  endfunction
+
   // Cases worked by hand from the function rules
   function automatic int check_model();
     sru_model     model;
@@ -150,9 +163,28 @@
     errors = 0;
     model  = new(8);
 
-    // Revision of release 1.1
-    if (model.revision() !== 32'h5352_0101) begin
-      $display("ERROR model case revision: %h, expected 53520101", model.revision());
+    // Revision of release 1.2
+    if (model.revision() !== 32'h5352_0102) begin
+      $display("ERROR model case revision: %h, expected 53520102", model.revision());
+      errors++;
+    end
+
+    // Answers to a START at edge 10, with the core reset acting at the given edge for four edges
+    errors += expect_answer(model, 10, 8, 11, 40, 1'b0, ANSWER_IGNORED, 10);
+    errors += expect_answer(model, 10, 11, 14, 40, 1'b0, ANSWER_IGNORED, 12);
+    errors += expect_answer(model, 10, 13, 16, 40, 1'b0, ANSWER_ABORTED, 14);
+    errors += expect_answer(model, 10, 20, 23, 20, 1'b0, ANSWER_DONE, 20);
+    errors += expect_answer(model, 10, 19, 22, 20, 1'b0, ANSWER_ABORTED, 20);
+    errors += expect_answer(model, 10, 21, 24, 20, 1'b0, ANSWER_DONE, 20);
+    errors += expect_answer(model, 10, 0, 9, 20, 1'b0, ANSWER_DONE, 20);
+    errors += expect_answer(model, 10, 30, 33, 40, 1'b1, ANSWER_IGNORED, 12);
+
+    // irq terms and the W1C bits
+    if (model.interrupt(32'h82, 32'h2) !== 1'b1 || model.interrupt(32'hA0, 32'h2) !== 1'b0 ||
+        model.interrupt(32'h80, 32'h4) !== 1'b1 || model.interrupt(32'h20, 32'h4) !== 1'b1 ||
+        model.interrupt(32'h02, 32'h4) !== 1'b0 || model.status_cleared(32'hA2, 32'h80, 4'h1) !== 32'h22 ||
+        model.status_cleared(32'hA2, 32'hFF, 4'hE) !== 32'hA2 || model.control_written(32'h2, 32'h5, 4'h1) !== 32'h4) begin
+      $display("ERROR model case interrupt");
       errors++;
     end
 
--- a/tb/kazbek_sru_tb.sv
+++ b/tb/kazbek_sru_tb.sv
@@ -28,6 +28,10 @@
   localparam int LENGTH_ERROR  = 4;
   localparam int START_IGNORED = 5;
   localparam int START_PENDING = 6;
+  localparam int ABORTED       = 7;
+
+  localparam int IRQ_ENABLE       = 1;
+  localparam int ERROR_IRQ_ENABLE = 2;
 
   // Outcome of a write
   localparam int NOT_TAKEN  = 0;
@@ -216,6 +220,8 @@
   // control port
   logic [15:0] shadow_vectors;
   logic        shadow_irq_enable;
+  logic        shadow_error_enable;
+  bit          aborted_expected;
   int          axi_delay;
   int          writes_open;
   int          reads_open;
@@ -352,8 +358,10 @@
     ctl_rst_n         = 1'b1;
     ctl_rise          = edge_number;
     fabric_reset      = 1'b0;
-    shadow_vectors    = 16'd1;
-    shadow_irq_enable = 1'b0;
+    shadow_vectors      = 16'd1;
+    shadow_irq_enable   = 1'b0;
+    shadow_error_enable = 1'b0;
+    aborted_expected    = 1'b0;
   endtask
 
   task automatic ctl_reset_for(int low_cycles, int master_delay);
@@ -634,7 +642,8 @@
     case (address[7:2])
       CONTROL[7:2]: begin
         if (strobe[0]) begin
-          shadow_irq_enable = data[1];
+          shadow_irq_enable   = data[IRQ_ENABLE];
+          shadow_error_enable = data[ERROR_IRQ_ENABLE];
           if (data[0]) begin
             starts_written++;
             if (opens_pass) begin
@@ -765,6 +774,7 @@
     longint      request_edge;
     logic        irq_at_request;
     logic        enable_at_request;
+    logic        error_at_request;
     logic [15:0] vectors_at_request;
 
     while (read_lock || fabric_reset) @(posedge clk);
@@ -789,6 +799,7 @@
           last_read_edge     = cycle;
           irq_at_request     = irq;
           enable_at_request  = shadow_irq_enable;
+          error_at_request   = shadow_error_enable;
           vectors_at_request = shadow_vectors;
         end else if (ar_taken && axi_rready && axi_rvalid === 1'b1) begin
           answered_now = 1'b1;
@@ -850,8 +861,8 @@
       end else if (!ctl_window(request_edge)) begin
         case (address[7:2])
           CONTROL[7:2]: begin
-            if (data !== {30'd0, enable_at_request, 1'b0}) begin
-              fail($sformatf("CONTROL reads %h, expected %h", data, {30'd0, enable_at_request, 1'b0}));
+            if (data !== {29'd0, error_at_request, enable_at_request, 1'b0}) begin
+              fail($sformatf("CONTROL reads %h, expected %h", data, {29'd0, error_at_request, enable_at_request, 1'b0}));
             end
           end
           VECTORS[7:2]: begin
@@ -860,11 +871,12 @@
             end
           end
           STATUS[7:2]: begin
-            if (data[31:7] !== '0) begin
+            if (data[31:8] !== '0) begin
               fail($sformatf("STATUS reads %h, with unused bits set", data));
             end
-            if (irq_at_request !== (data[DONE] & enable_at_request)) begin
-              fail($sformatf("irq is %b with DONE %b and IRQ_ENABLE %b", irq_at_request, data[DONE], enable_at_request));
+            if (irq_at_request !== model.interrupt(data, {29'd0, error_at_request, enable_at_request, 1'b0})) begin
+              fail($sformatf("irq is %b with STATUS %h, IRQ_ENABLE %b and ERROR_IRQ_ENABLE %b", irq_at_request, data,
+                             enable_at_request, error_at_request));
             end
           end
           RESULTS[7:2]: begin
@@ -911,7 +923,7 @@
 
   task automatic write_start(input bit opens_pass, input logic irq_enable = shadow_irq_enable);
     int outcome;
-    axi_write(CONTROL, {30'd0, irq_enable, 1'b1}, 4'h1, outcome, opens_pass);
+    axi_write(CONTROL, {29'd0, shadow_error_enable, irq_enable, 1'b1}, 4'h1, outcome, opens_pass);
     if (outcome != ANSWERED) begin
       fail("START write not answered");
     end
@@ -988,8 +1000,8 @@
           if (axi_rvalid && axi_arvalid && axi_arready) begin
             fail("read accepted while its response is pending");
           end
-          if (irq && !shadow_irq_enable) begin
-            fail("irq is high with IRQ_ENABLE clear");
+          if (irq && !shadow_irq_enable && !shadow_error_enable) begin
+            fail("irq is high with IRQ_ENABLE and ERROR_IRQ_ENABLE clear");
           end
         end
         b_hold = axi_bvalid && !axi_bready;
@@ -1107,6 +1119,7 @@
     expected[OVERFLOW]      = model.overflow;
     expected[LENGTH_ERROR]  = model.length_error;
     expected[START_IGNORED] = ignored;
+    expected[ABORTED]       = aborted_expected;
     if (status !== expected) begin
       fail($sformatf("STATUS after the pass is %h, expected %h", status, expected));
     end
@@ -1123,12 +1136,13 @@
     logic [31:0] status;
     write_register(STATUS, 32'hFFFF_FFFF, 4'h1);
     read_register(STATUS, status);
-    if (status[DONE] || status[START_IGNORED]) begin
-      fail($sformatf("STATUS is %h after clearing DONE and START_IGNORED", status));
+    if (status[DONE] || status[START_IGNORED] || status[ABORTED]) begin
+      fail($sformatf("STATUS is %h after clearing DONE, START_IGNORED and ABORTED", status));
     end
+    aborted_expected = 1'b0;
     control_edge();
     if (irq !== 1'b0) begin
-      fail("irq is still high after DONE was cleared");
+      fail("irq is still high after DONE, START_IGNORED and ABORTED were cleared");
     end
   endtask
 
@@ -1188,7 +1202,7 @@
       for (int flip = 0; flip < 2; flip++) begin
         write_register(REVISION, data, 4'(strobe));
         read_register(REVISION, value);
-        expect_register(CONTROL, {30'd0, shadow_irq_enable, 1'b0});
+        expect_register(CONTROL, {29'd0, shadow_error_enable, shadow_irq_enable, 1'b0});
         expect_register(VECTORS, {16'd0, shadow_vectors});
         expect_register(STATUS, status);
         expect_register(RESULTS, results);
@@ -1808,8 +1822,12 @@
         status[LENGTH_ERROR]) begin
       fail($sformatf("STATUS is %h after a core reset", status));
     end
-    if (status[START_IGNORED]) begin
-      write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
+    if (status[ABORTED] !== aborted_expected) begin
+      fail($sformatf("ABORTED is %b after a core reset, expected %b", status[ABORTED], aborted_expected));
+    end
+    if (status[START_IGNORED] || status[ABORTED]) begin
+      write_register(STATUS, (32'h1 << START_IGNORED) | (32'h1 << ABORTED), 4'h1);
+      aborted_expected = 1'b0;
     end
     expect_register(RESULTS, 32'h0);
     expect_register(SEGMENTS, 32'h0);
@@ -1885,6 +1903,10 @@
       end
     join
 
+    // A pass that the core reset cut alone is reported. Both resets fall at one edge, so the control
+    // reset clears ABORTED two control edges after it is set.
+    aborted_expected = core && !control && pass_running;
+
     // An access on every port in the first cycle after the reset ends, REVISION the first read
     drain_queue.push_back(rng.range(0, ROWS - 1));
     fork
@@ -1930,6 +1952,8 @@
     int          reported;
     int          core_length;
     int          ctl_length;
+    int          answer;
+    longint      answer_edge;
 
     ignored_count = 0;
     reported      = 0;
@@ -1987,9 +2011,16 @@
       if (start_edge >= core_fall + 3 && start_edge + 4 <= core_rise && !status[START_IGNORED]) begin
         fail($sformatf("a START written in core reset is not reported ignored (offset %0d)", offset));
       end
+      answer = model.start_answer(start_edge, core_fall + 3, core_rise + 2, FAR, 1'b0, answer_edge);
+      if (status[START_IGNORED] !== (answer == ANSWER_IGNORED) || status[ABORTED] !== (answer == ANSWER_ABORTED)) begin
+        fail($sformatf("STATUS is %h after a core reset at offset %0d of a start, expected bit %0d", status, offset,
+                       answer));
+      end
       if (status[START_IGNORED]) begin
         ignored_count++;
-        write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
+      end
+      if (status[START_IGNORED] || status[ABORTED]) begin
+        write_register(STATUS, (32'h1 << START_IGNORED) | (32'h1 << ABORTED), 4'h1);
       end
       read_register(REVISION, data);
       plan_vector(2, ANY, 20);
@@ -2013,12 +2044,18 @@
       if (status[BUSY] || status[CORE_RESET] || status[START_PENDING] || status[START_IGNORED]) begin
         fail($sformatf("STATUS is %h after a core reset at offset %0d of a done", status, offset));
       end
+      if (status[DONE] === status[ABORTED]) begin
+        fail($sformatf("STATUS is %h after a core reset at offset %0d of a done, not one of DONE and ABORTED", status,
+                       offset));
+      end
       if (status[DONE]) begin
         // A reported pass has written every result
         reported++;
         model.commit_results();
         clear_status();
         drain_results(0, 1'b0);
+      end else if (status[ABORTED]) begin
+        write_register(STATUS, 32'h1 << ABORTED, 4'h1);
       end
       waiting_done = 1'b0;
       read_register(REVISION, data);
@@ -2167,6 +2204,460 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Test: aborts
+  // --------------------------------------------------------------------------
+
+  task automatic expect_irq(input logic expected, input string where);
+    control_edge();
+    if (irq !== expected) begin
+      fail($sformatf("irq is %b, expected %b, %s", irq, expected, where));
+    end
+  endtask
+
+  task automatic set_enables(input logic irq_enable, input logic error_enable);
+    write_register(CONTROL, {29'd0, error_enable, irq_enable, 1'b0}, 4'h1);
+  endtask
+
+  // Bench state after a core reset that the test placed itself
+  task automatic settle_core_reset();
+    wait_until(core_rise + 3);
+    start_outstanding = 1'b0;
+    stream.delete();
+    waiting_done = 1'b0;
+  endtask
+
+  // irq edge of an answer set at clk_ctl edge answer_edge, as the control port monitor records it
+  task automatic check_answer(input logic [31:0] status, input int answer, input longint answer_edge,
+                              input string where);
+    logic [31:0] expected;
+    logic        raised;
+    expected = '0;
+    expected[answer] = 1'b1;
+    if ((status & 32'hA2) !== expected) begin
+      fail($sformatf("STATUS is %h %s, expected bit %0d alone", status, where, answer));
+    end
+    raised = model.interrupt(expected, {29'd0, shadow_error_enable, shadow_irq_enable, 1'b0});
+    if (raised && irq_edge != answer_edge + 2) begin
+      fail($sformatf("irq seen at cycle %0d %s, expected %0d", irq_edge, where, answer_edge + 2));
+    end
+    if (!raised && irq_edge != FAR) begin
+      fail($sformatf("irq rose at cycle %0d %s, with its enable clear", irq_edge, where));
+    end
+  endtask
+
+  // A pass whose last beat is held back, so that it runs until a core reset cuts it
+  task automatic open_endless_pass();
+    plan_vector(6, SPARSE, 10);
+    void'(plan.pop_back());
+    offer_plan();
+    set_vectors(1);
+  endtask
+
+  // Ignored starts: VECTORS 0, core busy, core in reset, each with ERROR_IRQ_ENABLE clear and set
+  task automatic ignored_starts();
+    logic [31:0] status;
+    longint      start_edge;
+
+    for (int error_enable = 0; error_enable < 2; error_enable++) begin
+      // VECTORS 0
+      set_enables(1'b1, error_enable[0]);
+      write_register(VECTORS, 32'h0);
+      irq_edge = FAR;
+      write_start(1'b0);
+      start_edge = last_write_edge;
+      wait_cycles(8);
+      read_register(STATUS, status);
+      check_answer(status, ANSWER_IGNORED, start_edge + 2, "after a START with VECTORS 0");
+      write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
+      expect_irq(1'b0, "after START_IGNORED was cleared");
+
+      // The ignored start opened no pass for a core reset to abort
+      core_reset_for(4);
+      settle_core_reset();
+      expect_register(STATUS, 32'h0);
+
+      // Core busy: the running pass still reports DONE
+      element_gap = 60;
+      plan_vector(12, SPARSE, 10);
+      offer_plan();
+      set_vectors(1);
+      write_start(1'b1);
+      while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
+      irq_edge = FAR;
+      write_start(1'b0);
+      start_edge = last_write_edge;
+      if (!busy_known || stream.size() < 2) begin
+        fail("the pass ended before the START written while busy");
+      end
+      wait_cycles(8);
+      read_register(STATUS, status);
+      check_answer(status, ANSWER_IGNORED, start_edge + 2, "after a START written while busy");
+      write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
+      expect_irq(1'b0, "after START_IGNORED was cleared in a pass");
+      element_gap = 0;
+      wait_done(status, 2000);
+      check_finished_pass(status, 1'b0);
+      clear_status();
+      drain_results(0, 1'b0);
+
+      // Core in reset
+      set_enables(1'b0, error_enable[0]);
+      set_vectors(1);
+      fork
+        core_reset_for(20);
+        begin
+          wait_cycles(5);
+          irq_edge = FAR;
+          write_start(1'b0);
+          start_edge = last_write_edge;
+        end
+      join
+      settle_core_reset();
+      read_register(STATUS, status);
+      check_answer(status, ANSWER_IGNORED, start_edge, "after a START written in core reset");
+      expect_irq(error_enable[0], "with START_IGNORED set");
+      write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
+      expect_irq(1'b0, "after START_IGNORED was cleared");
+    end
+  endtask
+
+  // Core reset in each core cycle from a START write to the end of its done handshake. Every START is
+  // answered by exactly the bit that the model gives, and irq rises at that bit's edge when enabled.
+  task automatic sweep_core_reset(input bit vary);
+    logic [31:0] status;
+    beat_t       repeated[$];
+    longint      start_edge;
+    longint      done_offset;
+    longint      answer_edge;
+    int          answer;
+    int          counts[8];
+    int          length;
+
+    axi_delay   = 0;
+    element_gap = 0;
+    drain_gap   = 0;
+    drain_stall = 0;
+    counts      = '{default: 0};
+
+    // Reference pass without a reset
+    plan_vector(2, SPARSE, 30);
+    foreach (plan[index]) begin
+      repeated.push_back(plan[index]);
+    end
+    offer_plan();
+    set_vectors(1);
+    set_enables(1'b1, 1'b1);
+    irq_edge = FAR;
+    control_edge();
+    write_start(1'b1);
+    start_edge = last_write_edge;
+    wait_done(status, 600);
+    done_offset = irq_edge - 2 - start_edge;
+    check_finished_pass(status, 1'b0);
+    clear_status();
+    drain_results(0, 1'b0);
+
+    for (int offset = 0; offset <= done_offset + 10; offset++) begin
+      length = vary ? rng.range(4, 9) : 4;
+      if (vary) begin
+        set_enables(offset % 2 == 1, offset % 4 >= 2);
+      end
+      foreach (repeated[index]) begin
+        stream.push_back(repeated[index]);
+      end
+      irq_edge = FAR;
+      control_edge();
+      fork
+        write_start(1'b1);
+        begin
+          wait_cycles(offset);
+          core_reset_for(length);
+        end
+      join
+      start_edge = last_write_edge;
+      wait_until(start_edge + done_offset + 6);
+      settle_core_reset();
+
+      answer = model.start_answer(start_edge, core_fall + 3, core_rise + 2, start_edge + done_offset, 1'b0,
+                                  answer_edge);
+      counts[answer]++;
+      read_register(STATUS, status);
+      check_answer(status, answer, answer_edge, $sformatf("after a core reset %0d cycles from a START", core_fall - start_edge));
+      expect_irq(model.interrupt(status, {29'd0, shadow_error_enable, shadow_irq_enable, 1'b0}), "before the clear");
+      write_register(STATUS, 32'hA2, 4'h1);
+      expect_irq(1'b0, "after the answer was cleared");
+      if (answer == ANSWER_DONE) begin
+        model.commit_results();
+        drain_results(0, 1'b0);
+      end
+    end
+
+    note($sformatf("core reset from a START to its done handshake: %0d DONE, %0d START_IGNORED, %0d ABORTED",
+                   counts[ANSWER_DONE], counts[ANSWER_IGNORED], counts[ANSWER_ABORTED]));
+    if (counts[ANSWER_DONE] == 0 || counts[ANSWER_IGNORED] == 0 || counts[ANSWER_ABORTED] == 0) begin
+      fail("the sweep did not reach every answer");
+    end
+  endtask
+
+  // DONE, START_IGNORED and ABORTED all set: a pass cut by a core reset, a START with VECTORS 0, a pass
+  task automatic set_every_answer();
+    logic [31:0] status;
+    open_endless_pass();
+    write_start(1'b1);
+    while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
+    core_reset_for(4);
+    settle_core_reset();
+    write_register(VECTORS, 32'h0);
+    write_start(1'b0);
+    plan_vector(2, ANY, 20);
+    offer_plan();
+    set_vectors(1);
+    write_start(1'b1);
+    status = '0;
+    while (!status[DONE] && cycle < last_write_edge + 600) begin
+      read_register(STATUS, status);
+    end
+    aborted_expected = 1'b1;
+    check_finished_pass(status, 1'b1);
+    aborted_expected = 1'b0;
+    plan.delete();
+  endtask
+
+  task automatic clear_each_answer();
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [31:0] control;
+    int          bits[3];
+
+    bits = '{DONE, START_IGNORED, ABORTED};
+    foreach (bits[index]) begin
+      set_enables(1'b0, 1'b0);
+      set_every_answer();
+
+      // Writes without the low strobe clear nothing
+      expected = (32'h1 << DONE) | (32'h1 << START_IGNORED) | (32'h1 << ABORTED) | 32'(model.overflow) << OVERFLOW;
+      write_register(STATUS, 32'hFFFF_FFFF, 4'(2 * rng.range(0, 7)));
+      expect_register(STATUS, expected);
+
+      // One bit cleared, the others still raise irq through their enables
+      write_register(STATUS, 32'h1 << bits[index], 4'(2 * rng.range(0, 7) + 1));
+      expected[bits[index]] = 1'b0;
+      expect_register(STATUS, expected);
+      for (int enables = 0; enables < 4; enables++) begin
+        control = {29'd0, enables[1:0], 1'b0};
+        set_enables(control[IRQ_ENABLE], control[ERROR_IRQ_ENABLE]);
+        expect_irq(model.interrupt(expected, control), $sformatf("with STATUS %h and CONTROL %h", expected, control));
+      end
+
+      // Each enable written 0 while irq is high, the other term holding it
+      set_enables(1'b1, 1'b1);
+      expect_irq(1'b1, "with both enables and two answers set");
+      control = 32'h6;
+      for (int step = 0; step < 2; step++) begin
+        control[(index + step) % 2 + 1] = 1'b0;
+        set_enables(control[IRQ_ENABLE], control[ERROR_IRQ_ENABLE]);
+        expect_irq(model.interrupt(expected, control), $sformatf("after CONTROL was written %h", control));
+      end
+      clear_status();
+      drain_results(0, 1'b0);
+    end
+  endtask
+
+  // Write strobes on CONTROL bit 2 with ABORTED set, and on STATUS bit 7
+  task automatic strobe_patterns();
+    logic [31:0] control;
+    logic [31:0] data;
+    logic [31:0] status;
+
+    open_endless_pass();
+    write_start(1'b1);
+    while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
+    core_reset_for(4);
+    settle_core_reset();
+    aborted_expected = 1'b1;
+    control = {29'd0, shadow_error_enable, shadow_irq_enable, 1'b0};
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      data    = {rng.next() & 32'hFFFF_FFF8} | {29'd0, ~control[ERROR_IRQ_ENABLE], rng.chance(50), 1'b0};
+      control = model.control_written(control, data, 4'(strobe));
+      write_register(CONTROL, data, 4'(strobe));
+      expect_register(CONTROL, control);
+      expect_irq(control[ERROR_IRQ_ENABLE], $sformatf("with ABORTED set after CONTROL strobe %b", 4'(strobe)));
+    end
+    for (int strobe = 0; strobe < 16; strobe += 2) begin
+      write_register(STATUS, (rng.next() & 32'hFFFF_FF7F) | 32'h80, 4'(strobe));
+      expect_register(STATUS, 32'h1 << ABORTED);
+    end
+    for (int strobe = 1; strobe < 16; strobe += 2) begin
+      if (strobe > 1) begin
+        open_endless_pass();
+        write_start(1'b1);
+        while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
+        core_reset_for(4);
+        settle_core_reset();
+      end
+      write_register(STATUS, (rng.next() & 32'hFFFF_FF5D) | 32'h80, 4'(strobe));
+      read_register(STATUS, status);
+      if (status !== 32'h0) begin
+        fail($sformatf("STATUS is %h after ABORTED was written 1 with strobe %b", status, 4'(strobe)));
+      end
+    end
+    aborted_expected = 1'b0;
+    plan.delete();
+  endtask
+
+  // Control reset in each core cycle around a START write, with START_IGNORED and irq high as it begins,
+  // then a core reset once the control domain is out of reset. The pass that the START began is open
+  // through the control reset and is reported ABORTED.
+  task automatic ctl_reset_then_abort();
+    logic [31:0] status;
+    int          outcome;
+    int          taken;
+    longint      first;
+
+    taken  = 0;
+    retime = 2;
+    for (int offset = 0; offset <= 12; offset++) begin
+      axi_delay = 0;
+      write_register(VECTORS, 32'h0);
+      set_enables(1'b0, 1'b1);
+      write_start(1'b0);
+      expect_irq(1'b1, "with START_IGNORED and ERROR_IRQ_ENABLE set");
+      open_endless_pass();
+      control_edge();
+      fork
+        axi_write(CONTROL, 32'h5, 4'h1, outcome, 1'b1);
+        begin
+          wait_cycles(offset);
+          ctl_reset_for(rng.range(8, 12), rng.range(0, 4));
+        end
+      join
+      if (outcome == NOT_TAKEN) begin
+        write_start(1'b1);
+      end else begin
+        taken++;
+      end
+      wait_until(ctl_rise + 12);
+      while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
+      expect_register(STATUS, 32'h1 << BUSY);
+      set_enables(1'b0, 1'b1);
+      irq_edge = FAR;
+      core_reset_for(4);
+      settle_core_reset();
+      first = core_fall + 3;
+      read_register(STATUS, status);
+      if (status !== (32'h1 << ABORTED)) begin
+        fail($sformatf("STATUS is %h after a core reset cut a pass that ran through a control reset (offset %0d)",
+                       status, offset));
+      end
+      if (irq_edge < first + 2 || irq_edge > first + 3) begin
+        fail($sformatf("irq seen at cycle %0d after a core reset acting at %0d", irq_edge, first));
+      end
+      write_register(STATUS, 32'h1 << ABORTED, 4'h1);
+      expect_irq(1'b0, "after ABORTED was cleared");
+      plan.delete();
+    end
+    note($sformatf("control resets around a START: %0d of 13 STARTs transferred", taken));
+
+    // A core reset inside a control reset forgets the pass, so a later core reset reports nothing
+    open_endless_pass();
+    write_start(1'b1);
+    while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
+    fork
+      ctl_reset_for(16, 0);
+      begin
+        wait_cycles(4);
+        core_reset_for(4);
+      end
+    join
+    settle_core_reset();
+    wait_until(ctl_rise + 12);
+    set_enables(1'b1, 1'b1);
+    expect_register(STATUS, 32'h0);
+    core_reset_for(4);
+    settle_core_reset();
+    expect_register(STATUS, 32'h0);
+    expect_irq(1'b0, "after a pass was forgotten in a control reset");
+    plan.delete();
+  endtask
+
+  // A pass that finishes while the control domain is in reset, and a core reset in each core cycle around
+  // the exit. Sampled in the control reset, it forgets the pass. First sampled at r+12, it loses the done
+  // request of a pass still open, which is reported ABORTED. Later, DONE is taken at r+12.
+  task automatic ctl_reset_over_done();
+    logic [31:0] status;
+    beat_t       repeated[$];
+    longint      done_delay;
+    int          answer;
+    int          counts[8];
+
+    retime      = 2;
+    axi_delay   = 0;
+    element_gap = 0;
+    counts      = '{default: 0};
+    plan_vector(3, SPARSE, 20);
+    foreach (plan[index]) begin
+      repeated.push_back(plan[index]);
+    end
+    offer_plan();
+    set_vectors(1);
+    set_enables(1'b1, 1'b1);
+    irq_edge = FAR;
+    write_start(1'b1);
+    wait_done(status, 600);
+    done_delay = irq_edge - last_beat_edge;
+    check_finished_pass(status, 1'b0);
+    clear_status();
+    drain_results(0, 1'b0);
+
+    for (int delay = 1; delay <= 11; delay++) begin
+      foreach (repeated[index]) begin
+        stream.push_back(repeated[index]);
+      end
+      set_enables(1'b1, 1'b1);
+      write_start(1'b1);
+      while (!waiting_done && cycle < last_write_edge + 200) @(posedge clk);
+      ctl_reset_for(32'(done_delay) + 4, 0);
+      wait_until(ctl_rise + delay - 1);
+      core_reset_for(4);
+      settle_core_reset();
+      wait_until(ctl_rise + 14);
+      answer = (core_fall + 3 <= ctl_rise + 10) ? 0 : (core_fall + 3 == ctl_rise + 11) ? ANSWER_ABORTED : ANSWER_DONE;
+      counts[answer]++;
+      read_register(STATUS, status);
+      if ((status & 32'hA2) !== ((answer == 0) ? 32'h0 : 32'h1 << answer)) begin
+        fail($sformatf("STATUS is %h after a core reset acting %0d cycles after a control reset, expected bit %0d",
+                       status, core_fall + 3 - ctl_rise, answer));
+      end
+      if (status[DONE]) begin
+        model.commit_results();
+      end
+      clear_status();
+      drain_results(0, 1'b0);
+    end
+    note($sformatf("core resets around a control reset exit: %0d forgotten, %0d ABORTED, %0d DONE", counts[0],
+                   counts[ANSWER_ABORTED], counts[ANSWER_DONE]));
+  endtask
+
+  task automatic test_aborts();
+    axi_delay   = 0;
+    element_gap = 0;
+    drain_gap   = 0;
+    drain_stall = 0;
+    ignored_starts();
+    sweep_core_reset(1'b0);
+    sweep_core_reset(1'b1);
+    clear_each_answer();
+    strobe_patterns();
+    ctl_reset_then_abort();
+    ctl_reset_over_done();
+
+    // A pass after it all
+    set_enables(1'b1, 1'b1);
+    plan_vector(3, ANY, 20);
+    run_pass(1, 1'b1, 1, 1'b0);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -2258,6 +2749,8 @@
     responses_checked     = 0;
     shadow_vectors        = 16'd1;
     shadow_irq_enable     = 1'b0;
+    shadow_error_enable   = 1'b0;
+    aborted_expected      = 1'b0;
     axi_delay             = 1;
     writes_open           = 0;
     reads_open            = 0;
@@ -2322,6 +2815,7 @@
       "registers":    test_registers();
       "resets":       test_resets();
       "ctlreset":     test_ctlreset();
+      "aborts":       test_aborts();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=ctlreset +seed=9",
       "+test=random +seed=10",
       "+test=resets +seed=11",
-      "+test=ctlreset +seed=12"
+      "+test=aborts +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
