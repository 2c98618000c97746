// ==========================================================================
// megrim_dbf.sv : Megrim-DBF elevation beamformer top level
// ==========================================================================

module megrim_dbf #(
  parameter int FD_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ch_valid,
  input  logic [127:0] ch_data,
  input  logic         win_strobe,
  output logic         beam_valid,
  output logic [31:0]  beam_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 9'd0;

  // ========================================================================
  // Resets
  // ========================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_pclk_n;

  dbf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dbf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // rst_n in the pclk domain, for the bridge's record of the core's reset
  dbf_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_pclk_n)
  );

  // ========================================================================
  // Channel input register
  // ========================================================================

  logic         ch_valid_q;
  logic [127:0] ch_data_q;
  logic         win_strobe_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ch_valid_q   <= 1'b0;
      ch_data_q    <= 128'd0;
      win_strobe_q <= 1'b0;
    end else begin
      ch_valid_q   <= ch_valid;
      ch_data_q    <= ch_data;
      win_strobe_q <= win_strobe;
    end
  end

  // ========================================================================
  // Control
  // ========================================================================

  logic        enable;
  logic        running;
  logic        clear;
  logic        datapath_on;
  logic        started;
  logic        slot_strobe;
  logic        slot_even;
  logic        sample_zero;
  logic        slot_due;
  logic        cadence_error;
  logic [11:0] seg_len_m1;
  logic [6:0]  seg_count_m1;
  logic [63:0] delay;

  logic        request;
  logic [15:2] held_address;
  logic [31:0] held_wdata;
  logic [3:0]  held_strobe;
  logic        held_write;
  logic [13:2] core_address;
  logic [31:0] core_wdata;
  logic [3:0]  core_strobe;
  logic        core_write;
  logic        acknowledge;
  logic        core_in_reset;
  logic        reset_taken;
  logic [31:0] result_data;
  logic        result_error;

  logic        access_start;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        window_accept;
  logic        window_offset;
  logic        window_overlap;
  logic        sat_event;

  logic [255:0] traj_word;
  logic [15:0]  traj_hit;

  dbf_cadence u_cadence (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .ch_valid      (ch_valid_q),
    .running       (running),
    .clear         (clear),
    .datapath_on   (datapath_on),
    .started       (started),
    .slot_strobe   (slot_strobe),
    .slot_even     (slot_even),
    .sample_zero   (sample_zero),
    .slot_due      (slot_due),
    .cadence_error (cadence_error)
  );

  dbf_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .running        (running),
    .started        (started),
    .slot_strobe    (slot_strobe),
    .slot_even      (slot_even),
    .slot_due       (slot_due),
    .win_strobe     (win_strobe_q),
    .seg_len_m1     (seg_len_m1),
    .seg_count_m1   (seg_count_m1),
    .access_start   (access_start),
    .access_write   (core_write),
    .access_address (core_address),
    .access_wdata   (core_wdata),
    .access_strobe  (core_strobe),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .window_accept  (window_accept),
    .window_offset  (window_offset),
    .window_overlap (window_overlap),
    .traj_word      (traj_word),
    .traj_hit       (traj_hit)
  );

  dbf_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .reset_taken    (reset_taken),
    .held_address   (held_address),
    .held_wdata     (held_wdata),
    .held_strobe    (held_strobe),
    .held_write     (held_write),
    .acknowledge    (acknowledge),
    .core_in_reset  (core_in_reset),
    .result_data    (result_data),
    .result_error   (result_error),
    .cadence_error  (cadence_error),
    .window_accept  (window_accept),
    .window_offset  (window_offset),
    .window_overlap (window_overlap),
    .sat_event      (sat_event),
    .access_start   (access_start),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .enable         (enable),
    .seg_len_m1     (seg_len_m1),
    .seg_count_m1   (seg_count_m1),
    .delay          (delay),
    .core_address   (core_address),
    .core_wdata     (core_wdata),
    .core_strobe    (core_strobe),
    .core_write     (core_write)
  );

  dbf_apb u_apb (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .paddr         (apb_paddr),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .pwdata        (apb_pwdata),
    .pstrb         (apb_pstrb),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .request       (request),
    .held_address  (held_address),
    .held_wdata    (held_wdata),
    .held_strobe   (held_strobe),
    .held_write    (held_write),
    .acknowledge   (acknowledge),
    .core_in_reset (core_in_reset),
    .core_reset_n  (core_reset_pclk_n),
    .reset_taken   (reset_taken),
    .result_data   (result_data),
    .result_error  (result_error)
  );

  // ========================================================================
  // Lanes
  // ========================================================================

  logic [7:0]      lane_clk;
  logic [7:0]      lane_valid;
  logic [7:0][1:0] lane_band;
  logic [7:0]      lane_block_odd;
  logic [127:0]    lane_re;
  logic [127:0]    lane_im;

  for (genvar c = 0; c < 8; c++) begin : g_lane
    dbf_clock_gate u_gate (
      .clk     (clk),
      .enable  (datapath_on),
      .scan_en (scan_en),
      .gclk    (lane_clk[c])
    );

    dbf_lane #(
      .LANE    (c),
      .FD_TAPS (FD_TAPS)
    ) u_lane (
      .clk           (lane_clk[c]),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .clear         (clear),
      .slot_strobe   (slot_strobe),
      .slot_even     (slot_even),
      .sample_zero   (sample_zero),
      .sample        (ch_data_q[16*c+15:16*c]),
      .delay         (delay[8*c+7:8*c]),
      .traj_word     (traj_word),
      .traj_hit      (traj_hit[4*(c/2) +: 4]),
      .out_valid     (lane_valid[c]),
      .out_band      (lane_band[c]),
      .out_block_odd (lane_block_odd[c]),
      .out_re        (lane_re[16*c+15:16*c]),
      .out_im        (lane_im[16*c+15:16*c])
    );
  end

  // ========================================================================
  // Adder tree and synthesis bank
  // ========================================================================

  logic        sum_clk;
  logic        sum_valid;
  logic        sum_block_odd;
  logic [1:0]  sum_band;
  logic [18:0] sum_re;
  logic [18:0] sum_im;

  dbf_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (datapath_on),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  // The lanes run in lockstep, so lane 0 carries the band timing for all
  dbf_sum u_sum (
    .clk           (sum_clk),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .in_valid      (lane_valid[0]),
    .in_block_odd  (lane_block_odd[0]),
    .in_band       (lane_band[0]),
    .in_re         (lane_re),
    .in_im         (lane_im),
    .out_valid     (sum_valid),
    .out_block_odd (sum_block_odd),
    .out_band      (sum_band),
    .out_re        (sum_re),
    .out_im        (sum_im)
  );

  dbf_synthesis u_synthesis (
    .clk          (sum_clk),
    .rst_n        (core_rst_n),
    .clear        (clear),
    .in_valid     (sum_valid),
    .in_block_odd (sum_block_odd),
    .in_band      (sum_band),
    .in_re        (sum_re),
    .in_im        (sum_im),
    .beam_valid   (beam_valid),
    .beam_data    (beam_data),
    .sat_event    (sat_event)
  );

endmodule
