// ==========================================================================
// dbf_sum.sv : cross-lane adder tree of the sub-bands
// ==========================================================================

module dbf_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         in_valid,
  input  logic         in_block_odd,
  input  logic [1:0]   in_band,
  input  logic [127:0] in_re,
  input  logic [127:0] in_im,
  output logic         out_valid,
  output logic         out_block_odd,
  output logic [1:0]   out_band,
  output logic [18:0]  out_re,
  output logic [18:0]  out_im
);

  // Lane samples
  logic signed [15:0] lane_re [8];
  logic signed [15:0] lane_im [8];

  for (genvar c = 0; c < 8; c++) begin : g_lane
    assign lane_re[c] = in_re[16*c +: 16];
    assign lane_im[c] = in_im[16*c +: 16];
  end

  // Valid, band and block parity travel with the sums
  logic       pair_valid;
  logic       pair_block_odd;
  logic [1:0] pair_band;
  logic       quad_valid;
  logic       quad_block_odd;
  logic [1:0] quad_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid     <= 1'b0;
      pair_block_odd <= 1'b0;
      pair_band      <= '0;
      quad_valid     <= 1'b0;
      quad_block_odd <= 1'b0;
      quad_band      <= '0;
      out_valid      <= 1'b0;
      out_block_odd  <= 1'b0;
      out_band       <= '0;
    end else if (clear) begin
      pair_valid     <= 1'b0;
      pair_block_odd <= 1'b0;
      pair_band      <= '0;
      quad_valid     <= 1'b0;
      quad_block_odd <= 1'b0;
      quad_band      <= '0;
      out_valid      <= 1'b0;
      out_block_odd  <= 1'b0;
      out_band       <= '0;
    end else begin
      pair_valid     <= in_valid;
      pair_block_odd <= in_block_odd;
      pair_band      <= in_band;
      quad_valid     <= pair_valid;
      quad_block_odd <= pair_block_odd;
      quad_band      <= pair_band;
      out_valid      <= quad_valid;
      out_block_odd  <= quad_block_odd;
      out_band       <= quad_band;
    end
  end

  // The sums have no clear, because the valid flags decide what the
  // synthesis bank takes.

  // Level 1: lane pairs
  logic signed [16:0] pair_re [4];
  logic signed [16:0] pair_im [4];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_re[i] <= '0;
        pair_im[i] <= '0;
      end else begin
        pair_re[i] <= lane_re[2*i] + lane_re[2*i+1];
        pair_im[i] <= lane_im[2*i] + lane_im[2*i+1];
      end
    end
  end

  // Level 2: lane quads
  logic signed [17:0] quad_re [2];
  logic signed [17:0] quad_im [2];

  for (genvar i = 0; i < 2; i++) begin : g_quad
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quad_re[i] <= '0;
        quad_im[i] <= '0;
      end else begin
        quad_re[i] <= pair_re[2*i] + pair_re[2*i+1];
        quad_im[i] <= pair_im[2*i] + pair_im[2*i+1];
      end
    end
  end

  // Level 3: all eight lanes
  logic signed [18:0] total_re;
  logic signed [18:0] total_im;

  assign total_re = quad_re[0] + quad_re[1];
  assign total_im = quad_im[0] + quad_im[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= total_re;
      out_im <= total_im;
    end
  end

endmodule
