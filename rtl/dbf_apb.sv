// ==========================================================================
// dbf_apb.sv : APB4 slave and request handshake
// ==========================================================================

module dbf_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [15:2] held_address,
  output logic [31:0] held_wdata,
  output logic [3:0]  held_strobe,
  output logic        held_write,
  input  logic        acknowledge,
  input  logic        core_in_reset,
  input  logic        core_reset_n,
  output logic        reset_taken,
  input  logic [31:0] result_data,
  input  logic        result_error
);

  logic select_q;
  logic enable_q;
  logic armed;
  logic ready_last;
  logic ack_seen;
  logic core_reset_seen;
  logic access;
  logic launch;
  logic refuse;
  logic complete;
  logic abandon;

  // ========================================================================
  // Synchronizers
  // ========================================================================

  dbf_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  dbf_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // ========================================================================
  // Port input registers
  // ========================================================================

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
      armed    <= 1'b0;
    end else begin
      select_q <= psel;
      enable_q <= penable;
      armed    <= 1'b1;
    end
  end

  // Held for the core, so no reset. They load only between requests and not
  // during a reset, so the core never captures them while they change.
  always_ff @(posedge pclk) begin
    if (armed && !request) begin
      held_address <= paddr[15:2];
      held_wdata   <= pwdata;
      held_strobe  <= pstrb;
      held_write   <= pwrite;
    end
  end

  // ========================================================================
  // Transfer
  // ========================================================================

  // The input registers still show the access phase for one cycle after
  // pready, so that cycle is skipped.
  // After an APB reset ack_seen starts from 0 whatever the core holds. The
  // core drops its acknowledge within three clk cycles of seeing the request
  // fall, which is earlier than the reset synchronizer and armed let a new
  // request out (two pclk cycles), so a stale acknowledge is never taken.
  assign access   = select_q & enable_q & ~pready & ~ready_last;
  assign launch   = access & ~request & ~ack_seen & ~core_reset_seen;
  assign refuse   = access & ~request & core_reset_seen;
  assign abandon  = request & core_reset_seen;
  assign complete = request & ack_seen & ~core_reset_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request    <= 1'b0;
      ready_last <= 1'b0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= 32'd0;
    end else begin
      ready_last <= pready;
      if (launch) begin
        request <= 1'b1;
      end else if (complete || abandon) begin
        request <= 1'b0;
      end
      pready  <= refuse | abandon | complete;
      pslverr <= refuse | abandon | (complete & result_error);
      prdata  <= complete ? result_data : 32'd0;
    end
  end

  // ========================================================================
  // Core reset record
  // ========================================================================

  // Cleared by every rst_n assertion, and set once the copy shows the core
  // in reset with no request open. The core stays in reset towards the
  // bridge until it sees the record, so a request raised on a copy from
  // before the reset is always abandoned here and never reaches the core.
  // The record rises a pclk cycle after the request falls, which lets the
  // core's request synchronizer empty first.
  always_ff @(posedge pclk or negedge core_reset_n) begin
    if (!core_reset_n)
      reset_taken <= 1'b0;
    else if (core_reset_seen && !request)
      reset_taken <= 1'b1;
  end

endmodule
