// ============================================================================
// sru_model.sv
// Reference model of the segmented reduction unit
// ============================================================================

package sru_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int ELEMENTS     = 16;
  localparam int BANKS        = 8;
  localparam int ROW_SPACE    = 256;
  localparam int HALF_ROWS    = 128;
  localparam int LENGTH_LIMIT = 65536;
  localparam int BEAT_LIMIT   = LENGTH_LIMIT / ELEMENTS;

  // REVISION fields of the full-depth block
  localparam logic [15:0] BLOCK_IDENTIFIER = 16'h5352;
  localparam logic [7:0]  BASE_REVISION    = 8'd4;
  localparam logic [7:0]  METAL_REVISION   = 8'd1;

  // REVISION fields of the half-depth block
  localparam logic [15:0] HALF_BLOCK_IDENTIFIER = 16'h5348;
  localparam logic [7:0]  HALF_BASE_REVISION    = 8'd1;
  localparam logic [7:0]  HALF_METAL_REVISION   = 8'd1;

  // STATUS bits that answer a START
  localparam int ANSWER_DONE    = 1;
  localparam int ANSWER_IGNORED = 5;
  localparam int ANSWER_ABORTED = 7;

  typedef struct packed {
    logic [511:0] data;
    logic [15:0]  mask;
    logic [15:0]  head;
    logic         last;
  } beat_t;

  typedef struct {
    int unsigned number;
    logic [15:0] tag;
    logic [47:0] sum;
  } result_t;

  function automatic int active_count(logic [15:0] mask);
    int count;
    count = 0;
    for (int lane = 0; lane < ELEMENTS; lane++) begin
      count += int'(mask[lane]);
    end
    return count;
  endfunction

  function automatic logic [47:0] widen(logic [31:0] value);
    return {{16{value[31]}}, value};
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class sru_model;

    int lanes;
    int rows;
    int result_limit;

    // bank image, ROW_SPACE rows deep so that either depth fits
    logic [63:0] bank_word  [BANKS][ROW_SPACE];
    bit          bank_known [BANKS][ROW_SPACE];

    // pass state
    int unsigned     vectors;
    int unsigned     vector_index;
    int unsigned     beat_index;
    bit              pass_open;
    bit              segment_open;
    logic [15:0]     open_tag;
    logic [47:0]     open_sum;
    int unsigned     open_active;
    longint unsigned open_length;

    // pass outcome
    longint unsigned segment_total;
    bit              overflow;
    bit              length_error;
    result_t         results[$];
    int unsigned     beats;
    real             allowance;

    function new(int lanes_setting = 8, int rows_setting = ROW_SPACE);
      lanes        = lanes_setting;
      rows         = rows_setting;
      result_limit = BANKS * rows;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < ROW_SPACE; row++) begin
          bank_word[bank][row]  = '0;
          bank_known[bank][row] = 1'b0;
        end
      end
      pass_open = 1'b0;
      clear_outcome();
    endfunction

    function void clear_outcome();
      segment_total = 0;
      overflow      = 1'b0;
      length_error  = 1'b0;
      results.delete();
      beats         = 0;
      allowance     = 0.0;
    endfunction

    // Pass
    function void start_pass(int unsigned vectors_setting);
      vectors      = vectors_setting;
      vector_index = 0;
      beat_index   = 0;
      pass_open    = 1'b1;
      segment_open = 1'b0;
      clear_outcome();
    endfunction

    function void open_segment(logic [15:0] position);
      segment_open = 1'b1;
      open_tag     = position;
      open_sum     = '0;
      open_active  = 0;
      open_length  = 0;
    endfunction

    function void close_segment();
      result_t result;
      if (segment_open && open_active > 0) begin
        if (segment_total < result_limit) begin
          result.number = int'(segment_total);
          result.tag    = open_tag;
          result.sum    = open_sum;
          results.push_back(result);
        end
        segment_total++;
        if (segment_total > result_limit) begin
          overflow = 1'b1;
        end
      end
      segment_open = 1'b0;
    endfunction

    // Returns 1 when the beat ends the pass
    function bit add_beat(beat_t beat);
      logic [15:0] position;
      int          count;

      if (beat_index >= BEAT_LIMIT) begin
        length_error = 1'b1;
      end

      for (int lane = 0; lane < ELEMENTS; lane++) begin
        position = 16'(beat_index * ELEMENTS + lane);
        if (!segment_open) begin
          open_segment(position);
        end else if (beat.head[lane]) begin
          close_segment();
          open_segment(position);
        end
        open_length++;
        if (open_length > LENGTH_LIMIT) begin
          length_error = 1'b1;
        end
        if (beat.mask[lane]) begin
          open_sum = open_sum + widen(beat.data[32*lane +: 32]);
          open_active++;
        end
      end

      count = active_count(beat.mask);
      beats++;
      allowance += (count > lanes) ? real'(count) / real'(lanes) : 1.0;

      if (beat.last) begin
        vector_index++;
        beat_index = 0;
        if (vector_index == vectors) begin
          close_segment();
          pass_open = 1'b0;
          return 1'b1;
        end
      end else begin
        beat_index++;
      end
      return 1'b0;
    endfunction

    // Register values after the pass
    function int unsigned result_count();
      return (segment_total < result_limit) ? int'(segment_total) : result_limit;
    endfunction

    function logic [31:0] segment_count();
      return segment_total[31:0];
    endfunction

    // Read-only in every state, and never changed by a write. The block
    // identifier tells the depths apart, and no other depth has a value.
    function logic [31:0] revision();
      if (rows == HALF_ROWS) begin
        return {HALF_BLOCK_IDENTIFIER, HALF_BASE_REVISION, HALF_METAL_REVISION};
      end
      if (rows == ROW_SPACE) begin
        return {BLOCK_IDENTIFIER, BASE_REVISION, METAL_REVISION};
      end
      return 'x;
    endfunction

    // --------------------------------------------------------------------------
    // Control registers
    // --------------------------------------------------------------------------

    // irq from STATUS and CONTROL as read
    function logic interrupt(logic [31:0] status, logic [31:0] control);
      return (status[ANSWER_DONE] & control[1]) |
             ((status[ANSWER_IGNORED] | status[ANSWER_ABORTED]) & control[2]);
    endfunction

    function logic [31:0] control_written(logic [31:0] control, logic [31:0] data, logic [3:0] strobe);
      return strobe[0] ? {29'd0, data[2:1], 1'b0} : control;
    endfunction

    function logic [31:0] status_cleared(logic [31:0] status, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] clear;
      clear = '0;
      if (strobe[0]) begin
        clear[ANSWER_DONE]    = data[ANSWER_DONE];
        clear[ANSWER_IGNORED] = data[ANSWER_IGNORED];
        clear[ANSWER_ABORTED] = data[ANSWER_ABORTED];
      end
      return status & ~clear;
    endfunction

    // STATUS bit that answers a START transferred at clk_ctl edge start, and the clk_ctl edge that sets it.
    // The core reset acts at core edge reset_edge and is sampled by clk_ctl edges up to reset_end (none
    // when reset_end < reset_edge). Without a reset the done request is taken at done_edge. refused marks
    // a start that the core does not accept (busy, or VECTORS 0). clk_ctl edges have the parity of start.
    function int start_answer(longint start, longint reset_edge, longint reset_end, longint done_edge, bit refused,
                              output longint answer_edge);
      longint first;
      first = reset_edge + ((reset_edge - start) & 1);

      // No reset after the write
      if (reset_end < reset_edge || reset_end < start) begin
        answer_edge = refused ? start + 2 : done_edge;
        return refused ? ANSWER_IGNORED : ANSWER_DONE;
      end

      // Written in core reset, or pending when it is sampled
      if (start >= reset_edge) begin
        answer_edge = start;
        return ANSWER_IGNORED;
      end
      if (start + 2 >= reset_edge || refused) begin
        answer_edge = start + 2;
        return ANSWER_IGNORED;
      end

      // Open pass: a done request sampled no later than the reset's own edge is taken
      if (done_edge <= reset_edge) begin
        answer_edge = done_edge;
        return ANSWER_DONE;
      end
      answer_edge = first;
      return ANSWER_ABORTED;
    endfunction

    // Throughput allowance in cycles, one added for the pipeline start
    function real cycle_allowance();
      return allowance + 1.0;
    endfunction

    // --------------------------------------------------------------------------
    // Bank image
    // --------------------------------------------------------------------------

    function void commit_results();
      foreach (results[index]) begin
        bank_word[results[index].number % BANKS][results[index].number / BANKS] =
          {results[index].tag, results[index].sum};
        bank_known[results[index].number % BANKS][results[index].number / BANKS] = 1'b1;
      end
    endfunction

    // A pass cut short by a core reset may have written any of its results
    function void forget_results();
      foreach (results[index]) begin
        bank_known[results[index].number % BANKS][results[index].number / BANKS] = 1'b0;
      end
    endfunction

    function void abort_pass();
      if (pass_open) begin
        forget_results();
      end
      pass_open    = 1'b0;
      segment_open = 1'b0;
    endfunction

    // drain_req_row has eight bits, and the banks read only the low bits of
    // their depth, so at 128 rows rows 128 to 255 read rows 0 to 127
    function void row_image(int row, output logic [511:0] word, output logic [7:0] known);
      for (int bank = 0; bank < BANKS; bank++) begin
        word[64*bank +: 64] = bank_word[bank][row % rows];
        known[bank]         = bank_known[bank][row % rows];
      end
    endfunction

  endclass

endpackage
