// ============================================================================
// sru_tree.sv
// Segmented prefix sums and head tags over a group
// ============================================================================

module sru_tree #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic                   group_valid,
  input  logic                   group_closing,
  input  logic [LANES-1:0]       group_lane_valid,
  input  logic [LANES-1:0]       group_close_head,
  input  logic [LANES-1:0][31:0] group_value,
  input  logic [LANES-1:0]       group_head,
  input  logic [LANES-1:0][15:0] group_tag,
  output logic                   scan_valid,
  output logic                   scan_closing,
  output logic [LANES-1:0]       scan_head,
  output logic [LANES-1:0]       scan_open,
  output logic [LANES-1:0][34:0] scan_sum,
  output logic [LANES-1:0][15:0] scan_tag,
  output logic [34:0]            scan_lead_sum
);

  // Three doubling levels cover six to eight lanes. A slot's open flag says
  // that a head lies at or below it within the span summed so far.
  logic                   first_valid;
  logic                   first_closing;
  logic [LANES-1:0]       first_head;
  logic [LANES-1:0]       first_open;
  logic [LANES-1:0][32:0] first_sum;
  logic [LANES-1:0][15:0] first_tag;

  logic                   second_valid;
  logic                   second_closing;
  logic [LANES-1:0]       second_head;
  logic [LANES-1:0]       second_open;
  logic [LANES-1:0][33:0] second_sum;
  logic [LANES-1:0][15:0] second_tag;
  logic [LANES-1:0]       second_lead;

  logic [LANES-1:0]       slot_head;
  logic                   head_seen;
  logic [LANES-1:0]       head_below;
  logic [LANES-1:0]       lead_select;
  logic [33:0]            lead_upper;
  logic [33:0]            lead_lower;

  logic                   first_clock;
  logic                   second_clock;
  logic                   scan_clock;

  // --------------------------------------------------------------------------
  // T1: distance 1
  // --------------------------------------------------------------------------

  // Lanes past the leftovers of a closing group keep stale values, which only
  // reach the span after the closing head, and the carry stage drops that
  // span. Their heads are masked.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      slot_head[slot] = group_lane_valid[slot] ? group_head[slot] : group_close_head[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= group_valid;
    end
  end

  sru_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_closing <= group_closing;
    first_head    <= slot_head;
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot >= 1 && !slot_head[slot]) begin
        first_open[slot] <= slot_head[slot-1];
        first_sum[slot]  <= 33'(signed'(group_value[slot])) + 33'(signed'(group_value[slot-1]));
        first_tag[slot]  <= group_tag[slot-1];
      end else begin
        first_open[slot] <= slot_head[slot];
        first_sum[slot]  <= 33'(signed'(group_value[slot]));
        first_tag[slot]  <= group_tag[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // T2: distance 2
  // --------------------------------------------------------------------------

  // Lead span: the slots before the first head, or the whole group when it
  // has none. Its last slot is marked for the lead sum in T3.
  always_comb begin
    head_seen = 1'b0;
    for (int slot = 0; slot < LANES; slot++) begin
      head_seen        = head_seen | first_head[slot];
      head_below[slot] = head_seen;
    end
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot == LANES - 1) begin
        lead_select[slot] = ~head_below[slot];
      end else begin
        lead_select[slot] = ~head_below[slot] & first_head[slot+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  sru_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_closing <= first_closing;
    second_head    <= first_head;
    second_lead    <= lead_select;
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot >= 2 && !first_open[slot]) begin
        second_open[slot] <= first_open[slot-2];
        second_sum[slot]  <= 34'(signed'(first_sum[slot])) + 34'(signed'(first_sum[slot-2]));
        second_tag[slot]  <= first_tag[slot-2];
      end else begin
        second_open[slot] <= first_open[slot];
        second_sum[slot]  <= 34'(signed'(first_sum[slot]));
        second_tag[slot]  <= first_tag[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // T3: distance 4 and the lead sum
  // --------------------------------------------------------------------------

  // No head lies in the lead span, so its last slot adds the slot four below
  // whenever there is one. The operands are selected before one adder.
  always_comb begin
    lead_upper = '0;
    lead_lower = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      lead_upper = lead_upper | ({34{second_lead[slot]}} & second_sum[slot]);
      if (slot >= 4) begin
        lead_lower = lead_lower | ({34{second_lead[slot]}} & second_sum[slot-4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= second_valid;
    end
  end

  sru_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    scan_closing  <= second_closing;
    scan_head     <= second_head;
    scan_lead_sum <= 35'(signed'(lead_upper)) + 35'(signed'(lead_lower));
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot >= 4 && !second_open[slot]) begin
        scan_open[slot] <= second_open[slot-4];
        scan_sum[slot]  <= 35'(signed'(second_sum[slot])) + 35'(signed'(second_sum[slot-4]));
        scan_tag[slot]  <= second_tag[slot-4];
      end else begin
        scan_open[slot] <= second_open[slot];
        scan_sum[slot]  <= 35'(signed'(second_sum[slot]));
        scan_tag[slot]  <= second_tag[slot];
      end
    end
  end

endmodule
