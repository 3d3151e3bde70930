// ============================================================================
// sru_carry.sv
// Carry register and the last tree level
// ============================================================================

module sru_carry #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic                   scan_valid,
  input  logic                   scan_closing,
  input  logic [LANES-1:0]       scan_head,
  input  logic [LANES-1:0]       scan_open,
  input  logic [LANES-1:0][34:0] scan_sum,
  input  logic [LANES-1:0][15:0] scan_tag,
  input  logic [34:0]            scan_lead_sum,
  output logic                   result_group,
  output logic                   result_closing,
  output logic [LANES-1:0]       result_valid,
  output logic [LANES-1:0][2:0]  result_rank,
  output logic [3:0]             result_total,
  output logic [LANES-1:0][63:0] result_data
);

  logic [47:0]            carry_sum;
  logic [15:0]            carry_tag;
  logic                   carry_open;

  logic [47:0]            carried_sum;
  logic [LANES-1:0]       closes_inside;
  logic [LANES-1:0]       result_next;
  logic [LANES-1:0][2:0]  rank_next;
  logic [3:0]             total_next;

  // --------------------------------------------------------------------------
  // Carry into the first segment
  // --------------------------------------------------------------------------

  // The lead sum covers the slots before the first head, or the whole group
  // when it holds no head. One adder serves both the first closing segment
  // and the carry of a group without a head.
  assign carried_sum = carry_sum + 48'(signed'(scan_lead_sum));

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

  // Rank of each result in its group and the group's result count, for the
  // numbering in the scatter stage. Both are counted from the head and open
  // flags alone, so that they stay off the carry's add and select.
  always_comb begin
    total_next = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      rank_next[slot] = total_next[2:0];
      total_next      = total_next + {3'd0, result_next[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_group   <= 1'b0;
      result_closing <= 1'b0;
      result_valid   <= '0;
      result_total   <= '0;
    end else begin
      result_group   <= scan_valid;
      result_closing <= scan_valid & scan_closing;
      result_valid   <= result_next;
      result_total   <= total_next;
    end
  end

  // Rank registers, each as wide as its slot's largest rank
  assign result_rank[0] = '0;

  for (genvar slot = 1; slot < LANES; slot++) begin : g_rank
    localparam int WIDTH = $clog2(slot + 1);

    logic [WIDTH-1:0] rank_word;

    always_ff @(posedge clk) begin
      rank_word <= rank_next[slot][WIDTH-1:0];
    end

    assign result_rank[slot] = 3'(rank_word);
  end

  // One clock gate for each result slot
  for (genvar slot = 0; slot < LANES; slot++) begin : g_result
    logic        result_clock;
    logic [63:0] result_next_data;
    logic [63:0] result_word;

    sru_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_next[slot]),
      .test_enable (scan_en),
      .gated_clk   (result_clock)
    );

    if (slot == 0) begin : g_first
      assign result_next_data = {carry_tag, carried_sum};
    end else begin : g_other
      assign result_next_data = closes_inside[slot] ? {scan_tag[slot-1], 48'(signed'(scan_sum[slot-1]))} : {carry_tag, carried_sum};
    end

    always_ff @(posedge result_clock) begin
      result_word <= result_next_data;
    end

    assign result_data[slot] = result_word;
  end

endmodule
