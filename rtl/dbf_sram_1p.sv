// ==========================================================================
// dbf_sram_1p.sv : single-port 512x64 trajectory memory
// ==========================================================================

module dbf_sram_1p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata
);

  // Memory enable low in scan, so shift data never reaches the array
  logic memory_enable;

  assign memory_enable = enable & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
