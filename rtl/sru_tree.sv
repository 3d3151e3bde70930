// ============================================================================
// sru_tree.sv
// Segmented prefix sums and head tags over a group
// ============================================================================

module sru_tree #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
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
  output logic [LANES-1:0][15:0] scan_tag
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

  logic [LANES-1:0]       slot_head;
  logic [LANES-1:0][31:0] slot_value;

  // --------------------------------------------------------------------------
  // T1: distance 1
  // --------------------------------------------------------------------------

  // Lanes past the leftovers of a closing group count as zero
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      slot_head[slot]  = group_lane_valid[slot] ? group_head[slot] : group_close_head[slot];
      slot_value[slot] = group_lane_valid[slot] ? group_value[slot] : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      first_closing <= group_closing;
      first_head    <= slot_head;
      for (int slot = 0; slot < LANES; slot++) begin
        if (slot >= 1 && !slot_head[slot]) begin
          first_open[slot] <= slot_head[slot-1];
          first_sum[slot]  <= 33'(signed'(slot_value[slot])) + 33'(signed'(slot_value[slot-1]));
          first_tag[slot]  <= group_tag[slot-1];
        end else begin
          first_open[slot] <= slot_head[slot];
          first_sum[slot]  <= 33'(signed'(slot_value[slot]));
          first_tag[slot]  <= group_tag[slot];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // T2: distance 2
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_closing <= first_closing;
      second_head    <= first_head;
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
  end

  // --------------------------------------------------------------------------
  // T3: distance 4
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      scan_closing <= second_closing;
      scan_head    <= second_head;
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
  end

endmodule
