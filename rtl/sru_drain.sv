// ============================================================================
// sru_drain.sv
// Drain port, response queue and bank port sharing
// ============================================================================

module sru_drain (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             busy,

  input  logic             drain_req_valid,
  output logic             drain_req_ready,
  input  logic [7:0]       drain_req_row,
  output logic             drain_rsp_valid,
  input  logic             drain_rsp_ready,
  output logic [511:0]     drain_rsp_data,

  input  logic [7:0]       write_enable,
  input  logic [7:0][7:0]  write_row,
  input  logic [7:0][63:0] write_data,

  output logic [7:0]       bank_chip_enable,
  output logic [7:0]       bank_write_enable,
  output logic [7:0][7:0]  bank_address,
  output logic [7:0][63:0] bank_write_data,
  input  logic [7:0][63:0] bank_read_data
);

  // Four rows cover the three cycles from acceptance to the response
  // register plus the cycle that the registered ready needs to fall.
  localparam int SLOTS   = 4;
  localparam int ENTRIES = SLOTS - 1;

  logic                      request_ready;
  logic                      request_valid;
  logic [7:0]                request_row;
  logic                      read_valid;
  logic [511:0]              read_row;

  logic                      response_valid;
  logic [511:0]              response_data;
  logic [ENTRIES-1:0][511:0] queue_data;
  logic [1:0]                queue_count;
  logic [1:0]                queue_head;
  logic [1:0]                queue_tail;

  logic                      accept;
  logic                      depart;
  logic                      response_free;
  logic                      queue_pop;
  logic                      queue_push;
  logic [1:0]                queue_count_next;
  logic                      response_valid_next;
  logic [2:0]                slots_next;

  // --------------------------------------------------------------------------
  // Port outputs
  // --------------------------------------------------------------------------

  assign drain_req_ready = request_ready & ~busy & ~core_reset;
  assign drain_rsp_valid = response_valid & ~core_reset;
  assign drain_rsp_data  = response_data;

  assign accept = drain_req_valid & drain_req_ready;
  assign depart = drain_rsp_valid & drain_rsp_ready;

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
    request_row <= drain_req_row;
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
  // Response register and queue
  // --------------------------------------------------------------------------

  assign response_free = ~response_valid | depart;
  assign queue_pop     = response_free & (queue_count != 2'd0);
  assign queue_push    = read_valid & ~(response_free & (queue_count == 2'd0));

  assign response_valid_next = ~response_free | queue_pop | read_valid;
  assign queue_count_next    = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
    end
  end

  // Port register, loaded through its enable and never clock-gated
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      response_data <= queue_data[queue_head];
    end else if (response_free & read_valid) begin
      response_data <= read_row;
    end
  end

  // The tail entry is free whenever a row arrives, so every arriving row is
  // written there and only the push moves the tail. This keeps
  // drain_rsp_ready off the enables of the queue entries.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      queue_data[queue_tail] <= read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= 2'd0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(ENTRIES - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'(ENTRIES - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
    end
  end

  tail_free_on_arrival : assert property (
    @(posedge clk) disable iff (core_reset) read_valid |-> queue_count != 2'(ENTRIES)
  );

  // --------------------------------------------------------------------------
  // Request ready
  // --------------------------------------------------------------------------

  // Rows accepted and not yet delivered after this edge. The ready for the
  // next cycle must leave room for one more without knowing whether a
  // response will leave then.
  assign slots_next = 3'(accept) + 3'(request_valid) + 3'(queue_count_next) + 3'(response_valid_next);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_ready <= 1'b1;
    end else begin
      request_ready <= slots_next < 3'(SLOTS);
    end
  end

endmodule
