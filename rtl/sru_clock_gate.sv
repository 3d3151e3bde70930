// ============================================================================
// sru_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module sru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x4 cell is used for its drive, at 17% more area than the x1, because
  // these gates feed wide register banks and the whole control domain.
  ICGx4_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
