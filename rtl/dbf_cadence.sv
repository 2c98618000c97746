// ==========================================================================
// dbf_cadence.sv : slot cadence and run control
// ==========================================================================

module dbf_cadence (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic ch_valid,
  output logic running,
  output logic clear,
  output logic datapath_on,
  output logic started,
  output logic slot_strobe,
  output logic slot_even,
  output logic sample_zero,
  output logic slot_due,
  output logic cadence_error
);

  logic [1:0] phase;
  logic       next_odd;
  logic [1:0] stopping;

  // Run, clear and datapath clock
  // datapath_on follows ENABLE a cycle ahead of running, so the gated clock
  // already ticks at the end of the first running cycle, which can hold slot 0.
  // After ENABLE falls it stays on for three more edges so that the lanes
  // see clear before their clock stops. It is on during reset, so the
  // datapath registers see reset at clock edges too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      clear       <= 1'b1;
      stopping    <= 2'b00;
      datapath_on <= 1'b1;
    end else begin
      running     <= enable;
      clear       <= ~enable;
      stopping    <= {stopping[0], running};
      datapath_on <= enable | running | stopping[0] | stopping[1];
    end
  end

  // Slot decode
  assign slot_strobe   = running & (started ? (phase == 2'd0) : ch_valid);
  assign slot_even     = ~next_odd;
  assign sample_zero   = ~ch_valid;
  assign slot_due      = running & started & (phase == 2'd3);
  assign cadence_error = running & started & (ch_valid ^ (phase == 2'd0));

  // Slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started  <= 1'b0;
      phase    <= 2'd0;
      next_odd <= 1'b0;
    end else if (!running) begin
      started  <= 1'b0;
      phase    <= 2'd0;
      next_odd <= 1'b0;
    end else begin
      started <= started | slot_strobe;
      if (started | slot_strobe) begin
        phase <= phase + 2'd1;
      end
      if (slot_strobe) begin
        next_odd <= ~next_odd;
      end
    end
  end

endmodule
