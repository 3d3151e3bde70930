// ============================================================================
// sru_repack.sv
// Element buffer emitting dense groups and the closing group
// ============================================================================

module sru_repack #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic                   next_valid,
  input  logic [4:0]             next_count,
  input  logic                   packed_valid,
  input  logic [4:0]             packed_count,
  input  logic                   packed_pass_end,
  input  logic [11:0]            packed_index,
  input  logic [15:0]            packed_pending_tag,
  input  logic [15:0][31:0]      packed_value,
  input  logic [15:0]            packed_head,
  input  logic [15:0]            packed_tag_pending,
  input  logic [15:0][3:0]       packed_head_lane,
  output logic                   advance,
  output logic                   group_valid,
  output logic                   group_closing,
  output logic [LANES-1:0]       group_lane_valid,
  output logic [LANES-1:0]       group_close_head,
  output logic [LANES-1:0][31:0] group_value,
  output logic [LANES-1:0]       group_head,
  output logic [LANES-1:0][15:0] group_tag
);

  localparam int DEPTH = 32;
  localparam int WORD  = 49;

  logic [WORD-1:0]            entry [DEPTH];
  logic [WORD-1:0]            entry_next [DEPTH];
  logic [DEPTH-1:0]           entry_load;

  logic                       group_normal;
  logic [5:0]                 kept;
  logic [DEPTH:0]             kept_select;
  logic [5:0]                 kept_end;
  logic                       pass_end_seen;

  logic                       append;
  logic [5:0]                 fill_next;
  logic                       pass_end_next;
  logic                       normal_next;
  logic                       closing_next;
  logic [5:0]                 kept_next;
  logic [4:0]                 count_next;
  logic [6:0]                 demand_next;
  logic [15:0][WORD-1:0]      input_word;

  // --------------------------------------------------------------------------
  // Fill and emission
  // --------------------------------------------------------------------------

  // The emission of a cycle is decided a cycle ahead, so the register kept
  // holds the fill that remains once this cycle's group has left.
  assign append        = advance & packed_valid;
  assign fill_next     = kept + (append ? {1'b0, packed_count} : 6'd0);
  assign pass_end_next = (pass_end_seen & ~group_closing) | (append & packed_pass_end);
  assign normal_next   = fill_next >= 6'(LANES);
  assign closing_next  = pass_end_next & ~normal_next;

  always_comb begin
    if (normal_next) begin
      kept_next = fill_next - 6'(LANES);
    end else if (closing_next) begin
      kept_next = '0;
    end else begin
      kept_next = fill_next;
    end
  end

  // Front admission. The beat in C2 next cycle fits if the fill after next
  // cycle's emission leaves room for it. A fill of LANES or more always
  // emits, and a smaller fill always leaves room for a whole beat.
  assign count_next  = advance ? (next_valid ? next_count : 5'd0) : (packed_valid ? packed_count : 5'd0);
  assign demand_next = {1'b0, fill_next} + {2'b00, count_next};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      advance       <= 1'b0;
      kept          <= '0;
      pass_end_seen <= 1'b0;
      group_valid   <= 1'b0;
      group_normal  <= 1'b0;
      group_closing <= 1'b0;
    end else begin
      advance       <= (demand_next <= 7'(DEPTH + LANES));
      kept          <= kept_next;
      pass_end_seen <= pass_end_next;
      group_valid   <= normal_next | closing_next;
      group_normal  <= normal_next;
      group_closing <= closing_next;
    end
  end

  // Closing group: leftover lanes, then the closing head
  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_lane_valid <= '0;
      group_close_head <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_lane_valid[lane] <= normal_next | (closing_next & (fill_next > 6'(lane)));
        group_close_head[lane] <= closing_next & (fill_next == 6'(lane));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      input_word[lane][48:17] = packed_value[lane];
      input_word[lane][16]    = packed_head[lane];
      if (packed_tag_pending[lane]) begin
        input_word[lane][15:0] = packed_pending_tag;
      end else begin
        input_word[lane][15:0] = {packed_index, packed_head_lane[lane]};
      end
    end
  end

  assign kept_end = kept + {1'b0, packed_count};

  always_comb begin
    for (int position = 0; position <= DEPTH; position++) begin
      kept_select[position] = kept == 6'(position);
    end
  end

  // Entries below kept move down by a group or hold. Entries from kept up
  // take the incoming beat, lane (entry - kept). Kept never exceeds
  // DEPTH - LANES, so the top LANES entries only ever take the beat.
  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      if (position < DEPTH - LANES && 6'(position) < kept) begin
        entry_next[position] = group_normal ? entry[position+LANES] : entry[position];
        entry_load[position] = group_normal;
      end else begin
        entry_next[position] = '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (lane <= position) begin
            entry_next[position] = entry_next[position] | ({WORD{kept_select[position-lane]}} & input_word[lane]);
          end
        end
        entry_load[position] = append & (6'(position) < kept_end);
      end
    end
  end

  // One clock gate for each entry
  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic            entry_clock;
    logic [WORD-1:0] entry_word;

    sru_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[position]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= entry_next[position];
    end

    assign entry[position] = entry_word;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_value[lane] = entry[lane][48:17];
      group_head[lane]  = entry[lane][16];
      group_tag[lane]   = entry[lane][15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      buffer_fits: assert (fill_next <= 6'(DEPTH));
      kept_fits: assert (kept_next <= 6'(DEPTH - LANES));
    end
  end

endmodule
