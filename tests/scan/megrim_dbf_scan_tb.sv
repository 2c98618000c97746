// ==========================================================================
// megrim_dbf_scan_tb.sv : scan shift through every chain of the netlist
// ==========================================================================

`timescale 1ns/1ps

module megrim_dbf_scan_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA  = 256;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         beam_valid;
  logic [31:0]  beam_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  localparam int DEPTH  = 4096;

  int           length [CHAINS];
  int           compared [CHAINS];
  int           errors;

  megrim_dbf dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ch_valid    (1'b0),
    .ch_data     (128'd0),
    .win_strobe  (1'b0),
    .beam_valid  (beam_valid),
    .beam_data   (beam_data),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_paddr   (16'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift clocks at 25 MHz, not in phase
  always #20.0 clk = ~clk;
  initial begin
    #7.0;
    forever #20.0 pclk = ~pclk;
  end

  // One shifter and checker per chain, on the chain's own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire         shift_clk = (chain == CHAINS - 1) ? pclk : clk;
    logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
    logic        sent [0:DEPTH-1];
    int          shifted = 0;

    always @(negedge shift_clk) begin
      if (length[chain] > 0 && shifted < length[chain] + EXTRA) begin
        if (shifted >= length[chain]) begin
          if (scan_out[chain] !== sent[shifted - length[chain]]) begin
            errors++;
            if (errors < 10)
              $display("SCAN chain %0d bit %0d: got %b, expected %b", chain, shifted - length[chain], scan_out[chain], sent[shifted - length[chain]]);
          end
          compared[chain]++;
        end
        scan_in[chain]  <= lfsr[0];
        sent[shifted]   = lfsr[0];
        lfsr            <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        shifted         <= shifted + 1;
      end
    end
  end

  initial begin
    bit done;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      else begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] + EXTRA > DEPTH) begin
        $display("SCAN FAIL chain %0d longer than the bench holds", chain);
        $finish;
      end
    end

    do begin
      @(posedge clk);
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++)
        if (compared[chain] < EXTRA)
          done = 1'b0;
    end while (!done);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: %0d flip-flops, %0d bits compared", chain, length[chain], compared[chain]);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
