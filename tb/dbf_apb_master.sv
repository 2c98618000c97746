// ==========================================================================
// dbf_apb_master.sv : APB4 master for the Megrim-DBF testbench
// ==========================================================================

`timescale 1ns/1ps

module dbf_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [15:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 200;

  int errors    = 0;
  int transfers = 0;
  int longest   = 0;

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %t apb: %s", $time, message);
  endfunction

  // Bridge held in reset
  always @(negedge pclk) begin
    if (!presetn && (pready || pslverr))
      fail("pready or pslverr high while presetn is low");
  end

  // One transfer, driven and sampled on the falling edge. The transfer is
  // dropped without a result when presetn falls, as a master in the same
  // reset domain would do. With across_reset set it waits through presetn
  // instead, as a master outside that reset domain can.
  task automatic transfer(input  logic        write,
                          input  logic [15:0] address,
                          input  logic [31:0] data,
                          input  logic [3:0]  strobe,
                          output logic [31:0] read_data,
                          output logic        error,
                          output logic        completed,
                          input  bit          across_reset = 1'b0);
    int waited;

    read_data = '0;
    error     = 1'b0;
    completed = 1'b0;

    // Setup phase
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;
    pstrb   = write ? strobe : 4'h0;
    pprot   = address[4:2];

    // Access phase, ending on the rising edge after pready is seen
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    while ((presetn || across_reset) && !pready && waited <= TIMEOUT_CYCLES) begin
      @(negedge pclk);
      waited++;
    end
    if ((presetn || across_reset) && pready)
      completed = 1'b1;
    else if (presetn || across_reset)
      fail($sformatf("no pready after %0d cycles at 0x%04h", waited, address));

    if (completed) begin
      read_data = prdata;
      error     = pslverr;
      transfers++;
      if (waited + 1 > longest)
        longest = waited + 1;
      if (error && !write && prdata != 32'h0)
        fail($sformatf("error read at 0x%04h returned 0x%08h", address, prdata));
    end

    // Back to idle
    if (completed)
      @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write(input  logic [15:0] address,
                       input  logic [31:0] data,
                       input  logic [3:0]  strobe,
                       output logic        error);
    logic [31:0] unused;
    logic        completed;

    transfer(1'b1, address, data, strobe, unused, error, completed);
    if (!completed)
      fail($sformatf("write at 0x%04h dropped", address));
  endtask

  task automatic read(input  logic [15:0] address,
                      output logic [31:0] data,
                      output logic        error);
    logic completed;

    transfer(1'b0, address, 32'h0, 4'h0, data, error, completed);
    if (!completed)
      fail($sformatf("read at 0x%04h dropped", address));
  endtask

endmodule
