// ==========================================================================
// dbf_beam_checker.sv : slot cadence and beam output checker
// ==========================================================================

`timescale 1ns/1ps

module dbf_beam_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_valid,
  input  logic        beam_valid,
  input  logic [31:0] beam_data
);

  localparam int LATENCY      = 33;
  localparam int SLOT_CYCLES  = 4;
  localparam int GIVE_UP      = 64;
  localparam int MAX_SAMPLES  = 65536;
  localparam int REPORT_LIMIT = 20;

  typedef enum logic [1:0] {
    OFF,
    ARMED,
    RUNNING,
    STOPPING
  } state_t;

  typedef struct packed {
    longint start;
    int     index;
  } slot_t;

  logic [31:0] expected [0:MAX_SAMPLES-1];
  int          expected_count = 0;

  state_t state      = OFF;
  longint cycle      = 0;
  longint first_slot = 0;
  int     next_index = 0;
  bit     dropped    = 1'b0;
  slot_t  pending [$];

  // Results
  int      errors        = 0;
  int      beams         = 0;
  int      resolved      = 0;
  int      mismatches    = 0;
  int      latency_min   = 0;
  int      latency_max   = 0;
  longint  first_sample  = -1;
  longint  last_sample   = -1;
  realtime start_time    = 0.0;
  realtime end_time      = 0.0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %t beam: %s", $time, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR %t beam: further errors are counted only", $time);
  endfunction

  // Control from the test sequence
  function automatic void load(input string path, input int count);
    expected_count = count;
    if (count > MAX_SAMPLES)
      fail($sformatf("%0d expected samples exceed the checker's %0d", count, MAX_SAMPLES));
    else if (count > 0)
      $readmemh(path, expected, 0, count - 1);
  endfunction

  function automatic void arm();
    state        = ARMED;
    next_index   = 0;
    dropped      = 1'b0;
    resolved     = 0;
    mismatches   = 0;
    first_sample = -1;
    last_sample  = -1;
    pending.delete();
  endfunction

  function automatic void stopping();
    if (state == RUNNING)
      state = STOPPING;
    else
      state = OFF;
  endfunction

  function automatic void stopped();
    state = OFF;
    pending.delete();
  endfunction

  // Outputs are judged only once rst_n has been low. Before that the
  // registers hold whatever the simulator starts them with.
  bit reset_seen = 1'b0;

  // Slot 0 from the port
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      state = OFF;
      pending.delete();
    end else if (state == ARMED && ch_valid) begin
      state      = RUNNING;
      first_slot = cycle;
      next_index = 0;
      start_time = $realtime;
    end
    cycle = cycle + 1;
  end

  // Beam output, sampled half a cycle after it changes
  always @(negedge clk) begin
    slot_t slot;
    int    latency;
    int    allowed;

    if (state == RUNNING || state == STOPPING) begin
      while (first_slot + SLOT_CYCLES * next_index <= cycle) begin
        slot.start = first_slot + SLOT_CYCLES * next_index;
        slot.index = next_index;
        pending.push_back(slot);
        next_index++;
      end
    end

    if (!rst_n) begin
      if (beam_valid)
        fail("beam_valid high while rst_n is low");
    end else if (reset_seen) begin
      if (beam_valid) begin
        beams++;
        if (pending.size() == 0) begin
          fail("beam_valid with no slot in flight");
        end else begin
          slot    = pending.pop_front();
          latency = int'(cycle - slot.start);
          if (beams == 1 || latency < latency_min)
            latency_min = latency;
          if (beams == 1 || latency > latency_max)
            latency_max = latency;
          if (latency != LATENCY)
            fail($sformatf("slot %0d gave beam_valid after %0d cycles", slot.index, latency));
          if (dropped)
            fail($sformatf("slot %0d gave beam_valid after an earlier slot gave none", slot.index));
          if (slot.index < expected_count) begin
            resolved++;
            if (slot.index == 0)
              first_sample = cycle;
            if (slot.index == expected_count - 1) begin
              last_sample = cycle;
              end_time    = $realtime;
            end
            if (beam_data !== expected[slot.index]) begin
              mismatches++;
              fail($sformatf("slot %0d beam_data 0x%08h, expected 0x%08h",
                             slot.index, beam_data, expected[slot.index]));
            end
          end
        end
      end

      // Slots whose output is overdue
      while (pending.size() > 0) begin
        allowed = (state == STOPPING) ? LATENCY : GIVE_UP;
        if (cycle - pending[0].start < longint'(allowed))
          break;
        if (state == STOPPING)
          dropped = 1'b1;
        else
          fail($sformatf("slot %0d gave no beam_valid", pending[0].index));
        void'(pending.pop_front());
      end
    end
  end

endmodule
