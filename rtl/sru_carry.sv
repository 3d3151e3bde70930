// ============================================================================
// sru_carry.sv
// Carry register and the last tree level
// ============================================================================

module sru_carry #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_valid,
  input  logic                   scan_closing,
  input  logic [LANES-1:0]       scan_head,
  input  logic [LANES-1:0]       scan_open,
  input  logic [LANES-1:0][34:0] scan_sum,
  input  logic [LANES-1:0][15:0] scan_tag,
  output logic                   result_group,
  output logic                   result_closing,
  output logic [LANES-1:0]       result_valid,
  output logic [LANES-1:0][63:0] result_data
);

  logic [47:0]            carry_sum;
  logic [15:0]            carry_tag;
  logic                   carry_open;

  logic [LANES-1:0]       lead_select;
  logic [34:0]            lead_sum;
  logic [47:0]            carried_sum;
  logic [LANES-1:0]       closes_inside;
  logic [LANES-1:0]       result_next;

  // --------------------------------------------------------------------------
  // Carry into the first segment
  // --------------------------------------------------------------------------

  // The lead span runs from slot 0 to the slot before the first head, or
  // over the whole group when it holds no head. One adder serves both the
  // first closing segment and the carry of a group without a head.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot == LANES - 1) begin
        lead_select[slot] = ~scan_open[slot];
      end else begin
        lead_select[slot] = ~scan_open[slot] & scan_open[slot+1];
      end
    end
    lead_sum = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      lead_sum = lead_sum | ({35{lead_select[slot]}} & scan_sum[slot]);
    end
  end

  assign carried_sum = carry_sum + 48'(signed'(lead_sum));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      carry_sum  <= '0;
      carry_tag  <= '0;
      carry_open <= 1'b0;
    end else if (scan_valid) begin
      if (scan_closing) begin
        carry_sum  <= '0;
        carry_tag  <= '0;
        carry_open <= 1'b0;
      end else if (scan_open[LANES-1]) begin
        carry_sum  <= 48'(signed'(scan_sum[LANES-1]));
        carry_tag  <= scan_tag[LANES-1];
        carry_open <= 1'b1;
      end else begin
        carry_sum <= carried_sum;
      end
    end
  end

  // --------------------------------------------------------------------------
  // K register: one result per head
  // --------------------------------------------------------------------------

  // A head closes the segment before it. That segment lies inside the group
  // if an earlier head opened it, else it is the carried one.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot == 0) begin
        closes_inside[slot] = 1'b0;
      end else begin
        closes_inside[slot] = scan_open[slot-1];
      end
      result_next[slot] = scan_valid & scan_head[slot] & (closes_inside[slot] | carry_open);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_group   <= 1'b0;
      result_closing <= 1'b0;
      result_valid   <= '0;
    end else begin
      result_group   <= scan_valid;
      result_closing <= scan_valid & scan_closing;
      result_valid   <= result_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (result_next[slot]) begin
        if (closes_inside[slot]) begin
          result_data[slot] <= {scan_tag[slot-1], 48'(signed'(scan_sum[slot-1]))};
        end else begin
          result_data[slot] <= {carry_tag, carried_sum};
        end
      end
    end
  end

endmodule
