// ============================================================================
// workload_activity.sv
// Bank and clock gate activity of a simulated run
// ============================================================================

// The design's top is named by the build, the full-depth one by default
`ifndef SRU_DESIGN_TOP
`define SRU_DESIGN_TOP kazbek_sru
`endif

// Bound into the design, never part of the sign-off testbench. Each core
// edge is counted twice: in the whole run from time zero, as the sign-off
// activity covers it, and from the end of the power-up reset. An enable is
// counted at the edge that the gate passes, which is its value just before
// that edge, because the gate latches it while the clock is low.
module sru_workload_activity #(
  parameter int GATES = 66
) (
  input logic             clk,
  input logic             core_reset,
  input logic [7:0]       bank_chip_enable,
  input logic [7:0]       bank_write_enable,
  input logic [GATES-1:0] gate_enable,
  input logic [6:0]       gated_clock,
  input logic             busy,
  input logic             pass_open,
  input logic             request_valid,
  input logic             read_valid,
  input logic             response_valid,
  input logic [1:0]       queue_count
);

  localparam int WINDOWS = 2;

  // Gate groups in gate_enable, lowest bit first
  localparam int GROUPS = 12;
  localparam string GROUP_NAME [GROUPS] = '{"I1", "C1", "C2", "R", "T1", "T2", "T3", "K", "X1", "X2", "clk_ctl", "Q"};
  localparam int GROUP_FIRST [GROUPS] = '{0, 1, 2, 3, 35, 36, 37, 38, 46, 54, 62, 63};
  localparam int GROUP_SIZE [GROUPS]  = '{1, 1, 1, 32, 1, 1, 1, 8, 8, 8, 1, 3};

  // Single gates, whose clock outputs come in on gated_clock
  localparam int PULSE_GATE [7] = '{0, 1, 2, 35, 36, 37, 62};

  longint cycles [WINDOWS];
  longint written [WINDOWS][8];
  longint read [WINDOWS][8];
  longint idle [WINDOWS][8];
  longint enabled [WINDOWS][GATES];
  longint unknown [WINDOWS];
  longint pass_cycles [WINDOWS];
  longint drain_cycles [WINDOWS];
  longint quiet_cycles [WINDOWS];
  longint pulses [GATES];
  longint reset_end_cycle;
  bit     reset_seen;
  bit     running;
  int     failures;

  initial begin
    reset_seen      = 1'b0;
    running         = 1'b0;
    reset_end_cycle = -1;
    for (int window = 0; window < WINDOWS; window++) begin
      cycles[window]       = 0;
      unknown[window]      = 0;
      pass_cycles[window]  = 0;
      drain_cycles[window] = 0;
      quiet_cycles[window] = 0;
      for (int bank = 0; bank < 8; bank++) begin
        written[window][bank] = 0;
        read[window][bank]    = 0;
        idle[window][bank]    = 0;
      end
      for (int gate = 0; gate < GATES; gate++) begin
        enabled[window][gate] = 0;
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      pulses[gate] = 0;
    end
  end

  // Window from the end of the power-up reset, moved on the falling edge so
  // that every rising edge reads a settled flag
  always @(negedge clk) begin
    if (core_reset === 1'b1) begin
      reset_seen = 1'b1;
    end else if (core_reset === 1'b0 && reset_seen && !running) begin
      running         = 1'b1;
      reset_end_cycle = cycles[0];
    end
  end

  // Counts at each core edge
  always @(posedge clk) begin
    for (int window = 0; window < WINDOWS; window++) begin
      if (window == 1 && !running) continue;
      cycles[window]++;
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_chip_enable[bank] === 1'b1 && bank_write_enable[bank] === 1'b1) written[window][bank]++;
        if (bank_chip_enable[bank] === 1'b1 && bank_write_enable[bank] === 1'b0) read[window][bank]++;
        if (bank_chip_enable[bank] === 1'b0) idle[window][bank]++;
      end
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_enable[gate] === 1'b1) enabled[window][gate]++;
        if (gate_enable[gate] !== 1'b1 && gate_enable[gate] !== 1'b0) unknown[window]++;
      end
      if (busy === 1'b1 || pass_open === 1'b1) pass_cycles[window]++;
      if (request_valid === 1'b1 || read_valid === 1'b1 || response_valid === 1'b1 || queue_count !== 2'd0) begin
        drain_cycles[window]++;
      end
      if (busy === 1'b0 && pass_open === 1'b0 && request_valid === 1'b0 && read_valid === 1'b0 &&
          response_valid === 1'b0 && queue_count === 2'd0) begin
        quiet_cycles[window]++;
      end
    end
  end

  // Gated clock edges after the reset
  for (genvar index = 0; index < 7; index++) begin : g_pulse
    always @(posedge gated_clock[index]) begin
      if (running) pulses[PULSE_GATE[index]]++;
    end
  end

  // The gates of a generate block are reached by name, at their own clock
  // nets, so that the count does not rest on the enable wiring above
  for (genvar entry = 0; entry < 32; entry++) begin : g_repack_pulse
    always @(posedge `SRU_DESIGN_TOP.u_repack.g_entry[entry].entry_clock) begin
      if (running) pulses[GROUP_FIRST[3] + entry]++;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_carry_pulse
    always @(posedge `SRU_DESIGN_TOP.u_carry.g_result[slot].result_clock) begin
      if (running) pulses[GROUP_FIRST[7] + slot]++;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_pulse
    always @(posedge `SRU_DESIGN_TOP.u_scatter.g_slot[slot].slot_clock) begin
      if (running) pulses[GROUP_FIRST[8] + slot]++;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_pulse
    always @(posedge `SRU_DESIGN_TOP.u_scatter.g_bank[bank].bank_clock) begin
      if (running) pulses[GROUP_FIRST[9] + bank]++;
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue_pulse
    always @(posedge `SRU_DESIGN_TOP.u_drain.g_entry[entry].entry_clock) begin
      if (running) pulses[GROUP_FIRST[11] + entry]++;
    end
  end

  // Report
  function automatic real share(longint count, longint total);
    return total == 0 ? 0.0 : 100.0 * count / total;
  endfunction

  final begin
    failures = 0;
    $display("ACTIVITY after reset from core edge %0d of %0d", reset_end_cycle + 1, cycles[0]);
    for (int window = 0; window < WINDOWS; window++) begin
      $display("ACTIVITY window %s: %0d core cycles, %0d unknown gate enables",
               window == 0 ? "whole run" : "after reset", cycles[window], unknown[window]);
      $display("ACTIVITY   %-8s %9s %9s %9s", "bank", "written", "read", "idle");
      for (int bank = 0; bank < 8; bank++) begin
        $display("ACTIVITY   %-8d %8.2f%% %8.2f%% %8.2f%%", bank, share(written[window][bank], cycles[window]),
                 share(read[window][bank], cycles[window]), share(idle[window][bank], cycles[window]));
        if (window == 1 && written[window][bank] + read[window][bank] + idle[window][bank] != cycles[window]) begin
          $error("bank %0d: %0d written + %0d read + %0d idle is not %0d cycles", bank, written[window][bank],
                 read[window][bank], idle[window][bank], cycles[window]);
          failures++;
        end
      end
      $display("ACTIVITY   %-8s %5s %9s %9s %5s %9s %5s", "gates", "count", "mean", "min", "gate", "max", "gate");
      for (int group = 0; group < GROUPS; group++) begin
        longint sum;
        int     low;
        int     high;
        sum  = 0;
        low  = GROUP_FIRST[group];
        high = GROUP_FIRST[group];
        for (int gate = GROUP_FIRST[group]; gate < GROUP_FIRST[group] + GROUP_SIZE[group]; gate++) begin
          sum += enabled[window][gate];
          if (enabled[window][gate] < enabled[window][low]) low = gate;
          if (enabled[window][gate] > enabled[window][high]) high = gate;
        end
        $display("ACTIVITY   %-8s %5d %8.2f%% %8.2f%% %5d %8.2f%% %5d", GROUP_NAME[group], GROUP_SIZE[group],
                 share(sum, cycles[window] * GROUP_SIZE[group]), share(enabled[window][low], cycles[window]),
                 low - GROUP_FIRST[group], share(enabled[window][high], cycles[window]), high - GROUP_FIRST[group]);
      end
      $display("ACTIVITY   pass open or busy %.2f%%, drain request in flight %.2f%%, neither %.2f%%",
               share(pass_cycles[window], cycles[window]), share(drain_cycles[window], cycles[window]),
               share(quiet_cycles[window], cycles[window]));
    end

    // Enables against the gated clocks themselves
    for (int gate = 0; gate < GATES; gate++) begin
      if (pulses[gate] != enabled[1][gate]) begin
        $error("gate bit %0d: %0d clock edges, %0d enabled cycles", gate, pulses[gate], enabled[1][gate]);
        failures++;
      end
    end
    if (unknown[1] != 0) begin
      $error("%0d unknown gate enables after the reset", unknown[1]);
      failures++;
    end
    $display("ACTIVITY CHECK %s: banks sum to the cycles, %0d gated clocks match their enables",
             failures == 0 ? "PASS" : "FAIL", GATES);
  end

