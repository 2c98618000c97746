// ==========================================================================
// megrim_dbf_xprop_tb.sv : four-state check of control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module megrim_dbf_xprop_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         ch_valid = 1'b0;
  logic [127:0] ch_data = 'x;
  logic         win_strobe = 1'b0;
  logic         beam_valid;
  logic [31:0]  beam_data;
  logic [15:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [31:0]  apb_pwdata = 'x;
  logic [3:0]   apb_pstrb = 'x;
  logic [2:0]   apb_pprot = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 'x;
  logic [8:0]   scan_out;

  bit           skip_reset;
  bit           checking;
  int           errors;
  int           checked;
  int           beams;

  megrim_dbf dut (.*);

  // Clocks
  always #4.3475 clk = ~clk;
  always #10.0   pclk = ~pclk;

  // Control outputs sampled on every edge of their clock
  always @(posedge clk) begin
    if (checking) begin
      checked++;
      if (beam_valid === 1'b1)
        beams++;
      if ($isunknown(beam_valid)) begin
        errors++;
        if (errors < 5) $display("XPROP beam_valid unknown at %0t", $time);
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown({apb_pready, apb_pslverr, scan_out})) begin
        errors++;
        if (errors < 5) $display("XPROP APB or scan output unknown at %0t", $time);
      end
    end
  end

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_paddr   <= address;
    apb_pwrite  <= 1'b1;
    apb_pwdata  <= data;
    apb_pstrb   <= 4'hf;
    apb_pprot   <= 3'd0;
    apb_psel    <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && checked < 100000);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= 'x;
    apb_pwdata  <= 'x;
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // Resets with unknown data inputs
    if (skip_reset) begin
      rst_n   = 1'b1;
      presetn = 1'b1;
    end
    repeat (4) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    checking = 1'b1;

    // Idle, then enable and run samples with unknown data
    repeat (20) @(posedge clk);
    apb_write(16'h0000, 32'h1);
    repeat (8) @(posedge clk);
    repeat (400) begin
      @(posedge clk);
      ch_valid <= 1'b1;
      win_strobe <= 1'b1;
      @(posedge clk);
      ch_valid <= 1'b0;
      win_strobe <= 1'b0;
      repeat (2) @(posedge clk);
    end

    // Disable and a register read of unknown address bits
    apb_write(16'h0000, 32'h0);
    repeat (100) @(posedge clk);

    if (errors == 0 && checked > 1000 && beams > 300)
      $display("XPROP PASS %0d cycles, %0d beam samples", checked, beams);
    else
      $display("XPROP FAIL %0d unknown samples in %0d cycles, %0d beam samples", errors, checked, beams);
    $finish;
  end

endmodule
