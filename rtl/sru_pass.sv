// ============================================================================
// sru_pass.sv
// Core side of the pass start and done handshakes
// ============================================================================

module sru_pass (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        start_request,
  input  logic [15:0] vectors_setting,
  output logic        start_ack,
  output logic        start_accepted,
  output logic        pass_start,
  output logic [15:0] pass_vectors,
  input  logic        pass_flushed,
  output logic        busy,
  output logic        done_request,
  input  logic        done_ack
);

  logic start_seen;
  logic start_ok;

  assign start_seen = start_request & ~start_ack;
  assign start_ok   = ~busy & (vectors_setting != 16'd0);

  // --------------------------------------------------------------------------
  // Start handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_ack <= 1'b0;
    end else if (start_seen) begin
      start_ack <= 1'b1;
    end else if (~start_request) begin
      start_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_accepted <= 1'b0;
    end else if (start_seen) begin
      start_accepted <= start_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= start_seen & start_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_vectors <= 16'd0;
    end else if (start_seen & start_ok) begin
      pass_vectors <= vectors_setting;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
    end else if (start_seen & start_ok) begin
      busy <= 1'b1;
    end else if (pass_flushed) begin
      busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Done handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_request <= 1'b0;
    end else if (pass_flushed) begin
      done_request <= 1'b1;
    end else if (done_ack) begin
      done_request <= 1'b0;
    end
  end

  // A pass lasts far longer than a done handshake, so a flush never finds
  // the previous handshake still open.
  flush_while_busy : assert property (
    @(posedge clk) disable iff (core_reset) pass_flushed |-> busy
  );

  flush_after_done : assert property (
    @(posedge clk) disable iff (core_reset) pass_flushed |-> ~done_request & ~done_ack
  );

endmodule
