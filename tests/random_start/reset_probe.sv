// ============================================================================
// reset_probe.sv
// Reset synchronizer outputs when the testbench turns assertions on
// ============================================================================

// The testbench may not reach inside the design, so it turns the RTL's
// assertions on from what the ports show. This probe reads the synchronizer
// outputs themselves and fails the run if that happens before both domains
// are held in reset.
module sru_reset_probe (
  input logic clk,
  input logic clk_ctl,
  input logic core_reset,
  input logic ctl_reset_request,
  input logic ctl_reset,
  input bit   assertions_on
);

  int core_edges;
  int request_edges;
  int control_edges;
  bit checked;

  initial begin
    core_edges    = 0;
    request_edges = 0;
    control_edges = 0;
    checked       = 1'b0;
  end

  // Edges in a row with each reset high
  always @(posedge clk) begin
    core_edges    = (core_reset === 1'b1) ? core_edges + 1 : 0;
    request_edges = (ctl_reset_request === 1'b1) ? request_edges + 1 : 0;
  end

  always @(posedge clk_ctl) begin
    control_edges = (ctl_reset === 1'b1) ? control_edges + 1 : 0;
  end

  // First edge with assertions on
  always @(negedge clk) begin
    if (assertions_on && !checked) begin
      checked = 1'b1;
      $display("RESET PROBE: core_reset high %0d edges, control request %0d edges, ctl_reset %0d control edges",
               core_edges, request_edges, control_edges);
      if (core_edges < 2 || request_edges < 2 || control_edges < 2) begin
        $error("assertions turned on before both domains were held in reset");
      end
    end
  end

endmodule

// The bench top is given by the test's file list, the full-depth one by default
`ifndef RESET_PROBE_BENCH
`define RESET_PROBE_BENCH kazbek_sru_tb
`endif

bind `RESET_PROBE_BENCH sru_reset_probe reset_probe (
  .clk               (clk),
  .clk_ctl           (dut.u_clock_reset.clk_ctl),
  .core_reset        (dut.u_clock_reset.core_reset),
  .ctl_reset_request (dut.u_clock_reset.ctl_reset_request),
  .ctl_reset         (dut.u_clock_reset.ctl_reset),
  .assertions_on     (assertions_on)
);
