// ============================================================================
// sru_scatter.sv
// Result numbering, counts and the bank write registers
// ============================================================================

module sru_scatter #(
  parameter  int LANES        = 8,
  parameter  int ROWS         = 256,
  // Eight banks of ROWS rows: result n goes to bank n mod 8 at row n div 8,
  // and the top bit of a number marks a result beyond the banks' capacity
  localparam int ROW_BITS     = $clog2(ROWS),
  localparam int COUNT_BITS   = ROW_BITS + 4,
  localparam int RESULT_LIMIT = 8 * ROWS
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             scan_en,
  input  logic                             pass_start,
  input  logic                             result_group,
  input  logic                             result_closing,
  input  logic [LANES-1:0]                 result_valid,
  input  logic [LANES-1:0][2:0]            result_rank,
  input  logic [3:0]                       result_total,
  input  logic [LANES-1:0][63:0]           result_data,
  output logic [7:0]                       write_enable,
  output logic [7:0][ROW_BITS-1:0]         write_row,
  output logic [7:0][63:0]                 write_data,
  output logic                             pass_flushed,
  output logic [COUNT_BITS-1:0]            result_count,
  output logic [31:0]                      segment_count,
  output logic                             overflow
);

  logic [COUNT_BITS:0]              count_sum;
  logic [LANES-1:0][COUNT_BITS-1:0] number;

  logic                             slot_flush;
  logic [LANES-1:0]                 slot_keep;
  logic [2:0]                       slot_bank [LANES];
  logic [ROW_BITS-1:0]              slot_row [LANES];
  logic [63:0]                      slot_data [LANES];

  logic [7:0][LANES-1:0]            bank_select;
  logic [7:0]                       bank_hit;
  logic [7:0][ROW_BITS-1:0]         bank_row;
  logic [7:0][63:0]                 bank_data;

  // --------------------------------------------------------------------------
  // X1: numbering and counts
  // --------------------------------------------------------------------------

  // Results of a group take consecutive numbers in slot order, from ranks
  // counted in the carry stage. While fewer than RESULT_LIMIT results are
  // written, the result count equals the number of the next result.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      number[slot] = result_count + {(COUNT_BITS-3)'(0), result_rank[slot]};
    end
  end

  assign count_sum = {1'b0, result_count} + {(COUNT_BITS-3)'(0), result_total};

  always_ff @(posedge clk) begin
    if (core_reset | pass_start) begin
      result_count  <= '0;
      segment_count <= '0;
      overflow      <= 1'b0;
    end else if (result_group) begin
      if (count_sum > (COUNT_BITS+1)'(RESULT_LIMIT)) begin
        result_count <= COUNT_BITS'(RESULT_LIMIT);
        overflow     <= 1'b1;
      end else begin
        result_count <= count_sum[COUNT_BITS-1:0];
      end
      segment_count <= segment_count + {28'd0, result_total};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_flush <= 1'b0;
      slot_keep  <= '0;
    end else begin
      slot_flush <= result_closing;
      for (int slot = 0; slot < LANES; slot++) begin
        slot_keep[slot] <= result_valid[slot] & ~number[slot][COUNT_BITS-1];
      end
    end
  end

  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    logic                slot_clock;
    logic [2:0]          bank_word;
    logic [ROW_BITS-1:0] row_word;
    logic [63:0]         data_word;

    sru_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      bank_word <= number[slot][2:0];
      row_word  <= number[slot][COUNT_BITS-2:3];
      data_word <= result_data[slot];
    end

    assign slot_bank[slot] = bank_word;
    assign slot_row[slot]  = row_word;
    assign slot_data[slot] = data_word;
  end

  // --------------------------------------------------------------------------
  // X2: bank write registers
  // --------------------------------------------------------------------------

  // Numbers in a group are consecutive, so each bank takes at most one slot
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        bank_select[bank][slot] = slot_keep[slot] & (slot_bank[slot] == 3'(bank));
      end
      bank_hit[bank]  = |bank_select[bank];
      bank_row[bank]  = '0;
      bank_data[bank] = '0;
      for (int slot = 0; slot < LANES; slot++) begin
        bank_row[bank]  = bank_row[bank] | ({ROW_BITS{bank_select[bank][slot]}} & slot_row[slot]);
        bank_data[bank] = bank_data[bank] | ({64{bank_select[bank][slot]}} & slot_data[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_enable <= '0;
      pass_flushed <= 1'b0;
    end else begin
      write_enable <= bank_hit;
      pass_flushed <= slot_flush;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        bank_clock;
    logic [ROW_BITS-1:0] row_word;
    logic [63:0]         data_word;

    sru_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_hit[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      row_word  <= bank_row[bank];
      data_word <= bank_data[bank];
    end

    assign write_row[bank]  = row_word;
    assign write_data[bank] = data_word;
  end

endmodule
