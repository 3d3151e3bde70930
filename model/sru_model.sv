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
  localparam int ROWS         = 256;
  localparam int RESULT_LIMIT = BANKS * ROWS;
  localparam int LENGTH_LIMIT = 65536;
  localparam int BEAT_LIMIT   = LENGTH_LIMIT / ELEMENTS;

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

    // bank image
    logic [63:0] bank_word  [BANKS][ROWS];
    bit          bank_known [BANKS][ROWS];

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

    function new(int lanes_setting = 8);
      lanes = lanes_setting;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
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
        if (segment_total < RESULT_LIMIT) begin
          result.number = int'(segment_total);
          result.tag    = open_tag;
          result.sum    = open_sum;
          results.push_back(result);
        end
        segment_total++;
        if (segment_total > RESULT_LIMIT) begin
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
      return (segment_total < RESULT_LIMIT) ? int'(segment_total) : RESULT_LIMIT;
    endfunction

    function logic [31:0] segment_count();
      return segment_total[31:0];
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

    function void row_image(int row, output logic [511:0] word, output logic [7:0] known);
      for (int bank = 0; bank < BANKS; bank++) begin
        word[64*bank +: 64] = bank_word[bank][row];
        known[bank]         = bank_known[bank][row];
      end
    endfunction

  endclass

endpackage
