// ============================================================================
// sru_control.sv
// AXI4-Lite control and status registers
// ============================================================================

module sru_control #(
  // Width of the result count, and the value that REVISION reads
  parameter int          COUNT_BITS = 12,
  parameter logic [31:0] REVISION   = 32'h5352_0401
) (
  input  logic        clk_ctl,
  input  logic        ctl_reset,

  // Address bits 1:0 and the upper write strobes select nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        start_request,
  output logic [15:0] vectors_setting,
  input  logic        start_ack,
  input  logic        start_accepted,
  input  logic        done_request,
  output logic        done_ack,
  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic [COUNT_BITS-1:0] result_count,
  input  logic [31:0] segment_count,
  input  logic        length_error,
  input  logic        overflow
);

  localparam logic [5:0] CONTROL_WORD  = 6'h00;
  localparam logic [5:0] VECTORS_WORD  = 6'h01;
  localparam logic [5:0] STATUS_WORD   = 6'h02;
  localparam logic [5:0] RESULTS_WORD  = 6'h03;
  localparam logic [5:0] SEGMENTS_WORD = 6'h04;
  localparam logic [5:0] REVISION_WORD = 6'h05;

  localparam logic [15:0] BLOCK_ID       = REVISION[31:16];
  localparam logic [7:0]  BASE_REVISION  = REVISION[15:8];
  localparam logic [7:0]  METAL_REVISION = REVISION[7:0];

  localparam int START_BIT            = 0;
  localparam int IRQ_ENABLE_BIT       = 1;
  localparam int ERROR_IRQ_ENABLE_BIT = 2;
  localparam int DONE_BIT             = 1;
  localparam int START_IGNORED_BIT    = 5;
  localparam int ABORTED_BIT          = 7;

  logic        write_ready;
  logic        write_response;
  logic        read_response;
  logic [31:0] read_data;
  logic        write_fire;
  logic        read_fire;
  logic        response_taken;
  logic        read_taken;
  logic [5:0]  write_word;
  logic [5:0]  read_word;

  logic        irq_enable;
  logic        error_irq_enable;
  logic [15:0] vectors;
  logic        done;
  logic        start_ignored;
  logic        pass_open;
  logic        aborted;

  logic        busy_status;
  logic        core_reset_status;
  logic        overflow_status;
  logic        length_error_status;
  logic [COUNT_BITS-1:0] result_count_status;
  logic [31:0] segment_count_status;

  logic        control_write;
  logic        vectors_write;
  logic        status_write;
  logic        start_write;
  logic        start_raise;
  logic        start_dropped;
  logic        start_refused;
  logic        ignored_set;
  logic        ignored_clear;
  logic        done_set;
  logic        done_clear;
  logic        pass_opened;
  logic        done_taken;
  logic        aborted_set;
  logic        aborted_clear;
  logic [31:0] read_value;
  logic [7:0]  metal_revision;

  // --------------------------------------------------------------------------
  // Port outputs
  // --------------------------------------------------------------------------

  // Every handshake output is decoded from registers and masked by the
  // control reset, itself a clk_ctl register. No AXI input reaches an output.
  assign axi_awready = write_ready & ~ctl_reset;
  assign axi_wready  = write_ready & ~ctl_reset;
  assign axi_bvalid  = write_response & ~ctl_reset;
  assign axi_bresp   = 2'b00;
  assign axi_arready = ~read_response & ~ctl_reset;
  assign axi_rvalid  = read_response & ~ctl_reset;
  assign axi_rdata   = read_data;
  assign axi_rresp   = 2'b00;
  assign irq         = ((done & irq_enable) | ((start_ignored | aborted) & error_irq_enable)) & ~ctl_reset;

  assign vectors_setting = vectors;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  assign write_fire     = axi_awvalid & axi_awready & axi_wvalid & axi_wready;
  assign response_taken = axi_bvalid & axi_bready;
  assign write_word     = axi_awaddr[7:2];

  // Both readies rise for one cycle once address and data are offered and
  // the previous response has been taken.
  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= ~write_ready & axi_awvalid & axi_wvalid & ~write_response;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      write_response <= 1'b0;
    end else if (write_fire) begin
      write_response <= 1'b1;
    end else if (response_taken) begin
      write_response <= 1'b0;
    end
  end

  assign control_write = write_fire & (write_word == CONTROL_WORD) & axi_wstrb[0];
  assign vectors_write = write_fire & (write_word == VECTORS_WORD);
  assign status_write  = write_fire & (write_word == STATUS_WORD) & axi_wstrb[0];
  assign start_write   = control_write & axi_wdata[START_BIT];

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  assign read_fire  = axi_arvalid & axi_arready;
  assign read_taken = axi_rvalid & axi_rready;
  assign read_word  = axi_araddr[7:2];

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      read_response <= 1'b0;
    end else if (read_fire) begin
      read_response <= 1'b1;
    end else if (read_taken) begin
      read_response <= 1'b0;
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      CONTROL_WORD: begin
        read_value[IRQ_ENABLE_BIT]       = irq_enable;
        read_value[ERROR_IRQ_ENABLE_BIT] = error_irq_enable;
      end
      VECTORS_WORD: begin
        read_value[15:0] = vectors;
      end
      STATUS_WORD: begin
        read_value[7:0] = {aborted, start_request, start_ignored, length_error_status, overflow_status,
                           core_reset_status, done, busy_status};
      end
      RESULTS_WORD: begin
        read_value[COUNT_BITS-1:0] = result_count_status;
      end
      SEGMENTS_WORD: begin
        read_value = segment_count_status;
      end
      REVISION_WORD: begin
        read_value = {BLOCK_ID, BASE_REVISION, metal_revision};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // Taken from the values before this edge, so a read meeting a write of
  // the same register returns the old value
  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      read_data <= 32'd0;
    end else if (read_fire) begin
      read_data <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Revision
  // --------------------------------------------------------------------------

  // The metal revision comes from tie cells rather than constants, so that
  // a metal-only change can step it. The other fields may fold into the mux.
  sru_metal_bit #(.VALUE(METAL_REVISION[0])) u_metal_bit_0 (.value(metal_revision[0]));
  sru_metal_bit #(.VALUE(METAL_REVISION[1])) u_metal_bit_1 (.value(metal_revision[1]));
  sru_metal_bit #(.VALUE(METAL_REVISION[2])) u_metal_bit_2 (.value(metal_revision[2]));
  sru_metal_bit #(.VALUE(METAL_REVISION[3])) u_metal_bit_3 (.value(metal_revision[3]));
  sru_metal_bit #(.VALUE(METAL_REVISION[4])) u_metal_bit_4 (.value(metal_revision[4]));
  sru_metal_bit #(.VALUE(METAL_REVISION[5])) u_metal_bit_5 (.value(metal_revision[5]));
  sru_metal_bit #(.VALUE(METAL_REVISION[6])) u_metal_bit_6 (.value(metal_revision[6]));
  sru_metal_bit #(.VALUE(METAL_REVISION[7])) u_metal_bit_7 (.value(metal_revision[7]));

  // --------------------------------------------------------------------------
  // Control and pass length
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      irq_enable <= 1'b0;
    end else if (control_write) begin
      irq_enable <= axi_wdata[IRQ_ENABLE_BIT];
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      error_irq_enable <= 1'b0;
    end else if (control_write) begin
      error_irq_enable <= axi_wdata[ERROR_IRQ_ENABLE_BIT];
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      vectors <= 16'd1;
    end else if (vectors_write) begin
      if (axi_wstrb[0]) begin
        vectors[7:0] <= axi_wdata[7:0];
      end
      if (axi_wstrb[1]) begin
        vectors[15:8] <= axi_wdata[15:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core status samples
  // --------------------------------------------------------------------------

  // Sampled at every control edge, so a read shows the core state of the
  // same edge at which DONE, START_PENDING and START_IGNORED last changed.
  always_ff @(posedge clk_ctl) begin
    busy_status          <= core_busy & ~core_in_reset;
    core_reset_status    <= core_in_reset;
    overflow_status      <= overflow & ~core_in_reset;
    length_error_status  <= length_error & ~core_in_reset;
    result_count_status  <= result_count & {COUNT_BITS{~core_in_reset}};
    segment_count_status <= segment_count & {32{~core_in_reset}};
  end

  // --------------------------------------------------------------------------
  // Start handshake
  // --------------------------------------------------------------------------

  // The core answers a request within one core cycle, and the write path
  // needs three control cycles between writes, so a START never meets a
  // pending request or a late acknowledge.
  assign start_raise   = start_write & ~core_in_reset;
  assign start_refused = start_write & core_in_reset;
  assign start_dropped = start_request & core_in_reset;

  start_write_alone : assert property (
    @(posedge clk_ctl) disable iff (ctl_reset) start_write |-> ~start_request & ~start_ack
  );

  start_ack_follows : assert property (
    @(posedge clk_ctl) disable iff (ctl_reset) start_ack |-> start_request
  );

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      start_request <= 1'b0;
    end else if (start_request) begin
      start_request <= ~core_in_reset & ~start_ack;
    end else begin
      start_request <= start_raise;
    end
  end

  assign ignored_set   = start_refused | start_dropped | (start_request & start_ack & ~start_accepted);
  assign ignored_clear = status_write & axi_wdata[START_IGNORED_BIT];

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      start_ignored <= 1'b0;
    end else if (ignored_set) begin
      start_ignored <= 1'b1;
    end else if (ignored_clear) begin
      start_ignored <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Done handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      done_ack <= 1'b0;
    end else begin
      done_ack <= done_request;
    end
  end

  assign done_set   = done_request & ~done_ack;
  assign done_clear = status_write & axi_wdata[DONE_BIT];

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      done <= 1'b0;
    end else if (done_set) begin
      done <= 1'b1;
    end else if (done_clear) begin
      done <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Aborted pass
  // --------------------------------------------------------------------------

  // A pass is open from the acknowledge that accepts it until its done
  // request is taken. A start dropped by the core reset never opens one, so
  // START_IGNORED and ABORTED are never both raised by one start. A control
  // reset takes no done request, since it holds DONE and the acknowledge low.
  assign pass_opened   = start_request & start_ack & start_accepted & ~core_in_reset;
  assign done_taken    = done_set & ~ctl_reset;
  assign aborted_set   = pass_open & core_in_reset & ~done_taken;
  assign aborted_clear = status_write & axi_wdata[ABORTED_BIT];

  // Cleared by the core reset rather than the control reset, so a pass that
  // runs on through a control reset is still reported if the core aborts it
  always_ff @(posedge clk_ctl) begin
    if (core_in_reset | done_taken) begin
      pass_open <= 1'b0;
    end else if (pass_opened) begin
      pass_open <= 1'b1;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      aborted <= 1'b0;
    end else if (aborted_set) begin
      aborted <= 1'b1;
    end else if (aborted_clear) begin
      aborted <= 1'b0;
    end
  end

endmodule
