// ==========================================================================
// dbf_gate_probe.sv : edge counter bound into each clock gate
// ==========================================================================

`timescale 1ns/1ps

module dbf_gate_probe (
  input logic gclk
);

  initial
    megrim_dbf_gate_tb.gates++;

  always @(posedge gclk)
    megrim_dbf_gate_tb.gated_edges++;

endmodule
