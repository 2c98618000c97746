// ==========================================================================
// dbf_product.sv : synthesis-bank product split at bit 10
// ==========================================================================

module dbf_product (
  input  logic signed [11:0] coefficient,
  input  logic signed [20:0] value,
  output logic signed [22:0] high,
  output logic signed [22:0] low
);

  // coefficient * value = high * 1024 + low
  assign high = coefficient * $signed(value[20:10]);
  assign low  = coefficient * $signed({1'b0, value[9:0]});

endmodule
