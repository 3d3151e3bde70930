// ============================================================================
// kazbek_sru_tb.sv
// Self-checking top-level testbench of the reduction unit
// ============================================================================

`timescale 1ns/1ps

// The half-depth bench includes this file with its own names and depth
`ifndef SRU_TB_NAME
`define SRU_TB_NAME kazbek_sru_tb
`define SRU_TB_DUT  kazbek_sru
`define SRU_TB_ROWS 256
`endif

module `SRU_TB_NAME;

  import sru_model_pkg::*;
  import sru_tb_pkg::*;

  // Bank depth of the build, and its result limit
  localparam int ROWS         = `SRU_TB_ROWS;
  localparam int RESULT_LIMIT = BANKS * ROWS;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] CONTROL  = 8'h00;
  localparam logic [7:0] VECTORS  = 8'h04;
  localparam logic [7:0] STATUS   = 8'h08;
  localparam logic [7:0] RESULTS  = 8'h0C;
  localparam logic [7:0] SEGMENTS = 8'h10;
  localparam logic [7:0] REVISION = 8'h14;

  localparam int BUSY          = 0;
  localparam int DONE          = 1;
  localparam int CORE_RESET    = 2;
  localparam int OVERFLOW      = 3;
  localparam int LENGTH_ERROR  = 4;
  localparam int START_IGNORED = 5;
  localparam int START_PENDING = 6;
  localparam int ABORTED       = 7;

  localparam int IRQ_ENABLE       = 1;
  localparam int ERROR_IRQ_ENABLE = 2;

  // Outcome of a write
  localparam int NOT_TAKEN  = 0;
  localparam int ANSWERED   = 1;
  localparam int UNANSWERED = 2;

  // Beat profiles
  localparam int SPARSE = 0;
  localparam int DENSE  = 1;
  localparam int MIXED  = 2;
  localparam int ANY    = 3;
  localparam int FULL   = 4;
  localparam int EMPTY  = 5;

  localparam longint FAR         = 64'sh0100_0000_0000_0000;
  localparam int     ERROR_LIMIT = 12;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    drive_ns;
  string  test_name;
  int     seed;
  int     lanes;
  int     retime;
  longint watchdog_limit;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         ctl_phase;
  logic         elem_valid;
  logic         elem_ready;
  logic [511:0] elem_data;
  logic [15:0]  elem_mask;
  logic [15:0]  elem_head;
  logic         elem_last;
  logic         drain_req_valid;
  logic         drain_req_ready;
  logic [7:0]   drain_req_row;
  logic         drain_rsp_valid;
  logic         drain_rsp_ready;
  logic [511:0] drain_rsp_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Pulses XORed onto the input pins between edges, zero at every edge
  typedef struct packed {
    logic         elem_valid;
    logic [511:0] elem_data;
    logic [15:0]  elem_mask;
    logic [15:0]  elem_head;
    logic         elem_last;
    logic         drain_req_valid;
    logic [7:0]   drain_req_row;
    logic         drain_rsp_ready;
    logic         axi_awvalid;
    logic [7:0]   axi_awaddr;
    logic         axi_wvalid;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bready;
    logic         axi_arvalid;
    logic [7:0]   axi_araddr;
    logic         axi_rready;
  } glitch_t;

  glitch_t glitch = '0;

  // Builds at another width name it in KAZBEK_SRU_LANES
`ifdef KAZBEK_SRU_LANES
  `SRU_TB_DUT #(.LANES(`KAZBEK_SRU_LANES)) dut (