endmodule

bind `SRU_DESIGN_TOP sru_workload_activity workload_activity (
  .clk               (clk),
  .core_reset        (core_reset),
  .bank_chip_enable  (bank_chip_enable),
  .bank_write_enable (bank_write_enable),
  .gate_enable       ({u_drain.g_entry[2].u_gate.enable, u_drain.g_entry[1].u_gate.enable,
                       u_drain.g_entry[0].u_gate.enable, u_clock_reset.u_ctl_gate.enable, u_scatter.bank_hit,
                       u_scatter.result_valid, u_carry.result_next, u_tree.u_scan_gate.enable,
                       u_tree.u_second_gate.enable, u_tree.u_first_gate.enable, u_repack.entry_load,
                       u_compact.u_packed_gate.enable, u_compact.u_middle_gate.enable, u_ingress.u_beat_gate.enable}),
  .gated_clock       ({u_clock_reset.clk_ctl, u_tree.scan_clock, u_tree.second_clock, u_tree.first_clock,
                       u_compact.packed_clock, u_compact.middle_clock, u_ingress.beat_clock}),
  .busy              (busy),
  .pass_open         (u_ingress.pass_open),
  .request_valid     (u_drain.request_valid),
  .read_valid        (u_drain.read_valid),
  .response_valid    (u_drain.response_valid),
  .queue_count       (u_drain.queue_count)
);
