// ============================================================================
// kazbek_sru.sv
// Segmented reduction unit, full depth
// ============================================================================

`define SRU_ROWS     256
`define SRU_BANK     sru_sram
`define SRU_REVISION 32'h5352_0401

module kazbek_sru
`include "sru_top.svh"
endmodule

`undef SRU_ROWS
`undef SRU_BANK
`undef SRU_REVISION
