// ==========================================================================
// dbf_regs.sv : control and status registers
// ==========================================================================

module dbf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        reset_taken,
  input  logic [15:2] held_address,
  input  logic [31:0] held_wdata,
  input  logic [3:0]  held_strobe,
  input  logic        held_write,
  output logic        acknowledge,
  output logic        core_in_reset,
  output logic [31:0] result_data,
  output logic        result_error,
  input  logic        cadence_error,
  input  logic        window_accept,
  input  logic        window_offset,
  input  logic        window_overlap,
  input  logic        sat_event,
  output logic        access_start,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  output logic        enable,
  output logic [11:0] seg_len_m1,
  output logic [6:0]  seg_count_m1,
  output logic [63:0] delay,
  output logic [13:2] core_address,
  output logic [31:0] core_wdata,
  output logic [3:0]  core_strobe,
  output logic        core_write
);

  localparam logic [31:0] ID_VALUE = 32'h4D474246;

  // ========================================================================
  // Handshake
  // ========================================================================

  logic request_seen;
  logic busy;
  logic request_held;
  logic access_read;
  logic start;
  logic finish_now;

  dbf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Held request, copied into clk
  // The held registers cross on their own bound of 8 ns and are copied in
  // the first cycle that the synchronized request is seen, so the decode
  // below runs from clk registers. They are stable from the request's rise
  // to its fall, and the synchronizer takes two cycles.
  logic request_seen_q;
  logic capture;

  assign capture = request_seen & ~request_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_seen_q <= 1'b0;
    else
      request_seen_q <= request_seen;
  end

  logic [15:2] core_address_full;

  always_ff @(posedge clk) begin
    if (capture) begin
      core_address_full <= held_address;
      core_wdata        <= held_wdata;
      core_strobe       <= held_strobe;
      core_write        <= held_write;
    end
  end

  assign core_address = core_address_full[13:2];

  assign start      = request_seen & request_seen_q & ~acknowledge & ~busy & ~core_in_reset;
  assign finish_now = start & ~access_start;

  // The core stays in reset towards the bridge until the bridge has
  // recorded this reset with no transfer open (dbf_apb.sv).
  logic taken_seen;

  dbf_sync #(
    .WIDTH (1)
  ) u_taken_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_taken),
    .q     (taken_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_in_reset <= 1'b1;
    else if (taken_seen)
      core_in_reset <= 1'b0;
  end

  // A request withdrawn by an APB reset during a trajectory access still
  // completes here, but raises no acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge  <= 1'b0;
      busy         <= 1'b0;
      request_held <= 1'b0;
      access_read  <= 1'b0;
    end else if (access_start) begin
      busy         <= 1'b1;
      request_held <= 1'b1;
      access_read  <= ~core_write;
    end else if (busy && access_done) begin
      acknowledge <= request_held & request_seen;
      busy        <= 1'b0;
    end else if (busy) begin
      request_held <= request_held & request_seen;
    end else if (finish_now) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // ========================================================================
  // Decode
  // ========================================================================

  logic sel_ctrl;
  logic sel_status;
  logic sel_seg_len;
  logic sel_seg_count;
  logic sel_id;
  logic sel_delay;
  logic sel_monitor;
  logic sel_traj;
  logic mapped;
  logic read_only;
  logic static_config;
  logic access_error;
  logic write_now;

  assign sel_ctrl      = core_address_full[15:2] == 14'h0000;
  assign sel_status    = core_address_full[15:2] == 14'h0001;
  assign sel_seg_len   = core_address_full[15:2] == 14'h0002;
  assign sel_seg_count = core_address_full[15:2] == 14'h0003;
  assign sel_id        = core_address_full[15:2] == 14'h0004;
  assign sel_delay     = core_address_full[15:5] == 11'h001;
  assign sel_monitor   = core_address_full[15:8] == 8'h01;
  assign sel_traj      = core_address_full[15:14] == 2'b10;

  assign mapped        = sel_ctrl | sel_status | sel_seg_len | sel_seg_count | sel_id | sel_delay | sel_monitor | sel_traj;
  assign read_only     = sel_id | sel_monitor;
  assign static_config = sel_seg_len | sel_seg_count | sel_delay;
  assign access_error  = ~mapped | (core_write & read_only) | (core_write & static_config & enable) | (sel_traj & enable);

  assign access_start  = start & sel_traj & ~enable;
  assign write_now     = start & core_write & ~access_error & ~sel_traj;

  // ========================================================================
  // Registers
  // ========================================================================

  logic       cadence_bit;
  logic       overlap_bit;
  logic       saturation_bit;
  logic       strobe_offset;
  logic [2:0] status_clear;

  assign status_clear = (write_now & sel_status & core_strobe[0]) ? core_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      seg_len_m1     <= 12'd0;
      seg_count_m1   <= 7'd0;
      cadence_bit    <= 1'b0;
      overlap_bit    <= 1'b0;
      saturation_bit <= 1'b0;
      strobe_offset  <= 1'b0;
    end else begin
      if (write_now && sel_ctrl && core_strobe[0]) begin
        enable <= core_wdata[0];
      end
      if (write_now && sel_seg_len && core_strobe[0]) begin
        seg_len_m1[7:0] <= core_wdata[7:0];
      end
      if (write_now && sel_seg_len && core_strobe[1]) begin
        seg_len_m1[11:8] <= core_wdata[11:8];
      end
      if (write_now && sel_seg_count && core_strobe[0]) begin
        seg_count_m1 <= core_wdata[6:0];
      end

      // Sticky status, an event beats a clear in the same cycle
      cadence_bit    <= cadence_error | (cadence_bit & ~status_clear[0]);
      overlap_bit    <= window_overlap | (overlap_bit & ~status_clear[1]);
      saturation_bit <= sat_event | (saturation_bit & ~status_clear[2]);
      if (window_accept) begin
        strobe_offset <= window_offset;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay[8*c+7:8*c] <= 8'd0;
      end else if (write_now && sel_delay && core_address_full[4:2] == c && core_strobe[0]) begin
        delay[8*c+7:8*c] <= core_wdata[7:0];
      end
    end
  end

  // ========================================================================
  // Read data and result
  // ========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (sel_ctrl) begin
      read_value[0] = enable;
    end
    if (sel_status) begin
      read_value[4:0] = {strobe_offset, 1'b0, saturation_bit, overlap_bit, cadence_bit};
    end
    if (sel_seg_len) begin
      read_value[11:0] = seg_len_m1;
    end
    if (sel_seg_count) begin
      read_value[6:0] = seg_count_m1;
    end
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_delay) begin
      read_value[7:0] = delay[8*core_address_full[4:2]+:8];
    end
  end

  // Held for the bridge, so no reset. They load only while the acknowledge is
  // low, which keeps them stable while the bridge captures them.
  always_ff @(posedge clk) begin
    if (finish_now) begin
      result_data  <= (core_write | access_error) ? 32'd0 : read_value;
      result_error <= access_error;
    end else if (busy && access_done) begin
      result_data  <= access_read ? access_rdata : 32'd0;
      result_error <= 1'b0;
    end
  end

endmodule
