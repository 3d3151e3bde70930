// ============================================================================
// sru_sync.sv
// Two-register synchronizer for asynchronous pins
// ============================================================================

module sru_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // No reset, because these registers carry the reset pins themselves
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out    <= first_stage;
  end

endmodule
