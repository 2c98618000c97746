// ==========================================================================
// dbf_synthesis.sv : four-band synthesis bank and beam output
// ==========================================================================

module dbf_synthesis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_block_odd,
  input  logic [1:0]  in_band,
  input  logic [18:0] in_re,
  input  logic [18:0] in_im,
  output logic        beam_valid,
  output logic [31:0] beam_data,
  output logic        sat_event
);

  // Synthesis prototype g
  function automatic logic signed [11:0] tap(input logic [3:0] index);
    case (index)
      4'd0:    tap =    12'sd0;
      4'd1:    tap =   12'sd11;
      4'd2:    tap =   12'sd16;
      4'd3:    tap =  -12'sd34;
      4'd4:    tap = -12'sd104;
      4'd5:    tap =    12'sd0;
      4'd6:    tap =  12'sd377;
      4'd7:    tap =  12'sd758;
      4'd8:    tap =  12'sd758;
      4'd9:    tap =  12'sd377;
      4'd10:   tap =    12'sd0;
      4'd11:   tap = -12'sd104;
      4'd12:   tap =  -12'sd34;
      4'd13:   tap =   12'sd16;
      4'd14:   tap =   12'sd11;
      4'd15:   tap =    12'sd0;
    endcase
  endfunction

  // Products and sums are exact for this table, because |w| <= 2^20,
  // |g| <= 758 and the taps of one output sample add up to 1300 in magnitude.
  // Both widths must be recomputed if the table changes.
  localparam int PRODUCT_WIDTH = 31;
  localparam int SUM_WIDTH     = 32;

  // One block's w0, w1 or w2, w3. The even half feeds y[2m], the odd half y[2m+1].
  typedef struct packed {
    logic signed [20:0] even_re;
    logic signed [20:0] even_im;
    logic signed [20:0] odd_re;
    logic signed [20:0] odd_im;
  } w_pair_t;

  // Band 3 is registered before the transform, because it comes from the
  // adder tree at the east end of the lanes, and the butterflies are
  // registered once more. The history then shifts in the cycle of step 6.
  logic signed [18:0] band3_re;
  logic signed [18:0] band3_im;
  logic               band3_odd;
  logic               block_done;

  // Data registers of the bank have no clear. Each is written before it is
  // used in every block after a clear, and only the valid and step flags
  // decide what reaches the beam.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else if (clear) begin
      block_done <= 1'b0;
    end else begin
      block_done <= in_valid && in_band == 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band3_re  <= '0;
      band3_im  <= '0;
      band3_odd <= 1'b0;
    end else if (in_valid && in_band == 2'd3) begin
      band3_re  <= in_re;
      band3_im  <= in_im;
      band3_odd <= in_block_odd;
    end
  end

  // ------------------------------------------------------------------------
  // Inverse DFT
  // ------------------------------------------------------------------------

  // Bands 0 to 2 of the current block
  logic signed [18:0] band_re [3];
  logic signed [18:0] band_im [3];

  for (genvar k = 0; k < 3; k++) begin : g_band
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        band_re[k] <= '0;
        band_im[k] <= '0;
      end else if (in_valid && in_band == k) begin
        band_re[k] <= in_re;
        band_im[k] <= in_im;
      end
    end
  end

  // Radix-2 butterflies, registered in the cycle after band 3
  logic signed [19:0] sum_02_re;
  logic signed [19:0] sum_02_im;
  logic signed [19:0] difference_02_re;
  logic signed [19:0] difference_02_im;
  logic signed [19:0] sum_13_re;
  logic signed [19:0] sum_13_im;
  logic signed [19:0] difference_13_re;
  logic signed [19:0] difference_13_im;
  logic               butterfly_odd;
  logic               butterfly_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_done <= 1'b0;
    end else if (clear) begin
      butterfly_done <= 1'b0;
    end else begin
      butterfly_done <= block_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_02_re        <= '0;
      sum_02_im        <= '0;
      difference_02_re <= '0;
      difference_02_im <= '0;
      sum_13_re        <= '0;
      sum_13_im        <= '0;
      difference_13_re <= '0;
      difference_13_im <= '0;
      butterfly_odd    <= 1'b0;
    end else if (block_done) begin
      sum_02_re        <= band_re[0] + band_re[2];
      sum_02_im        <= band_im[0] + band_im[2];
      difference_02_re <= band_re[0] - band_re[2];
      difference_02_im <= band_im[0] - band_im[2];
      sum_13_re        <= band_re[1] + band3_re;
      sum_13_im        <= band_im[1] + band3_im;
      difference_13_re <= band_re[1] - band3_re;
      difference_13_im <= band_im[1] - band3_im;
      butterfly_odd    <= band3_odd;
    end
  end

  // w0 to w3 of an even block
  w_pair_t dft_01;
  w_pair_t dft_23;

  assign dft_01.even_re = sum_02_re + sum_13_re;
  assign dft_01.even_im = sum_02_im + sum_13_im;
  assign dft_01.odd_re  = difference_02_re - difference_13_im;
  assign dft_01.odd_im  = difference_02_im + difference_13_re;
  assign dft_23.even_re = sum_02_re - sum_13_re;
  assign dft_23.even_im = sum_02_im - sum_13_im;
  assign dft_23.odd_re  = difference_02_re + difference_13_im;
  assign dft_23.odd_im  = difference_02_im - difference_13_re;

  // ------------------------------------------------------------------------
  // History of w
  // ------------------------------------------------------------------------

  // w0 and w1 are read at even block ages up to 6, w2 and w3 at odd ages up
  // to 7, which sets the chain lengths. An odd block negates bands 1 and 3,
  // and this swaps w0 with w2 and w1 with w3 at the chain inputs.
  w_pair_t w01_history [6];
  w_pair_t w23_history [7];
  w_pair_t w01_next [6];
  w_pair_t w23_next [7];

  always_comb begin
    w01_next[0] = butterfly_odd ? dft_23 : dft_01;
    w23_next[0] = butterfly_odd ? dft_01 : dft_23;
    for (int i = 1; i < 6; i++) begin
      w01_next[i] = w01_history[i-1];
    end
    for (int i = 1; i < 7; i++) begin
      w23_next[i] = w23_history[i-1];
    end
  end

  // Only the valid bits are cleared. An entry left over from before the
  // clear reads as zero at the operand select, which saves a gate on each
  // of the 1,092 history bits.
  logic [5:0] w01_valid;
  logic [6:0] w23_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w01_valid <= '0;
      w23_valid <= '0;
    end else if (clear) begin
      w01_valid <= '0;
      w23_valid <= '0;
    end else if (butterfly_done) begin
      w01_valid <= {w01_valid[4:0], 1'b1};
      w23_valid <= {w23_valid[5:0], 1'b1};
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_w01
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w01_history[i] <= '0;
      end else if (butterfly_done) begin
        w01_history[i] <= w01_next[i];
      end
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_w23
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w23_history[i] <= '0;
      end else if (butterfly_done) begin
        w23_history[i] <= w23_next[i];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tap program
  // ------------------------------------------------------------------------

  // Step s reads block age 7-s for g[14-2s] (y[2m]) and g[15-2s] (y[2m+1]).
  // The program starts in the cycle of band 1, and the new block enters the
  // chains two cycles after band 3. Steps 0 to 6 therefore read the chains
  // before the shift, one place earlier than the age, and step 7 after it.
  logic       program_start;
  logic       step_valid;
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_start <= 1'b0;
      step_valid    <= 1'b0;
      step          <= '0;
    end else if (clear) begin
      program_start <= 1'b0;
      step_valid    <= 1'b0;
      step          <= '0;
    end else begin
      program_start <= in_valid && in_band == 2'd0;
      if (program_start) begin
        step_valid <= 1'b1;
        step       <= '0;
      end else if (step_valid) begin
        step_valid <= step != 3'd7;
        step       <= step + 3'd1;
      end
    end
  end

  // Operand selection
  w_pair_t selected;
  logic    selected_valid;

  always_comb begin
    case (step)
      3'd0:    {selected_valid, selected} = {w23_valid[6], w23_history[6]};
      3'd1:    {selected_valid, selected} = {w01_valid[5], w01_history[5]};
      3'd2:    {selected_valid, selected} = {w23_valid[4], w23_history[4]};
      3'd3:    {selected_valid, selected} = {w01_valid[3], w01_history[3]};
      3'd4:    {selected_valid, selected} = {w23_valid[2], w23_history[2]};
      3'd5:    {selected_valid, selected} = {w01_valid[1], w01_history[1]};
      3'd6:    {selected_valid, selected} = {w23_valid[0], w23_history[0]};
      default: {selected_valid, selected} = {w01_valid[0], w01_history[0]};
    endcase
  end

  // Operand and tap registers give the multipliers a whole cycle
  logic               operand_first;
  logic               operand_last;
  w_pair_t            operand;
  logic signed [11:0] even_tap;
  logic signed [11:0] odd_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else if (clear) begin
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_first <= step_valid && step == 3'd0;
      operand_last  <= step_valid && step == 3'd7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand  <= '0;
      even_tap <= '0;
      odd_tap  <= '0;
    end else begin
      operand  <= selected_valid ? selected : '0;
      even_tap <= tap(4'd14 - {step, 1'b0});
      odd_tap  <= tap(4'd15 - {step, 1'b0});
    end
  end

  // ------------------------------------------------------------------------
  // Multiply and accumulate
  // ------------------------------------------------------------------------

  // Each product is split at bit 10 of the operand and its halves are added
  // a cycle later. One 12 x 21 bit multiply does not fit a cycle with its
  // wires.
  typedef struct packed {
    logic signed [22:0] high;
    logic signed [22:0] low;
  } partial_t;

  function automatic logic signed [PRODUCT_WIDTH-1:0] join_product(input partial_t partial);
    join_product = (PRODUCT_WIDTH'(partial.high) <<< 10) + PRODUCT_WIDTH'(partial.low);
  endfunction

  partial_t multiply_even_re;
  partial_t multiply_even_im;
  partial_t multiply_odd_re;
  partial_t multiply_odd_im;

  dbf_product product_even_re_split (
    .coefficient (even_tap),
    .value       (operand.even_re),
    .high        (multiply_even_re.high),
    .low         (multiply_even_re.low)
  );

  dbf_product product_even_im_split (
    .coefficient (even_tap),
    .value       (operand.even_im),
    .high        (multiply_even_im.high),
    .low         (multiply_even_im.low)
  );

  dbf_product product_odd_re_split (
    .coefficient (odd_tap),
    .value       (operand.odd_re),
    .high        (multiply_odd_re.high),
    .low         (multiply_odd_re.low)
  );

  dbf_product product_odd_im_split (
    .coefficient (odd_tap),
    .value       (operand.odd_im),
    .high        (multiply_odd_im.high),
    .low         (multiply_odd_im.low)
  );

  logic     partial_first;
  logic     partial_last;
  partial_t partial_even_re;
  partial_t partial_even_im;
  partial_t partial_odd_re;
  partial_t partial_odd_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else if (clear) begin
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_first <= operand_first;
      partial_last  <= operand_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_even_re <= '0;
      partial_even_im <= '0;
      partial_odd_re  <= '0;
      partial_odd_im  <= '0;
    end else begin
      partial_even_re <= multiply_even_re;
      partial_even_im <= multiply_even_im;
      partial_odd_re  <= multiply_odd_re;
      partial_odd_im  <= multiply_odd_im;
    end
  end

  logic                            product_first;
  logic                            product_last;
  logic signed [PRODUCT_WIDTH-1:0] product_even_re;
  logic signed [PRODUCT_WIDTH-1:0] product_even_im;
  logic signed [PRODUCT_WIDTH-1:0] product_odd_re;
  logic signed [PRODUCT_WIDTH-1:0] product_odd_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else if (clear) begin
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_first <= partial_first;
      product_last  <= partial_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_even_re <= '0;
      product_even_im <= '0;
      product_odd_re  <= '0;
      product_odd_im  <= '0;
    end else begin
      product_even_re <= join_product(partial_even_re);
      product_even_im <= join_product(partial_even_im);
      product_odd_re  <= join_product(partial_odd_re);
      product_odd_im  <= join_product(partial_odd_im);
    end
  end

  // Sums run freely between blocks and restart on the first product of a
  // block
  logic                        sum_ready;
  logic signed [SUM_WIDTH-1:0] sum_even_re;
  logic signed [SUM_WIDTH-1:0] sum_even_im;
  logic signed [SUM_WIDTH-1:0] sum_odd_re;
  logic signed [SUM_WIDTH-1:0] sum_odd_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ready <= 1'b0;
    end else if (clear) begin
      sum_ready <= 1'b0;
    end else begin
      sum_ready <= product_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_even_re <= '0;
      sum_even_im <= '0;
      sum_odd_re  <= '0;
      sum_odd_im  <= '0;
    end else if (product_first) begin
      sum_even_re <= SUM_WIDTH'(product_even_re);
      sum_even_im <= SUM_WIDTH'(product_even_im);
      sum_odd_re  <= SUM_WIDTH'(product_odd_re);
      sum_odd_im  <= SUM_WIDTH'(product_odd_im);
    end else begin
      sum_even_re <= sum_even_re + product_even_re;
      sum_even_im <= sum_even_im + product_even_im;
      sum_odd_re  <= sum_odd_re + product_odd_re;
      sum_odd_im  <= sum_odd_im + product_odd_im;
    end
  end

  // ------------------------------------------------------------------------
  // Rounding, saturation and beam output
  // ------------------------------------------------------------------------

  // Returns {clamped, y[15:0]}
  function automatic logic [16:0] round_clamp(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] biased;
    logic signed [SUM_WIDTH-1:0] rounded;
    biased  = value + 2048;
    rounded = biased >>> 12;
    if (rounded > 32767) begin
      round_clamp = {1'b1, 16'h7fff};
    end else if (rounded < -32768) begin
      round_clamp = {1'b1, 16'h8000};
    end else begin
      round_clamp = {1'b0, rounded[15:0]};
    end
  endfunction

  logic [16:0] even_re_rounded;
  logic [16:0] even_im_rounded;
  logic [16:0] odd_re_rounded;
  logic [16:0] odd_im_rounded;

  assign even_re_rounded = round_clamp(sum_even_re);
  assign even_im_rounded = round_clamp(sum_even_im);
  assign odd_re_rounded  = round_clamp(sum_odd_re);
  assign odd_im_rounded  = round_clamp(sum_odd_im);

  // y[2m+1] is held four cycles behind y[2m]
  logic [3:0]  odd_pending;
  logic [31:0] odd_data;
  logic        odd_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= '0;
    end else if (clear) begin
      odd_pending <= '0;
    end else begin
      odd_pending <= {odd_pending[2:0], sum_ready};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_data    <= '0;
      odd_clamped <= 1'b0;
    end else if (sum_ready) begin
      odd_data    <= {odd_re_rounded[15:0], odd_im_rounded[15:0]};
      odd_clamped <= odd_re_rounded[16] | odd_im_rounded[16];
    end
  end

  // Beam port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_data  <= '0;
      sat_event  <= 1'b0;
    end else if (clear) begin
      beam_valid <= 1'b0;
      beam_data  <= '0;
      sat_event  <= 1'b0;
    end else if (sum_ready) begin
      beam_valid <= 1'b1;
      beam_data  <= {even_re_rounded[15:0], even_im_rounded[15:0]};
      sat_event  <= even_re_rounded[16] | even_im_rounded[16];
    end else if (odd_pending[3]) begin
      beam_valid <= 1'b1;
      beam_data  <= odd_data;
      sat_event  <= odd_clamped;
    end else begin
      beam_valid <= 1'b0;
      sat_event  <= 1'b0;
    end
  end

endmodule
