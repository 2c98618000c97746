// ==========================================================================
// dbf_weight.sv : complex weight of the sub-bands
// ==========================================================================

module dbf_weight (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               band_step,
  input  logic [23:0]        entry_weight,
  input  logic signed [11:0] delayed_direct,
  input  logic signed [11:0] delayed_cross,
  input  logic               delayed_valid,
  output logic               out_valid,
  output logic [1:0]         out_band,
  output logic               out_block_odd,
  output logic [15:0]        out_re,
  output logic [15:0]        out_im
);

  // ------------------------------------------------------------------------
  // Weight pipeline
  // ------------------------------------------------------------------------

  logic [23:0]        weight_middle;
  logic [23:0]        weight_final;
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_middle <= 24'h000000;
      weight_final  <= 24'h000000;
    end else if (band_step) begin
      weight_middle <= entry_weight;
      weight_final  <= weight_middle;
    end
  end

  assign weight_q = weight_final[23:12];
  assign weight_i = weight_final[11:0];

  // ------------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------------

  // First cycle of a band: Wi zr and Wq zi for the real rail.
  // Second cycle: Wi zi and Wq zr for the imaginary rail.
  logic signed [22:0] first_product;
  logic signed [22:0] second_product;

  // |W z| is at most 2048 x 1766, within 23 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_product  <= 23'sd0;
      second_product <= 23'sd0;
    end else begin
      first_product  <= weight_i * delayed_direct;
      second_product <= weight_q * delayed_cross;
    end
  end

  // ------------------------------------------------------------------------
  // Sum, rounding and saturation
  // ------------------------------------------------------------------------

  logic signed [23:0] total;
  logic signed [16:0] rounded;
  logic signed [15:0] result;
  logic signed [15:0] re_pending;

  // The real-rail products reach the adder on a band step
  assign total   = band_step ? first_product - second_product + 24'sd64
                             : first_product + second_product + 24'sd64;
  assign rounded = total[23:7];

  always_comb begin
    if (rounded[16] == rounded[15])
      result = rounded[15:0];
    else if (rounded[16])
      result = 16'sh8000;
    else
      result = 16'sh7FFF;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      re_pending <= 16'sd0;
    else if (band_step)
      re_pending <= result;
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= 16'h0000;
      out_im <= 16'h0000;
    end else if (!band_step) begin
      out_re <= re_pending;
      out_im <= result;
    end
  end

  // The band and parity count from band 3 of block -1, so the first band
  // out is band 0 of an even block
  logic weight_valid;
  logic band_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid  <= 1'b0;
      band_done     <= 1'b0;
      out_band      <= 2'd3;
      out_block_odd <= 1'b1;
    end else if (clear) begin
      weight_valid  <= 1'b0;
      band_done     <= 1'b0;
      out_band      <= 2'd3;
      out_block_odd <= 1'b1;
    end else begin
      if (band_step)
        weight_valid <= delayed_valid;
      band_done <= band_step & weight_valid;
      if (band_step & weight_valid)
        {out_block_odd, out_band} <= {out_block_odd, out_band} + 3'd1;
    end
  end

  // Gated so that no band leaves in the first cycle of a clear
  assign out_valid = band_done & ~clear;

endmodule
