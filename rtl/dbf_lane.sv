// ==========================================================================
// dbf_lane.sv : one channel lane of the beamformer
// ==========================================================================

module dbf_lane #(
  parameter int LANE    = 0,
  parameter int FD_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         clear,
  input  logic         slot_strobe,
  input  logic         slot_even,
  input  logic         sample_zero,
  input  logic [15:0]  sample,
  input  logic [7:0]   delay,
  input  logic [255:0] traj_word,
  input  logic [3:0]   traj_hit,
  output logic         out_valid,
  output logic [1:0]   out_band,
  output logic         out_block_odd,
  output logic [15:0]  out_re,
  output logic [15:0]  out_im
);

  localparam int HALF = LANE % 2;

  // ------------------------------------------------------------------------
  // Block schedule
  // ------------------------------------------------------------------------

  // Every even slot sets phase 3 in the cycle after its strobe. Phase 0 is
  // then the first branch product of the next block. Band-pipeline
  // registers advance on even phases, in cycle P+7+2k for band k.
  logic [2:0] phase;
  logic       block_start;
  logic       band_step;

  assign block_start = slot_strobe & slot_even;
  assign band_step   = ~phase[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 3'd0;
    else if (clear)
      phase <= 3'd0;
    else if (block_start)
      phase <= 3'd3;
    else
      phase <= phase + 3'd1;
  end

  // ------------------------------------------------------------------------
  // Trajectory entries
  // ------------------------------------------------------------------------

  // Two staging registers by band parity: band k + 2 arrives only after
  // band k has been copied. Delay bits 7:6 are reserved and not kept.
  logic [29:0] staged [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged[0] <= 30'd0;
      staged[1] <= 30'd0;
    end else if (clear) begin
      staged[0] <= 30'd0;
      staged[1] <= 30'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (traj_hit[s])
          staged[s] <= traj_word[64*s + 32*HALF +: 30];
        else if (traj_hit[s+2])
          staged[s] <= traj_word[64*(s+2) + 32*HALF +: 30];
      end
    end
  end

  // Copy into the band pipeline
  logic [5:0]  entry_fraction;
  logic [23:0] entry_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_fraction <= 6'd0;
      entry_weight   <= 24'd0;
    end else if (band_step) begin
      entry_fraction <= staged[phase[1]][29:24];
      entry_weight   <= staged[phase[1]][23:0];
    end
  end

  // ------------------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------------------

  logic [15:0]        deskew_sample;
  logic               deskew_valid;
  logic               deskew_load;
  logic signed [11:0] band_sample;
  logic               band_valid;
  logic signed [11:0] delayed_direct;
  logic signed [11:0] delayed_cross;
  logic               delayed_valid;

  dbf_deskew deskew (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clear          (clear),
    .slot_strobe    (slot_strobe),
    .sample_zero    (sample_zero),
    .sample         (sample),
    .delay          (delay),
    .deskew_sample  (deskew_sample),
    .deskew_valid   (deskew_valid),
    .deskew_load    (deskew_load)
  );

  dbf_analysis analysis (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .phase          (phase),
    .block_start    (block_start),
    .deskew_sample  (deskew_sample),
    .deskew_valid   (deskew_valid),
    .deskew_load    (deskew_load),
    .band_sample    (band_sample),
    .band_valid     (band_valid)
  );

  dbf_frac_delay #(
    .FD_TAPS        (FD_TAPS)
  ) frac_delay (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .band_step      (band_step),
    .band_sample    (band_sample),
    .band_valid     (band_valid),
    .fraction       (entry_fraction),
    .delayed_direct (delayed_direct),
    .delayed_cross  (delayed_cross),
    .delayed_valid  (delayed_valid)
  );

  dbf_weight weight (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .band_step      (band_step),
    .entry_weight   (entry_weight),
    .delayed_direct (delayed_direct),
    .delayed_cross  (delayed_cross),
    .delayed_valid  (delayed_valid),
    .out_valid      (out_valid),
    .out_band       (out_band),
    .out_block_odd  (out_block_odd),
    .out_re         (out_re),
    .out_im         (out_im)
  );

endmodule
