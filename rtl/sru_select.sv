// ============================================================================
// sru_select.sv
// Two-way select built from kit AO22 cells
// ============================================================================

module sru_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] high,
  input  logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] out
);

  logic select_low;

  assign select_low = ~select;

  // Synthesis folds a plain select into the logic ahead of it wherever the
  // path has time to spare, so the select input ends up several gates deep.
  // Instantiated cells are kept, so here the select stays the last gate.
  for (genvar index = 0; index < WIDTH; index++) begin : bits
    AO22x1_ASAP7_75t_R u_cell (
      .A1 (select),
      .A2 (high[index]),
      .B1 (select_low),
      .B2 (low[index]),
      .Y  (out[index])
    );
  end

endmodule
