// ==========================================================================
// dbf_analysis.sv : four-band polyphase analysis bank
// ==========================================================================

module dbf_analysis (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [2:0]         phase,
  input  logic               block_start,
  input  logic [15:0]        deskew_sample,
  input  logic               deskew_valid,
  input  logic               deskew_load,
  output logic signed [11:0] band_sample,
  output logic               band_valid
);

  function automatic logic signed [11:0] prototype(input logic [3:0] tap);
    case (tap)
      4'd0, 4'd15: prototype = 12'sd5;
      4'd1, 4'd14: prototype = -12'sd2;
      4'd2, 4'd13: prototype = -12'sd24;
      4'd3, 4'd12: prototype = -12'sd51;
      4'd4, 4'd11: prototype = -12'sd17;
      4'd5, 4'd10: prototype = 12'sd141;
      4'd6, 4'd9:  prototype = 12'sd389;
      default:     prototype = 12'sd583;
    endcase
  endfunction

  // Oldest entry read is tap 3 of branch 3
  localparam int DEPTH = 13;

  // ------------------------------------------------------------------------
  // Sample history
  // ------------------------------------------------------------------------

  // Entry 0 is the deskew capture register. A sample whose valid bit is
  // clear reads as zero, which covers both the fill-count rule and clear.
  logic [15:0] history       [0:DEPTH];
  logic        history_valid [0:DEPTH];

  assign history[0]       = deskew_sample;
  assign history_valid[0] = deskew_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j <= DEPTH; j++)
        history[j] <= 16'h0000;
    end else if (deskew_load) begin
      for (int j = 1; j <= DEPTH; j++)
        history[j] <= history[j-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j <= DEPTH; j++)
        history_valid[j] <= 1'b0;
    end else if (clear) begin
      for (int j = 1; j <= DEPTH; j++)
        history_valid[j] <= 1'b0;
    end else if (deskew_load) begin
      for (int j = 1; j <= DEPTH; j++)
        history_valid[j] <= history_valid[j-1];
    end
  end

  // ------------------------------------------------------------------------
  // Branch products
  // ------------------------------------------------------------------------

  // Phases 0 to 7 multiply for branches 3, 2, 1 and 0, real rail first,
  // with operands picked a phase ahead. Branches 3 and 2 are picked before
  // slot 2m is captured, so they read one entry further back.
  logic [2:0]         next_phase;
  logic [1:0]         next_branch;
  logic               next_rail;
  logic               next_older;
  logic [3:0]         position    [4];
  logic [15:0]        word        [4];
  logic signed [7:0]  pick        [4];
  logic signed [7:0]  operand     [4];
  logic signed [11:0] coefficient [4];
  logic signed [17:0] product     [4];

  assign next_phase  = phase + 3'd1;
  assign next_branch = 2'd3 - next_phase[2:1];
  assign next_rail   = next_phase[0];
  assign next_older  = ~next_phase[2];

  // Operand select, tap p + 4l on multiplier l
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      position[l] = 4'(4 * l) + {3'd0, next_older};
      word[l]     = history[position[l]];
      pick[l]     = next_rail ? word[l][7:0] : word[l][15:8];
      if (!history_valid[position[l]])
        pick[l] = 8'sd0;
    end
  end

  // Operand and coefficient registers
  // Each multiplier has its own coefficient register, so the branch decode
  // does not fan out into all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        operand[l]     <= 8'sd0;
        coefficient[l] <= 12'sd0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        operand[l]     <= pick[l];
        coefficient[l] <= prototype(4'(4 * l) + {2'd0, next_branch});
      end
    end
  end

  // Products of 128 x 583 at most, so 18 bits hold them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++)
        product[l] <= 18'sd0;
    end else begin
      for (int l = 0; l < 4; l++)
        product[l] <= operand[l] * coefficient[l];
    end
  end

  // ------------------------------------------------------------------------
  // Branch sums
  // ------------------------------------------------------------------------

  logic [2:0]         sum_phase;
  logic [1:0]         sum_branch;
  logic signed [17:0] branch_total;
  logic signed [17:0] branch_sum [4][2];
  logic signed [17:0] held_sum   [1:3][2];

  assign sum_phase    = phase - 3'd1;
  assign sum_branch   = 2'd3 - sum_phase[2:1];
  assign branch_total = product[0] + product[1] + product[2] + product[3];

  // Branches 3 and 2 of block 0 are skipped when slot 0 follows the clear
  // at once, so their sums restart from zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++)
        branch_sum[p] <= '{18'sd0, 18'sd0};
    end else if (clear) begin
      branch_sum[2] <= '{18'sd0, 18'sd0};
      branch_sum[3] <= '{18'sd0, 18'sd0};
    end else begin
      branch_sum[sum_branch][sum_phase[0]] <= branch_total;
    end
  end

  // Branches 1 to 3 are held for the transform while the next block's sums
  // overwrite them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 1; p < 4; p++)
        held_sum[p] <= '{18'sd0, 18'sd0};
    end else if (phase == 3'd7) begin
      for (int p = 1; p < 4; p++)
        held_sum[p] <= branch_sum[p];
    end
  end

  // ------------------------------------------------------------------------
  // Block valid and parity
  // ------------------------------------------------------------------------

  logic pending;
  logic dft_valid;
  logic dft_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      dft_valid <= 1'b0;
      dft_odd   <= 1'b0;
    end else if (clear) begin
      pending   <= 1'b0;
      dft_valid <= 1'b0;
      dft_odd   <= 1'b0;
    end else begin
      if (block_start)
        pending <= 1'b1;
      else if (phase == 3'd7)
        pending <= 1'b0;
      if (phase == 3'd7) begin
        dft_valid <= pending;
        dft_odd   <= dft_odd ^ dft_valid;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Band transform
  // ------------------------------------------------------------------------

  // Phase 2k + r gives rail r of band k. Term p is turned by j^q with
  // q = k (p + 2m) + 3r, which folds in the (-1)^(km) factor and the
  // output rail.
  logic               next_odd;
  logic [1:0]         next_sign;
  logic [1:0]         quarter [4];
  logic signed [17:0] source  [4][2];
  logic signed [17:0] value   [4];
  logic signed [19:0] term    [4];
  logic [2:0]         carries;
  logic signed [19:0] transform;

  assign next_odd  = (phase == 3'd7) ? dft_odd ^ dft_valid : dft_odd;
  assign next_sign = {next_phase[1] & next_odd, 1'b0};

  // Turns registered a phase ahead
  // This keeps the phase decode off the adder path. The phase jump at the
  // first block only upsets a frame that carries no valid block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++)
        quarter[p] <= 2'd0;
    end else begin
      for (int p = 0; p < 4; p++)
        quarter[p] <= 2'(next_phase[2:1] * 2'(p)) + next_sign + {2{next_rail}};
    end
  end

  // Term select, negation as inversion plus carry
  always_comb begin
    source[0] = branch_sum[0];
    for (int p = 1; p < 4; p++)
      source[p] = held_sum[p];
    carries = 3'd0;
    for (int p = 0; p < 4; p++) begin
      value[p] = quarter[p][0] ? source[p][1] : source[p][0];
      term[p]  = 20'(value[p]) ^ {20{quarter[p][1] ^ quarter[p][0]}};
      carries  = carries + {2'd0, quarter[p][1] ^ quarter[p][0]};
    end
  end

  // |V| is at most 128 x 2424, so the rounded band sample stays within
  // +-1212 and sat12 never clamps
  assign transform = term[0] + term[1] + term[2] + term[3] + 20'(carries) + 20'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      band_sample <= 12'sd0;
    else
      band_sample <= transform[19:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      band_valid <= 1'b0;
    else if (clear)
      band_valid <= 1'b0;
    else
      band_valid <= dft_valid;
  end

endmodule
