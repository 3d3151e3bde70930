// ============================================================================
// sru_tb_pkg.sv
// Random source and model checks for the testbench
// ============================================================================

package sru_tb_pkg;

  import sru_model_pkg::*;

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // Own generator, so that a run's stimulus follows its seed alone and not the simulator's
  class sru_random;

    longint unsigned state;

    function new(longint unsigned seed = 1);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // Inclusive range
    function int range(int low, int high);
      longint unsigned span;
      if (high <= low) begin
        return low;
      end
      span = longint'(high) - longint'(low) + 1;
      return low + int'(longint'(next()) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [15:0] bits16();
      logic [31:0] value;
      value = next();
      return value[15:0];
    endfunction

    // Mask with exactly count active lanes
    function logic [15:0] mask_of(int count);
      logic [15:0] mask;
      int          lane;
      mask = '0;
      if (count >= ELEMENTS) begin
        return 16'hFFFF;
      end
      while (active_count(mask) < count) begin
        lane = range(0, ELEMENTS - 1);
        mask[lane] = 1'b1;
      end
      return mask;
    endfunction

    // Element value, often at the ends of the range
    function logic [31:0] element();
      case (range(0, 9))
        0:       return 32'h7FFF_FFFF;
        1:       return 32'h8000_0000;
        2:       return 32'hFFFF_FFFF;
        3:       return 32'h0000_0000;
        default: return next();
      endcase
    endfunction

    function logic [511:0] data();
      logic [511:0] word;
      for (int lane = 0; lane < ELEMENTS; lane++) begin
        word[32*lane +: 32] = element();
      end
      return word;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Known answers
  // --------------------------------------------------------------------------

  function automatic beat_t make_beat(logic [511:0] data, logic [15:0] mask, logic [15:0] head, logic last);
    beat_t beat;
    beat.data = data;
    beat.mask = mask;
    beat.head = head;
    beat.last = last;
    return beat;
  endfunction

  function automatic logic [511:0] fill(logic [31:0] value);
    logic [511:0] word;
    for (int lane = 0; lane < ELEMENTS; lane++) begin
      word[32*lane +: 32] = value;
    end
    return word;
  endfunction

  function automatic int expect_result(sru_model model, string name, int number, logic [15:0] tag, logic [47:0] sum);
    if (number >= model.results.size()) begin
      $display("ERROR model case %s: result %0d missing", name, number);
      return 1;
    end
    if (model.results[number].number != number || model.results[number].tag !== tag ||
        model.results[number].sum !== sum) begin
      $display("ERROR model case %s: result %0d is tag %h sum %h, expected tag %h sum %h", name, number,
               model.results[number].tag, model.results[number].sum, tag, sum);
      return 1;
    end
    return 0;
  endfunction

  function automatic int expect_totals(sru_model model, string name, int results, longint segments, bit overflow,
                                       bit length_error);
    if (model.result_count() != results || model.segment_total != segments || model.overflow != overflow ||
        model.length_error != length_error || model.pass_open) begin
      $display("ERROR model case %s: results %0d segments %0d overflow %0b length %0b open %0b", name,
               model.result_count(), model.segment_total, model.overflow, model.length_error, model.pass_open);
      return 1;
    end
    return 0;
  endfunction

  function automatic int expect_answer(sru_model model, longint start, longint reset_edge, longint reset_end,
                                       longint done_edge, bit refused, int answer, longint answer_at);
    longint answer_edge;
    int     given;
    given = model.start_answer(start, reset_edge, reset_end, done_edge, refused, answer_edge);
    if (given != answer || answer_edge != answer_at) begin
      $display("ERROR model case answer: reset at %0d, done at %0d: bit %0d at %0d, expected bit %0d at %0d",
               reset_edge, done_edge, given, answer_edge, answer, answer_at);
      return 1;
    end
    return 0;
  endfunction

  // Cases worked by hand from the function rules, at the depth of the build
  function automatic int check_model(int rows);
    sru_model     model;
    logic [511:0] word;
    logic [31:0]  revision;
    logic [7:0]   known;
    int           errors;
    int           limit;
    bit           ended;

    errors = 0;
    model  = new(8, rows);
    limit  = BANKS * rows;

    // Revision of release 3.0 at 256 rows, and of release 4.0 at 128
    case (rows)
      256:     revision = 32'h5352_0401;
      128:     revision = 32'h5348_0101;
      default: revision = 'x;
    endcase
    if (model.revision() !== revision) begin
      $display("ERROR model case revision: %h, expected %h", model.revision(), revision);
      errors++;
    end

    // Answers to a START at edge 10, with the core reset acting at the given edge for four edges
    errors += expect_answer(model, 10, 8, 11, 40, 1'b0, ANSWER_IGNORED, 10);
    errors += expect_answer(model, 10, 11, 14, 40, 1'b0, ANSWER_IGNORED, 12);
    errors += expect_answer(model, 10, 13, 16, 40, 1'b0, ANSWER_ABORTED, 14);
    errors += expect_answer(model, 10, 20, 23, 20, 1'b0, ANSWER_DONE, 20);
    errors += expect_answer(model, 10, 19, 22, 20, 1'b0, ANSWER_ABORTED, 20);
    errors += expect_answer(model, 10, 21, 24, 20, 1'b0, ANSWER_DONE, 20);
    errors += expect_answer(model, 10, 0, 9, 20, 1'b0, ANSWER_DONE, 20);
    errors += expect_answer(model, 10, 30, 33, 40, 1'b1, ANSWER_IGNORED, 12);

    // irq terms and the W1C bits
    if (model.interrupt(32'h82, 32'h2) !== 1'b1 || model.interrupt(32'hA0, 32'h2) !== 1'b0 ||
        model.interrupt(32'h80, 32'h4) !== 1'b1 || model.interrupt(32'h20, 32'h4) !== 1'b1 ||
        model.interrupt(32'h02, 32'h4) !== 1'b0 || model.status_cleared(32'hA2, 32'h80, 4'h1) !== 32'h22 ||
        model.status_cleared(32'hA2, 32'hFF, 4'hE) !== 32'hA2 || model.control_written(32'h2, 32'h5, 4'h1) !== 32'h4) begin
      $display("ERROR model case interrupt");
      errors++;
    end

    // Leftover elements at the pass end
    for (int lane = 0; lane < ELEMENTS; lane++) begin
      word[32*lane +: 32] = lane + 1;
    end
    model.start_pass(1);
    void'(model.add_beat(make_beat(word, 16'h1FFF, 16'h0401, 1'b1)));
    errors += expect_totals(model, "leftover", 2, 2, 0, 0);
    errors += expect_result(model, "leftover", 0, 16'd0, 48'd55);
    errors += expect_result(model, "leftover", 1, 16'd10, 48'd36);

    // Masked-off heads and empty segments
    for (int lane = 0; lane < ELEMENTS; lane++) begin
      word[32*lane +: 32] = -(lane + 1);
    end
    model.start_pass(1);
    void'(model.add_beat(make_beat(word, 16'h000F, 16'h0304, 1'b1)));
    errors += expect_totals(model, "empty", 2, 2, 0, 0);
    errors += expect_result(model, "empty", 0, 16'd0, 48'hFFFF_FFFF_FFFD);
    errors += expect_result(model, "empty", 1, 16'd2, 48'hFFFF_FFFF_FFF9);

    // Segments across beats and vectors
    model.start_pass(2);
    void'(model.add_beat(make_beat(fill(32'd1), 16'hFFFF, 16'h0001, 1'b0)));
    void'(model.add_beat(make_beat(fill(32'd9), 16'h0000, 16'h0008, 1'b1)));
    ended = model.add_beat(make_beat(fill(32'd100), 16'h00F0, 16'h0040, 1'b1));
    errors += expect_totals(model, "across", 3, 3, 0, 0);
    errors += (ended != 1'b1);
    errors += expect_result(model, "across", 0, 16'd0, 48'd16);
    errors += expect_result(model, "across", 1, 16'd19, 48'd200);
    errors += expect_result(model, "across", 2, 16'd6, 48'd200);

    // Negative extreme
    model.start_pass(1);
    void'(model.add_beat(make_beat(fill(32'h8000_0000), 16'hFFFF, 16'h0000, 1'b0)));
    void'(model.add_beat(make_beat(fill(32'h8000_0000), 16'hFFFF, 16'h0000, 1'b1)));
    errors += expect_totals(model, "extreme", 1, 1, 0, 0);
    errors += expect_result(model, "extreme", 0, 16'd0, 48'hFFF0_0000_0000);

    // Exactly the result limit, then past it: 2,048 and 2,064 segments at 256 rows, 1,024 and 1,040 at 128
    for (int passes = 0; passes < 2; passes++) begin
      model.start_pass(1);
      for (int beat = 0; beat < limit / ELEMENTS + passes; beat++) begin
        void'(model.add_beat(make_beat(fill(32'd1), 16'hFFFF, 16'hFFFF, beat == limit / ELEMENTS - 1 + passes)));
      end
      if (passes == 0) begin
        errors += expect_totals(model, "limit", limit, limit, 0, 0);
      end else begin
        errors += expect_totals(model, "overflow", limit, limit + ELEMENTS, 1, 0);
      end
      errors += expect_result(model, "limit", limit - 1, 16'(limit - 1), 48'd1);
      model.commit_results();
    end

    // Segment of exactly the length limit, and one element longer
    for (int longer = 0; longer < 2; longer++) begin
      model.start_pass(2);
      void'(model.add_beat(make_beat(fill(32'd5), 16'h0001, 16'h0000, 1'b1)));
      for (int beat = 0; beat < BEAT_LIMIT; beat++) begin
        if (beat == BEAT_LIMIT - 2) begin
          void'(model.add_beat(make_beat(fill(32'd7), 16'h8000, 16'h0000, 1'b0)));
        end else if (beat == BEAT_LIMIT - 1) begin
          void'(model.add_beat(make_beat(fill(32'd1), 16'h8001, longer ? 16'h0002 : 16'h0001, 1'b1)));
        end else begin
          void'(model.add_beat(make_beat(fill(32'd3), 16'h0000, 16'h0000, 1'b0)));
        end
      end
      errors += expect_totals(model, "length", 2, 2, 0, longer);
      errors += expect_result(model, "length", 0, 16'd0, longer ? 48'd13 : 48'd12);
      errors += expect_result(model, "length", 1, longer ? 16'hFFF1 : 16'hFFF0, longer ? 48'd1 : 48'd2);
    end

    // Vector past the length limit, with tags that wrap
    model.start_pass(1);
    for (int beat = 0; beat <= BEAT_LIMIT; beat++) begin
      void'(model.add_beat(make_beat(fill(32'd1), beat == BEAT_LIMIT ? 16'h0005 : 16'h0001,
                                     (beat == BEAT_LIMIT / 2) ? 16'h0001 : (beat == BEAT_LIMIT) ? 16'h0004 : 16'h0000,
                                     beat == BEAT_LIMIT)));
    end
    errors += expect_totals(model, "vector", 3, 3, 0, 1);
    errors += expect_result(model, "vector", 0, 16'd0, 48'd2048);
    errors += expect_result(model, "vector", 1, 16'h8000, 48'd2049);
    errors += expect_result(model, "vector", 2, 16'd2, 48'd1);

    // Bank placement: the last row is 255 at 256 rows and 127 at 128
    model.commit_results();
    if (!model.bank_known[2][0] || model.bank_word[2][0] !== {16'd2, 48'd1} || model.bank_word[3][0] !== {16'd3, 48'd1} ||
        !model.bank_known[7][rows-1] || model.bank_word[7][rows-1] !== {16'(limit - 1), 48'd1} ||
        model.bank_word[1][1] !== {16'd9, 48'd1}) begin
      $display("ERROR model case placement: bank 2 row 0 is %h, bank 7 row %0d is %h", model.bank_word[2][0], rows - 1,
               model.bank_word[7][rows-1]);
      errors++;
    end

    // Row alias at 128 rows: row 255 reads row 127
    model.row_image(ROW_SPACE - 1, word, known);
    if (rows == 128 && (known[7] !== 1'b1 || word[64*7 +: 64] !== {16'(limit - 1), 48'd1})) begin
      $display("ERROR model case alias: row 255 bank 7 is %h, expected row 127's", word[64*7 +: 64]);
      errors++;
    end

    return errors;
  endfunction

endpackage
