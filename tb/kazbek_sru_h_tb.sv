// ============================================================================
// kazbek_sru_h_tb.sv
// Testbench of the half-depth reduction unit
// ============================================================================

`define SRU_TB_NAME kazbek_sru_h_tb
`define SRU_TB_DUT  kazbek_sru_h
`define SRU_TB_ROWS 128

`include "kazbek_sru_tb.sv"

`undef SRU_TB_NAME
`undef SRU_TB_DUT
`undef SRU_TB_ROWS
