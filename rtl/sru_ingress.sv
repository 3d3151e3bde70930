// ============================================================================
// sru_ingress.sv
// Element input register, pass counting and head resolution
// ============================================================================

module sru_ingress (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              pass_start,
  input  logic [15:0]       pass_vectors,
  input  logic              advance,
  input  logic              scan_en,
  input  logic              elem_valid,
  output logic              elem_ready,
  input  logic [511:0]      elem_data,
  input  logic [15:0]       elem_mask,
  input  logic [15:0]       elem_head,
  input  logic              elem_last,
  output logic              length_error,
  output logic              beat_valid,
  output logic              beat_pass_end,
  output logic [11:0]       beat_index,
  output logic [15:0]       beat_pending_tag,
  output logic [15:0]       lane_active,
  output logic [15:0][31:0] lane_value,
  output logic [15:0]       lane_head,
  output logic [15:0]       lane_tag_pending,
  output logic [15:0][3:0]  lane_head_lane,
  output logic [15:0][3:0]  lane_shift
);

  localparam int SEGMENT_LIMIT = 65536;

  logic         pass_open;
  logic [15:0]  vector_number;
  logic [11:0]  next_index;
  logic         vector_full;
  logic         accept;
  logic         beat_accepted;
  logic         last_accepted;

  logic [15:0]  vector_step;
  logic [11:0]  index_step;
  logic         last_vector;
  logic [11:0]  index_now;
  logic         full_now;

  logic         input_valid;
  logic [511:0] input_data;
  logic [15:0]  input_mask;
  logic [15:0]  input_head;
  logic         input_pass_end;
  logic         input_overlong;
  logic [11:0]  input_index;

  logic         pending;
  logic [15:0]  pending_tag;
  logic [16:0]  segment_run;

  logic [15:0]       claim_generate [0:4];
  logic [15:0]       claim_propagate [0:4];
  logic [16:0]       unclaimed;
  logic [15:0]       head_seen [0:4];
  logic [15:0][3:0]  head_last [0:4];
  logic [15:0][4:0]  idle_count [0:4];
  logic [15:0]       first_head;
  logic [3:0]        first_lane;
  logic              input_has_head;
  logic [3:0]        last_lane;
  logic [16:0]       run_to_head;
  logic              run_too_long;
  logic [16:0]       run_after;
  logic              input_step;
  logic              beat_step;
  logic              beat_clock;

  logic              beat_has_head;
  logic [3:0]        beat_first_lane;
  logic [3:0]        beat_last_lane;
  logic              beat_overlong;

  // --------------------------------------------------------------------------
  // Pass and vector counting
  // --------------------------------------------------------------------------

  assign elem_ready = advance & pass_open & ~core_reset;
  assign accept     = elem_valid & elem_ready;

  // The counters take an accepted beat one cycle late, from the two registers
  // below, so that the element pins drive no counter enable. I0 and the
  // pass-open flag read the counts with that beat applied, selected from
  // both cases.
  always_ff @(posedge clk) begin
    if (core_reset | pass_start) begin
      beat_accepted <= 1'b0;
      last_accepted <= 1'b0;
    end else begin
      beat_accepted <= accept;
      last_accepted <= accept & elem_last;
    end
  end

  // The pass opens at the edge that pass_start is high for, so elem_ready is
  // still low then and the pass_start clear above never drops a beat.
  start_without_beat : assert property (
    @(posedge clk) disable iff (core_reset) pass_start |-> ~accept
  );

  assign vector_step = vector_number + 16'd1;
  assign index_step  = next_index + 12'd1;

  // Last vector of the pass
  always_comb begin
    if (last_accepted) begin
      last_vector = vector_step == pass_vectors;
    end else begin
      last_vector = vector_number == pass_vectors;
    end
  end

  // Beat index and the 4,096-beat vector limit
  always_comb begin
    if (last_accepted) begin
      index_now = '0;
      full_now  = 1'b0;
    end else if (beat_accepted) begin
      index_now = index_step;
      full_now  = vector_full | (&next_index);
    end else begin
      index_now = next_index;
      full_now  = vector_full;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_open <= 1'b0;
    end else if (pass_start) begin
      pass_open <= 1'b1;
    end else if (accept & elem_last & last_vector) begin
      pass_open <= 1'b0;
    end
  end

  // Vector number, counted from 1 to match the vector count
  always_ff @(posedge clk) begin
    if (core_reset | pass_start) begin
      vector_number <= 16'd1;
    end else if (last_accepted) begin
      vector_number <= vector_step;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | pass_start) begin
      next_index  <= '0;
      vector_full <= 1'b0;
    end else begin
      next_index  <= index_now;
      vector_full <= full_now;
    end
  end

  // --------------------------------------------------------------------------
  // I0 input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      input_data     <= elem_data;
      input_mask     <= elem_mask;
      input_head     <= elem_head;
      input_pass_end <= elem_last & last_vector;
      input_overlong <= full_now;
      input_index    <= index_now;
    end
  end

  assign input_step = advance & input_valid;

  // --------------------------------------------------------------------------
  // Head resolution
  // --------------------------------------------------------------------------

  // A head stays unclaimed until the next active lane takes it. The claim
  // chain is a parallel prefix over the lanes.
  always_comb begin
    claim_generate[0]  = input_head & ~input_mask;
    claim_propagate[0] = ~input_mask;
    for (int level = 0; level < 4; level++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane >= (1 << level)) begin
          claim_generate[level+1][lane]  = claim_generate[level][lane] | (claim_propagate[level][lane] & claim_generate[level][lane-(1<<level)]);
          claim_propagate[level+1][lane] = claim_propagate[level][lane] & claim_propagate[level][lane-(1<<level)];
        end else begin
          claim_generate[level+1][lane]  = claim_generate[level][lane];
          claim_propagate[level+1][lane] = claim_propagate[level][lane];
        end
      end
    end
  end

  always_comb begin
    unclaimed[0] = pending;
    for (int lane = 0; lane < 16; lane++) begin
      unclaimed[lane+1] = claim_generate[4][lane] | (claim_propagate[4][lane] & pending);
    end
  end

  // Last head at or below each lane
  always_comb begin
    head_seen[0] = input_head;
    for (int lane = 0; lane < 16; lane++) begin
      head_last[0][lane] = 4'(lane);
    end
    for (int level = 0; level < 4; level++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane >= (1 << level) && !head_seen[level][lane]) begin
          head_seen[level+1][lane] = head_seen[level][lane-(1<<level)];
          head_last[level+1][lane] = head_last[level][lane-(1<<level)];
        end else begin
          head_seen[level+1][lane] = head_seen[level][lane];
          head_last[level+1][lane] = head_last[level][lane];
        end
      end
    end
  end

  // Inactive lanes at or below each lane
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      idle_count[0][lane] = {4'd0, ~input_mask[lane]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane >= (1 << level)) begin
          idle_count[level+1][lane] = idle_count[level][lane] + idle_count[level][lane-(1<<level)];
        end else begin
          idle_count[level+1][lane] = idle_count[level][lane];
        end
      end
    end
  end

  assign input_has_head = head_seen[4][15];
  assign last_lane      = head_last[4][15];

  // --------------------------------------------------------------------------
  // First head of the beat
  // --------------------------------------------------------------------------

  always_comb begin
    first_head[0] = input_head[0];
    for (int lane = 1; lane < 16; lane++) begin
      first_head[lane] = input_head[lane] & ~head_seen[4][lane-1];
    end
    first_lane = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (first_head[lane]) begin
        first_lane = first_lane | 4'(lane);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending head
  // --------------------------------------------------------------------------

  // The first element of a pass opens a segment at position 0, so a pass
  // starts with a pending head.
  always_ff @(posedge clk) begin
    if (core_reset | pass_start) begin
      pending     <= 1'b1;
      pending_tag <= '0;
    end else if (input_step) begin
      pending <= unclaimed[16];
      if (input_has_head) begin
        pending_tag <= {input_index, last_lane};
      end
    end
  end

  // --------------------------------------------------------------------------
  // I1 register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= input_valid;
    end
  end

  sru_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (input_step),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_pass_end    <= input_pass_end;
    beat_index       <= input_index;
    beat_pending_tag <= pending_tag;
    beat_has_head    <= input_has_head;
    beat_first_lane  <= first_lane;
    beat_last_lane   <= last_lane;
    beat_overlong    <= input_overlong;
    lane_active      <= input_mask;
    for (int lane = 0; lane < 16; lane++) begin
      lane_value[lane]       <= input_data[32*lane +: 32];
      lane_head[lane]        <= input_head[lane] | unclaimed[lane];
      lane_tag_pending[lane] <= ~head_seen[4][lane];
      lane_head_lane[lane]   <= head_last[4][lane];
      if (lane == 0) begin
        lane_shift[lane] <= '0;
      end else begin
        lane_shift[lane] <= idle_count[4][lane-1][3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Length checks
  // --------------------------------------------------------------------------

  // Checked as the beat leaves I1, a cycle after head resolution, to keep the
  // 17-bit run adder apart from the lane prefixes.
  assign beat_step    = advance & beat_valid;
  assign run_to_head  = segment_run + (beat_has_head ? {13'd0, beat_first_lane} : 17'd16);
  assign run_too_long = run_to_head > 17'(SEGMENT_LIMIT);
  assign run_after    = beat_has_head ? 17'd16 - {13'd0, beat_last_lane} : run_to_head;

  always_ff @(posedge clk) begin
    if (core_reset | pass_start) begin
      segment_run <= '0;
    end else if (beat_step) begin
      segment_run <= run_after;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | pass_start) begin
      length_error <= 1'b0;
    end else if (beat_step & (beat_overlong | run_too_long)) begin
      length_error <= 1'b1;
    end
  end

endmodule
