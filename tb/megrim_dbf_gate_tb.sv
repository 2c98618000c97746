// ==========================================================================
// megrim_dbf_gate_tb.sv : datapath clock-gate testbench of Megrim-DBF
// ==========================================================================

`timescale 1ns/1ps

module megrim_dbf_gate_tb;

  // ========================================================================
  // Register map and gates
  // ========================================================================

  localparam logic [15:0] CTRL       = 16'h0000;
  localparam logic [15:0] STATUS     = 16'h0004;
  localparam logic [15:0] DELAY      = 16'h0020;
  localparam logic [15:0] TRAJECTORY = 16'h8000;

  localparam int GATES = 9;

  // ========================================================================
  // Ports and design
  // ========================================================================

  logic         clk;
  logic         rst_n;
  logic         ch_valid;
  logic [127:0] ch_data;
  logic         win_strobe;
  logic         beam_valid;
  logic [31:0]  beam_data;
  logic         pclk;
  logic         presetn;
  logic [15:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  megrim_dbf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ch_valid    (ch_valid),
    .ch_data     (ch_data),
    .win_strobe  (win_strobe),
    .beam_valid  (beam_valid),
    .beam_data   (beam_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  dbf_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // The probe goes into the kit's gate cell and not into the wrapper,
  // because the cell instances keep their type in the RTL and in the
  // flattened netlist that the mutants are simulated on.
  bind sg13g2_slgcp_1 dbf_gate_probe probe (.gclk (GCLK));

  int     gates       = 0;
  longint gated_edges = 0;
  longint clk_edges   = 0;

  always @(posedge clk)
    clk_edges++;

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  real clk_period = 8.695;
  real clk_high;
  real clk_low;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low  = clk_period - clk_high;
    clk = 1'b0;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  initial begin
    rst_n     = 1'b1;
    presetn   = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  // ========================================================================
  // Bookkeeping
  // ========================================================================

  int        errors = 0;
  bit [31:0] seed   = 32'h6C8E9CF5;
  string     test_name;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %t bench: %s", $time, message);
  endfunction

  function automatic logic [31:0] random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  initial begin
    #100_000.0;
    $display("BENCH FAIL watchdog expired at %t", $time);
    $finish;
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic error;

    apb.write(address, data, 4'hF, error);
    if (error)
      fail($sformatf("write 0x%08h at 0x%04h ended with pslverr", data, address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;

    apb.read(address, data, error);
    if (error || data !== value)
      fail($sformatf("read at 0x%04h: 0x%08h, pslverr %b, expected 0x%08h", address, data, error, value));
  endtask

  // ========================================================================
  // Channel traffic
  // ========================================================================

  bit traffic = 1'b0;

  // Samples on the four-cycle cadence and a strobe every 64 cycles, so
  // the inputs keep moving whether the block is enabled or not
  initial begin
    int cycle;

    ch_valid   = 1'b0;
    ch_data    = '0;
    win_strobe = 1'b0;
    wait (traffic);
    for (cycle = 0; traffic; cycle++) begin
      @(negedge clk);
      ch_valid   = (cycle % 4 == 0);
      ch_data    = {random_word(), random_word(), random_word(), random_word()};
      win_strobe = (cycle % 64 == 5);
    end
  end

  // ========================================================================
  // Edge windows
  // ========================================================================

  longint clk_mark;
  longint gated_mark;

  task automatic mark();
    @(negedge clk);
    clk_mark   = clk_edges;
    gated_mark = gated_edges;
  endtask

  // Every gate gives one edge for each clk edge while it runs, and none
  // while it is stopped.
  task automatic expect_edges(input string phase, input bit running);
    longint clocks;
    longint edges;

    @(negedge clk);
    clocks = clk_edges - clk_mark;
    edges  = gated_edges - gated_mark;
    $display("%s: %0d clk edges, %0d gated edges", phase, clocks, edges);
    if (running && edges != GATES * clocks)
      fail($sformatf("%s: %0d gated edges, expected %0d", phase, edges, GATES * clocks));
    if (!running && edges != 0)
      fail($sformatf("%s: %0d gated edges, expected none", phase, edges));
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clock_gate";
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    if (test_name != "clock_gate")
      fail($sformatf("unknown test %s", test_name));

    // Gates open in reset
    clk_cycles(2);
    mark();
    clk_cycles(16);
    expect_edges("rst_n low", 1'b1);

    // Reset release, presetn first
    repeat (4) @(posedge pclk);
    #1.0 presetn = 1'b1;
    repeat (12) @(posedge clk);
    #1.0 rst_n = 1'b1;
    traffic = 1'b1;

    // Disabled after reset
    clk_cycles(4);
    mark();
    clk_cycles(200);
    write_register(DELAY, 32'h0000_0021);
    expect_read(DELAY, 32'h0000_0021);
    expect_edges("disabled after reset", 1'b0);

    for (int pass = 0; pass < 2; pass++) begin
      // Enabled, and enabled again
      write_register(CTRL, 32'h1);
      mark();
      clk_cycles(200);
      write_register(CTRL, 32'h1);
      expect_read(CTRL, 32'h1);
      clk_cycles(100);
      expect_edges("enabled", 1'b1);

      // Disabled, with configuration, status and trajectory accesses
      write_register(CTRL, 32'h0);
      mark();
      clk_cycles(200);
      write_register(CTRL, 32'h0);
      write_register(STATUS, 32'h7);
      write_register(DELAY + 16'(4 * pass), 32'h0000_0050 + pass);
      write_register(TRAJECTORY + 16'(32'h1000 * pass), 32'h0A0B_0C0D + pass);
      expect_read(TRAJECTORY + 16'(32'h1000 * pass), 32'h0A0B_0C0D + pass);
      clk_cycles(100);
      expect_edges("disabled", 1'b0);
    end

    // Reset while enabled, which leaves the block disabled
    write_register(CTRL, 32'h1);
    clk_cycles(50);
    @(negedge clk);
    #1.0 rst_n = 1'b0;
    clk_cycles(2);
    mark();
    clk_cycles(16);
    expect_edges("rst_n low while enabled", 1'b1);
    @(negedge clk);
    #1.0 rst_n = 1'b1;
    clk_cycles(4);
    mark();
    clk_cycles(200);
    expect_read(CTRL, 32'h0);
    expect_edges("disabled after reset", 1'b0);

    traffic = 1'b0;
    clk_cycles(8);
    if (gates != GATES)
      fail($sformatf("%0d clock gates probed, expected %0d", gates, GATES));

    if (errors + apb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + apb.errors);
    $finish;
  end

endmodule
