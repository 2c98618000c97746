// ==========================================================================
// dbf_frac_delay.sv : true-time-delay FIR of the sub-bands
// ==========================================================================

module dbf_frac_delay #(
  parameter int FD_TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               band_step,
  input  logic signed [11:0] band_sample,
  input  logic               band_valid,
  input  logic [5:0]         fraction,
  output logic signed [11:0] delayed_direct,
  output logic signed [11:0] delayed_cross,
  output logic               delayed_valid
);

  // The stream carries one rail per cycle and eight per block, so tap t
  // sits 8t entries behind tap 0
  localparam int LENGTH = 8 * (FD_TAPS - 1);

  // ------------------------------------------------------------------------
  // Band sample history
  // ------------------------------------------------------------------------

  logic signed [11:0] line       [0:LENGTH];
  logic               line_valid [0:LENGTH];

  assign line[0]       = band_sample;
  assign line_valid[0] = band_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j <= LENGTH; j++)
        line[j] <= 12'sd0;
    end else begin
      for (int j = 1; j <= LENGTH; j++)
        line[j] <= line[j-1];
    end
  end

  // Only the valid bits are cleared: an entry left over from before the
  // clear reads as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j <= LENGTH; j++)
        line_valid[j] <= 1'b0;
    end else if (clear) begin
      for (int j = 1; j <= LENGTH; j++)
        line_valid[j] <= 1'b0;
    end else begin
      for (int j = 1; j <= LENGTH; j++)
        line_valid[j] <= line_valid[j-1];
    end
  end

  // ------------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------------

  // The fraction is held for both rails of a band, so the row can be
  // registered every cycle
  logic signed [11:0] row         [FD_TAPS];
  logic signed [11:0] coefficient [FD_TAPS];

  dbf_fd_rom #(
    .FD_TAPS (FD_TAPS)
  ) rom (
    .fraction    (fraction),
    .coefficient (row)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < FD_TAPS; t++)
        coefficient[t] <= 12'sd0;
    end else begin
      coefficient <= row;
    end
  end

  // ------------------------------------------------------------------------
  // Tap products
  // ------------------------------------------------------------------------

  // One multiplier per tap, real and imaginary rails on alternate cycles.
  // A band every two cycles needs that many for five or six taps too.
  logic signed [11:0] operand [FD_TAPS];
  logic signed [21:0] product [FD_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < FD_TAPS; t++)
        operand[t] <= 12'sd0;
    end else begin
      for (int t = 0; t < FD_TAPS; t++)
        operand[t] <= line_valid[8 * t] ? line[8 * t] : 12'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < FD_TAPS; t++)
        product[t] <= 22'sd0;
    end else begin
      for (int t = 0; t < FD_TAPS; t++)
        product[t] <= operand[t] * coefficient[t];
    end
  end

  // ------------------------------------------------------------------------
  // Tap sum
  // ------------------------------------------------------------------------

  // The band sample is within +-1212 and no table row has an absolute sum
  // above 1492, so the rounded result fits 12 bits and sat12 never clamps
  logic signed [21:0] total;
  logic signed [11:0] rounded;
  logic signed [11:0] re_pending;

  always_comb begin
    total = 22'sd512;
    for (int t = 0; t < FD_TAPS; t++)
      total = total + product[t];
  end

  assign rounded = total[21:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      re_pending <= 12'sd0;
    else
      re_pending <= rounded;
  end

  // Output pair
  // Loaded as (zr, zi) and swapped to (zi, zr) the next cycle, so each
  // weight multiplier reads one register with no select in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_direct <= 12'sd0;
      delayed_cross  <= 12'sd0;
    end else if (band_step) begin
      delayed_direct <= re_pending;
      delayed_cross  <= rounded;
    end else begin
      delayed_direct <= delayed_cross;
      delayed_cross  <= delayed_direct;
    end
  end

  // The band's real rail entered the line three cycles before the pair loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delayed_valid <= 1'b0;
    else if (clear)
      delayed_valid <= 1'b0;
    else if (band_step)
      delayed_valid <= line_valid[3];
  end

endmodule
