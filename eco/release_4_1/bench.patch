diff -ru a/tb/sru_tb_pkg.sv b/tb/sru_tb_pkg.sv
--- a/tb/sru_tb_pkg.sv
+++ b/tb/sru_tb_pkg.sv
@@ -167,10 +167,10 @@
     model  = new(8, rows);
     limit  = BANKS * rows;
 
-    // Revision of release 3.0 at 256 rows, and of release 4.0 at 128
+    // Revision of release 3.0 at 256 rows, and of release 4.1 at 128
     case (rows)
       256:     revision = 32'h5352_0401;
-      128:     revision = 32'h5348_0101;
+      128:     revision = 32'h5348_0102;
       default: revision = 'x;
     endcase
     if (model.revision() !== revision) begin
@@ -197,6 +197,35 @@
       errors++;
     end
 
+    // ROW_ERROR: its irq term, the byte-1 clear, and set over clear
+    if (model.interrupt(32'h100, 32'h4) !== 1'b1 || model.interrupt(32'h100, 32'h2) !== 1'b0 ||
+        model.status_cleared(32'h1A2, 32'hFFFF_FFFF, 4'hD) !== 32'h100 ||
+        model.status_cleared(32'h1A2, 32'h100, 4'h2) !== 32'hA2 ||
+        model.status_cleared(32'h1A2, 32'hFFFF_FEFF, 4'hF) !== 32'h100) begin
+      $display("ERROR model case row error clear");
+      errors++;
+    end
+    model.row_error_step(1'b0, 1'b1, 1'b0);
+    errors += (model.row_error !== 1'b1);
+    model.row_error_step(1'b0, 1'b1, 1'b1);
+    errors += (model.row_error !== 1'b1);
+    model.row_error_step(1'b0, 1'b0, 1'b1);
+    errors += (model.row_error !== 1'b0);
+    model.row_error_step(1'b0, 1'b1, 1'b0);
+    model.row_error_step(1'b1, 1'b1, 1'b0);
+    errors += (model.row_error !== 1'b0);
+    if (model.row_error_edge(10, 12) != 12 || model.row_error_edge(11, 12) != 14 ||
+        model.row_error_edge(11, 13) != 13 || !model.row_error_sampled(10, 13) || model.row_error_sampled(10, 14) ||
+        model.row_error_sampled(10, 11)) begin
+      $display("ERROR model case row error edge");
+      errors++;
+    end
+    if (model.row_past_banks(ROW_SPACE - 1) !== (rows < ROW_SPACE) || model.row_past_banks(rows - 1) ||
+        (rows < ROW_SPACE && !model.row_past_banks(rows))) begin
+      $display("ERROR model case row past the banks");
+      errors++;
+    end
+
     // Leftover elements at the pass end
     for (int lane = 0; lane < ELEMENTS; lane++) begin
       word[32*lane +: 32] = lane + 1;
diff -ru a/tb/kazbek_sru_tb.sv b/tb/kazbek_sru_tb.sv
--- a/tb/kazbek_sru_tb.sv
+++ b/tb/kazbek_sru_tb.sv
@@ -40,6 +40,9 @@
   localparam int START_IGNORED = 5;
   localparam int START_PENDING = 6;
   localparam int ABORTED       = 7;
+  localparam int ROW_ERROR     = 8;
+
+  localparam logic [31:0] ROW_ERROR_MASK = 32'h1 << ROW_ERROR;
 
   localparam int IRQ_ENABLE       = 1;
   localparam int ERROR_IRQ_ENABLE = 2;
@@ -299,6 +302,14 @@
   bit          read_kept;
   bit          read_transferred;
 
+  // row error monitor
+  longint      row_accepts[$];
+  longint      row_accept_last;
+  longint      row_requests;
+  longint      row_ctl_edge;
+  longint      row_reads_checked;
+  logic        row_error_line[64];
+
   // --------------------------------------------------------------------------
   // Reporting
   // --------------------------------------------------------------------------
@@ -872,6 +883,7 @@
     logic        enable_at_request;
     logic        error_at_request;
     logic [15:0] vectors_at_request;
+    logic        row_error_at_request;
 
     while (read_lock || fabric_reset) @(posedge clk);
     read_lock    = 1'b1;
@@ -897,6 +909,7 @@
           enable_at_request  = shadow_irq_enable;
           error_at_request   = shadow_error_enable;
           vectors_at_request = shadow_vectors;
+          row_error_at_request = row_error_before(cycle);
         end else if (ar_taken && axi_rready && axi_rvalid === 1'b1) begin
           answered_now = 1'b1;
           data         = axi_rdata;
@@ -967,7 +980,7 @@
             end
           end
           STATUS[7:2]: begin
-            if (data[31:8] !== '0) begin
+            if (data[31:9] !== '0) begin
               fail($sformatf("STATUS reads %h, with unused bits set", data));
             end
             if (irq_at_request !== model.interrupt(data, {29'd0, error_at_request, enable_at_request, 1'b0})) begin
@@ -989,6 +1002,15 @@
           end
         endcase
       end
+
+      // The monitor steps the control reset as well, so this holds in reset windows too
+      if (address[7:2] == STATUS[7:2] && !$isunknown(data)) begin
+        row_reads_checked++;
+        if (data[ROW_ERROR] !== row_error_at_request) begin
+          fail($sformatf("STATUS reads %h at cycle %0d, ROW_ERROR expected %b (last request past row %0d at cycle %0d)",
+                         data, request_edge, row_error_at_request, ROWS - 1, row_accept_last));
+        end
+      end
     end
   endtask
 
@@ -1011,8 +1033,11 @@
 
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] care = '1);
     logic [31:0] data;
+    logic [31:0] compared;
+    // ROW_ERROR is held to the row error monitor at every STATUS read
+    compared = (address[7:2] == STATUS[7:2]) ? care & ~ROW_ERROR_MASK : care;
     read_register(address, data);
-    if ((data & care) !== (expected & care)) begin
+    if ((data & compared) !== (expected & compared)) begin
       fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, care));
     end
   endtask
@@ -1145,6 +1170,52 @@
   end
 
   // --------------------------------------------------------------------------
+  // Row error monitor
+  // --------------------------------------------------------------------------
+
+  // ROW_ERROR as the model steps it at each clk_ctl edge, from the drain
+  // requests and STATUS writes seen at the ports. The value after each edge
+  // is kept by edge number, and a read or an irq sample taken at an edge is
+  // held to the value after the edge before it, whichever process the
+  // simulator runs first at that edge.
+  function automatic logic row_error_before(longint edge_number);
+    return row_error_line[int'((edge_number - 1) % 64)];
+  endfunction
+
+  always @(posedge clk) begin : row_error_monitor
+    longint edge_number;
+    bit     requested;
+    bit     cleared;
+    bit     in_reset;
+
+    edge_number = cycle;
+    while (row_accepts.size() > 0 && row_accepts[0] + 3 < edge_number) begin
+      void'(row_accepts.pop_front());
+    end
+
+    if (ctl_phase === 1'b1) begin
+      requested = 1'b0;
+      foreach (row_accepts[index]) begin
+        requested |= model.row_error_sampled(row_accepts[index], edge_number);
+      end
+      cleared = axi_awvalid && axi_awready === 1'b1 && axi_wvalid && axi_wready === 1'b1 &&
+                axi_awaddr[7:2] == STATUS[7:2] && model.row_error_cleared(axi_wdata, axi_wstrb);
+
+      // Control registers take their reset from the clk_ctl edge after E through r+10
+      in_reset = edge_number >= ctl_fall + 5 && edge_number <= ctl_rise + 10;
+      model.row_error_step(in_reset, requested, cleared);
+      row_ctl_edge <= edge_number;
+    end
+    row_error_line[int'(edge_number % 64)] = model.row_error;
+
+    if (drain_req_valid && drain_req_ready === 1'b1 && model.row_past_banks(int'(drain_req_row))) begin
+      row_accepts.push_back(edge_number);
+      row_accept_last <= edge_number;
+      row_requests    <= row_requests + 1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Assertion gate
   // --------------------------------------------------------------------------
 
@@ -1475,7 +1546,7 @@
     expected[LENGTH_ERROR]  = model.length_error;
     expected[START_IGNORED] = ignored;
     expected[ABORTED]       = aborted_expected;
-    if (status !== expected) begin
+    if ((status & ~ROW_ERROR_MASK) !== expected) begin
       fail($sformatf("STATUS after the pass is %h, expected %h", status, expected));
     end
     read_register(RESULTS, results);
@@ -1496,8 +1567,9 @@
     end
     aborted_expected = 1'b0;
     control_edge();
-    if (irq !== 1'b0) begin
-      fail("irq is still high after DONE, START_IGNORED and ABORTED were cleared");
+    if (irq !== (row_error_before(cycle) & shadow_error_enable)) begin
+      fail($sformatf("irq is %b after DONE, START_IGNORED and ABORTED were cleared, with ROW_ERROR %b", irq,
+                     row_error_before(cycle)));
     end
   endtask
 
@@ -1978,6 +2050,9 @@
       if (alias_rows_checked < ROW_SPACE - ROWS) begin
         fail("rows above the bank depth were not all drained against the rows they read");
       end
+      drain_gap   = 0;
+      drain_stall = 0;
+      row_error_burst();
     end
   endtask
 
@@ -2387,6 +2462,15 @@
       plan_vector(16, ANY, 10);
       run_pass(1, pass == 1, 0, 1'b1);
     end
+
+    // ROW_ERROR below the full depth
+    if (ROWS < ROW_SPACE) begin
+      element_gap = 0;
+      row_error_single();
+      row_error_below();
+      row_error_strobes();
+      row_error_interrupt();
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -2726,6 +2810,14 @@
     if (reported == 0 || aborted_count == 0) begin
       fail("the core resets around a done transfer did not reach both DONE and ABORTED");
     end
+
+    // ROW_ERROR below the full depth
+    if (ROWS < ROW_SPACE) begin
+      drain_gap   = 0;
+      drain_stall = 0;
+      row_error_core_reset();
+      row_error_reset_sweep();
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -2864,16 +2956,26 @@
     end
     note($sformatf("control resets around a done transfer: %0d of %0d passes reported DONE", reported, done_delay + 12));
     retime = 2;
+
+    // ROW_ERROR below the full depth
+    if (ROWS < ROW_SPACE) begin
+      drain_gap   = 0;
+      drain_stall = 0;
+      row_error_ctl_reset();
+    end
   endtask
 
   // --------------------------------------------------------------------------
   // Test: aborts
   // --------------------------------------------------------------------------
 
+  // The row error term comes from the row error monitor
   task automatic expect_irq(input logic expected, input string where);
+    logic predicted;
     control_edge();
-    if (irq !== expected) begin
-      fail($sformatf("irq is %b, expected %b, %s", irq, expected, where));
+    predicted = expected | (row_error_before(cycle) & shadow_error_enable);
+    if (irq !== predicted) begin
+      fail($sformatf("irq is %b, expected %b, %s", irq, predicted, where));
     end
   endtask
 
@@ -3165,7 +3267,7 @@
       end
       write_register(STATUS, (rng.next() & 32'hFFFF_FF5D) | 32'h80, 4'(strobe));
       read_register(STATUS, status);
-      if (status !== 32'h0) begin
+      if ((status & ~ROW_ERROR_MASK) !== 32'h0) begin
         fail($sformatf("STATUS is %h after ABORTED was written 1 with strobe %b", status, 4'(strobe)));
       end
     end
@@ -3209,7 +3311,7 @@
       abort_edge = core_fall + 3 + ((core_fall + 3 - clear_edge) & 1);
       settle_core_reset();
       read_register(STATUS, status);
-      if (status !== ((clear_edge <= abort_edge) ? 32'h1 << ABORTED : 32'h0)) begin
+      if ((status & ~ROW_ERROR_MASK) !== ((clear_edge <= abort_edge) ? 32'h1 << ABORTED : 32'h0)) begin
         fail($sformatf("STATUS is %h after ABORTED set at cycle %0d and cleared at %0d", status, abort_edge,
                        clear_edge));
       end
@@ -3279,7 +3381,7 @@
       settle_core_reset();
       first = core_fall + 3;
       read_register(STATUS, status);
-      if (status !== (32'h1 << ABORTED)) begin
+      if ((status & ~ROW_ERROR_MASK) !== (32'h1 << ABORTED)) begin
         fail($sformatf("STATUS is %h after a core reset cut a pass that ran through a control reset (offset %0d)",
                        status, offset));
       end
@@ -3393,6 +3495,373 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Test: row error
+  // --------------------------------------------------------------------------
+
+  // Rows offered from the drain port at the next edge, in one burst, so the
+  // first is transferred two edges after offer_edge while the drain is idle
+  task automatic offer_rows(input int count, input bit past, output longint offer_edge);
+    @(posedge clk);
+    offer_edge = cycle;
+    #(drive_ns);
+    drain_burst = 1'b1;
+    for (int index = 0; index < count; index++) begin
+      drain_queue.push_back(past ? rng.range(ROWS, ROW_SPACE - 1) : rng.range(0, ROWS - 1));
+    end
+  endtask
+
+  task automatic finish_rows();
+    wait_drained(400);
+    drain_burst = 1'b0;
+    wait_cycles(8);
+  endtask
+
+  task automatic expect_row_error(input logic expected, input string where);
+    logic [31:0] status;
+    read_register(STATUS, status);
+    if (status[ROW_ERROR] !== expected) begin
+      fail($sformatf("ROW_ERROR is %b, expected %b, %s", status[ROW_ERROR], expected, where));
+    end
+  endtask
+
+  task automatic clear_row_error();
+    write_register(STATUS, ROW_ERROR_MASK, 4'b0010);
+    expect_row_error(1'b0, "after a write of 0x100 with axi_wstrb[1]");
+  endtask
+
+  task automatic raise_row_error();
+    longint offer_edge;
+    offer_rows(1, 1'b1, offer_edge);
+    finish_rows();
+    expect_row_error(1'b1, $sformatf("after a request for row %0d past the banks", 8'(drain_req_row)));
+  endtask
+
+  // One request past the banks at each phase of clk_ctl, with a STATUS read in each cycle around the edge
+  // that sets ROW_ERROR. The set edge follows from the request, flag and hold registers.
+  task automatic row_error_single();
+    logic [31:0] status;
+    longint      offer_edge;
+    longint      accept;
+    longint      set_edge;
+    int          latency[4];
+    int          read_at_set;
+    int          read_after_set;
+
+    axi_delay   = 0;
+    drain_stall = 0;
+    latency     = '{default: 0};
+    read_at_set    = 0;
+    read_after_set = 0;
+    set_enables(1'b0, 1'b1);
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int delay = 0; delay < 8; delay++) begin
+        clear_row_error();
+        control_edge();
+        wait_cycles(phase);
+        irq_edge = FAR;
+        fork
+          offer_rows(1, 1'b1, offer_edge);
+          begin
+            wait_cycles(delay);
+            read_register(STATUS, status);
+          end
+        join
+        finish_rows();
+        accept   = row_accept_last;
+        set_edge = model.row_error_edge(accept, row_ctl_edge);
+        if (accept != offer_edge + 2) begin
+          fail($sformatf("request past the banks transferred at cycle %0d, offered at %0d", accept, offer_edge));
+        end
+        latency[3 & int'(set_edge - accept)]++;
+        if (irq_edge - accept < 4 || irq_edge - accept > 5 || irq_edge != set_edge + 2) begin
+          fail($sformatf("irq seen at cycle %0d after a request past the banks at cycle %0d", irq_edge, accept));
+        end
+        if (status[ROW_ERROR] !== (last_read_edge > set_edge)) begin
+          fail($sformatf("STATUS read at cycle %0d is %h with a request past the banks at cycle %0d", last_read_edge,
+                         status, accept));
+        end
+        read_at_set    += (last_read_edge == set_edge);
+        read_after_set += (last_read_edge == set_edge + 2);
+        expect_row_error(1'b1, "some cycles after a single request past the banks");
+        expect_irq(1'b1, "with ROW_ERROR and ERROR_IRQ_ENABLE set");
+      end
+    end
+    note($sformatf("ROW_ERROR set at the clk_ctl edge 2 core cycles after the request in %0d tries and 3 in %0d",
+                   latency[2], latency[3]));
+    if (latency[2] == 0 || latency[3] == 0 || latency[2] + latency[3] != 16) begin
+      fail("single requests past the banks did not meet both clk_ctl phases");
+    end
+    if (read_at_set == 0 || read_after_set == 0) begin
+      fail("no STATUS read met the edge that sets ROW_ERROR and the one after it");
+    end
+  endtask
+
+  // Rows below the bank depth, including the last, leave ROW_ERROR clear. Between requests the port
+  // drives random rows with the valid low.
+  task automatic row_error_below();
+    longint offer_edge;
+    clear_row_error();
+    set_enables(1'b0, 1'b1);
+    drain_queue.push_back(ROWS - 1);
+    drain_queue.push_back(0);
+    offer_rows(12, 1'b0, offer_edge);
+    finish_rows();
+    drain_queue.push_back(ROWS - 1);
+    finish_rows();
+    expect_row_error(1'b0, $sformatf("after requests for rows 0 to %0d", ROWS - 1));
+    expect_irq(1'b0, "after requests below the bank depth");
+  endtask
+
+  // Every strobe pattern on a STATUS write of all ones, with START_IGNORED set beside ROW_ERROR, then a
+  // byte-1 write with bit 8 low
+  task automatic row_error_strobes();
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [31:0] data;
+
+    set_enables(1'b0, 1'b0);
+    write_register(VECTORS, 32'h0);
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      write_start(1'b0);
+      wait_cycles(8);
+      raise_row_error();
+      expected = (32'h1 << START_IGNORED) | ROW_ERROR_MASK;
+      data     = (strobe % 4 == 3) ? 32'hFFFF_FFFF : rng.next() | 32'h0000_0120;
+      write_register(STATUS, data, 4'(strobe));
+      expected = model.status_cleared(expected, data, 4'(strobe));
+      read_register(STATUS, status);
+      if ((status & 32'h1E2) !== expected || status[ROW_ERROR] !== !strobe[1]) begin
+        fail($sformatf("STATUS is %h after a write of %h with strobe %b, expected %h", status, data, 4'(strobe),
+                       expected));
+      end
+      if (status[START_IGNORED]) begin
+        write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
+      end
+    end
+    raise_row_error();
+    write_register(STATUS, 32'hFFFF_FEFF, 4'hF);
+    expect_row_error(1'b1, "after a STATUS write of 0 to bit 8 with every strobe");
+    clear_row_error();
+    write_register(VECTORS, 32'h1);
+  endtask
+
+  // irq under each pair of enables with ROW_ERROR alone set, and its fall at the clear
+  task automatic row_error_interrupt();
+    logic [31:0] control;
+    raise_row_error();
+    for (int enables = 0; enables < 4; enables++) begin
+      control = {29'd0, enables[1:0], 1'b0};
+      set_enables(control[IRQ_ENABLE], control[ERROR_IRQ_ENABLE]);
+      control_edge();
+      if (irq !== model.interrupt(ROW_ERROR_MASK, control)) begin
+        fail($sformatf("irq is %b with ROW_ERROR alone set and CONTROL %h", irq, control));
+      end
+    end
+    write_register(STATUS, ROW_ERROR_MASK, 4'b0010);
+    control_edge();
+    if (irq !== 1'b0) begin
+      fail("irq is still high after ROW_ERROR was cleared");
+    end
+    set_enables(1'b0, 1'b0);
+  endtask
+
+  // The control reset clears ROW_ERROR, and a request whose flag reaches no clk_ctl edge out of the reset
+  // sets nothing. Requests from r+5 to r+12 of the exit: the flag of one at r+9 or later reaches r+12.
+  task automatic row_error_ctl_reset();
+    longint offer_edge;
+    longint accept;
+    int     kept;
+
+    axi_delay = 0;
+    kept      = 0;
+    raise_row_error();
+    set_enables(1'b0, 1'b1);
+    expect_irq(1'b1, "with ROW_ERROR and ERROR_IRQ_ENABLE set");
+    fork
+      ctl_reset_for(rng.range(12, 16), rng.range(0, 4));
+      begin
+        wait_cycles(8);
+        offer_rows(1, 1'b1, offer_edge);
+      end
+    join
+    wait_until(ctl_rise + 11);
+    if (irq !== 1'b0) begin
+      fail("irq is high as the control domain leaves a reset that began with ROW_ERROR set");
+    end
+    expect_row_error(1'b0, $sformatf("after a control reset with a request past the banks at cycle %0d inside it",
+                                     row_accept_last));
+    finish_rows();
+
+    for (int offset = 5; offset <= 12; offset++) begin
+      ctl_reset_for(rng.range(8, 12), rng.range(0, 4));
+      wait_until(ctl_rise + offset - 3);
+      offer_rows(1, 1'b1, offer_edge);
+      finish_rows();
+      accept = row_accept_last;
+      if (accept != ctl_rise + offset) begin
+        fail($sformatf("request past the banks at cycle %0d, planned %0d", accept, ctl_rise + offset));
+      end
+      expect_row_error(accept >= ctl_rise + 9, $sformatf("after a request %0d cycles into a control reset exit",
+                                                         accept - ctl_rise));
+      kept += (accept >= ctl_rise + 9);
+      clear_row_error();
+    end
+    note($sformatf("requests past the banks around a control reset exit: %0d of 8 reached the first edge out of it",
+                   kept));
+  endtask
+
+  // The core reset leaves ROW_ERROR and its irq set, also while it lasts
+  task automatic row_error_core_reset();
+    logic [31:0] status;
+    raise_row_error();
+    set_enables(1'b0, 1'b1);
+    core_reset_for(4);
+    settle_core_reset();
+    expect_row_error(1'b1, "after a core reset of 4 cycles");
+    expect_irq(1'b1, "after a core reset with ROW_ERROR set");
+    fork
+      core_reset_for(rng.range(20, 30));
+      begin
+        wait_cycles(8);
+        read_register(STATUS, status);
+        if (!sampled_in_core_reset() || status[CORE_RESET] !== 1'b1 || status[ROW_ERROR] !== 1'b1) begin
+          fail($sformatf("STATUS is %h in a core reset with ROW_ERROR set", status));
+        end
+      end
+    join
+    settle_core_reset();
+    expect_row_error(1'b1, "after a long core reset");
+    clear_row_error();
+    set_enables(1'b0, 1'b0);
+  endtask
+
+  // A request past the banks transferred at the last edge before the core reset acts, and the reset moved
+  // over each cycle after the request, at both phases of clk_ctl. No core-side register drops it.
+  task automatic row_error_reset_sweep();
+    longint offer_edge;
+    longint accept;
+    int     tries;
+
+    axi_delay = 0;
+    tries     = 0;
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = 0; offset <= 5; offset++) begin
+        clear_row_error();
+        control_edge();
+        wait_cycles(phase);
+        fork
+          offer_rows(1, 1'b1, offer_edge);
+          begin
+            wait_cycles(offset);
+            core_reset_for(rng.range(4, 8));
+          end
+        join
+        settle_core_reset();
+        wait_drained(400);
+        drain_burst = 1'b0;
+        accept = row_accept_last;
+        if (accept != offer_edge + 2 || core_fall + 3 - accept != offset + 1) begin
+          fail($sformatf("request past the banks at cycle %0d, offered at %0d, with the core reset acting at %0d",
+                         accept, offer_edge, core_fall + 3));
+        end else begin
+          tries++;
+        end
+        expect_row_error(1'b1, $sformatf("after a request at cycle %0d and a core reset acting at %0d", accept,
+                                         core_fall + 3));
+      end
+    end
+    note($sformatf("core reset acting 1 to 6 cycles after a request past the banks: %0d of 12 tries placed", tries));
+  endtask
+
+  // Back-to-back requests past the banks with one clear of ROW_ERROR in each try, moved over every clk_ctl
+  // edge from before the burst to after its last request is seen. A clear at an edge from the first request
+  // to the one after the last leaves the bit set, and only a clear after every request was sampled wins.
+  task automatic row_error_burst();
+    localparam int LENGTH = 6;
+    longint offer_edge;
+    longint first;
+    longint last;
+    longint clear_edge;
+    longint requests_before;
+    logic   [31:0] status;
+    logic   kept;
+    bit     wanted[2][LENGTH+1];
+    bit     met[2][LENGTH+1];
+    int     cleared_after;
+    int     within_burst;
+
+    axi_delay     = 0;
+    drain_stall   = 0;
+    cleared_after = 0;
+    within_burst  = 0;
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int position = 0; position <= LENGTH; position++) begin
+        met[phase][position]    = 1'b0;
+        wanted[phase][position] = 1'b0;
+      end
+    end
+    set_enables(1'b0, 1'b1);
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int delay = 0; delay < LENGTH + 14; delay++) begin
+        clear_row_error();
+        requests_before = row_requests;
+        control_edge();
+        wait_cycles(phase);
+        fork
+          begin
+            wait_cycles(8);
+            offer_rows(LENGTH, 1'b1, offer_edge);
+          end
+          begin
+            wait_cycles(delay);
+            write_register(STATUS, ROW_ERROR_MASK, 4'b0010);
+          end
+        join
+        finish_rows();
+        clear_edge = last_write_edge;
+        first      = offer_edge + 2;
+        last       = first + LENGTH - 1;
+        if (row_accept_last != last || row_requests != requests_before + LENGTH) begin
+          fail($sformatf("burst past the banks: %0d requests, the last at cycle %0d, planned %0d to %0d",
+                         row_requests - requests_before, row_accept_last, first, last));
+        end
+        kept = clear_edge <= model.row_error_edge(last, clear_edge);
+        for (int position = 0; position <= LENGTH; position++) begin
+          wanted[phase][position] = ((first + position - clear_edge) & 1) == 0;
+        end
+        if (clear_edge >= first && clear_edge <= last + 1) begin
+          met[phase][clear_edge - first] = 1'b1;
+          within_burst++;
+        end
+        read_register(STATUS, status);
+        if (clear_edge >= first && clear_edge <= last + 1 && status[ROW_ERROR] !== 1'b1) begin
+          fail($sformatf("ROW_ERROR is clear after a burst at cycles %0d to %0d with a clear at %0d", first, last,
+                         clear_edge));
+        end
+        if (status[ROW_ERROR] !== kept) begin
+          fail($sformatf("ROW_ERROR is %b after a burst at cycles %0d to %0d with a clear at %0d, expected %b",
+                         status[ROW_ERROR], first, last, clear_edge, kept));
+        end
+        cleared_after += !kept;
+        expect_irq(kept, "after a burst past the banks and a clear");
+      end
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int position = 0; position <= LENGTH; position++) begin
+        if (wanted[phase][position] && !met[phase][position]) begin
+          fail($sformatf("no clear met the clk_ctl edge %0d cycles into a burst (phase %0d)", position, phase));
+        end
+      end
+    end
+    note($sformatf("bursts of %0d requests past the banks: %0d clears within a burst, %0d after it", LENGTH, within_burst,
+                   cleared_after));
+    if (cleared_after == 0) begin
+      fail("no clear came after a burst had been sampled");
+    end
+    set_enables(1'b0, 1'b0);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Depth check
   // --------------------------------------------------------------------------
 
@@ -3535,6 +4004,14 @@
     write_transferred     = 1'b0;
     read_kept             = 1'b0;
     read_transferred      = 1'b0;
+    row_accept_last       = FAR;
+    row_requests          = 0;
+    row_ctl_edge          = 0;
+    row_reads_checked     = 0;
+    row_accepts.delete();
+    foreach (row_error_line[index]) begin
+      row_error_line[index] = 1'b0;
+    end
     pass_start_edge       = 0;
     drain_stall_shortest  = 0;
     drain_held_off        = 0;
@@ -3606,6 +4083,8 @@
                    beats_accepted, responses_checked, passes_aborted));
     note($sformatf("drain responses with drain_rsp_ready high took up to %0d cycles", drain_latency_most));
     report_port_checks();
+    note($sformatf("row error: %0d drain requests past row %0d, ROW_ERROR checked in %0d STATUS reads", row_requests,
+                   ROWS - 1, row_reads_checked));
     $display("FIGURE cycles %0d", cycle);
     finish_bench();
   end
