// ============================================================================
// kazbek_sru_h.sv
// Segmented reduction unit, half depth
// ============================================================================

`define SRU_ROWS     128
`define SRU_BANK     sru_sram_h
`define SRU_REVISION 32'h5348_0101

module kazbek_sru_h
`include "sru_top.svh"
endmodule

`undef SRU_ROWS
`undef SRU_BANK
`undef SRU_REVISION
