// ----------------------------------------------------------------------------
// xcheck_no_reset.sv    X check stimulus that never asserts rst_n
// ----------------------------------------------------------------------------

`define XCHECK_RESET_NS 0.0
`include "xcheck_stimulus.sv"
