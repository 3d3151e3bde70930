// ============================================================================
// sru_clock_reset.sv
// Reset synchronizers and the gated control clock
// ============================================================================

module sru_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic test_mode,
  output logic clk_ctl,
  output logic ctl_phase,
  output logic core_reset,
  output logic ctl_reset
);

  localparam int FORCE_CYCLES   = 4;
  localparam int RELEASE_CYCLES = 4;

  logic                      core_reset_n_sync;
  logic                      ctl_reset_n_sync;
  logic                      ctl_reset_request;
  logic [FORCE_CYCLES-1:0]   ctl_force_shift;
  logic                      ctl_force;
  logic                      ctl_enable;
  logic                      ctl_enable_next;
  logic [2:0]                release_count;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  sru_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n_sync)
  );

  sru_sync u_ctl_sync (
    .clk      (clk),
    .async_in (ctl_rst_n),
    .sync_out (ctl_reset_n_sync)
  );

  assign core_reset        = ~core_reset_n_sync;
  assign ctl_reset_request = ~ctl_reset_n_sync;

  // --------------------------------------------------------------------------
  // Control clock enable
  // --------------------------------------------------------------------------

  // The enable keeps toggling for four cycles after the request, so the
  // control domain can sample the request at a half-rate edge, and is then
  // held high to let its synchronous reset act on every core edge.
  always_ff @(posedge clk) begin
    ctl_force_shift <= {ctl_force_shift[FORCE_CYCLES-2:0], ctl_reset_request};
  end

  assign ctl_force       = &ctl_force_shift;
  assign ctl_enable_next = ctl_force | ~ctl_enable;

  always_ff @(posedge clk) begin
    ctl_enable <= ctl_enable_next;
  end

  // Port copy of the enable
  always_ff @(posedge clk) begin
    ctl_phase <= ctl_enable_next;
  end

  // The gate output is the clock, never a register output, so control
  // registers sample core registers before they change at a shared edge.
  sru_clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (ctl_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_ctl)
  );

  // --------------------------------------------------------------------------
  // Control domain reset
  // --------------------------------------------------------------------------

  // Held for four control cycles after the request falls, which covers the
  // fabric's retiming of ctl_phase after the enable starts toggling again.
  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_request) begin
      release_count <= 3'(RELEASE_CYCLES);
    end else if (release_count != 3'd0) begin
      release_count <= release_count - 3'd1;
    end
  end

  always_ff @(posedge clk_ctl) begin
    ctl_reset <= ctl_reset_request | (release_count != 3'd0);
  end

endmodule
