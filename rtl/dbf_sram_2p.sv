// ==========================================================================
// dbf_sram_2p.sv : two-port 256x16 delay-line memory
// ==========================================================================

module dbf_sram_2p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data
);

  logic write_select;
  logic read_select;

  // Memory enables held low in scan test
  assign write_select = write_enable & ~test_mode;
  assign read_select  = read_enable & ~test_mode;

  // Port A writes, port B reads
  RM_IHPSG13_2P_256x16_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (write_select),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000),
    .B_CLK       (clk),
    .B_MEN       (read_select),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (16'h0000),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

endmodule
