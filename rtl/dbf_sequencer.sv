// ==========================================================================
// dbf_sequencer.sv : window tracking and trajectory reads
// ==========================================================================

module dbf_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         running,
  input  logic         started,
  input  logic         slot_strobe,
  input  logic         slot_even,
  input  logic         slot_due,
  input  logic         win_strobe,
  input  logic [11:0]  seg_len_m1,
  input  logic [6:0]   seg_count_m1,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [13:2]  access_address,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_strobe,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         window_accept,
  output logic         window_offset,
  output logic         window_overlap,
  output logic [255:0] traj_word,
  output logic [15:0]  traj_hit
);

  // ========================================================================
  // Window
  // ========================================================================

  logic        pending;
  logic        in_window;
  logic [6:0]  segment;
  logic [11:0] segment_block;
  logic        strobe_seen;
  logic        next_block;
  logic        last_block;
  logic        window_free;
  logic        start_window;

  // The window state moves to block m at the strobe of slot 2m-1. Every strobe
  // since the previous such cycle, this one included, marks slot 2m-2 or 2m-1
  // and so starts its window at block m.
  assign strobe_seen    = running & win_strobe;
  assign next_block     = slot_strobe & ~slot_even;
  assign last_block     = in_window & (segment == seg_count_m1) & (segment_block == seg_len_m1);
  assign window_free    = ~pending & (~in_window | last_block);
  assign window_accept  = strobe_seen & window_free;
  assign window_overlap = strobe_seen & ~window_free;
  assign window_offset  = slot_even;
  assign start_window   = pending | window_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      in_window     <= 1'b0;
      segment       <= 7'd0;
      segment_block <= 12'd0;
    end else if (!running) begin
      pending       <= 1'b0;
      in_window     <= 1'b0;
      segment       <= 7'd0;
      segment_block <= 12'd0;
    end else if (next_block) begin
      pending <= 1'b0;
      if (start_window) begin
        in_window     <= 1'b1;
        segment       <= 7'd0;
        segment_block <= 12'd0;
      end else if (in_window && !last_block) begin
        if (segment_block == seg_len_m1) begin
          segment       <= segment + 7'd1;
          segment_block <= 12'd0;
        end else begin
          segment_block <= segment_block + 12'd1;
        end
      end else begin
        in_window     <= 1'b0;
        segment       <= 7'd0;
        segment_block <= 12'd0;
      end
    end else if (window_accept) begin
      pending <= 1'b1;
    end
  end

  // ========================================================================
  // Read schedule
  // ========================================================================

  logic [3:0]      memory_enable;
  logic [3:0]      read_enable;
  logic [3:0]      access_cycle;
  logic [3:0][8:0] word_address;
  logic [3:0][6:0] start_segment;
  logic [3:0]      band_start;
  logic [3:0]      band_advance;
  logic [3:0]      band_access;
  logic [3:0]      band_read;
  logic            block_start;
  logic            first_read;

  // Band k reads pairs 0 to 3 in cycles P+1+2k to P+4+2k. Block 0's first
  // read is due before the slot 0 sample has reached the input register, so
  // band 0 reads segment 0, pair 0 in every cycle until slot 0 arrives.
  assign block_start = slot_strobe & slot_even;
  assign first_read  = enable & (~started | (slot_due & slot_even));

  assign band_start[0]    = first_read;
  assign band_advance[0]  = enable & ((read_enable[0] & started & (word_address[0][1:0] != 2'd3)) | block_start);
  assign start_segment[0] = segment;

  for (genvar k = 1; k < 4; k++) begin : g_follow
    assign band_start[k]    = enable & read_enable[k-1] & (word_address[k-1][1:0] == 2'd1);
    assign band_advance[k]  = enable & read_enable[k] & (word_address[k][1:0] != 2'd3);
    assign start_segment[k] = word_address[k-1][8:2];
  end

  // The macro pins come only from registers without an asynchronous reset,
  // so that rst_n changes them at clk edges alone. In reset every enable
  // term is low, so the enables clear at the next edge, and a write cycle
  // caught by the reset completes at its own address. A register access
  // takes address, data and mask from the held request, which is stable
  // from before access_cycle rises until after it falls, so one register
  // decides whether the write happens.
  for (genvar k = 0; k < 4; k++) begin : g_band
    assign band_access[k] = access_start & (access_address[13:12] == k);

    always_ff @(posedge clk) begin
      access_cycle[k] <= band_access[k];
      if (band_advance[k]) begin
        memory_enable[k]     <= 1'b1;
        read_enable[k]       <= 1'b1;
        word_address[k][1:0] <= word_address[k][1:0] + 2'd1;
      end else if (band_start[k]) begin
        memory_enable[k] <= 1'b1;
        read_enable[k]   <= 1'b1;
        word_address[k]  <= {start_segment[k], 2'd0};
      end else begin
        memory_enable[k] <= 1'b0;
        read_enable[k]   <= 1'b0;
      end
    end
  end

  // Band 0's reads while waiting for slot 0 deliver nothing
  assign band_read[0]   = read_enable[0] & (started | block_start);
  assign band_read[3:1] = read_enable[3:1];

  // ========================================================================
  // Memories
  // ========================================================================

  logic [7:0]       write_mask;
  logic [63:0]      bit_mask;
  logic [3:0][63:0] read_data;

  assign write_mask = access_address[2] ? {access_strobe, 4'b0000} : {4'b0000, access_strobe};

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign bit_mask[8*i+7:8*i] = {8{write_mask[i]}};
  end

  for (genvar k = 0; k < 4; k++) begin : g_memory
    dbf_sram_1p u_traj_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (memory_enable[k] | access_cycle[k]),
      .write     (access_cycle[k] & access_write),
      .read      (read_enable[k] | (access_cycle[k] & ~access_write)),
      .address   (access_cycle[k] ? access_address[11:3] : word_address[k]),
      .wdata     ({access_wdata, access_wdata}),
      .mask      (bit_mask),
      .rdata     (read_data[k])
    );
  end

  // ========================================================================
  // Capture and delivery
  // ========================================================================

  logic [3:0][63:0] capture;
  logic [3:0]       load_stage1;
  logic [3:0][1:0]  pair_stage1;
  logic [3:0][3:0]  hit_stage2;

  // Capture at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  // Delivery flags, decoded one stage early
  // Each lane pair gets its own flag per band slot rather than the pair
  // number, so the compare leaves the path to the staging registers and each
  // flag drives two lanes instead of eight (slow-corner setup, run p12).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage1 <= 4'd0;
      pair_stage1 <= '0;
      hit_stage2  <= '0;
    end else begin
      load_stage1 <= band_read & {4{enable}};
      for (int k = 0; k < 4; k++) begin
        pair_stage1[k] <= word_address[k][1:0];
      end
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) begin
          hit_stage2[p][k] <= load_stage1[k] && (pair_stage1[k] == 2'(p));
        end
      end
    end
  end

  assign traj_word = capture;
  assign traj_hit  = hit_stage2;

  // ========================================================================
  // Register access
  // ========================================================================

  logic [2:0] access_stage;
  logic [1:0] access_band;
  logic       access_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= 3'd0;
      access_band  <= 2'd0;
      access_half  <= 1'b0;
    end else begin
      access_stage <= {access_stage[1:0], access_start};
      if (access_start) begin
        access_band <= access_address[13:12];
        access_half <= access_address[2];
      end
    end
  end

  assign access_done  = access_stage[2];
  assign access_rdata = access_half ? capture[access_band][63:32] : capture[access_band][31:0];

endmodule