`else
  `SRU_TB_DUT dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .ctl_phase       (ctl_phase),
    .elem_valid      (elem_valid ^ glitch.elem_valid),
    .elem_ready      (elem_ready),
    .elem_data       (elem_data ^ glitch.elem_data),
    .elem_mask       (elem_mask ^ glitch.elem_mask),
    .elem_head       (elem_head ^ glitch.elem_head),
    .elem_last       (elem_last ^ glitch.elem_last),
    .drain_req_valid (drain_req_valid ^ glitch.drain_req_valid),
    .drain_req_ready (drain_req_ready),
    .drain_req_row   (drain_req_row ^ glitch.drain_req_row),
    .drain_rsp_valid (drain_rsp_valid),
    .drain_rsp_ready (drain_rsp_ready ^ glitch.drain_rsp_ready),
    .drain_rsp_data  (drain_rsp_data),
    .axi_awvalid     (axi_awvalid ^ glitch.axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr ^ glitch.axi_awaddr),
    .axi_wvalid      (axi_wvalid ^ glitch.axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata ^ glitch.axi_wdata),
    .axi_wstrb       (axi_wstrb ^ glitch.axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready ^ glitch.axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid ^ glitch.axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr ^ glitch.axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready ^ glitch.axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  longint    cycle;
  logic [3:0] phase_line;
  int        errors;
  bit        finished;
  bit        monitors_on;
  sru_model  model;
  sru_random rng;
  sru_random rng_element;
  sru_random rng_drain;
  sru_random rng_axi;

  // reset episodes, by the edge after which the pin changed
  longint core_fall;
  longint core_rise;
  longint ctl_fall;
  longint ctl_rise;
  bit     fabric_reset;

  // element port
  beat_t       plan[$];
  beat_t       stream[$];
  int          element_gap;
  int          element_withdraw;
  bit          start_outstanding;
  logic [15:0] start_vectors;
  longint      pass_start_edge;
  longint      first_beat_edge;
  longint      last_beat_edge;
  bit          busy_known;
  bit          waiting_done;
  bit          element_reset_handled;
  bit          pass_sparse;
  int          passes_finished;
  int          passes_aborted;
  longint      beats_accepted;
  real         rates[$];

  // drain port
  typedef struct {
    logic [7:0]   row;
    logic [511:0] word;
    logic [7:0]   known;
    longint       accept_edge;
    bit           strict;
  } drain_expect_t;

  int            drain_queue[$];
  drain_expect_t drain_expected[$];
  int            drain_gap;
  int            drain_stall;
  int            drain_stall_length;
  int            drain_stall_shortest;
  int            drain_stall_left;
  longint        drain_held_off;
  int            drain_stalled_for;
  longint        drain_latency_most;
  longint        drain_pause_from;
  longint        drain_resume_edge;
  bit            drain_dirty;
  bit            drain_burst;
  bit            drain_burst_started;
  bit            drain_hold;
  logic [511:0]  drain_held_data;
  bit            drain_answered;
  bit            drain_reset_handled;
  longint        ready_high_from;
  longint        responses_checked;
  longint        alias_rows_checked = 0;

  // control port
  logic [15:0] shadow_vectors;
  logic        shadow_irq_enable;
  logic        shadow_error_enable;
  bit          aborted_expected;
  int          axi_delay;
  int          writes_open;
  int          reads_open;
  bit          write_lock;
  bit          read_lock;
  int          starts_written;
  longint      last_write_edge;
  longint      last_read_edge;
  bit          revision_in_pass;
  int          revision_passes;

  // assertion gate
  bit assertions_on;
  int phase_held_edges;
  int core_quiet_edges;

  // control port monitor
  logic        previous_phase;
  logic [10:0] previous_outputs;
  bit          b_hold;
  logic [1:0]  b_held;
  bit          r_hold;
  logic [33:0] r_held;
  bit          entry_seen;
  longint      entry_edge;
  longint      irq_edge;
  longint      handshake_edge;
  bit          write_offered;
  bit          write_ready_seen;
  bit          write_pending;
  bit          write_kept;
  bit          write_transferred;
  bit          read_kept;
  bit          read_transferred;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    if (!finished) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------

  // No transfer completes at the third edge after the pin falls, or later, until the reset ends
  function automatic bit core_in_reset(longint edge_number);
    return edge_number >= core_fall + 3 && edge_number <= core_rise + 2;
  endfunction

  function automatic bit core_unsettled(longint edge_number);
    return edge_number >= core_fall + 1 && edge_number <= core_rise + 2;
  endfunction

  // No edge from first to last lies in the last core reset episode or its settling
  function automatic bit core_quiet(longint first, longint last);
    return core_fall + 1 > last || core_rise + 2 < first;
  endfunction

  function automatic bit ctl_window(longint edge_number);
    return edge_number >= ctl_fall + 1 && edge_number <= ctl_rise + 12;
  endfunction

  task automatic pull_core_reset();
    longint edge_number;
    @(posedge clk);
    edge_number = cycle;
    #(drive_ns);
    rst_n                 = 1'b0;
    core_fall             = edge_number;
    core_rise             = FAR;
    element_reset_handled = 1'b0;
    drain_reset_handled   = 1'b0;
  endtask

  task automatic release_core_reset();
    longint edge_number;
    @(posedge clk);
    edge_number = cycle;
    #(drive_ns);
    rst_n     = 1'b1;
    core_rise = edge_number;
  endtask

  task automatic core_reset_for(int low_cycles);
    pull_core_reset();
    repeat (low_cycles - 1) @(posedge clk);
    release_core_reset();
  endtask

  // The fabric resets its own master some cycles after the pin falls
  task automatic pull_ctl_reset(int master_delay);
    longint edge_number;
    @(posedge clk);
    edge_number = cycle;
    #(drive_ns);
    ctl_rst_n  = 1'b0;
    ctl_fall   = edge_number;
    ctl_rise   = FAR;
    entry_seen = 1'b0;
    if (master_delay == 0) begin
      fabric_reset = 1'b1;
    end else begin
      fork
        begin
          repeat (master_delay) @(posedge clk);
          #(drive_ns);
          fabric_reset = 1'b1;
        end
      join_none
    end
  endtask

  task automatic release_ctl_reset();
    longint edge_number;
    @(posedge clk);
    edge_number = cycle;
    #(drive_ns);
    ctl_rst_n         = 1'b1;
    ctl_rise          = edge_number;
    fabric_reset      = 1'b0;
    shadow_vectors      = 16'd1;
    shadow_irq_enable   = 1'b0;
    shadow_error_enable = 1'b0;
    aborted_expected    = 1'b0;
  endtask

  task automatic ctl_reset_for(int low_cycles, int master_delay);
    pull_ctl_reset(master_delay);
    repeat (low_cycles - 1) @(posedge clk);
    release_ctl_reset();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint edge_number);
    while (cycle < edge_number) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Clock and fabric phase
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    phase_line <= {phase_line[2:0], ctl_phase};
  end

  // The fabric qualifies the control port with ctl_phase retimed by its own registers
  function automatic logic fabric_phase();
    if (retime == 0) begin
      return ctl_phase;
    end
    return phase_line[retime-1];
  endfunction

  task automatic control_edge();
    do begin
      @(posedge clk);
    end while (fabric_phase() !== 1'b1 && !fabric_reset);
  endtask

  // --------------------------------------------------------------------------
  // Element port
  // --------------------------------------------------------------------------

  always @(posedge clk) begin : element_port
    longint edge_number;
    bit     accepted;
    bit     ended;
    beat_t  junk;

    edge_number = cycle;
    accepted    = elem_valid && elem_ready === 1'b1;

    if (monitors_on) begin
      if (core_in_reset(edge_number) && elem_ready !== 1'b0) begin
        fail("elem_ready is not low in core reset");
      end

      if (accepted) begin
        if (stream.size() == 0) begin
          fail("beat accepted with nothing offered");
        end else begin
          if ({elem_data, elem_mask, elem_head, elem_last} !== stream[0]) begin
            fail("the bench offered another beat than the next one planned");
          end
          if (!model.pass_open) begin
            if (!start_outstanding) begin
              fail("beat accepted with no pass open");
            end
            model.start_pass(start_outstanding ? start_vectors : shadow_vectors);
            start_outstanding <= 1'b0;
            first_beat_edge    = edge_number;
            busy_known        <= 1'b1;
            pass_sparse        = 1'b1;
          end
          ended = model.add_beat(stream[0]);
          void'(stream.pop_front());
          beats_accepted++;
          if (ended) begin
            last_beat_edge = edge_number;
            busy_known    <= 1'b0;
            passes_finished++;
            model.commit_results();
            waiting_done = 1'b1;
            rates.push_back(100.0 * model.cycle_allowance() / real'(edge_number - first_beat_edge + 1));
          end
        end
      end else if (elem_ready === 1'b1 && !model.pass_open && !start_outstanding && !core_unsettled(edge_number)) begin
        fail("elem_ready is high with no pass open");
      end else if (elem_ready !== 1'b1 && model.pass_open && pass_sparse && !core_unsettled(edge_number)) begin
        fail($sformatf("elem_ready fell in a pass whose beats hold at most %0d active elements", lanes));
      end
      // The core accepts the start one edge after the transfer and the pass opens at the next
      if (start_outstanding && core_quiet(pass_start_edge, edge_number)) begin
        if (edge_number < pass_start_edge + 3 && elem_ready === 1'b1) begin
          fail($sformatf("elem_ready is high %0d edges after the START transfer, before the pass opens",
                         edge_number - pass_start_edge));
        end
        if (edge_number == pass_start_edge + 3 && elem_ready !== 1'b1) begin
          fail("elem_ready is not high at the third edge after the START transfer");
        end
      end

      if (accepted && model.pass_open && active_count(elem_mask) > lanes) begin
        pass_sparse = 1'b0;
      end

      // A core reset ends the pass and loses what was offered
      if (core_in_reset(edge_number) && !element_reset_handled) begin
        element_reset_handled = 1'b1;
    pass_sparse           = 1'b0;
        if (model.pass_open) begin
          model.abort_pass();
          passes_aborted++;
        end
        if (waiting_done) begin
          model.forget_results();
        end
        start_outstanding <= 1'b0;
        busy_known        <= 1'b0;
        stream.delete();
      end
    end

    // Next beat. The source may also take back a beat it offered.
    if (elem_valid && !accepted && stream.size() > 0 && !rng_element.chance(element_withdraw)) begin
      // held
    end else if (elem_valid && !accepted && stream.size() > 0) begin
      elem_valid <= 1'b0;
      elem_mask  <= ~elem_mask;
      elem_head  <= ~elem_head;
    end else if (stream.size() > 0 && !rng_element.chance(element_gap)) begin
      elem_valid <= 1'b1;
      elem_data  <= stream[0].data;
      elem_mask  <= stream[0].mask;
      elem_head  <= stream[0].head;
      elem_last  <= stream[0].last;
    end else begin
      elem_valid <= 1'b0;
      if (rng_element.chance(10)) begin
        junk.data = rng_element.data();
        elem_data <= junk.data;
        elem_mask <= rng_element.bits16();
        elem_head <= rng_element.bits16();
        elem_last <= rng_element.chance(50);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain port
  // --------------------------------------------------------------------------

  always @(posedge clk) begin : drain_port
    longint        edge_number;
    bit            taken;
    drain_expect_t expected;
    logic [511:0]  word;
    logic [7:0]    known;

    edge_number = cycle;
    taken       = drain_req_valid && drain_req_ready === 1'b1;

    if (monitors_on) begin
      if (core_in_reset(edge_number)) begin
        if (drain_rsp_valid !== 1'b0) begin
          fail("drain_rsp_valid is not low in core reset");
        end
        if (drain_req_ready !== 1'b0) begin
          fail("drain_req_ready is not low in core reset");
        end
        if (!drain_reset_handled) begin
          drain_reset_handled = 1'b1;
          drain_expected.delete();
          drain_dirty = 1'b0;
        end
      end

      // Response
      if (drain_rsp_valid === 1'b1 && drain_rsp_ready) begin
        if (drain_expected.size() == 0) begin
          fail("drain response with no request");
        end else begin
          expected = drain_expected.pop_front();
          responses_checked++;
          if (expected.row >= ROWS && expected.known == 8'hFF) begin
            alias_rows_checked++;
          end
          if (expected.strict && ready_high_from <= expected.accept_edge + 1 &&
              edge_number - expected.accept_edge > drain_latency_most) begin
            drain_latency_most = edge_number - expected.accept_edge;
          end
          for (int bank = 0; bank < BANKS; bank++) begin
            if (expected.known[bank] && drain_rsp_data[64*bank +: 64] !== expected.word[64*bank +: 64]) begin
              fail($sformatf("drain row %0d bank %0d is %h, expected %h (result %0d, requested at cycle %0d)",
                             expected.row, bank, drain_rsp_data[64*bank +: 64], expected.word[64*bank +: 64],
                             8 * expected.row + bank, expected.accept_edge));
            end
          end
        end
      end else if (drain_hold && !core_unsettled(edge_number) && drain_rsp_valid !== 1'b1) begin
        fail("drain_rsp_valid fell before the response was taken");
      end
      if (drain_hold && !core_unsettled(edge_number) && drain_rsp_data !== drain_held_data) begin
        fail("drain_rsp_data changed before the response was taken");
      end

      // Between responses the data holds the last one
      if (drain_answered && drain_rsp_valid !== 1'b1 && !core_unsettled(edge_number) &&
          drain_rsp_data !== drain_held_data) begin
        fail("drain_rsp_data changed while drain_rsp_valid was low");
      end
      if (drain_rsp_valid === 1'b1 && drain_rsp_ready) begin
        drain_answered = 1'b1;
      end
      drain_hold      = (drain_rsp_valid === 1'b1) && !drain_rsp_ready;
      drain_held_data = drain_rsp_data;

      // Latency with the response side ready from acceptance on
      if (drain_rsp_ready) begin
        if (ready_high_from == FAR) begin
          ready_high_from = edge_number;
        end
      end else begin
        ready_high_from = FAR;
      end
      if (drain_expected.size() > 0 && drain_expected[0].strict && ready_high_from <= drain_expected[0].accept_edge + 1 &&
          edge_number >= drain_expected[0].accept_edge + 4) begin
        fail($sformatf("drain response for row %0d not returned within 4 cycles of cycle %0d", drain_expected[0].row,
                       drain_expected[0].accept_edge));
        drain_expected[0].strict = 1'b0;
      end
      if (!drain_rsp_ready && (drain_expected.size() > 0 || drain_rsp_valid === 1'b1)) begin
        drain_dirty = 1'b1;
      end
      if (drain_expected.size() == 0 && drain_rsp_valid !== 1'b1) begin
        drain_dirty = 1'b0;
      end

      // Request
      if (edge_number == core_rise + 3 && drain_req_ready !== 1'b1) begin
        fail("drain_req_ready is not high at the first edge out of core reset");
      end
      if (taken) begin
        if (drain_queue.size() == 0 || drain_req_row !== 8'(drain_queue[0])) begin
          fail("the bench requested another row than the next one queued");
        end
        if (busy_known) begin
          fail("drain request accepted while a pass is running");
        end
        if (start_outstanding && edge_number >= pass_start_edge + 2 && core_quiet(pass_start_edge, edge_number)) begin
          fail($sformatf("drain request accepted %0d edges after the START transfer, with the core busy",
                         edge_number - pass_start_edge));
        end
        if (drain_pause_from <= edge_number) begin
          drain_pause_from  = FAR;
          drain_resume_edge = edge_number;
        end
        model.row_image(int'(drain_req_row), word, known);
        expected.row         = drain_req_row;
        expected.word        = word;
        expected.known       = known;
        expected.accept_edge = edge_number;
        expected.strict      = !drain_dirty && !core_unsettled(edge_number);
        drain_expected.push_back(expected);
        void'(drain_queue.pop_front());
        drain_burst_started = drain_burst;
      end else if (drain_req_valid && drain_burst_started && !core_unsettled(edge_number) &&
                   edge_number < drain_pause_from) begin
        fail("drain request not accepted in a burst with the response side ready");
        drain_burst_started = 1'b0;
      end
      // Requests held off deep in a stall of the response side
      drain_stalled_for = drain_rsp_ready ? 0 : drain_stalled_for + 1;
      if (drain_req_valid && drain_req_ready === 1'b0 && drain_stalled_for >= 8) begin
        drain_held_off++;
      end
      if (drain_queue.size() == 0) begin
        drain_burst_started = 1'b0;
      end
    end

    // Next request
    if (drain_req_valid && !taken && drain_queue.size() > 0) begin
      // held until taken
    end else if (drain_queue.size() > 0 && (drain_burst || !rng_drain.chance(drain_gap))) begin
      drain_req_valid <= 1'b1;
      drain_req_row   <= 8'(drain_queue[0]);
    end else begin
      drain_req_valid <= 1'b0;
      drain_req_row   <= 8'(rng_drain.range(0, 255));
    end

    // Response backpressure in stretches, none in a burst
    if (drain_burst) begin
      drain_stall_left = 0;
      drain_rsp_ready <= 1'b1;
    end else if (drain_stall_left > 0) begin
      drain_stall_left--;
      drain_rsp_ready <= 1'b0;
    end else if (rng_drain.chance(drain_stall)) begin
      drain_stall_left = rng_drain.range(drain_stall_shortest, drain_stall_length);
      drain_rsp_ready <= 1'b0;
    end else begin
      drain_rsp_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Control port master
  // --------------------------------------------------------------------------

  // Called a drive delay after the edge of the handshake, so monitors see it from the next edge
  function automatic void note_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, bit opens_pass);
    logic [15:0] vectors;
    last_write_edge = cycle - 1;
    case (address[7:2])
      CONTROL[7:2]: begin
        if (strobe[0]) begin
          shadow_irq_enable   = data[IRQ_ENABLE];
          shadow_error_enable = data[ERROR_IRQ_ENABLE];
          if (data[0]) begin
            starts_written++;
            if (opens_pass) begin
              start_outstanding = 1'b1;
              start_vectors     = shadow_vectors;
              pass_start_edge   = last_write_edge;
              drain_pause_from  = last_write_edge + 2;
              drain_resume_edge = FAR;
            end
          end
        end
      end
      VECTORS[7:2]: begin
        vectors = shadow_vectors;
        if (strobe[0]) begin
          vectors[7:0] = data[7:0];
        end
        if (strobe[1]) begin
          vectors[15:8] = data[15:8];
        end
        shadow_vectors = vectors;
      end
      default: begin
      end
    endcase
  endfunction

  // The master samples at the edges that the fabric qualifies, and drives a little after them
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int outcome, input bit opens_pass = 1'b0);
    int  aw_wait;
    int  w_wait;
    int  b_wait;
    bit  aw_taken;
    bit  w_taken;
    bit  qualified;
    bit  taken_now;
    bit  answered_now;

    while (write_lock || fabric_reset) @(posedge clk);
    write_lock   = 1'b1;
    aw_wait      = rng_axi.range(0, axi_delay);
    w_wait       = rng_axi.range(0, axi_delay);
    b_wait       = rng_axi.range(0, axi_delay);
    aw_taken     = 1'b0;
    w_taken      = 1'b0;
    outcome      = NOT_TAKEN;
    address[1:0] = 2'(rng_axi.range(0, 3));

    control_edge();
    forever begin
      // sample
      qualified    = (fabric_phase() === 1'b1);
      taken_now    = 1'b0;
      answered_now = 1'b0;
      if (qualified) begin
        if (axi_awvalid && axi_awready === 1'b1) begin
          aw_taken = 1'b1;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          w_taken = 1'b1;
        end
        if (outcome == NOT_TAKEN && aw_taken && w_taken) begin
          taken_now = 1'b1;
        end else if (outcome == UNANSWERED && axi_bready && axi_bvalid === 1'b1) begin
          answered_now = 1'b1;
          if (axi_bresp !== 2'b00) begin
            fail($sformatf("write response %b for address %h", axi_bresp, address));
          end
        end
      end

      // drive
      #(drive_ns);
      if (taken_now) begin
        outcome = UNANSWERED;
        note_write(address, data, strobe, opens_pass);
        writes_open++;
      end
      if (answered_now) begin
        outcome = ANSWERED;
        writes_open--;
        axi_bready = 1'b0;
        break;
      end
      if (fabric_reset) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
        writes_open = 0;
        break;
      end
      if (qualified) begin
        if (!aw_taken && aw_wait == 0) begin
          axi_awvalid = 1'b1;
          axi_awaddr  = address;
        end else begin
          axi_awvalid = 1'b0;
          if (aw_wait > 0) begin
            aw_wait--;
          end
        end
        if (!w_taken && w_wait == 0) begin
          axi_wvalid = 1'b1;
          axi_wdata  = data;
          axi_wstrb  = strobe;
        end else begin
          axi_wvalid = 1'b0;
          if (w_wait > 0) begin
            w_wait--;
          end
        end
        if (outcome == UNANSWERED && b_wait == 0) begin
          axi_bready = 1'b1;
        end else if (outcome == UNANSWERED) begin
          b_wait--;
        end
      end
      @(posedge clk);
    end
    write_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int outcome);
    int          ar_wait;
    int          r_wait;
    bit          ar_taken;
    bit          qualified;
    bit          taken_now;
    bit          answered_now;
    longint      request_edge;
    logic        irq_at_request;
    logic        enable_at_request;
    logic        error_at_request;
    logic [15:0] vectors_at_request;

    while (read_lock || fabric_reset) @(posedge clk);
    read_lock    = 1'b1;
    ar_wait      = rng_axi.range(0, axi_delay);
    r_wait       = rng_axi.range(0, axi_delay);
    ar_taken     = 1'b0;
    outcome      = NOT_TAKEN;
    data         = '0;
    address[1:0] = 2'(rng_axi.range(0, 3));

    control_edge();
    forever begin
      // sample
      qualified    = (fabric_phase() === 1'b1);
      taken_now    = 1'b0;
      answered_now = 1'b0;
      if (qualified) begin
        if (!ar_taken && axi_arvalid && axi_arready === 1'b1) begin
          taken_now          = 1'b1;
          request_edge       = cycle;
          last_read_edge     = cycle;
          irq_at_request     = irq;
          enable_at_request  = shadow_irq_enable;
          error_at_request   = shadow_error_enable;
          vectors_at_request = shadow_vectors;
        end else if (ar_taken && axi_rready && axi_rvalid === 1'b1) begin
          answered_now = 1'b1;
          data         = axi_rdata;
          if (axi_rresp !== 2'b00) begin
            fail($sformatf("read response %b for address %h", axi_rresp, address));
          end
        end
      end

      // drive
      #(drive_ns);
      if (taken_now) begin
        ar_taken = 1'b1;
        outcome  = UNANSWERED;
        reads_open++;
      end
      if (answered_now) begin
        outcome    = ANSWERED;
        reads_open--;
        axi_rready = 1'b0;
        break;
      end
      if (fabric_reset) begin
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        reads_open  = 0;
        break;
      end
      if (qualified) begin
        if (!ar_taken && ar_wait == 0) begin
          axi_arvalid = 1'b1;
          axi_araddr  = address;
        end else begin
          axi_arvalid = 1'b0;
          if (ar_wait > 0) begin
            ar_wait--;
          end
        end
        if (ar_taken && r_wait == 0) begin
          axi_rready = 1'b1;
        end else if (ar_taken) begin
          r_wait--;
        end
      end
      @(posedge clk);
    end
    read_lock = 1'b0;

    // Fixed fields and values the bench holds itself
    if (outcome == ANSWERED) begin
      if ($isunknown(data) || axi_rresp !== 2'b00) begin
        fail($sformatf("read of %h returned %h with response %b", address, data, axi_rresp));
      end else if (address[7:2] == REVISION[7:2]) begin
        // Same value in every state, so this is checked in reset windows too
        if (data !== model.revision()) begin
          fail($sformatf("REVISION reads %h, expected %h", data, model.revision()));
        end
      end else if (!ctl_window(request_edge)) begin
        case (address[7:2])
          CONTROL[7:2]: begin
            if (data !== {29'd0, error_at_request, enable_at_request, 1'b0}) begin
              fail($sformatf("CONTROL reads %h, expected %h", data, {29'd0, error_at_request, enable_at_request, 1'b0}));
            end
          end
          VECTORS[7:2]: begin
            if (data !== {16'd0, vectors_at_request}) begin
              fail($sformatf("VECTORS reads %h, expected %h", data, {16'd0, vectors_at_request}));
            end
          end
          STATUS[7:2]: begin
            if (data[31:8] !== '0) begin
              fail($sformatf("STATUS reads %h, with unused bits set", data));
            end
            if (irq_at_request !== model.interrupt(data, {29'd0, error_at_request, enable_at_request, 1'b0})) begin
              fail($sformatf("irq is %b with STATUS %h, IRQ_ENABLE %b and ERROR_IRQ_ENABLE %b", irq_at_request, data,
                             enable_at_request, error_at_request));
            end
          end
          RESULTS[7:2]: begin
            if (data[31:12] !== '0 || data[11:0] > 12'(RESULT_LIMIT)) begin
              fail($sformatf("RESULTS reads %h", data));
            end
          end
          SEGMENTS[7:2]: begin
          end
          default: begin
            if (data !== '0) begin
              fail($sformatf("unused offset %h reads %h", address, data));
            end
          end
        endcase
      end
    end
  endtask

  // Register access in the tests, which expects the answer
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int outcome;
    axi_write(address, data, strobe, outcome);
    if (outcome != ANSWERED) begin
      fail($sformatf("write of %h to %h not answered", data, address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int outcome;
    axi_read(address, data, outcome);
    if (outcome != ANSWERED) begin
      fail($sformatf("read of %h not answered", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] care = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & care) !== (expected & care)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, care));
    end
  endtask

  task automatic write_start(input bit opens_pass, input logic irq_enable = shadow_irq_enable);
    int outcome;
    axi_write(CONTROL, {29'd0, shadow_error_enable, irq_enable, 1'b1}, 4'h1, outcome, opens_pass);
    if (outcome != ANSWERED) begin
      fail("START write not answered");
    end
  endtask

  // --------------------------------------------------------------------------
  // Control port monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin : control_port
    longint      edge_number;
    logic        phase;
    logic [10:0] outputs;

    edge_number = cycle;
    phase       = ctl_phase;
    outputs     = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, irq, 1'b0};

    if (monitors_on) begin
      if ($isunknown({ctl_phase, elem_ready, drain_req_ready, drain_rsp_valid, axi_awready, axi_wready, axi_bvalid,
                      axi_arready, axi_rvalid, irq})) begin
        fail($sformatf("a control output is unknown: ctl_phase %b elem_ready %b drain_req_ready %b drain_rsp_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       ctl_phase, elem_ready, drain_req_ready, drain_rsp_valid, axi_awready, axi_wready, axi_bvalid,
                       axi_arready, axi_rvalid, irq));
      end

      // ctl_phase toggles, and is held high through a control reset
      if (!ctl_window(edge_number) && phase === previous_phase) begin
        fail("ctl_phase did not toggle");
      end
      if (edge_number >= ctl_fall + 8 && edge_number <= ctl_rise + 4 && phase !== 1'b1) begin
        fail("ctl_phase is not held high in control reset");
      end

      // Outputs of the control clock change only after its edges
      if (previous_phase === 1'b0 && !ctl_window(edge_number) && outputs !== previous_outputs) begin
        fail("control port outputs changed between control clock edges");
      end

      // First control edge out of control reset
      if (edge_number == ctl_rise + 12 && (phase !== 1'b1 || axi_arready !== 1'b1)) begin
        fail($sformatf("ctl_phase %b and axi_arready %b at the first edge out of control reset", phase, axi_arready));
      end

      if (phase === 1'b1) begin
        if (irq === 1'b1 && irq_edge == FAR) begin
          irq_edge = edge_number;
        end
        if (!entry_seen && edge_number >= ctl_fall + 3 && edge_number <= ctl_rise + 2) begin
          entry_seen = 1'b1;
          entry_edge = edge_number;
        end
        if (entry_seen && edge_number > entry_edge && edge_number <= ctl_rise + 10 &&
            {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq} !== '0) begin
          fail("control port outputs are not low in control reset");
        end
        if (!ctl_window(edge_number)) begin
          if (axi_awready !== axi_wready) begin
            fail("awready and wready differ");
          end
          if (axi_awready && !(axi_awvalid && axi_wvalid)) begin
            fail("awready is high without both awvalid and wvalid");
          end
          if (b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_held)) begin
            fail("write response changed before it was taken");
          end
          if (r_hold && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_held)) begin
            fail("read response changed before it was taken");
          end
          if (axi_bvalid && writes_open == 0) begin
            fail("write response with no write open");
          end
          if (axi_rvalid && reads_open == 0) begin
            fail("read response with no read open");
          end
          if (axi_bvalid && axi_awvalid && axi_awready) begin
            fail("write accepted while its response is pending");
          end
          if (axi_rvalid && axi_arvalid && axi_arready) begin
            fail("read accepted while its response is pending");
          end
          if (irq && !shadow_irq_enable && !shadow_error_enable) begin
            fail("irq is high with IRQ_ENABLE and ERROR_IRQ_ENABLE clear");
          end
          if (axi_arready !== !axi_rvalid) begin
            fail("axi_arready is not the inverse of axi_rvalid");
          end
        end

        // Each handshake output follows from the inputs and outputs at the previous control edge
        if (!ctl_window(edge_number) && handshake_edge == edge_number - 2 &&
            (!ctl_window(handshake_edge) || handshake_edge == ctl_rise + 12)) begin
          if (axi_awready !== (write_offered && !write_ready_seen && !write_pending)) begin
            fail($sformatf("axi_awready is %b after valids %b, readies %b and bvalid %b", axi_awready, write_offered,
                           write_ready_seen, write_pending));
          end
          if (axi_bvalid !== (write_transferred || write_kept)) begin
            fail($sformatf("axi_bvalid is %b one control edge after a transfer %b or a response kept %b", axi_bvalid,
                           write_transferred, write_kept));
          end
          if (axi_rvalid !== (read_transferred || read_kept)) begin
            fail($sformatf("axi_rvalid is %b one control edge after a transfer %b or a response kept %b", axi_rvalid,
                           read_transferred, read_kept));
          end
        end
        handshake_edge    = edge_number;
        write_offered     = axi_awvalid && axi_wvalid;
        write_ready_seen  = axi_awready === 1'b1;
        write_pending     = axi_bvalid === 1'b1;
        write_transferred = axi_awvalid && axi_wvalid && axi_awready === 1'b1;
        write_kept        = axi_bvalid === 1'b1 && !axi_bready;
        read_transferred  = axi_arvalid && axi_arready === 1'b1;
        read_kept         = axi_rvalid === 1'b1 && !axi_rready;

        b_hold = axi_bvalid && !axi_bready;
        b_held = axi_bresp;
        r_hold = axi_rvalid && !axi_rready;
        r_held = {axi_rresp, axi_rdata};
      end
    end
    previous_phase   = phase;
    previous_outputs = outputs;
  end

  // --------------------------------------------------------------------------
  // Assertion gate
  // --------------------------------------------------------------------------

  // The bench reads no signal inside the design, so it sees the power-up reset
  // at the ports. ctl_phase is held high only by the enable force, which needs
  // the control synchronizer output high for four edges, and the core readies
  // and valids are held low by the core synchronizer output.
  always @(posedge clk) begin
    if (!assertions_on) begin
      phase_held_edges = (ctl_phase === 1'b1) ? phase_held_edges + 1 : 0;
      core_quiet_edges = ({elem_ready, drain_req_ready, drain_rsp_valid} === 3'b000) ? core_quiet_edges + 1 : 0;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
  end

  // --------------------------------------------------------------------------
  // Outputs between edges
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic         ctl_phase;
    logic         elem_ready;
    logic         drain_req_ready;
    logic         drain_rsp_valid;
    logic [511:0] drain_rsp_data;
    logic         axi_awready;
    logic         axi_wready;
    logic         axi_bvalid;
    logic [1:0]   axi_bresp;
    logic         axi_arready;
    logic         axi_rvalid;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         irq;
    logic [15:0]  scan_out;
  } port_outputs_t;

  sru_random     rng_glitch            = null;
  longint        glitch_cycles         = 0;
  longint        glitch_control_cycles = 0;
  realtime       last_edge_time        = 0.0;
  port_outputs_t outputs_after_edge;

  always @(posedge clk) begin
    last_edge_time = $realtime;
  end

  function automatic string named_if(bit changed, string name);
    return changed ? {" ", name} : "";
  endfunction

  function automatic string changed_outputs(port_outputs_t earlier, port_outputs_t later);
    return {named_if(earlier.ctl_phase !== later.ctl_phase, "ctl_phase"),
            named_if(earlier.elem_ready !== later.elem_ready, "elem_ready"),
            named_if(earlier.drain_req_ready !== later.drain_req_ready, "drain_req_ready"),
            named_if(earlier.drain_rsp_valid !== later.drain_rsp_valid, "drain_rsp_valid"),
            named_if(earlier.drain_rsp_data !== later.drain_rsp_data, "drain_rsp_data"),
            named_if(earlier.axi_awready !== later.axi_awready, "axi_awready"),
            named_if(earlier.axi_wready !== later.axi_wready, "axi_wready"),
            named_if(earlier.axi_bvalid !== later.axi_bvalid, "axi_bvalid"),
            named_if(earlier.axi_bresp !== later.axi_bresp, "axi_bresp"),
            named_if(earlier.axi_arready !== later.axi_arready, "axi_arready"),
            named_if(earlier.axi_rvalid !== later.axi_rvalid, "axi_rvalid"),
            named_if(earlier.axi_rdata !== later.axi_rdata, "axi_rdata"),
            named_if(earlier.axi_rresp !== later.axi_rresp, "axi_rresp"),
            named_if(earlier.irq !== later.irq, "irq"),
            named_if(earlier.scan_out !== later.scan_out, "scan_out")};
  endfunction

  // Every output of the block comes from registers on clk or clk_ctl, so none
  // may move between two edges of clk, whatever the inputs do
  always @(ctl_phase or elem_ready or drain_req_ready or drain_rsp_valid or drain_rsp_data or axi_awready or
           axi_wready or axi_bvalid or axi_bresp or axi_arready or axi_rvalid or axi_rdata or axi_rresp or irq or
           scan_out) begin : outputs_between_edges
    port_outputs_t outputs_now;
    outputs_now = {ctl_phase, elem_ready, drain_req_ready, drain_rsp_valid, drain_rsp_data, axi_awready, axi_wready,
                   axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, irq, scan_out};
    if ($realtime == last_edge_time) begin
      outputs_after_edge = outputs_now;
    end else if (!finished) begin
      fail($sformatf("output changed %0.3f ns after an edge of clk:%s", $realtime - last_edge_time,
                     changed_outputs(outputs_after_edge, outputs_now)));
      outputs_after_edge = outputs_now;
    end
  end

  // Inputs toggled between edges in every run but the workload. The pulse
  // lies in the high phase of clk, where the clock gate latches are closed,
  // and ends before the element and drain input budgets do, so every edge
  // samples exactly the values that the port drivers set. The AXI inputs are
  // toggled only in a core cycle that ends without a clk_ctl edge, where the
  // block does not sample them.
  always @(posedge clk) begin : input_glitches
    if (monitors_on && test_name != "workload") begin
      if (rng_glitch == null) begin
        rng_glitch = new(longint'(seed) + 404);
      end
      #(glitch_start_ns());
      glitch.elem_valid      = 1'b1;
      glitch.elem_data       = rng_glitch.data();
      glitch.elem_mask       = rng_glitch.bits16();
      glitch.elem_head       = rng_glitch.bits16();
      glitch.elem_last       = 1'b1;
      glitch.drain_req_valid = 1'b1;
      glitch.drain_req_row   = 8'(rng_glitch.next());
      glitch.drain_rsp_ready = 1'b1;
      if (ctl_phase === 1'b0) begin
        glitch.axi_awvalid = 1'b1;
        glitch.axi_awaddr  = 8'(rng_glitch.next());
        glitch.axi_wvalid  = 1'b1;
        glitch.axi_wdata   = rng_glitch.next();
        glitch.axi_wstrb   = 4'(rng_glitch.next());
        glitch.axi_bready  = 1'b1;
        glitch.axi_arvalid = 1'b1;
        glitch.axi_araddr  = 8'(rng_glitch.next());
        glitch.axi_rready  = 1'b1;
        glitch_control_cycles++;
      end
      glitch_cycles++;
      #(glitch_length_ns());
      glitch = '0;
    end
  end

  function automatic real glitch_start_ns();
    return $floor(period_ns * 250.0) / 1000.0;
  endfunction

  function automatic real glitch_length_ns();
    return $floor(period_ns * 150.0) / 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Drain rows waiting
  // --------------------------------------------------------------------------

  // Rows accepted and not yet returned, oldest first. A row whose eight words
  // all carry the tag 8 * row + bank names itself, and its response is held
  // to that row.
  typedef struct {
    int row;
    bit named;
  } waiting_row_t;

  localparam int ROWS_WAITING_LIMIT = 4;

  waiting_row_t rows_waiting[$];
  int           rows_waiting_most    = 0;
  longint       drain_requests_seen  = 0;
  longint       drain_responses_seen = 0;
  longint       drain_rows_discarded = 0;
  longint       drain_rows_named     = 0;
  longint       drain_full_edges     = 0;
  longint       drain_full_stretches = 0;
  bit           drain_was_full       = 1'b0;

  function automatic bit row_names_itself(int row);
    logic [511:0] word;
    logic [7:0]   known;
    model.row_image(row, word, known);
    if (known !== 8'hFF) begin
      return 1'b0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (word[64*bank+48 +: 16] !== 16'(BANKS * row + bank)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin : drain_occupancy
    longint       edge_number;
    waiting_row_t waiting;

    edge_number = cycle;
    if (monitors_on && !finished) begin
      // Requests taken at edges 1 and 2 of a core reset are dropped with the queue
      if (core_in_reset(edge_number)) begin
        drain_rows_discarded += rows_waiting.size();
        rows_waiting.delete();
      end

      // The ready is a register and cannot know whether a response leaves at the edge
      if (rows_waiting.size() >= ROWS_WAITING_LIMIT && drain_req_ready !== 1'b0) begin
        fail($sformatf("drain_req_ready is high with %0d rows waiting", rows_waiting.size()));
      end

      if (drain_rsp_valid === 1'b1 && drain_rsp_ready) begin
        drain_responses_seen++;
        if (rows_waiting.size() == 0) begin
          fail("drain response with no row waiting");
        end else begin
          waiting = rows_waiting.pop_front();
          if (waiting.named) begin
            drain_rows_named++;
            for (int bank = 0; bank < BANKS; bank++) begin
              if (drain_rsp_data[64*bank+48 +: 16] !== 16'(BANKS * waiting.row + bank)) begin
                fail($sformatf("drain response for row %0d holds tag %h in bank %0d, from another row", waiting.row,
                               drain_rsp_data[64*bank+48 +: 16], bank));
                break;
              end
            end
          end
        end
      end

      if (drain_req_valid && drain_req_ready === 1'b1) begin
        drain_requests_seen++;
        waiting.row   = int'(drain_req_row);
        waiting.named = row_names_itself(waiting.row);
        rows_waiting.push_back(waiting);
      end

      if (rows_waiting.size() > ROWS_WAITING_LIMIT) begin
        fail($sformatf("%0d drain rows wait in the block, more than %0d", rows_waiting.size(), ROWS_WAITING_LIMIT));
      end
      if (rows_waiting.size() > rows_waiting_most) begin
        rows_waiting_most = rows_waiting.size();
      end
      if (rows_waiting.size() >= ROWS_WAITING_LIMIT) begin
        drain_full_edges++;
        drain_full_stretches += !drain_was_full;
      end
      drain_was_full = rows_waiting.size() >= ROWS_WAITING_LIMIT;
    end
  end

  // Closing counts of the port checks
  task automatic report_port_checks();
    note($sformatf("inputs toggled between edges in %0d cycles, the AXI inputs in %0d", glitch_cycles,
                   glitch_control_cycles));
    note($sformatf("drain: %0d requests, %0d responses, %0d dropped by core reset, up to %0d rows waiting, %0d at %0d edges in %0d stretches, %0d responses held to the row they name",
                   drain_requests_seen, drain_responses_seen, drain_rows_discarded, rows_waiting_most,
                   ROWS_WAITING_LIMIT, drain_full_edges, drain_full_stretches, drain_rows_named));
    if (test_name == "overflow" && drain_full_stretches == 0) begin
      fail($sformatf("the drain never had %0d rows waiting", ROWS_WAITING_LIMIT));
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic int count_of(int profile);
    case (profile)
      SPARSE:  return rng.range(0, lanes);
      DENSE:   return rng.range(lanes + 1, ELEMENTS);
      MIXED:   return rng.chance(50) ? rng.range(0, lanes) : rng.range(lanes + 1, ELEMENTS);
      FULL:    return ELEMENTS;
      EMPTY:   return 0;
      default: return rng.range(0, ELEMENTS);
    endcase
  endfunction

  function automatic beat_t random_beat(int profile, int head_percent, bit last);
    beat_t beat;
    beat.data = rng.data();
    beat.mask = rng.mask_of(count_of(profile));
    beat.head = '0;
    for (int lane = 0; lane < ELEMENTS; lane++) begin
      beat.head[lane] = rng.chance(head_percent);
    end
    beat.last = last;
    return beat;
  endfunction

  function automatic void plan_vector(int beats, int profile, int head_percent);
    for (int index = 0; index < beats; index++) begin
      plan.push_back(random_beat(profile, head_percent, index == beats - 1));
    end
  endfunction

  // The planned beats are offered in order, after those already offered
  function automatic void offer_plan();
    foreach (plan[index]) begin
      stream.push_back(plan[index]);
    end
    plan.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Pass flow
  // --------------------------------------------------------------------------

  task automatic set_vectors(input int vectors);
    if (shadow_vectors != 16'(vectors) || rng.chance(20)) begin
      write_register(VECTORS, {rng.next() & 32'hFFFF_0000} | 32'(vectors));
    end
  endtask

  task automatic wait_done(output logic [31:0] status, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    status   = '0;
    if (shadow_irq_enable) begin
      while (irq !== 1'b1 && cycle < deadline) control_edge();
    end
    while (!status[DONE] && cycle < deadline) begin
      read_register(STATUS, status);
    end
    if (!status[DONE]) begin
      fail($sformatf("no DONE within %0d cycles (STATUS %h, %0d beats left to offer)", limit, status, stream.size()));
      finish_bench();
    end
  endtask

  task automatic check_finished_pass(input logic [31:0] status, input bit ignored);
    logic [31:0] results;
    logic [31:0] segments;
    logic [31:0] expected;
    if (model.pass_open) begin
      fail("DONE before the last beat of the pass");
    end
    expected = '0;
    expected[DONE]          = 1'b1;
    expected[OVERFLOW]      = model.overflow;
    expected[LENGTH_ERROR]  = model.length_error;
    expected[START_IGNORED] = ignored;
    expected[ABORTED]       = aborted_expected;
    if (status !== expected) begin
      fail($sformatf("STATUS after the pass is %h, expected %h", status, expected));
    end
    read_register(RESULTS, results);
    read_register(SEGMENTS, segments);
    if (results !== 32'(model.result_count()) || segments !== model.segment_count()) begin
      fail($sformatf("RESULTS %0d SEGMENTS %0d, expected %0d and %0d", results, segments, model.result_count(),
                     model.segment_count()));
    end
    waiting_done = 1'b0;
  endtask

  task automatic clear_status();
    logic [31:0] status;
    write_register(STATUS, 32'hFFFF_FFFF, 4'h1);
    read_register(STATUS, status);
    if (status[DONE] || status[START_IGNORED] || status[ABORTED]) begin
      fail($sformatf("STATUS is %h after clearing DONE, START_IGNORED and ABORTED", status));
    end
    aborted_expected = 1'b0;
    control_edge();
    if (irq !== 1'b0) begin
      fail("irq is still high after DONE, START_IGNORED and ABORTED were cleared");
    end
  endtask

  // The limit counts only cycles with drain_rsp_ready high, so that a run of long stalls does not use it up
  task automatic wait_drained(input longint limit);
    longint ready_cycles;
    ready_cycles = 0;
    while ((drain_queue.size() > 0 || drain_expected.size() > 0) && ready_cycles < limit) begin
      @(posedge clk);
      if (drain_rsp_ready) begin
        ready_cycles++;
      end
    end
    if (drain_queue.size() > 0 || drain_expected.size() > 0) begin
      fail($sformatf("drain not finished within %0d cycles of drain_rsp_ready high (%0d requests, %0d responses left)",
                     limit, drain_queue.size(), drain_expected.size()));
      finish_bench();
    end
  endtask

  // Rows holding the pass's results, and a few others that keep older words
  task automatic drain_results(input int extra_rows, input bit burst);
    int count;
    count = model.result_count();
    for (int row = 0; row < (count + BANKS - 1) / BANKS; row++) begin
      drain_queue.push_back(row);
    end
    for (int index = 0; index < extra_rows; index++) begin
      drain_queue.push_back(rng.range(0, ROW_SPACE - 1));
    end
    drain_burst = burst;
    wait_drained(20 * drain_queue.size() + 200);
    drain_burst = 1'b0;
  endtask

  // REVISION reads on the control port while the element port takes beats
  task automatic read_revision_in_pass(input int finished_before, input longint deadline);
    logic [31:0] data;
    longint      beats_before;
    int          reads;
    reads = 0;
    while (!busy_known && passes_finished == finished_before && cycle < deadline) @(posedge clk);
    while (busy_known && cycle < deadline) begin
      beats_before = beats_accepted;
      read_register(REVISION, data);
      if (beats_accepted > beats_before) begin
        reads++;
      end
    end
    if (reads > 0) begin
      revision_passes++;
    end
  endtask

  // Writes to REVISION with every strobe, each followed by a read of every register. The data and its
  // complement differ from VECTORS and CONTROL in every bit, so a write that lands elsewhere shows.
  task automatic write_revision_strobes(input logic [31:0] status, input logic [31:0] results,
                                        input logic [31:0] segments);
    logic [31:0] data;
    logic [31:0] value;
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = {rng.bits16(), ~shadow_vectors};
      for (int flip = 0; flip < 2; flip++) begin
        write_register(REVISION, data, 4'(strobe));
        read_register(REVISION, value);
        expect_register(CONTROL, {29'd0, shadow_error_enable, shadow_irq_enable, 1'b0});
        expect_register(VECTORS, {16'd0, shadow_vectors});
        expect_register(STATUS, status);
        expect_register(RESULTS, results);
        expect_register(SEGMENTS, segments);
        data = ~data;
      end
    end
  endtask

  // One pass of beats already offered, checked result by result
  task automatic run_offered_pass(input int vectors, input int beats, input bit use_irq, input int extra_rows,
                                  input bit busy_checks, input bit burst = 1'b0);
    logic [31:0] status;
    bit          ignored;
    longint      limit;
    int          outcome;
    int          finished_before;

    limit           = 8 * beats + 40 * vectors + 600;
    ignored         = 1'b0;
    finished_before = passes_finished;
    set_vectors(vectors);
    if (shadow_irq_enable != use_irq && rng.chance(50)) begin
      write_register(CONTROL, {30'd0, use_irq, 1'b0}, 4'h1);
    end

    // Drain requests around the start read the rows as they were before the pass
    if (busy_checks) begin
      for (int index = rng.range(0, 3); index > 0; index--) begin
        drain_queue.push_back(rng.range(0, ROW_SPACE - 1));
      end
    end
    write_start(1'b1, use_irq);

    // Mid-pass checks: STATUS, an ignored start, drain requests held off
    if (busy_checks) begin
      while (!busy_known && cycle < last_write_edge + limit) @(posedge clk);
      if (busy_known && stream.size() > 6) begin
        read_register(STATUS, status);
        if (busy_known && (!status[BUSY] || status[DONE])) begin
          fail($sformatf("STATUS is %h during a pass", status));
        end
      end
      if (busy_known && stream.size() > 6 && axi_delay == 0) begin
        axi_write(CONTROL, {30'd0, shadow_irq_enable, 1'b1}, 4'h1, outcome, 1'b0);
        ignored = 1'b1;
      end
      if (busy_known && rng.chance(50)) begin
        write_register(VECTORS, 32'(rng.range(1, 4)), 4'h3);
      end
      if (busy_known) begin
        drain_queue.push_back(rng.range(0, ROW_SPACE - 1));
      end
    end

    if (revision_in_pass) begin
      read_revision_in_pass(finished_before, last_write_edge + limit);
    end

    wait_done(status, limit);
    check_finished_pass(status, ignored);
    if (status[DONE] || status[START_IGNORED]) begin
      clear_status();
    end
    drain_results(extra_rows, burst);
  endtask

  task automatic run_pass(input int vectors, input bit use_irq, input int extra_rows, input bit busy_checks,
                          input bit burst = 1'b0);
    int beats;
    beats = plan.size();
    offer_plan();
    run_offered_pass(vectors, beats, use_irq, extra_rows, busy_checks, burst);
  endtask

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  task automatic power_up();
    rst_n         = 1'b0;
    ctl_rst_n     = 1'b0;
    core_fall     = -1;
    core_rise     = FAR;
    ctl_fall      = -1;
    ctl_rise      = FAR;
    fabric_reset  = 1'b1;

    // RTL assertions on once both domains are seen in reset. Both pins are low
    // from time zero, so the core registers take their reset at edge 3 and the
    // control registers by edge 6, and ctl_phase is held high from edge 7.
    wait_cycles(9);
    #(drive_ns);
    if (phase_held_edges < 2 || core_quiet_edges < 7) begin
      fail($sformatf("power-up reset not seen at the ports: ctl_phase held %0d edges, core outputs low %0d edges",
                     phase_held_edges, core_quiet_edges));
    end
    assertions_on = 1'b1;
    $asserton(0);
    wait_cycles(3);
    fork
      release_core_reset();
      release_ctl_reset();
    join
    wait_until(core_rise + 4);
    control_edge();
    previous_phase = ctl_phase;
    monitors_on    = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real lowest;
    int  vectors;
    int  beats;
    int  heads;
    int  fewest;
    int  most;
    int  elements;
    int  head_count;

    element_gap      = 0;
    drain_gap        = 0;
    drain_stall      = 0;
    axi_delay        = 0;
    revision_in_pass = 1'b1;
    for (int pass = 0; pass < 6; pass++) begin
      vectors = rng.range(2, 3);
      for (int vector = 0; vector < vectors; vector++) begin
        beats = rng.range(40, 200);
        heads = rng.range(5, 20);
        plan_vector(beats, MIXED, heads);
      end
      run_pass(vectors, 1'b1, 0, 1'b0, 1'b1);
    end

    // Dense pass, every beat above LANES active elements
    vectors = 2;
    for (int vector = 0; vector < vectors; vector++) begin
      int head_percent;
      int beats;

      // Drawn one at a time, since simulators evaluate call arguments in
      // different orders and would otherwise plan another pass
      head_percent = rng.range(5, 20);
      beats        = rng.range(200, 260);
      plan_vector(beats, DENSE, head_percent);
    end
    fewest     = ELEMENTS;
    most       = 0;
    elements   = 0;
    head_count = 0;
    foreach (plan[index]) begin
      fewest      = (active_count(plan[index].mask) < fewest) ? active_count(plan[index].mask) : fewest;
      most        = (active_count(plan[index].mask) > most) ? active_count(plan[index].mask) : most;
      elements   += active_count(plan[index].mask);
      head_count += active_count(plan[index].head);
    end
    beats = plan.size();
    if (beats < 400 || fewest <= lanes) begin
      fail($sformatf("the dense pass has %0d beats with as few as %0d active elements", beats, fewest));
    end
    run_pass(vectors, 1'b1, 0, 1'b0, 1'b1);
    note($sformatf("dense pass: %0d beats, %0d to %0d active elements (%0d in all), %0d heads, %0d results, rate %0.1f%%",
                   beats, fewest, most, elements, head_count, model.result_count(), rates[$]));

    lowest = 1.0e9;
    foreach (rates[index]) begin
      note($sformatf("pass %0d rate %0.1f%%", index, rates[index]));
      if (rates[index] < lowest) begin
        lowest = rates[index];
      end
    end
    $display("FIGURE rate_pct %0.2f", lowest);
    if (lowest < 100.0) begin
      fail($sformatf("throughput %0.2f%% of the allowance, below 100%%", lowest));
    end
    if (revision_passes != rates.size()) begin
      fail($sformatf("REVISION read while beats flowed in %0d of %0d passes", revision_passes, rates.size()));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: random and backpressure
  // --------------------------------------------------------------------------

  function automatic int head_rate();
    case (rng.range(0, 5))
      0:       return 0;
      1:       return 2;
      2:       return 6;
      3:       return 15;
      4:       return 40;
      default: return 90;
    endcase
  endfunction

  task automatic test_random(input int passes, input bit heavy);
    int vectors;
    int profile;
    int heads;
    bit use_irq;
    int extra_rows;

    revision_in_pass = 1'b1;
    for (int pass = 0; pass < passes; pass++) begin
      element_gap        = heavy ? rng.range(30, 80) : rng.range(0, 40);
      element_withdraw   = (element_gap > 0) ? rng.range(0, 30) : 0;
      drain_gap          = heavy ? rng.range(30, 80) : rng.range(0, 40);
      drain_stall        = heavy ? rng.range(20, 60) : rng.range(0, 30);
      drain_stall_length = heavy ? 20 : 4;
      axi_delay          = heavy ? rng.range(2, 6) : rng.range(0, 2);
      vectors            = rng.range(1, 4);
      heads              = head_rate();
      for (int vector = 0; vector < vectors; vector++) begin
        profile = rng.chance(60) ? ANY : rng.range(SPARSE, EMPTY);
        if (rng.chance(15)) begin
          plan_vector(rng.range(130, 300), profile, (heads > 6) ? 6 : heads);
        end else begin
          plan_vector(rng.range(1, 10), profile, heads);
        end
      end
      use_irq    = rng.chance(50);
      extra_rows = rng.range(0, 3);
      run_pass(vectors, use_irq, extra_rows, 1'b1);
    end
    revision_in_pass = 1'b0;
    note($sformatf("REVISION read while beats flowed in %0d passes", revision_passes));
  endtask

  // --------------------------------------------------------------------------
  // Test: pass ends
  // --------------------------------------------------------------------------

  // A pass of exactly total active elements, with heads crowded at its end
  function automatic int plan_counted_pass(int total);
    int    beats;
    int    vectors;
    int    left;
    int    count;
    int    split;
    beat_t beat;

    beats   = (total + ELEMENTS - 1) / ELEMENTS + rng.range(0, 1);
    beats   = (beats < 1) ? 1 : beats;
    vectors = (beats > 1 && rng.chance(50)) ? 2 : 1;
    split   = rng.range(0, beats - 2);
    left    = total;
    for (int index = 0; index < beats; index++) begin
      count = left - ELEMENTS * (beats - 1 - index);
      count = (count < 0) ? 0 : count;
      count = rng.range(count, (left < ELEMENTS) ? left : ELEMENTS);
      if (index == beats - 1) begin
        count = left;
      end
      left      -= count;
      beat       = random_beat(EMPTY, 8, 1'b0);
      beat.mask  = rng.mask_of(count);
      beat.last  = (index == beats - 1) || (vectors == 2 && index == split);
      if (index == beats - 1) begin
        for (int lane = ELEMENTS / 2; lane < ELEMENTS; lane++) begin
          beat.head[lane] = rng.chance(35);
        end
        beat.head[ELEMENTS-1] = rng.chance(30);
      end
      plan.push_back(beat);
    end
    return vectors;
  endfunction

  task automatic test_passend();
    int    vectors[$];
    int    beats[$];
    int    size;
    logic [511:0] word;

    element_gap = 0;
    drain_gap   = 0;
    drain_stall = 0;
    axi_delay   = 0;

    // The leftover case worked through in the plan review, then every remainder
    for (int lane = 0; lane < ELEMENTS; lane++) begin
      word[32*lane +: 32] = rng.element();
    end
    plan.push_back(make_beat(word, 16'h1FFF, 16'h0401, 1'b1));
    vectors.push_back(1);
    beats.push_back(1);
    for (int total = 0; total <= 3 * ELEMENTS; total++) begin
      size = plan.size();
      vectors.push_back(plan_counted_pass(total));
      beats.push_back(plan.size() - size);
    end
    for (int pass = 0; pass < 6; pass++) begin
      size = plan.size();
      vectors.push_back(rng.range(1, 3));
      for (int vector = 0; vector < vectors[$]; vector++) begin
        int head_percent;

        head_percent = head_rate();
        plan_vector(rng.range(1, 6), ANY, head_percent);
      end
      beats.push_back(plan.size() - size);
    end

    // Every pass's beats wait at the port, so elem_valid stays high across each pass end
    offer_plan();
    foreach (vectors[index]) begin
      axi_delay = (index % 3 == 0) ? 1 : 0;
      run_offered_pass(vectors[index], beats[index], index % 2 == 1, 0, 1'b0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: overflow
  // --------------------------------------------------------------------------

  // Drain requests in every cycle across a START. The request at the edge where the core accepts the start
  // is taken and returns the row as it was before the pass, no request is taken while the pass runs, and
  // the first one after it is taken by the edge that sets DONE and returns the pass's results.
  task automatic drain_across_start();
    logic [31:0] status;
    longint      done_edge;

    for (int row = 0; row < ROW_SPACE; row++) begin
      drain_queue.push_back(row);
    end
    drain_burst = 1'b1;
    plan_vector(rng.range(8, 24), SPARSE, 20);
    offer_plan();
    set_vectors(1);
    while (!drain_burst_started && cycle < last_write_edge + 100) @(posedge clk);
    wait_cycles(rng.range(0, 16));
    irq_edge = FAR;
    write_start(1'b1, 1'b1);
    wait_done(status, 2000);
    done_edge = irq_edge - 2;
    if (drain_resume_edge <= last_beat_edge || drain_resume_edge > done_edge) begin
      fail($sformatf("first drain request after the pass taken at cycle %0d, last beat at %0d, DONE set at %0d",
                     drain_resume_edge, last_beat_edge, done_edge));
    end
    if (drain_queue.size() == 0) begin
      fail("the drain requests ran out before the pass ended");
    end
    check_finished_pass(status, 1'b0);
    clear_status();
    wait_drained(20 * ROW_SPACE);
    drain_burst = 1'b0;
  endtask

  task automatic test_overflow();
    beat_t beat;

    element_gap = 0;
    drain_gap   = 0;
    drain_stall = 0;
    axi_delay   = 0;

    // Exactly the result limit, drained back to back
    for (int index = 0; index < RESULT_LIMIT / ELEMENTS; index++) begin
      plan.push_back(random_beat(FULL, 0, index == RESULT_LIMIT / ELEMENTS - 1));
      plan[$].head = 16'hFFFF;
    end
    run_pass(1, 1'b1, 0, 1'b0, 1'b1);

    // Every row is known and holds its own tags, so a row lost or repeated under a long stall shows
    drain_stall          = 50;
    drain_stall_shortest = 10;
    drain_stall_length   = 40;
    drain_held_off       = 0;
    for (int row = 0; row < ROW_SPACE; row++) begin
      drain_queue.push_back(row);
    end
    wait_drained(20 * ROW_SPACE);
    note($sformatf("long stalls: a request held off in %0d cycles from the eighth of a stall on", drain_held_off));
    if (drain_held_off == 0) begin
      fail("no long stall of drain_rsp_ready held off a drain request");
    end
    drain_stall          = 0;
    drain_stall_shortest = 0;
    drain_stall_length   = 4;

    drain_across_start();

    // Past the limit, with empty segments among the counted ones
    drain_stall        = 20;
    drain_stall_length = 6;
    for (int index = 0; index < 150; index++) begin
      beat      = random_beat(FULL, 0, index == 149);
      beat.head = (index % 7 == 3) ? rng.bits16() : 16'hFFFF;
      if (index % 11 == 5) begin
        beat.mask = rng.mask_of(rng.range(0, ELEMENTS));
      end
      plan.push_back(beat);
    end
    run_pass(1, 1'b0, 2, 1'b1);
    if (ROWS < ROW_SPACE && (!model.overflow || model.result_count() != RESULT_LIMIT)) begin
      fail($sformatf("the pass past the limit did not overflow at %0d results", RESULT_LIMIT));
    end

    // A small pass clears OVERFLOW, and the rows past it keep their words
    plan_vector(3, ANY, 20);
    run_pass(1, 1'b1, 12, 1'b0);

    // Below the full depth, rows from ROWS on read the rows below them
    if (ROWS < ROW_SPACE) begin
      note($sformatf("%0d drain responses of rows %0d to %0d checked against rows 0 to %0d", alias_rows_checked, ROWS,
                     ROW_SPACE - 1, ROWS - 1));
      if (alias_rows_checked < ROW_SPACE - ROWS) begin
        fail("rows above the bank depth were not all drained against the rows they read");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: long segments and vectors
  // --------------------------------------------------------------------------

  task automatic test_long();
    beat_t beat;

    element_gap = 0;
    drain_gap   = 0;
    drain_stall = 0;
    axi_delay   = 0;

    // A segment and a vector of exactly the length limit, every element at the negative end
    beat = make_beat(fill(32'h8000_0000), 16'hFFFF, 16'h0000, 1'b1);
    plan.push_back(beat);
    beat.last = 1'b0;
    for (int index = 0; index < BEAT_LIMIT - 1; index++) begin
      plan.push_back(beat);
    end
    plan.push_back(random_beat(FULL, 10, 1'b1));
    plan[$].head[0] = 1'b1;
    run_pass(2, 1'b1, 0, 1'b0);
    if (model.results.size() < 1 || model.results[0].sum !== 48'h8000_0000_0000 || model.length_error) begin
      fail("the model does not give the exact total of the longest segment");
    end

    // One element longer
    plan.push_back(random_beat(SPARSE, 0, 1'b1));
    for (int index = 0; index < BEAT_LIMIT; index++) begin
      beat      = random_beat(EMPTY, 0, index == BEAT_LIMIT - 1);
      beat.mask = (index == BEAT_LIMIT - 2) ? 16'h8000 : (index == BEAT_LIMIT - 1) ? 16'h8001 : 16'h0000;
      beat.head = (index == BEAT_LIMIT - 1) ? 16'h0002 : 16'h0000;
      plan.push_back(beat);
    end
    run_pass(2, 1'b1, 0, 1'b0);

    // One position longer, counting inactive elements: an empty segment, then one whose last element is inactive
    for (int kind = 0; kind < 2; kind++) begin
      beat      = random_beat(EMPTY, 0, 1'b1);
      beat.head = 16'h0000;
      beat.mask = (kind == 0) ? 16'h0000 : 16'h0001;
      plan.push_back(beat);
      for (int index = 0; index < BEAT_LIMIT; index++) begin
        beat      = random_beat(EMPTY, 0, index == BEAT_LIMIT - 1);
        beat.head = (index == BEAT_LIMIT - 1) ? 16'h0002 : 16'h0000;
        beat.mask = (index == BEAT_LIMIT - 1) ? 16'h0004 : 16'h0000;
        plan.push_back(beat);
      end
      run_pass(2, 1'b0, 0, 1'b0);
      if (!model.length_error) begin
        fail("the model misses the length error of a segment with inactive elements");
      end
    end

    // A vector one beat longer than the limit, whose tags wrap
    for (int index = 0; index <= BEAT_LIMIT; index++) begin
      beat      = random_beat(SPARSE, 1, index == BEAT_LIMIT);
      beat.mask = (index == BEAT_LIMIT) ? 16'h0005 : beat.mask | 16'h0001;
      if (index == BEAT_LIMIT / 2 || index == BEAT_LIMIT) begin
        beat.head = (index == BEAT_LIMIT) ? 16'h0004 : 16'h0001;
      end
      plan.push_back(beat);
    end
    run_pass(1, 1'b0, 0, 1'b0);

    // A short pass clears LENGTH_ERROR
    plan_vector(2, ANY, 20);
    run_pass(1, 1'b1, 2, 1'b0);

    // Dense beats past beat 128 keep the repacker full while heads carry the upper tag bits
    plan_vector(260, DENSE, 40);
    run_pass(1, 1'b0, 0, 1'b0);

    length_under_limit();
    length_over_limit();
    many_vectors();
  endtask

  // --------------------------------------------------------------------------
  // Test: segment length by lane, and passes of many vectors
  // --------------------------------------------------------------------------

  function automatic int highest_lane(logic [15:0] flags);
    for (int lane = ELEMENTS - 1; lane > 0; lane--) begin
      if (flags[lane]) begin
        return lane;
      end
    end
    return 0;
  endfunction

  // One segment of length element positions. Its head is the highest flag of opening, and the beat that
  // holds its end has its first head where the length ends, with the flags of closing above that lane.
  function automatic void plan_long_segment(logic [15:0] opening, int length, logic [15:0] closing);
    beat_t beat;
    int    end_position;
    int    end_lane;

    end_position = highest_lane(opening) + length;
    end_lane     = end_position % ELEMENTS;

    beat      = random_beat(SPARSE, 0, 1'b0);
    beat.head = opening;
    plan.push_back(beat);
    for (int index = 1; index < end_position / ELEMENTS; index++) begin
      plan.push_back(random_beat(SPARSE, 0, 1'b0));
    end
    beat      = random_beat(SPARSE, 0, 1'b0);
    beat.head = (closing & ~((16'd1 << end_lane) - 16'd1)) | (16'd1 << end_lane);
    plan.push_back(beat);
  endfunction

  // Vectors of random length up to the beat limit over the planned beats, the last one ending the plan
  function automatic int end_vectors();
    int vectors;
    int length;
    int target;
    vectors = 0;
    length  = 0;
    target  = rng.range(1, BEAT_LIMIT);
    foreach (plan[index]) begin
      length++;
      plan[index].last = (length == target) || (index == plan.size() - 1);
      if (plan[index].last) begin
        vectors++;
        length = 0;
        target = rng.range(1, BEAT_LIMIT);
      end
    end
    return vectors;
  endfunction

  task automatic expect_length_error(input bit expected, input string segments);
    logic [31:0] status;
    if (model.length_error != expected) begin
      fail($sformatf("the model gives LENGTH_ERROR %0b after %s", model.length_error, segments));
    end
    read_register(STATUS, status);
    if (status[LENGTH_ERROR] !== expected) begin
      fail($sformatf("LENGTH_ERROR is %0b after %s", status[LENGTH_ERROR], segments));
    end
  endtask

  // Segments of exactly the length limit and up to three positions under it, in one pass that must not
  // set LENGTH_ERROR. Each opens at the last head of its beat, above random heads, and ends at the first
  // head of a beat that holds more heads at the lanes given.
  task automatic length_under_limit();
    logic [15:0] opening[7];
    int          shortfall[7];
    logic [15:0] closing[7];
    logic [15:0] below;
    string       heads;

    opening   = '{16'h0001, 16'h8000, 16'h1000, 16'h0020, 16'h0200, 16'h0040, 16'h0400};
    shortfall = '{0,        0,        0,        0,        1,        3,        0};
    closing   = '{16'hFFFF, 16'h8000, 16'hF000, 16'h1020, 16'hFF00, 16'h4848, 16'h2C00};
    heads     = "";
    for (int index = 0; index < 7; index++) begin
      plan.push_back(random_beat(ANY, 20, 1'b0));
      below = opening[index] - 16'd1;
      plan_long_segment(opening[index] | (rng.bits16() & below), LENGTH_LIMIT - shortfall[index],
                        closing[index]);
      heads = {heads, $sformatf(" %0d", highest_lane(opening[index]))};
    end
    run_pass(end_vectors(), 1'b1, 0, 1'b0);
    expect_length_error(1'b0, $sformatf("segments of 65,533 to 65,536 positions from heads at lanes%s", heads));
  endtask

  // One segment a single position over the length limit in each pass, opened at the last head of its beat
  task automatic length_over_limit();
    logic [15:0] opening[4];
    logic [15:0] closing[4];

    opening = '{16'h0001, 16'h000B, 16'h0224, 16'h4000};
    closing = '{16'h00A2, 16'h0010, 16'h9400, 16'h8000};
    for (int index = 0; index < 4; index++) begin
      for (int count = rng.range(1, 3); count > 0; count--) begin
        plan.push_back(random_beat(ANY, 20, 1'b0));
      end
      plan_long_segment(opening[index] | (rng.bits16() & (opening[index] - 16'd1)), LENGTH_LIMIT + 1,
                        closing[index]);
      for (int count = rng.range(1, 3); count > 0; count--) begin
        plan.push_back(random_beat(ANY, 20, 1'b0));
      end
      run_pass(end_vectors(), index % 2 == 0, 0, 1'b0);
      expect_length_error(1'b1, $sformatf("a segment of 65,537 positions from a head at lane %0d, the last of its beat",
                                          highest_lane(opening[index])));
    end
  endtask

  // More than 8,192 vectors, nearly all of one beat, with gaps at the port so that the vector count also
  // holds through cycles without a beat. The element port monitor sees elem_ready fall after the last beat.
  task automatic many_vectors();
    int vectors;
    vectors     = 8192 + rng.range(3, 40);
    element_gap = 15;
    for (int vector = 0; vector < vectors; vector++) begin
      plan_vector(rng.chance(95) ? 1 : 2, SPARSE, 1);
    end
    run_pass(vectors, 1'b1, 0, 1'b0);
    element_gap = 0;
  endtask

  // --------------------------------------------------------------------------
  // Test: registers
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] status;
    int          outcome;
    logic [31:0] data;
    logic [7:0]  offset;
    beat_t       repeated[$];
    longint      start_edge;
    longint      done_offset;
    longint      done_edge;
    int          meetings;

    axi_delay = 1;
    meetings  = 0;

    // Values after reset, unused offsets
    read_register(REVISION, data);
    expect_register(CONTROL, 32'h0);
    expect_register(VECTORS, 32'h1);
    expect_register(STATUS, 32'h0);
    expect_register(RESULTS, 32'h0);
    expect_register(SEGMENTS, 32'h0);
    for (int index = 0; index < 8; index++) begin
      offset = 8'(rng.range(5, 63) * 4);
      read_register(offset, data);
    end
    read_register(8'hFC, data);

    // Byte strobes
    write_register(VECTORS, 32'hA5C3_1234, 4'b0001);
    expect_register(VECTORS, 32'h0000_0034);
    write_register(VECTORS, 32'h0000_5600, 4'b0010);
    write_register(VECTORS, 32'hFFFF_FFFF, 4'b1100);
    expect_register(VECTORS, 32'h0000_5634);
    write_register(VECTORS, 32'hFFFF_0002, 4'b1111);
    write_register(CONTROL, 32'h0000_0002, 4'b1110);
    expect_register(CONTROL, 32'h0);
    write_register(CONTROL, 32'h0000_0002, 4'b0001);
    expect_register(CONTROL, 32'h2);
    write_register(CONTROL, 32'h0, 4'b0001);

    // Read-only registers and unused offsets ignore writes
    write_register(RESULTS, 32'hFFFF_FFFF);
    write_register(SEGMENTS, 32'hFFFF_FFFF);
    write_register(STATUS, 32'hFFFF_FFDD);
    for (int index = 0; index < 4; index++) begin
      write_register(8'(rng.range(5, 63) * 4), 32'hFFFF_FFFF);
    end
    expect_register(STATUS, 32'h0);
    expect_register(RESULTS, 32'h0);
    expect_register(SEGMENTS, 32'h0);
    expect_register(VECTORS, 32'h2);
    expect_register(CONTROL, 32'h0);

    // START needs the strobe of its byte, and is ignored with no vectors
    axi_write(CONTROL, 32'h1, 4'b1110, outcome, 1'b0);
    wait_cycles(30);
    expect_register(STATUS, 32'h0);
    write_register(VECTORS, 32'h0);
    write_start(1'b0);
    wait_cycles(30);
    expect_register(STATUS, 32'h1 << START_IGNORED);
    write_register(STATUS, 32'h1 << START_IGNORED, 4'b1110);
    expect_register(STATUS, 32'h1 << START_IGNORED);
    write_register(STATUS, 32'h1 << START_IGNORED, 4'b0001);
    expect_register(STATUS, 32'h0);

    // DONE, IRQ_ENABLE and irq
    plan_vector(4, ANY, 20);
    offer_plan();
    set_vectors(1);
    write_register(CONTROL, 32'h2, 4'h1);
    write_start(1'b1);
    wait_done(status, 600);
    check_finished_pass(status, 1'b0);
    write_register(CONTROL, 32'h0, 4'h1);
    control_edge();
    if (irq !== 1'b0) begin
      fail("irq is high with IRQ_ENABLE clear");
    end
    write_register(CONTROL, 32'h2, 4'h1);
    control_edge();
    if (irq !== 1'b1) begin
      fail("irq is low with DONE and IRQ_ENABLE set");
    end
    write_register(STATUS, 32'h1 << DONE, 4'b1110);
    expect_register(STATUS, 32'h1 << DONE);

    // REVISION ignores writes, with DONE, IRQ_ENABLE and irq high
    write_register(VECTORS, 32'(rng.range(2, 16'hFFFF)));
    write_revision_strobes(32'h1 << DONE, 32'(model.result_count()), model.segment_count());
    clear_status();
    drain_results(1, 1'b0);

    // A read and a write of one register, close together and at one edge
    for (int index = 0; index < 12; index++) begin
      logic [3:0]  strobe;
      logic [31:0] value;

      axi_delay = index % 3;
      strobe    = 4'(rng.range(0, 15));
      value     = rng.next();
      fork
        axi_write(VECTORS, value, strobe, outcome);
        axi_read(VECTORS, data, outcome);
      join
      strobe = 4'(rng.range(0, 15));
      value  = {30'd0, rng.chance(50), 1'b0};
      fork
        axi_write(CONTROL, value, strobe, outcome);
        axi_read(CONTROL, data, outcome);
      join
      strobe = 4'(rng.range(0, 15));
      value  = rng.next();
      fork
        axi_write(REVISION, value, strobe, outcome);
        axi_read(REVISION, data, outcome);
      join
    end
    write_register(CONTROL, 32'h0, 4'h1);

    // DONE cleared in each control cycle around a new done. The pass repeats with the same beats offered
    // ahead, so its done comes at the same distance from its START transfer.
    axi_delay   = 0;
    element_gap = 0;
    plan_vector(4, SPARSE, 20);
    foreach (plan[index]) begin
      repeated.push_back(plan[index]);
    end
    offer_plan();
    set_vectors(1);
    irq_edge = FAR;
    write_start(1'b1, 1'b1);
    start_edge = last_write_edge;
    wait_done(status, 600);
    done_offset = irq_edge - 2 - start_edge;
    check_finished_pass(status, 1'b0);
    drain_results(0, 1'b0);
    for (int offset = -12; offset <= 4; offset++) begin
      foreach (repeated[index]) begin
        stream.push_back(repeated[index]);
      end
      write_start(1'b1);
      done_edge = last_write_edge + done_offset;
      wait_until(done_edge + offset);
      write_register(STATUS, 32'h1 << DONE, 4'h1);
      wait_until(done_edge + 4);
      read_register(STATUS, status);
      if (status[DONE] !== (last_write_edge <= done_edge)) begin
        fail($sformatf("DONE is %b after a clear at cycle %0d and a done at cycle %0d", status[DONE], last_write_edge,
                       done_edge));
      end
      if (last_write_edge == done_edge) begin
        meetings++;
      end
      status[DONE] = 1'b1;
      check_finished_pass(status, 1'b0);
      drain_results(0, 1'b0);
    end
    note($sformatf("DONE cleared at the edge of a new done in %0d of 17 tries", meetings));
    if (meetings == 0) begin
      fail("no clear of DONE met the edge that sets it");
    end
    clear_status();

    // STATUS read in each control cycle around the same done. A read transferred at the edge that sets
    // DONE returns the values before it, with BUSY still 1.
    meetings = 0;
    for (int offset = -8; offset <= 4; offset++) begin
      foreach (repeated[index]) begin
        stream.push_back(repeated[index]);
      end
      write_start(1'b1);
      done_edge = last_write_edge + done_offset;
      wait_until(done_edge + offset);
      read_register(STATUS, status);
      if (status[DONE] !== (last_read_edge > done_edge) || status[BUSY] !== (last_read_edge <= done_edge)) begin
        fail($sformatf("STATUS read at cycle %0d is %h with DONE set at cycle %0d", last_read_edge, status,
                       done_edge));
      end
      if (last_read_edge == done_edge) begin
        meetings++;
      end
      wait_done(status, 600);
      check_finished_pass(status, 1'b0);
      clear_status();
      drain_results(0, 1'b0);
    end
    note($sformatf("STATUS read at the edge of a new done in %0d of 13 tries", meetings));
    if (meetings == 0) begin
      fail("no STATUS read met the edge that sets DONE");
    end

    // Passes with BUSY read and a START written while busy
    axi_delay   = 0;
    element_gap = 50;
    for (int pass = 0; pass < 3; pass++) begin
      plan_vector(16, ANY, 10);
      run_pass(1, pass == 1, 0, 1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: resets
  // --------------------------------------------------------------------------

  // A read returns the core values sampled at the control edge before the one that transfers it
  function automatic bit sampled_in_core_reset();
    return core_in_reset(last_read_edge - 2);
  endfunction

  // STATUS, RESULTS and SEGMENTS while the core is in reset
  task automatic read_in_core_reset();
    logic [31:0] data;
    read_register(STATUS, data);
    if (sampled_in_core_reset() &&
        (data[CORE_RESET] !== 1'b1 || data[BUSY] || data[OVERFLOW] || data[LENGTH_ERROR] || data[START_PENDING])) begin
      fail($sformatf("STATUS is %h in core reset", data));
    end
    read_register(RESULTS, data);
    if (sampled_in_core_reset() && data !== '0) begin
      fail($sformatf("RESULTS is %h in core reset", data));
    end
    read_register(SEGMENTS, data);
    if (sampled_in_core_reset() && data !== '0) begin
      fail($sformatf("SEGMENTS is %h in core reset", data));
    end
    read_register(REVISION, data);
  endtask

  task automatic expect_idle_after_reset();
    logic [31:0] status;
    do begin
      read_register(STATUS, status);
    end while (last_read_edge - 2 <= core_rise + 2);
    if (status[BUSY] || status[DONE] || status[CORE_RESET] || status[START_PENDING] || status[OVERFLOW] ||
        status[LENGTH_ERROR]) begin
      fail($sformatf("STATUS is %h after a core reset", status));
    end
    if (status[ABORTED] !== aborted_expected) begin
      fail($sformatf("ABORTED is %b after a core reset, expected %b", status[ABORTED], aborted_expected));
    end
    if (status[START_IGNORED] || status[ABORTED]) begin
      write_register(STATUS, (32'h1 << START_IGNORED) | (32'h1 << ABORTED), 4'h1);
      aborted_expected = 1'b0;
    end
    expect_register(RESULTS, 32'h0);
    expect_register(SEGMENTS, 32'h0);
  endtask

  // A core reset, a control reset or both, in mid-traffic on one port
  task automatic reset_in_traffic(input bit core, input bit control, input int core_length, input int ctl_length,
                                  input int traffic, input bit first_start);
    longint      target;
    logic [31:0] status;
    logic [31:0] data;
    int          outcome;
    int          vectors;
    int          master_delay;
    int          access_wait;
    bit          pass_running;

    pass_running = 1'b0;
    element_gap  = rng.range(0, 30);
    drain_gap    = rng.range(0, 30);
    drain_stall  = rng.range(0, 40);
    axi_delay    = rng.range(0, 2);

    // Traffic
    case (traffic)
      0: begin
        vectors = 2;
        plan_vector(rng.range(10, 20), ANY, 15);
        plan_vector(rng.range(10, 20), ANY, 15);
        offer_plan();
        set_vectors(vectors);
        write_start(1'b1);
        target = beats_accepted + rng.range(2, 16);
        while (beats_accepted < target && cycle < last_write_edge + 400) @(posedge clk);
        pass_running = 1'b1;
      end
      1: begin
        for (int index = 0; index < 40; index++) begin
          drain_queue.push_back(rng.range(0, ROW_SPACE - 1));
        end
        wait_cycles(rng.range(4, 12));
      end
      default: begin
      end
    endcase

    // Reset, with register accesses going on. The delays are drawn before
    // the fork, because the order in which its branches start differs
    // between simulators.
    master_delay = control ? rng.range(0, 4) : 0;
    access_wait  = traffic == 2 || core && !control ? rng.range(0, 3) : 0;
    fork
      begin
        if (core && control) begin
          fork
            core_reset_for(core_length);
            ctl_reset_for(ctl_length, master_delay);
          join
        end else if (core) begin
          core_reset_for(core_length);
        end else begin
          ctl_reset_for(ctl_length, master_delay);
        end
      end
      begin
        if (traffic == 2 || core && !control) begin
          wait_cycles(access_wait);
          while (core_rise == FAR && !control || rst_n == 1'b0) begin
            if (core && !control) begin
              read_in_core_reset();
            end
            begin
              logic [31:0] setting;

              setting = rng.next() & 32'hFFFF_0000;
              setting = setting | 32'(rng.range(1, 4));
              axi_write(VECTORS, setting, 4'hF, outcome);
            end
            axi_read(VECTORS, data, outcome);
            axi_write(CONTROL, {30'd0, rng.chance(50), 1'b0}, 4'h1, outcome);
            axi_read(CONTROL, data, outcome);
            axi_read(REVISION, data, outcome);
          end
        end
      end
    join

    // A pass that the core reset cut alone is reported. Both resets fall at one edge, so the control
    // reset clears ABORTED two control edges after it is set.
    aborted_expected = core && !control && pass_running;

    // An access on every port in the first cycle after the reset ends, REVISION the first read
    drain_queue.push_back(rng.range(0, ROW_SPACE - 1));
    fork
      read_register(REVISION, data);
      if (core && first_start) begin
        for (int vector = 0; vector < int'(shadow_vectors); vector++) begin
          plan_vector(rng.range(1, 4), ANY, 20);
        end
        offer_plan();
        write_start(1'b1);
        wait_done(status, 1000);
        check_finished_pass(status, 1'b0);
        clear_status();
        drain_results(1, 1'b0);
      end else if (core) begin
        expect_idle_after_reset();
        plan_vector(rng.range(2, 6), ANY, 20);
        run_pass(1, rng.chance(50), 1, 1'b0);
      end else begin
        write_register(VECTORS, 32'(rng.range(2, 9)));
        expect_register(CONTROL, 32'h0);
        if (pass_running) begin
          wait_done(status, 2000);
          check_finished_pass(status, 1'b0);
          clear_status();
          drain_results(1, 1'b0);
        end else begin
          expect_register(STATUS, 32'h0, 32'hFFFF_FFFE);
        end
      end
    join
    wait_drained(2000);
  endtask

  task automatic test_resets();
    longint      finished_before;
    longint      beats_before;
    logic [31:0] status;
    logic [31:0] data;
    int          outcome;
    longint      start_edge;
    int          ignored_count;
    int          reported;
    int          core_length;
    int          ctl_length;
    int          answer;
    longint      answer_edge;
    beat_t       repeated[$];
    longint      done_offset;
    longint      done_delay;
    int          aborted_count;

    ignored_count = 0;
    reported      = 0;

    // A random start state
    test_random(2, 1'b0);

    // Each reset alone and both together, in mid-traffic, at the minimum length and longer
    for (int traffic = 0; traffic < 3; traffic++) begin
      reset_in_traffic(1'b1, 1'b0, 4, 8, traffic, 1'b1);
      reset_in_traffic(1'b1, 1'b0, rng.range(5, 20), 8, traffic, 1'b0);
      reset_in_traffic(1'b0, 1'b1, 4, 8, traffic, 1'b0);
      reset_in_traffic(1'b0, 1'b1, 4, rng.range(9, 20), traffic, 1'b0);
      reset_in_traffic(1'b1, 1'b1, 4, 8, traffic, traffic != 1);
    end
    core_length = rng.range(4, 12);
    ctl_length  = rng.range(8, 16);
    reset_in_traffic(1'b1, 1'b1, core_length, ctl_length, 0, 1'b0);

    // Core reset in each cycle around a start transfer, for one pass whose done is measured first
    axi_delay   = 0;
    element_gap = 0;
    drain_stall = 0;
    drain_gap   = 0;
    plan_vector(4, ANY, 20);
    foreach (plan[index]) begin
      repeated.push_back(plan[index]);
    end
    offer_plan();
    set_vectors(1);
    write_register(CONTROL, 32'h2, 4'h1);
    irq_edge = FAR;
    write_start(1'b1);
    start_edge = last_write_edge;
    wait_done(status, 600);
    done_offset = irq_edge - 2 - start_edge;
    check_finished_pass(status, 1'b0);
    clear_status();
    drain_results(0, 1'b0);
    write_register(CONTROL, 32'h0, 4'h1);
    for (int offset = -10; offset <= 12; offset++) begin
      set_vectors(1);
      foreach (repeated[index]) begin
        stream.push_back(repeated[index]);
      end
      beats_before = beats_accepted;
      fork
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
          end
          axi_write(CONTROL, 32'h1, 4'h1, outcome, 1'b1);
          start_edge = last_write_edge;
        end
        begin
          if (offset > 0) begin
            wait_cycles(offset);
          end
          core_reset_for(16);
        end
      join
      wait_until(core_rise + 3);
      start_outstanding = 1'b0;
      stream.delete();
      read_register(STATUS, status);
      if (status[BUSY] || status[CORE_RESET] || status[START_PENDING]) begin
        fail($sformatf("STATUS is %h after a core reset at offset %0d of a start", status, offset));
      end
      if (beats_accepted > beats_before && status[START_IGNORED]) begin
        fail($sformatf("a START whose pass took beats is reported ignored (offset %0d)", offset));
      end
      if (start_edge >= core_fall + 3 && start_edge + 4 <= core_rise && !status[START_IGNORED]) begin
        fail($sformatf("a START written in core reset is not reported ignored (offset %0d)", offset));
      end
      answer = model.start_answer(start_edge, core_fall + 3, core_rise + 2, start_edge + done_offset, 1'b0,
                                  answer_edge);
      if (status[START_IGNORED] !== (answer == ANSWER_IGNORED) || status[ABORTED] !== (answer == ANSWER_ABORTED) ||
          status[DONE] !== (answer == ANSWER_DONE)) begin
        fail($sformatf("STATUS is %h after a core reset at offset %0d of a start, expected bit %0d", status, offset,
                       answer));
      end
      if (status[START_IGNORED]) begin
        ignored_count++;
      end
      if (status[START_IGNORED] || status[ABORTED] || status[DONE]) begin
        write_register(STATUS, (32'h1 << DONE) | (32'h1 << START_IGNORED) | (32'h1 << ABORTED), 4'h1);
      end
      waiting_done = 1'b0;
      read_register(REVISION, data);
      plan_vector(2, ANY, 20);
      run_pass(1, 1'b0, 0, 1'b0);
    end

    note($sformatf("core resets around a START: %0d of 23 reported ignored", ignored_count));

    // Core reset in each cycle around a done transfer, from the last beat of one pass to some cycles after
    // its measured done
    repeated.delete();
    plan_vector(3, ANY, 20);
    foreach (plan[index]) begin
      repeated.push_back(plan[index]);
    end
    offer_plan();
    set_vectors(1);
    write_register(CONTROL, 32'h2, 4'h1);
    irq_edge = FAR;
    write_start(1'b1);
    wait_done(status, 600);
    done_delay = irq_edge - last_beat_edge;
    check_finished_pass(status, 1'b0);
    clear_status();
    drain_results(0, 1'b0);
    write_register(CONTROL, 32'h0, 4'h1);
    aborted_count = 0;
    for (int offset = 0; offset <= done_delay + 8; offset++) begin
      set_vectors(1);
      foreach (repeated[index]) begin
        stream.push_back(repeated[index]);
      end
      finished_before = passes_finished;
      write_start(1'b1);
      while (passes_finished == finished_before && cycle < last_write_edge + 200) @(posedge clk);
      wait_until(last_beat_edge + offset);
      core_reset_for(rng.range(4, 8));
      wait_until(core_rise + 3);
      read_register(STATUS, status);
      if (status[BUSY] || status[CORE_RESET] || status[START_PENDING] || status[START_IGNORED]) begin
        fail($sformatf("STATUS is %h after a core reset at offset %0d of a done", status, offset));
      end
      if (status[DONE] === status[ABORTED]) begin
        fail($sformatf("STATUS is %h after a core reset at offset %0d of a done, not one of DONE and ABORTED", status,
                       offset));
      end
      if (status[DONE]) begin
        // A reported pass has written every result
        reported++;
        model.commit_results();
        clear_status();
        drain_results(0, 1'b0);
      end else if (status[ABORTED]) begin
        aborted_count++;
        write_register(STATUS, 32'h1 << ABORTED, 4'h1);
      end
      waiting_done = 1'b0;
      read_register(REVISION, data);
      plan_vector(2, ANY, 20);
      run_pass(1, 1'b0, 0, 1'b0);
    end
    note($sformatf("core resets around a done transfer: %0d DONE and %0d ABORTED", reported, aborted_count));
    if (reported == 0 || aborted_count == 0) begin
      fail("the core resets around a done transfer did not reach both DONE and ABORTED");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: control reset
  // --------------------------------------------------------------------------

  task automatic test_ctlreset();
    logic [31:0] status;
    logic [31:0] data;
    int          outcome;
    longint      first;
    longint      done_delay;
    beat_t       repeated[$];
    int          outcomes[3];
    int          reported;
    int          ctl_length;
    int          master_delay;

    // Entry in each core cycle around a START write, the fabric's master reset with it
    outcomes = '{0, 0, 0};
    reported = 0;
    for (int depth = 4; depth >= 0; depth -= 2) begin
      retime = depth;
      for (int offset = 0; offset <= ((depth == 0) ? 4 : 9); offset++) begin
        axi_delay   = offset % 2;
        element_gap = 100;
        plan_vector(3, ANY, 20);
        offer_plan();
        set_vectors(1);
        fork
          axi_write(CONTROL, 32'h1, 4'h1, outcome, 1'b1);
          begin
            wait_cycles(offset);
            ctl_length    = rng.range(8, 12);
            master_delay  = rng.range(0, 4);
            ctl_reset_for(ctl_length, master_delay);
          end
        join

        // Exit: the first access after the reset
        outcomes[outcome]++;
        if (outcome == NOT_TAKEN) begin
          write_start(1'b1);
        end else begin
          write_register(VECTORS, 32'(rng.range(2, 9)));
          expect_register(CONTROL, 32'h0);
          set_vectors(1);
        end
        element_gap = 0;
        wait_done(status, 1000);
        check_finished_pass(status, 1'b0);
        clear_status();
        drain_results(0, 1'b0);
        wait_cycles(20);
      end
    end

    note($sformatf("START writes around a control reset: %0d not taken, %0d answered, %0d taken unanswered",
                   outcomes[NOT_TAKEN], outcomes[ANSWERED], outcomes[UNANSWERED]));

    // Entry during a read whose answer waits
    retime = 4;
    for (int offset = 0; offset <= 7; offset++) begin
      axi_delay = 4;
      fork
        axi_read(STATUS, data, outcome);
        begin
          wait_cycles(offset);
          ctl_reset_for(8, rng.range(0, 4));
        end
      join
      axi_delay = 0;
      read_register(REVISION, data);
      expect_register(VECTORS, 32'h1);
      expect_register(CONTROL, 32'h0);
    end

    // Cycles from the last beat to irq, with no reset, for one pass that every offset repeats
    retime      = 2;
    element_gap = 0;
    axi_delay   = 0;
    plan_vector(6, SPARSE, 20);
    foreach (plan[index]) begin
      repeated.push_back(plan[index]);
    end
    offer_plan();
    set_vectors(1);
    write_register(CONTROL, 32'h2, 4'h1);
    irq_edge = FAR;
    write_start(1'b1);
    wait_done(status, 1000);
    done_delay = irq_edge - last_beat_edge;
    note($sformatf("irq rises %0d cycles after the last beat", done_delay));
    check_finished_pass(status, 1'b0);
    clear_status();
    drain_results(0, 1'b0);

    // Entry in each core cycle around a done transfer. DONE set before the entry is cleared by the reset,
    // and one that reaches the control side later is reported after the exit.
    for (int offset = -5; offset <= done_delay + 6; offset++) begin
      retime = (offset % 2 == 0) ? 4 : 2;
      foreach (repeated[index]) begin
        stream.push_back(repeated[index]);
      end
      set_vectors(1);
      write_register(CONTROL, 32'h2, 4'h1);
      irq_edge = FAR;
      write_start(1'b1);
      while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
      first = first_beat_edge;
      wait_until(first + 5 + offset - 1);
      ctl_length   = rng.range(8, 12);
      master_delay = rng.range(0, 4);
      ctl_reset_for(ctl_length, master_delay);
      status = '0;
      for (int poll = 0; poll < 12 && !status[DONE]; poll++) begin
        read_register(STATUS, status);
      end
      if (irq_edge < ctl_fall + 3 && status[DONE]) begin
        fail($sformatf("DONE set before a control reset survives it (offset %0d)", offset));
      end
      if (irq_edge == FAR && entry_edge + 4 <= last_beat_edge + done_delay && !status[DONE]) begin
        fail($sformatf("no DONE after a control reset that began before the done transfer (offset %0d, last beat %0d, entry %0d, delay %0d)",
                       offset, last_beat_edge, entry_edge, done_delay));
      end
      if (status[DONE]) begin
        reported++;
        check_finished_pass(status, 1'b0);
        clear_status();
      end else begin
        expect_register(RESULTS, 32'(model.result_count()));
        waiting_done = 1'b0;
      end
      drain_results(0, 1'b0);
      read_register(REVISION, data);
    end
    note($sformatf("control resets around a done transfer: %0d of %0d passes reported DONE", reported, done_delay + 12));
    retime = 2;
  endtask

  // --------------------------------------------------------------------------
  // Test: aborts
  // --------------------------------------------------------------------------

  task automatic expect_irq(input logic expected, input string where);
    control_edge();
    if (irq !== expected) begin
      fail($sformatf("irq is %b, expected %b, %s", irq, expected, where));
    end
  endtask

  task automatic set_enables(input logic irq_enable, input logic error_enable);
    write_register(CONTROL, {29'd0, error_enable, irq_enable, 1'b0}, 4'h1);
  endtask

  // Bench state after a core reset that the test placed itself
  task automatic settle_core_reset();
    wait_until(core_rise + 3);
    start_outstanding = 1'b0;
    stream.delete();
    waiting_done = 1'b0;
  endtask

  // irq edge of an answer set at clk_ctl edge answer_edge, as the control port monitor records it
  task automatic check_answer(input logic [31:0] status, input int answer, input longint answer_edge,
                              input string where);
    logic [31:0] expected;
    logic        raised;
    expected = '0;
    expected[answer] = 1'b1;
    if ((status & 32'hA2) !== expected) begin
      fail($sformatf("STATUS is %h %s, expected bit %0d alone", status, where, answer));
    end
    raised = model.interrupt(expected, {29'd0, shadow_error_enable, shadow_irq_enable, 1'b0});
    if (raised && irq_edge != answer_edge + 2) begin
      fail($sformatf("irq seen at cycle %0d %s, expected %0d", irq_edge, where, answer_edge + 2));
    end
    if (!raised && irq_edge != FAR) begin
      fail($sformatf("irq rose at cycle %0d %s, with its enable clear", irq_edge, where));
    end
  endtask

  // A pass whose last beat is held back, so that it runs until a core reset cuts it
  task automatic open_endless_pass();
    plan_vector(6, SPARSE, 10);
    void'(plan.pop_back());
    offer_plan();
    set_vectors(1);
  endtask

  // Ignored starts: VECTORS 0, core busy, core in reset, each with ERROR_IRQ_ENABLE clear and set
  task automatic ignored_starts();
    logic [31:0] status;
    longint      start_edge;
    beat_t       last_beat;

    for (int error_enable = 0; error_enable < 2; error_enable++) begin
      // VECTORS 0
      set_enables(1'b1, error_enable[0]);
      write_register(VECTORS, 32'h0);
      irq_edge = FAR;
      write_start(1'b0);
      start_edge = last_write_edge;
      wait_cycles(8);
      read_register(STATUS, status);
      check_answer(status, ANSWER_IGNORED, start_edge + 2, "after a START with VECTORS 0");
      write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
      expect_irq(1'b0, "after START_IGNORED was cleared");

      // The ignored start opened no pass for a core reset to abort
      core_reset_for(4);
      settle_core_reset();
      expect_register(STATUS, 32'h0);

      // Core busy: the running pass still reports DONE. Its last beat is held back until the checks are
      // done, because a DONE before them would raise irq through IRQ_ENABLE.
      element_gap = 60;
      plan_vector(12, SPARSE, 10);
      last_beat = plan.pop_back();
      offer_plan();
      set_vectors(1);
      write_start(1'b1);
      while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
      irq_edge = FAR;
      write_start(1'b0);
      start_edge = last_write_edge;
      if (!busy_known) begin
        fail("the pass ended before the START written while busy");
      end
      wait_cycles(8);
      read_register(STATUS, status);
      check_answer(status, ANSWER_IGNORED, start_edge + 2, "after a START written while busy");
      write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
      expect_irq(1'b0, "after START_IGNORED was cleared in a pass");
      element_gap = 0;
      stream.push_back(last_beat);
      wait_done(status, 2000);
      check_finished_pass(status, 1'b0);
      clear_status();
      drain_results(0, 1'b0);

      // Core in reset
      set_enables(1'b0, error_enable[0]);
      set_vectors(1);
      fork
        core_reset_for(20);
        begin
          wait_cycles(5);
          irq_edge = FAR;
          write_start(1'b0);
          start_edge = last_write_edge;
        end
      join
      settle_core_reset();
      read_register(STATUS, status);
      check_answer(status, ANSWER_IGNORED, start_edge, "after a START written in core reset");
      expect_irq(error_enable[0], "with START_IGNORED set");
      write_register(STATUS, 32'h1 << START_IGNORED, 4'h1);
      expect_irq(1'b0, "after START_IGNORED was cleared");
    end
  endtask

  // Core reset in each core cycle from a START write to the end of its done handshake. Every START is
  // answered by exactly the bit that the model gives, and irq rises at that bit's edge when enabled.
  task automatic sweep_core_reset(input bit vary);
    logic [31:0] status;
    beat_t       repeated[$];
    longint      start_edge;
    longint      done_offset;
    longint      answer_edge;
    int          answer;
    int          counts[8];
    int          length;

    axi_delay   = 0;
    element_gap = 0;
    drain_gap   = 0;
    drain_stall = 0;
    counts      = '{default: 0};

    // Reference pass without a reset
    plan_vector(2, SPARSE, 30);
    foreach (plan[index]) begin
      repeated.push_back(plan[index]);
    end
    offer_plan();
    set_vectors(1);
    set_enables(1'b1, 1'b1);
    irq_edge = FAR;
    control_edge();
    write_start(1'b1);
    start_edge = last_write_edge;
    wait_done(status, 600);
    done_offset = irq_edge - 2 - start_edge;
    check_finished_pass(status, 1'b0);
    clear_status();
    drain_results(0, 1'b0);

    for (int offset = 0; offset <= done_offset + 10; offset++) begin
      length = vary ? rng.range(4, 9) : 4;
      if (vary) begin
        set_enables(offset % 2 == 1, offset % 4 >= 2);
      end
      foreach (repeated[index]) begin
        stream.push_back(repeated[index]);
      end
      irq_edge = FAR;
      control_edge();
      fork
        write_start(1'b1);
        begin
          wait_cycles(offset);
          core_reset_for(length);
        end
      join
      start_edge = last_write_edge;
      wait_until(start_edge + done_offset + 6);
      settle_core_reset();

      answer = model.start_answer(start_edge, core_fall + 3, core_rise + 2, start_edge + done_offset, 1'b0,
                                  answer_edge);
      counts[answer]++;
      read_register(STATUS, status);
      check_answer(status, answer, answer_edge, $sformatf("after a core reset %0d cycles from a START", core_fall - start_edge));
      expect_irq(model.interrupt(status, {29'd0, shadow_error_enable, shadow_irq_enable, 1'b0}), "before the clear");
      write_register(STATUS, 32'hA2, 4'h1);
      expect_irq(1'b0, "after the answer was cleared");
      if (answer == ANSWER_DONE) begin
        model.commit_results();
        drain_results(0, 1'b0);
      end
    end

    note($sformatf("core reset from a START to its done handshake: %0d DONE, %0d START_IGNORED, %0d ABORTED",
                   counts[ANSWER_DONE], counts[ANSWER_IGNORED], counts[ANSWER_ABORTED]));
    if (counts[ANSWER_DONE] == 0 || counts[ANSWER_IGNORED] == 0 || counts[ANSWER_ABORTED] == 0) begin
      fail("the sweep did not reach every answer");
    end
  endtask

  // DONE, START_IGNORED and ABORTED all set: a pass cut by a core reset, a START with VECTORS 0, a pass
  task automatic set_every_answer();
    logic [31:0] status;
    open_endless_pass();
    write_start(1'b1);
    while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
    core_reset_for(4);
    settle_core_reset();
    write_register(VECTORS, 32'h0);
    write_start(1'b0);
    plan_vector(2, ANY, 20);
    offer_plan();
    set_vectors(1);
    write_start(1'b1);
    status = '0;
    while (!status[DONE] && cycle < last_write_edge + 600) begin
      read_register(STATUS, status);
    end
    aborted_expected = 1'b1;
    check_finished_pass(status, 1'b1);
    aborted_expected = 1'b0;
    plan.delete();
  endtask

  task automatic clear_each_answer();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] control;
    int          bits[3];

    bits = '{DONE, START_IGNORED, ABORTED};
    foreach (bits[index]) begin
      set_enables(1'b0, 1'b0);
      set_every_answer();

      // Writes without the low strobe clear nothing
      expected = (32'h1 << DONE) | (32'h1 << START_IGNORED) | (32'h1 << ABORTED) | 32'(model.overflow) << OVERFLOW;
      write_register(STATUS, 32'hFFFF_FFFF, 4'(2 * rng.range(0, 7)));
      expect_register(STATUS, expected);

      // One bit cleared, the others still raise irq through their enables
      write_register(STATUS, 32'h1 << bits[index], 4'(2 * rng.range(0, 7) + 1));
      expected[bits[index]] = 1'b0;
      expect_register(STATUS, expected);
      for (int enables = 0; enables < 4; enables++) begin
        control = {29'd0, enables[1:0], 1'b0};
        set_enables(control[IRQ_ENABLE], control[ERROR_IRQ_ENABLE]);
        expect_irq(model.interrupt(expected, control), $sformatf("with STATUS %h and CONTROL %h", expected, control));
      end

      // Each enable written 0 while irq is high, the other term holding it
      set_enables(1'b1, 1'b1);
      expect_irq(1'b1, "with both enables and two answers set");
      control = 32'h6;
      for (int step = 0; step < 2; step++) begin
        control[(index + step) % 2 + 1] = 1'b0;
        set_enables(control[IRQ_ENABLE], control[ERROR_IRQ_ENABLE]);
        expect_irq(model.interrupt(expected, control), $sformatf("after CONTROL was written %h", control));
      end
      clear_status();
      drain_results(0, 1'b0);
    end
  endtask

  // Write strobes on CONTROL bit 2 with ABORTED set, and on STATUS bit 7
  task automatic strobe_patterns();
    logic [31:0] control;
    logic [31:0] data;
    logic [31:0] status;

    open_endless_pass();
    write_start(1'b1);
    while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
    core_reset_for(4);
    settle_core_reset();
    aborted_expected = 1'b1;
    control = {29'd0, shadow_error_enable, shadow_irq_enable, 1'b0};
    for (int strobe = 0; strobe < 16; strobe++) begin
      data    = {29'd0, ~control[ERROR_IRQ_ENABLE], rng.chance(50), 1'b0};
      data    = {rng.next() & 32'hFFFF_FFF8} | data;
      control = model.control_written(control, data, 4'(strobe));
      write_register(CONTROL, data, 4'(strobe));
      expect_register(CONTROL, control);
      expect_irq(control[ERROR_IRQ_ENABLE], $sformatf("with ABORTED set after CONTROL strobe %b", 4'(strobe)));
    end
    for (int strobe = 0; strobe < 16; strobe += 2) begin
      write_register(STATUS, (rng.next() & 32'hFFFF_FF7F) | 32'h80, 4'(strobe));
      expect_register(STATUS, 32'h1 << ABORTED);
    end
    for (int strobe = 1; strobe < 16; strobe += 2) begin
      if (strobe > 1) begin
        open_endless_pass();
        write_start(1'b1);
        while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
        core_reset_for(4);
        settle_core_reset();
      end
      write_register(STATUS, (rng.next() & 32'hFFFF_FF5D) | 32'h80, 4'(strobe));
      read_register(STATUS, status);
      if (status !== 32'h0) begin
        fail($sformatf("STATUS is %h after ABORTED was written 1 with strobe %b", status, 4'(strobe)));
      end
    end
    aborted_expected = 1'b0;
    plan.delete();
  endtask

  // A W1C of ABORTED transferred in each control cycle around the edge that sets it. The clear loses to the
  // set at that edge and wins one control edge later, and irq rises with the set in every case.
  task automatic clear_at_abort();
    logic [31:0] status;
    longint      abort_edge;
    longint      clear_edge;
    int          meetings;

    meetings  = 0;
    axi_delay = 0;
    retime    = 2;
    set_enables(1'b0, 1'b1);
    for (int offset = -8; offset <= 6; offset++) begin
      open_endless_pass();
      write_start(1'b1);
      while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
      irq_edge = FAR;
      control_edge();
      fork
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
          end
          write_register(STATUS, 32'h1 << ABORTED, 4'h1);
        end
        begin
          if (offset > 0) begin
            wait_cycles(offset);
          end
          core_reset_for(4);
        end
      join
      clear_edge = last_write_edge;
      abort_edge = core_fall + 3 + ((core_fall + 3 - clear_edge) & 1);
      settle_core_reset();
      read_register(STATUS, status);
      if (status !== ((clear_edge <= abort_edge) ? 32'h1 << ABORTED : 32'h0)) begin
        fail($sformatf("STATUS is %h after ABORTED set at cycle %0d and cleared at %0d", status, abort_edge,
                       clear_edge));
      end
      if (irq_edge != abort_edge + 2) begin
        fail($sformatf("irq seen at cycle %0d with ABORTED set at %0d and cleared at %0d", irq_edge, abort_edge,
                       clear_edge));
      end
      expect_irq(status[ABORTED], "after a clear around the setting of ABORTED");
      if (clear_edge == abort_edge) begin
        meetings++;
      end
      if (status[ABORTED]) begin
        write_register(STATUS, 32'h1 << ABORTED, 4'h1);
      end
      plan.delete();
    end
    note($sformatf("ABORTED cleared at the edge that sets it in %0d of 15 tries", meetings));
    if (meetings == 0) begin
      fail("no clear of ABORTED met the edge that sets it");
    end
  endtask

  // Control reset in each core cycle around a START write, with START_IGNORED and irq high as it begins,
  // then a core reset once the control domain is out of reset. The pass that the START began is open
  // through the control reset and is reported ABORTED.
  task automatic ctl_reset_then_abort();
    logic [31:0] status;
    int          outcome;
    int          taken;
    longint      first;

    taken  = 0;
    retime = 2;
    for (int offset = 0; offset <= 12; offset++) begin
      axi_delay = 0;
      write_register(VECTORS, 32'h0);
      set_enables(1'b0, 1'b1);
      write_start(1'b0);
      expect_irq(1'b1, "with START_IGNORED and ERROR_IRQ_ENABLE set");
      open_endless_pass();
      control_edge();
      fork
        axi_write(CONTROL, 32'h5, 4'h1, outcome, 1'b1);
        begin
          wait_cycles(offset);
          begin
            int master_delay;
            int length;

            master_delay = rng.range(0, 4);
            length       = rng.range(8, 12);
            ctl_reset_for(length, master_delay);
          end
        end
      join
      if (outcome == NOT_TAKEN) begin
        write_start(1'b1);
      end else begin
        taken++;
      end
      wait_until(ctl_rise + 12);
      while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
      expect_register(STATUS, 32'h1 << BUSY);
      set_enables(1'b0, 1'b1);
      irq_edge = FAR;
      core_reset_for(4);
      settle_core_reset();
      first = core_fall + 3;
      read_register(STATUS, status);
      if (status !== (32'h1 << ABORTED)) begin
        fail($sformatf("STATUS is %h after a core reset cut a pass that ran through a control reset (offset %0d)",
                       status, offset));
      end
      if (irq_edge < first + 2 || irq_edge > first + 3) begin
        fail($sformatf("irq seen at cycle %0d after a core reset acting at %0d", irq_edge, first));
      end
      write_register(STATUS, 32'h1 << ABORTED, 4'h1);
      expect_irq(1'b0, "after ABORTED was cleared");
      plan.delete();
    end
    note($sformatf("control resets around a START: %0d of 13 STARTs transferred", taken));

    // A core reset inside a control reset forgets the pass, so a later core reset reports nothing
    open_endless_pass();
    write_start(1'b1);
    while (!busy_known && cycle < last_write_edge + 200) @(posedge clk);
    fork
      ctl_reset_for(16, 0);
      begin
        wait_cycles(4);
        core_reset_for(4);
      end
    join
    settle_core_reset();
    wait_until(ctl_rise + 12);
    set_enables(1'b1, 1'b1);
    expect_register(STATUS, 32'h0);
    core_reset_for(4);
    settle_core_reset();
    expect_register(STATUS, 32'h0);
    expect_irq(1'b0, "after a pass was forgotten in a control reset");
    plan.delete();
  endtask

  // A pass that finishes while the control domain is in reset, and a core reset in each core cycle around
  // the exit. Sampled in the control reset, it forgets the pass. First sampled at r+12, it loses the done
  // request of a pass still open, which is reported ABORTED. Later, DONE is taken at r+12.
  task automatic ctl_reset_over_done();
    logic [31:0] status;
    beat_t       repeated[$];
    longint      done_delay;
    int          answer;
    int          counts[8];

    retime      = 2;
    axi_delay   = 0;
    element_gap = 0;
    counts      = '{default: 0};
    plan_vector(3, SPARSE, 20);
    foreach (plan[index]) begin
      repeated.push_back(plan[index]);
    end
    offer_plan();
    set_vectors(1);
    set_enables(1'b1, 1'b1);
    irq_edge = FAR;
    write_start(1'b1);
    wait_done(status, 600);
    done_delay = irq_edge - last_beat_edge;
    check_finished_pass(status, 1'b0);
    clear_status();
    drain_results(0, 1'b0);

    for (int delay = 1; delay <= 11; delay++) begin
      foreach (repeated[index]) begin
        stream.push_back(repeated[index]);
      end
      set_enables(1'b1, 1'b1);
      write_start(1'b1);
      while (!waiting_done && cycle < last_write_edge + 200) @(posedge clk);
      ctl_reset_for(32'(done_delay) + 4, 0);
      wait_until(ctl_rise + delay - 1);
      core_reset_for(4);
      settle_core_reset();
      wait_until(ctl_rise + 14);
      answer = (core_fall + 3 <= ctl_rise + 10) ? 0 : (core_fall + 3 == ctl_rise + 11) ? ANSWER_ABORTED : ANSWER_DONE;
      counts[answer]++;
      read_register(STATUS, status);
      if ((status & 32'hA2) !== ((answer == 0) ? 32'h0 : 32'h1 << answer)) begin
        fail($sformatf("STATUS is %h after a core reset acting %0d cycles after a control reset, expected bit %0d",
                       status, core_fall + 3 - ctl_rise, answer));
      end
      if (status[DONE]) begin
        model.commit_results();
      end
      clear_status();
      drain_results(0, 1'b0);
    end
    note($sformatf("core resets around a control reset exit: %0d forgotten, %0d ABORTED, %0d DONE", counts[0],
                   counts[ANSWER_ABORTED], counts[ANSWER_DONE]));
  endtask

  task automatic test_aborts();
    axi_delay   = 0;
    element_gap = 0;
    drain_gap   = 0;
    drain_stall = 0;
    ignored_starts();
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    clear_each_answer();
    strobe_patterns();
    clear_at_abort();
    ctl_reset_then_abort();
    ctl_reset_over_done();

    // A pass after it all
    set_enables(1'b1, 1'b1);
    plan_vector(3, ANY, 20);
    run_pass(1, 1'b1, 1, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Depth check
  // --------------------------------------------------------------------------

  // Every run ends by reading REVISION, whose block identifier names the
  // depth, so that each run fails against a build of the other depth. The
  // read lies within the last 20 cycles and prints nothing when it passes.
  bit depth_checked = 1'b0;

  task automatic check_depth();
    logic [31:0] data;
    logic [31:0] expected;
    int          outcome;
    expected  = model.revision();
    axi_delay = 0;
    axi_read(REVISION, data, outcome);
    if (outcome != ANSWERED) begin
      fail("REVISION read at the end of the run not answered");
    end else if (data !== expected) begin
      fail($sformatf("the build is not of %0d rows: REVISION reads %h, expected %h", ROWS, data, expected));
    end
    depth_checked = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  function automatic void read_settings();
    period_ns = 0.909;
    test_name = "random";
    seed      = 1;
    lanes     = 8;
    retime    = 2;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
`ifdef KAZBEK_SRU_LANES
    lanes     = `KAZBEK_SRU_LANES;
`endif
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("retime=%d", retime));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns   = period_ns - high_ns;
    drive_ns = $floor(period_ns * 125.0) / 1000.0;
  endfunction

  initial begin
    // Registers that start at random fail the RTL's assertions until the reset has reached them
    $assertoff(0);
    assertions_on    = 1'b0;
    phase_held_edges = 0;
    core_quiet_edges = 0;

    // Bench state
    clk             = 1'b0;
    rst_n           = 1'b0;
    ctl_rst_n       = 1'b0;
    elem_valid      = 1'b0;
    elem_data       = '0;
    elem_mask       = '0;
    elem_head       = '0;
    elem_last       = 1'b0;
    drain_req_valid = 1'b0;
    drain_req_row   = '0;
    drain_rsp_ready = 1'b0;
    axi_awvalid     = 1'b0;
    axi_awaddr      = '0;
    axi_wvalid      = 1'b0;
    axi_wdata       = '0;
    axi_wstrb       = '0;
    axi_bready      = 1'b0;
    axi_arvalid     = 1'b0;
    axi_araddr      = '0;
    axi_rready      = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;

    cycle                 = 0;
    phase_line            = '0;
    errors                = 0;
    finished              = 1'b0;
    monitors_on           = 1'b0;
    core_fall             = -1;
    core_rise             = FAR;
    ctl_fall              = -1;
    ctl_rise              = FAR;
    fabric_reset          = 1'b1;
    element_gap           = 0;
    element_withdraw      = 0;
    start_outstanding     = 1'b0;
    start_vectors         = 16'd1;
    first_beat_edge       = 0;
    last_beat_edge        = 0;
    busy_known            = 1'b0;
    waiting_done          = 1'b0;
    element_reset_handled = 1'b1;
    passes_finished       = 0;
    passes_aborted        = 0;
    beats_accepted        = 0;
    drain_gap             = 0;
    drain_stall           = 0;
    drain_stall_length    = 4;
    drain_stall_left      = 0;
    drain_dirty           = 1'b0;
    drain_burst           = 1'b0;
    drain_burst_started   = 1'b0;
    drain_hold            = 1'b0;
    drain_held_data       = '0;
    drain_answered        = 1'b0;
    drain_reset_handled   = 1'b1;
    ready_high_from       = FAR;
    responses_checked     = 0;
    shadow_vectors        = 16'd1;
    shadow_irq_enable     = 1'b0;
    shadow_error_enable   = 1'b0;
    aborted_expected      = 1'b0;
    axi_delay             = 1;
    writes_open           = 0;
    reads_open            = 0;
    write_lock            = 1'b0;
    read_lock             = 1'b0;
    starts_written        = 0;
    last_write_edge       = 0;
    last_read_edge        = 0;
    previous_phase        = 1'b0;
    previous_outputs      = '0;
    b_hold                = 1'b0;
    b_held                = '0;
    r_hold                = 1'b0;
    r_held                = '0;
    entry_seen            = 1'b1;
    entry_edge            = 0;
    irq_edge              = FAR;
    handshake_edge        = FAR;
    write_offered         = 1'b0;
    write_ready_seen      = 1'b0;
    write_pending         = 1'b0;
    write_kept            = 1'b0;
    write_transferred     = 1'b0;
    read_kept             = 1'b0;
    read_transferred      = 1'b0;
    pass_start_edge       = 0;
    drain_stall_shortest  = 0;
    drain_held_off        = 0;
    drain_stalled_for     = 0;
    drain_latency_most    = 0;
    drain_pause_from      = FAR;
    drain_resume_edge     = FAR;
    plan.delete();
    stream.delete();
    rates.delete();
    drain_queue.delete();
    drain_expected.delete();

    read_settings();
    watchdog_limit = 400000;
    rng         = new(longint'(seed));
    rng_element = new(longint'(seed) + 101);
    rng_drain   = new(longint'(seed) + 202);
    rng_axi     = new(longint'(seed) + 303);
    model       = new(lanes, ROWS);

    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    join_none

`ifdef KAZBEK_SRU_LANES
    if (lanes != `KAZBEK_SRU_LANES) begin
      fail($sformatf("the model has %0d lanes and the design %0d", lanes, `KAZBEK_SRU_LANES));
      finish_bench();
    end
`endif

    if (check_model(ROWS) != 0) begin
      fail("the reference model fails its known answers");
      finish_bench();
    end

    note($sformatf("test %s, seed %0d, period %0.3f ns, %0d lanes, phase retimed by %0d", test_name, seed, period_ns,
                   lanes, retime));
    power_up();

    case (test_name)
      "workload":     test_workload();
      "random":       test_random(30, 1'b0);
      "backpressure": test_random(20, 1'b1);
      "passend":      test_passend();
      "overflow":     test_overflow();
      "long":         test_long();
      "registers":    test_registers();
      "resets":       test_resets();
      "ctlreset":     test_ctlreset();
      "aborts":       test_aborts();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    fork
      check_depth();
    join_none
    wait_cycles(20);
    if (!depth_checked) begin
      fail("REVISION read at the end of the run not answered within 20 cycles");
    end
    note($sformatf("%0d passes, %0d beats, %0d drain rows checked, %0d passes cut by reset", passes_finished,
                   beats_accepted, responses_checked, passes_aborted));
    note($sformatf("drain responses with drain_rsp_ready high took up to %0d cycles", drain_latency_most));
    report_port_checks();
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
