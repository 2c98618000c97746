// ==========================================================================
// dbf_deskew.sv : integer sample delay of one channel
// ==========================================================================

module dbf_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        slot_strobe,
  input  logic        sample_zero,
  input  logic [15:0] sample,
  input  logic [7:0]  delay,
  output logic [15:0] deskew_sample,
  output logic        deskew_valid,
  output logic        deskew_load
);

  logic [15:0] write_data;
  logic [15:0] read_data;
  logic [7:0]  write_pointer;
  logic [7:0]  read_address;
  logic [7:0]  fill_count;
  logic        in_range;
  logic        read_enable;

  assign write_data = sample_zero ? 16'h0000 : sample;

  dbf_sram_2p line (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (slot_strobe),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Write pointer and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      fill_count    <= 8'd0;
      in_range      <= 1'b0;
    end else if (clear) begin
      write_pointer <= 8'd0;
      fill_count    <= 8'd0;
      in_range      <= 1'b0;
    end else if (slot_strobe) begin
      write_pointer <= write_pointer + 8'd1;
      in_range      <= fill_count >= delay;
      if (fill_count != 8'd255)
        fill_count <= fill_count + 8'd1;
    end
  end

  // Read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_address <= 8'd0;
    else if (slot_strobe)
      read_address <= write_pointer - delay;
  end

  // Read one cycle after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      deskew_load <= 1'b0;
    end else if (clear) begin
      read_enable <= 1'b0;
      deskew_load <= 1'b0;
    end else begin
      read_enable <= slot_strobe;
      deskew_load <= read_enable;
    end
  end

  // Capture register at the macro pins
  // It loads every cycle and has no clear, so nothing sits between DOUT and
  // the flop. DOUT holds between reads, so each sample stays for a whole slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      deskew_sample <= 16'h0000;
    else
      deskew_sample <= read_data;
  end

  // Zero-rule flag of the captured sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      deskew_valid <= 1'b0;
    else if (clear)
      deskew_valid <= 1'b0;
    else if (deskew_load)
      deskew_valid <= in_range;
  end

endmodule
