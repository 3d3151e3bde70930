// ============================================================================
// sru_sram_h.sv
// Single-port 128x64 result bank wrapper of the half-depth top kazbek_sru_h
// ============================================================================

module sru_sram_h (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
