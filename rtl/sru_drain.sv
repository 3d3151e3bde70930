// ============================================================================
// sru_drain.sv
// Drain port, response queue and bank port sharing
// ============================================================================

module sru_drain #(
  parameter  int ROWS     = 256,
  localparam int ROW_BITS = $clog2(ROWS)
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_en,
  input  logic                            busy,

  input  logic                            drain_req_valid,
  output logic                            drain_req_ready,
  // Rows of the banks' depth: at 128 rows bit 7 is not read, so rows 128 to
  // 255 read rows 0 to 127
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                      drain_req_row,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            drain_rsp_valid,
  input  logic                            drain_rsp_ready,
  output logic [511:0]                    drain_rsp_data,

  input  logic [7:0]                      write_enable,
  input  logic [7:0][ROW_BITS-1:0]        write_row,
  input  logic [7:0][63:0]                write_data,

  output logic [7:0]                      bank_chip_enable,
  output logic [7:0]                      bank_write_enable,
  output logic [7:0][ROW_BITS-1:0]        bank_address,
  output logic [7:0][63:0]                bank_write_data,
  input  logic [7:0][63:0]                bank_read_data
);

  // Four rows cover the three cycles from acceptance to the response
  // register plus the cycle that the registered ready needs to fall.
  localparam int SLOTS   = 4;
  localparam int ENTRIES = SLOTS - 1;

  // Request ready, response valid, queue count, head and tail
  localparam logic [7:0] CONTROL_RESET = 8'b1000_0000;

  logic                      request_ready;
  logic                      request_valid;
  logic [ROW_BITS-1:0]       request_row;
  logic                      read_valid;
  logic [511:0]              read_row;

  logic                      response_valid;
  logic [511:0]              response_data;
  logic [ENTRIES-1:0][511:0] queue_data;
  logic [1:0]                queue_count;
  logic [1:0]                queue_head;
  logic [1:0]                queue_tail;

  logic                      accept;
  logic [1:0]                queue_head_step;
  logic [1:0]                queue_tail_step;

  logic                      response_free_taken;
  logic                      queue_pop_taken;
  logic                      queue_push_taken;
  logic                      response_valid_taken;
  logic [511:0]              queue_head_data;
  logic [511:0]              response_data_taken;
  logic [1:0]                queue_count_taken;
  logic [1:0]                queue_head_taken;
  logic [1:0]                queue_tail_taken;
  logic [2:0]                slots_taken;

  logic                      queue_push_held;
  logic                      response_valid_held;
  logic [511:0]              response_data_held;
  logic [1:0]                queue_count_held;
  logic [1:0]                queue_tail_held;
  logic [2:0]                slots_held;

  logic [7:0]                control_taken;
  logic [7:0]                control_held;
  logic [7:0]                control_next;
  logic [511:0]              response_data_next;

  // --------------------------------------------------------------------------
  // Port outputs
  // --------------------------------------------------------------------------

  assign drain_req_ready = request_ready & ~busy & ~core_reset;
  assign drain_rsp_valid = response_valid & ~core_reset;
  assign drain_rsp_data  = response_data;

  assign accept = drain_req_valid & drain_req_ready;

  // --------------------------------------------------------------------------
  // Request register and bank read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      request_valid <= accept;
      read_valid    <= request_valid;
    end
  end

  // Used only in the cycle after acceptance, so it loads every cycle
  always_ff @(posedge clk) begin
    request_row <= drain_req_row[ROW_BITS-1:0];
  end

  // Scatter writes own a bank while enabled. Reads only follow requests
  // taken while no pass is busy, so the two never meet.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_chip_enable[bank]  = write_enable[bank] | request_valid;
      bank_write_enable[bank] = write_enable[bank];
      bank_address[bank]      = write_enable[bank] ? write_row[bank] : request_row;
      bank_write_data[bank]   = write_data[bank];
    end
  end

  assign read_row = bank_read_data;

  bank_read_or_write : assert property (
    @(posedge clk) disable iff (core_reset) request_valid |-> write_enable == 8'd0
  );

  // --------------------------------------------------------------------------
  // Next state with the ready high
  // --------------------------------------------------------------------------

  // Every register that drain_rsp_ready reaches has two next values, both
  // computed from registers and the bank read data, and the ready pin drives
  // only the select between them. With the ready high a valid response
  // leaves at this edge.
  assign response_free_taken  = ~response_valid | drain_rsp_valid;
  assign queue_pop_taken      = response_free_taken & (queue_count != 2'd0);
  assign queue_push_taken     = read_valid & ~(response_free_taken & (queue_count == 2'd0));
  assign response_valid_taken = ~response_free_taken | queue_pop_taken | read_valid;
  assign queue_count_taken    = queue_count + {1'b0, queue_push_taken} - {1'b0, queue_pop_taken};

  assign queue_head_step  = (queue_head == 2'(ENTRIES - 1)) ? 2'd0 : queue_head + 2'd1;
  assign queue_tail_step  = (queue_tail == 2'(ENTRIES - 1)) ? 2'd0 : queue_tail + 2'd1;
  assign queue_head_taken = queue_pop_taken ? queue_head_step : queue_head;
  assign queue_tail_taken = queue_push_taken ? queue_tail_step : queue_tail;

  // The head never reaches 3, and that code reads entry 0 so that the
  // netlist has one defined value there.
  always_comb begin
    case (queue_head)
      2'd1:    queue_head_data = queue_data[1];
      2'd2:    queue_head_data = queue_data[2];
      default: queue_head_data = queue_data[0];
    endcase
  end

  always_comb begin
    if (queue_pop_taken) begin
      response_data_taken = queue_head_data;
    end else if (response_free_taken & read_valid) begin
      response_data_taken = read_row;
    end else begin
      response_data_taken = response_data;
    end
  end

  // --------------------------------------------------------------------------
  // Next state with the ready low
  // --------------------------------------------------------------------------

  // A valid response stays. Rows wait in the queue only behind a valid
  // response, so nothing pops and the head holds.
  assign queue_push_held     = read_valid & response_valid;
  assign response_valid_held = response_valid | read_valid;
  assign queue_count_held    = queue_count + {1'b0, queue_push_held};
  assign queue_tail_held     = queue_push_held ? queue_tail_step : queue_tail;

  always_comb begin
    if (~response_valid & read_valid) begin
      response_data_held = read_row;
    end else begin
      response_data_held = response_data;
    end
  end

  queue_behind_response : assert property (
    @(posedge clk) disable iff (core_reset) queue_count != 2'd0 |-> response_valid
  );

  // --------------------------------------------------------------------------
  // Request ready
  // --------------------------------------------------------------------------

  // Rows accepted and not yet delivered after this edge. The ready for the
  // next cycle must leave room for one more without knowing whether a
  // response will leave then.
  assign slots_taken = 3'(accept) + 3'(request_valid) + 3'(queue_count_taken) + 3'(response_valid_taken);
  assign slots_held  = 3'(accept) + 3'(request_valid) + 3'(queue_count_held) + 3'(response_valid_held);

  // --------------------------------------------------------------------------
  // Select on the ready
  // --------------------------------------------------------------------------

  // Reset is folded into both values, so that no gate follows the select.
  always_comb begin
    if (core_reset) begin
      control_taken = CONTROL_RESET;
      control_held  = CONTROL_RESET;
    end else begin
      control_taken = {slots_taken < 3'(SLOTS), response_valid_taken, queue_count_taken, queue_head_taken, queue_tail_taken};
      control_held  = {slots_held < 3'(SLOTS), response_valid_held, queue_count_held, queue_head, queue_tail_held};
    end
  end

  sru_select #(
    .WIDTH (8)
  ) u_control_select (
    .select (drain_rsp_ready),
    .high   (control_taken),
    .low    (control_held),
    .out    (control_next)
  );

  sru_select #(
    .WIDTH (512)
  ) u_response_select (
    .select (drain_rsp_ready),
    .high   (response_data_taken),
    .low    (response_data_held),
    .out    (response_data_next)
  );

  // --------------------------------------------------------------------------
  // Response register and queue
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    {request_ready, response_valid, queue_count, queue_head, queue_tail} <= control_next;
  end

  // Port register, never clock-gated
  always_ff @(posedge clk) begin
    response_data <= response_data_next;
  end

  // The tail entry is free whenever a row arrives, so every arriving row is
  // written there and only the push moves the tail. Each entry's gate is
  // enabled from the read_valid and tail registers alone, which keeps
  // drain_rsp_ready off the enables of the queue entries.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         entry_clock;
    logic [511:0] entry_word;

    sru_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid & (queue_tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= read_row;
    end

    assign queue_data[entry] = entry_word;
  end

  tail_free_on_arrival : assert property (
    @(posedge clk) disable iff (core_reset) read_valid |-> queue_count != 2'(ENTRIES)
  );

endmodule
