// ============================================================================
// sru_compact.sv
// Shift network packing the active elements of a beat
// ============================================================================

module sru_compact (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              advance,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic              beat_pass_end,
  input  logic [11:0]       beat_index,
  input  logic [15:0]       beat_pending_tag,
  input  logic [15:0]       lane_active,
  input  logic [15:0][31:0] lane_value,
  input  logic [15:0]       lane_head,
  input  logic [15:0]       lane_tag_pending,
  input  logic [15:0][3:0]  lane_head_lane,
  input  logic [15:0][3:0]  lane_shift,
  output logic              next_valid,
  output logic [4:0]        next_count,
  output logic              packed_valid,
  output logic [4:0]        packed_count,
  output logic              packed_pass_end,
  output logic [11:0]       packed_index,
  output logic [15:0]       packed_pending_tag,
  output logic [15:0][31:0] packed_value,
  output logic [15:0]       packed_head,
  output logic [15:0]       packed_tag_pending,
  output logic [15:0][3:0]  packed_head_lane
);

  // Lane word: value, head, tag source, head lane
  localparam int WORD = 38;

  logic [15:0][WORD-1:0] beat_word;
  logic [15:0][WORD-1:0] half_word [0:2];
  logic [15:0][3:0]      half_shift [0:2];
  logic [15:0]           half_valid [0:2];
  logic [15:0][WORD-1:0] full_word [0:2];
  logic [15:0][1:0]      full_shift [0:2];
  logic [15:0]           full_valid [0:2];

  logic [7:0][1:0]       count_pair;
  logic [3:0][2:0]       count_quad;
  logic [1:0][3:0]       count_octet;
  logic [4:0]            active_count;
  logic                  middle_step;
  logic                  middle_clock;
  logic                  packed_step;
  logic                  packed_clock;

  logic                  middle_valid;
  logic [4:0]            middle_count;
  logic                  middle_pass_end;
  logic [11:0]           middle_index;
  logic [15:0]           middle_pending_tag;
  logic [15:0][WORD-1:0] middle_word;
  logic [15:0][1:0]      middle_shift;
  logic [15:0]           middle_lane_valid;

  // --------------------------------------------------------------------------
  // C1: shifts by 1 and 2
  // --------------------------------------------------------------------------

  // Each active lane moves down by the number of inactive lanes below it.
  // Taking the shift bits from the lowest up keeps the lanes in order, so no
  // two elements meet in one lane at any level.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      beat_word[lane] = {lane_value[lane], lane_head[lane], lane_tag_pending[lane], lane_head_lane[lane]};
    end
    half_word[0]  = beat_word;
    half_shift[0] = lane_shift;
    half_valid[0] = lane_active;
    for (int level = 0; level < 2; level++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane + (1 << level) < 16 && half_valid[level][lane+(1<<level)] && half_shift[level][lane+(1<<level)][level]) begin
          half_word[level+1][lane]  = half_word[level][lane+(1<<level)];
          half_shift[level+1][lane] = half_shift[level][lane+(1<<level)];
          half_valid[level+1][lane] = 1'b1;
        end else begin
          half_word[level+1][lane]  = half_word[level][lane];
          half_shift[level+1][lane] = half_shift[level][lane];
          half_valid[level+1][lane] = half_valid[level][lane] & ~half_shift[level][lane][level];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      middle_valid <= 1'b0;
    end else if (advance) begin
      middle_valid <= beat_valid;
    end
  end

  // Active count as an adder tree
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      count_pair[pair] = {1'b0, lane_active[2*pair]} + {1'b0, lane_active[2*pair+1]};
    end
    for (int quad = 0; quad < 4; quad++) begin
      count_quad[quad] = {1'b0, count_pair[2*quad]} + {1'b0, count_pair[2*quad+1]};
    end
    for (int octet = 0; octet < 2; octet++) begin
      count_octet[octet] = {1'b0, count_quad[2*octet]} + {1'b0, count_quad[2*octet+1]};
    end
    active_count = {1'b0, count_octet[0]} + {1'b0, count_octet[1]};
  end

  assign middle_step = advance & beat_valid;

  sru_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_step),
    .test_enable (scan_en),
    .gated_clk   (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle_count       <= active_count;
    middle_pass_end    <= beat_pass_end;
    middle_index       <= beat_index;
    middle_pending_tag <= beat_pending_tag;
    middle_word        <= half_word[2];
    middle_lane_valid  <= half_valid[2];
    for (int lane = 0; lane < 16; lane++) begin
      middle_shift[lane] <= half_shift[2][lane][3:2];
    end
  end

  assign next_valid = middle_valid;
  assign next_count = middle_count;

  // --------------------------------------------------------------------------
  // C2: shifts by 4 and 8
  // --------------------------------------------------------------------------

  always_comb begin
    full_word[0]  = middle_word;
    full_shift[0] = middle_shift;
    full_valid[0] = middle_lane_valid;
    for (int level = 0; level < 2; level++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane + (4 << level) < 16 && full_valid[level][lane+(4<<level)] && full_shift[level][lane+(4<<level)][level]) begin
          full_word[level+1][lane]  = full_word[level][lane+(4<<level)];
          full_shift[level+1][lane] = full_shift[level][lane+(4<<level)];
          full_valid[level+1][lane] = 1'b1;
        end else begin
          full_word[level+1][lane]  = full_word[level][lane];
          full_shift[level+1][lane] = full_shift[level][lane];
          full_valid[level+1][lane] = full_valid[level][lane] & ~full_shift[level][lane][level];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      packed_valid <= 1'b0;
    end else if (advance) begin
      packed_valid <= middle_valid;
    end
  end

  assign packed_step = advance & middle_valid;

  sru_clock_gate u_packed_gate (
    .clk         (clk),
    .enable      (packed_step),
    .test_enable (scan_en),
    .gated_clk   (packed_clock)
  );

  // Lanes at and above the count hold stale words, which the repacker never
  // reads.
  always_ff @(posedge packed_clock) begin
    packed_count       <= middle_count;
    packed_pass_end    <= middle_pass_end;
    packed_index       <= middle_index;
    packed_pending_tag <= middle_pending_tag;
    for (int lane = 0; lane < 16; lane++) begin
      {packed_value[lane], packed_head[lane], packed_tag_pending[lane], packed_head_lane[lane]} <= full_word[2][lane];
    end
  end

endmodule
