// ==========================================================================
// megrim_dbf_tb.sv : self-checking top-level testbench of Megrim-DBF
// ==========================================================================

`timescale 1ns/1ps

module megrim_dbf_tb;

  // ========================================================================
  // Register map
  // ========================================================================

  localparam logic [15:0] CTRL       = 16'h0000;
  localparam logic [15:0] STATUS     = 16'h0004;
  localparam logic [15:0] SEG_LEN    = 16'h0008;
  localparam logic [15:0] SEG_COUNT  = 16'h000C;
  localparam logic [15:0] ID         = 16'h0010;
  localparam logic [15:0] DELAY      = 16'h0020;
  localparam logic [15:0] MONITOR    = 16'h0100;
  localparam logic [15:0] TRAJECTORY = 16'h8000;

  localparam logic [31:0] ID_VALUE      = 32'h4D474246;
  localparam logic [31:0] CADENCE_ERR   = 32'h01;
  localparam logic [31:0] WIN_OVERLAP   = 32'h02;
  localparam logic [31:0] SATURATION    = 32'h04;
  localparam logic [31:0] STROBE_OFFSET = 32'h10;

  localparam int CHANNELS   = 8;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_SLOTS  = 65536;

  // ========================================================================
  // Ports and design
  // ========================================================================

  logic         clk;
  logic         rst_n;
  logic         ch_valid;
  logic [127:0] ch_data;
  logic         win_strobe;
  logic         beam_valid;
  logic [31:0]  beam_data;
  logic         pclk;
  logic         presetn;
  logic [15:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  megrim_dbf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ch_valid    (ch_valid),
    .ch_data     (ch_data),
    .win_strobe  (win_strobe),
    .beam_valid  (beam_valid),
    .beam_data   (beam_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  dbf_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  dbf_beam_checker beam (
    .clk        (clk),
    .rst_n      (rst_n),
    .ch_valid   (ch_valid),
    .beam_valid (beam_valid),
    .beam_data  (beam_data)
  );

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  real clk_period  = 8.695;
  real clk_high;
  real clk_low;
  real pclk_period = 20.0;
  real pclk_high;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low  = clk_period - clk_high;
    clk = 1'b0;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // The APB clock starts 3.7 ns in, so its edges walk across the core clock.
  // A test may change pclk_period while the bus is idle.
  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    pclk = 1'b0;
    #3.7;
    forever begin
      pclk_high = $floor(pclk_period * 500.0) / 1000.0;
      pclk = 1'b1;
      #(pclk_high);
      pclk = 1'b0;
      #(pclk_period - pclk_high);
    end
  end

  // Both resets fall at 1 ns to give the asynchronous clear an edge before
  // any output is judged.
  initial begin
    rst_n     = 1'b1;
    presetn   = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  // ========================================================================
  // Bookkeeping
  // ========================================================================

  int        errors      = 0;
  realtime   watchdog_ns = 200_000.0;
  bit [31:0] seed        = 32'h2545F491;
  string     test_name;
  string     case_name;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %t bench: %s", $time, message);
  endfunction

  function automatic logic [31:0] random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic void extend_watchdog(input realtime span_ns);
    if ($realtime + span_ns > watchdog_ns)
      watchdog_ns = $realtime + span_ns;
  endfunction

  always @(negedge clk) begin
    if ($realtime > watchdog_ns) begin
      $display("BENCH FAIL watchdog expired at %t in test %s", $time, test_name);
      $finish;
    end
  end

  // A run whose APB side has stopped answering is ended early, because
  // every later step would only add timeouts.
  task automatic check_apb_alive();
    if (apb.errors > 20) begin
      $display("BENCH FAIL %0d APB errors, run abandoned", apb.errors);
      $finish;
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // ========================================================================
  // Register shadow
  // ========================================================================

  logic [31:0] shadow [0:15];
  logic [31:0] trajectory_shadow [int];

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  function automatic logic [31:0] field_mask(input logic [15:0] address);
    if (address == CTRL)
      return 32'h1;
    if (address == SEG_LEN)
      return 32'hFFF;
    if (address == SEG_COUNT)
      return 32'h7F;
    if (address >= DELAY && address < DELAY + 16'(4 * CHANNELS) && address[1:0] == 2'b00)
      return 32'hFF;
    return 32'h0;
  endfunction

  function automatic bit is_trajectory(input logic [15:0] address);
    return address >= TRAJECTORY && address <= 16'hBFFC && address[1:0] == 2'b00;
  endfunction

  function automatic void shadow_write(input logic [15:0] address,
                                       input logic [31:0] data,
                                       input logic [3:0]  strobe);
    logic [31:0] mask;

    mask = strobe_mask(strobe);
    if (field_mask(address) != 0)
      shadow[address[5:2]] = ((shadow[address[5:2]] & ~mask) | (data & mask)) & field_mask(address);
    else if (is_trajectory(address) && trajectory_shadow.exists(int'(address)))
      trajectory_shadow[int'(address)] = (trajectory_shadow[int'(address)] & ~mask) | (data & mask);
    else if (is_trajectory(address) && strobe == 4'hF)
      trajectory_shadow[int'(address)] = data;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 16; i++)
      shadow[i] = '0;
  endfunction

  // ========================================================================
  // Register access
  // ========================================================================

  bit unaligned   = 1'b0;
  int byte_offset = 0;

  // In the unaligned run every access steps bits 1:0 of the bus address
  // through 1, 2 and 3, while the shadow keeps the aligned address.
  function automatic logic [15:0] bus_address(input logic [15:0] address);
    if (!unaligned)
      return address;
    byte_offset = byte_offset % 3 + 1;
    return {address[15:2], 2'(byte_offset)};
  endfunction

  task automatic expect_write(input logic [15:0] address,
                              input logic [31:0] data,
                              input logic [3:0]  strobe,
                              input logic        error_expected);
    logic [15:0] bus;
    logic        error;

    extend_watchdog(20_000.0);
    bus = bus_address(address);
    apb.write(bus, data, strobe, error);
    check_apb_alive();
    if (error !== error_expected)
      fail($sformatf("write 0x%08h/%b at 0x%04h: pslverr %b, expected %b",
                     data, strobe, bus, error, error_expected));
    if (!error)
      shadow_write(address, data, strobe);
  endtask

  task automatic expect_read(input logic [15:0] address,
                             input logic [31:0] value,
                             input logic        error_expected);
    logic [15:0] bus;
    logic [31:0] data;
    logic        error;

    extend_watchdog(20_000.0);
    bus = bus_address(address);
    apb.read(bus, data, error);
    check_apb_alive();
    if (error !== error_expected)
      fail($sformatf("read at 0x%04h: pslverr %b, expected %b", bus, error, error_expected));
    if (data !== value)
      fail($sformatf("read at 0x%04h: 0x%08h, expected 0x%08h", bus, data, value));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic error;

    extend_watchdog(20_000.0);
    apb.read(bus_address(STATUS), value, error);
    check_apb_alive();
    if (error)
      fail("STATUS read ended with pslverr");
  endtask

  task automatic check_registers();
    expect_read(CTRL, shadow[CTRL[5:2]], 1'b0);
    expect_read(SEG_LEN, shadow[SEG_LEN[5:2]], 1'b0);
    expect_read(SEG_COUNT, shadow[SEG_COUNT[5:2]], 1'b0);
    expect_read(ID, ID_VALUE, 1'b0);
    for (int c = 0; c < CHANNELS; c++)
      expect_read(DELAY + 16'(4 * c), shadow[int'(DELAY[5:2]) + c], 1'b0);
  endtask

  task automatic check_trajectory();
    foreach (trajectory_shadow[address])
      expect_read(16'(address), trajectory_shadow[address], 1'b0);
  endtask

  // Sets the core enable, or clears it with the checker told that the
  // beam may stop at any slot until the write has completed.
  task automatic set_enable(input bit enable);
    if (enable) begin
      expect_write(CTRL, 32'h1, 4'hF, 1'b0);
      beam.arm();
    end else begin
      beam.stopping();
      expect_write(CTRL, 32'h0, 4'hF, 1'b0);
      beam.stopped();
    end
  endtask

  task automatic wait_access_phase();
    do
      @(posedge pclk);
    while (!(apb_psel && apb_penable));
  endtask

  // ========================================================================
  // Test case files
  // ========================================================================

  logic [31:0]  meta       [0:7];
  logic [63:0]  apb_writes [0:MAX_WRITES-1];
  logic [143:0] slots      [0:MAX_SLOTS-1];

  string case_folder;
  int    write_count;
  int    slot_count;
  int    sample_limit;
  int    idle_cycles;
  bit    early_strobe;
  logic [31:0] status_expected;

  task automatic load_case(input string name);
    int fd;

    case_folder = {"tests/cases/", name, "/"};
    fd = $fopen({case_folder, "meta.hex"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL no test case in %s", case_folder);
      $finish;
    end
    $fclose(fd);

    for (int i = 0; i < 8; i++)
      meta[i] = '1;
    $readmemh({case_folder, "meta.hex"}, meta, 0, 4);
    write_count     = int'(meta[0]);
    slot_count      = int'(meta[1]);
    status_expected = meta[2];
    early_strobe    = meta[3][0];
    idle_cycles     = int'(meta[4]);
    if (write_count > MAX_WRITES || slot_count < 1 || slot_count > MAX_SLOTS || idle_cycles < 8) begin
      $display("BENCH FAIL %smeta.hex out of range", case_folder);
      $finish;
    end

    // Marks in the zero fields show a file shorter than its count.
    if (write_count > 0) begin
      apb_writes[write_count - 1] = '1;
      $readmemh({case_folder, "apb.hex"}, apb_writes, 0, write_count - 1);
      if (apb_writes[write_count - 1][59:48] != 0)
        fail("apb.hex is shorter than meta.hex says");
    end
    slots[slot_count - 1] = '1;
    $readmemh({case_folder, "slots.hex"}, slots, 0, slot_count - 1);
    if (slots[slot_count - 1][143:135] != 0)
      fail("slots.hex is shorter than meta.hex says");
    if (!slots[0][128])
      fail("slot 0 of the case has no ch_valid");

    sample_limit = slot_count;
    if ($value$plusargs("slots=%d", sample_limit) && sample_limit > slot_count)
      sample_limit = slot_count;
    $display("case %s: %0d writes, %0d slots, %0d compared, STATUS 0x%02h expected",
             name, write_count, slot_count, sample_limit, status_expected);
  endtask

  task automatic configure_case();
    logic [63:0] word;

    extend_watchdog(300.0 * write_count + 10_000.0);
    for (int i = 0; i < write_count; i++) begin
      word = apb_writes[i];
      expect_write(word[47:32], word[31:0], word[63:60], 1'b0);
    end
    check_registers();
  endtask

  // ========================================================================
  // Channel stream
  // ========================================================================

  typedef enum logic [1:0] {
    SOURCE_CASE,
    SOURCE_FULL_SCALE,
    SOURCE_ZERO
  } source_t;

  bit hold_bus     = 1'b0;
  bit stream_stop  = 1'b0;
  bit stream_busy  = 1'b0;
  int missing_slot = -1;

  // Slot word as in slots.hex. Past the case the stream carries zero
  // samples on the cadence, so no cadence error is added while the
  // results are read.
  function automatic logic [143:0] stream_word(input source_t source, input int n);
    logic [143:0] word;

    word = '0;
    word[128] = 1'b1;
    if (source == SOURCE_CASE) begin
      if (n < slot_count)
        word = slots[n];
      return word;
    end
    if (source == SOURCE_FULL_SCALE)
      word[127:0] = {CHANNELS{16'h7F80}};
    word[128] = (n != missing_slot);
    return word;
  endfunction

  task automatic drive_stream(input source_t source, input int idle, input int strobes);
    logic [143:0] word;
    logic         valid;

    for (int i = 0; i < idle && !stream_stop; i++) begin
      @(negedge clk);
      ch_valid   = 1'b0;
      ch_data    = '0;
      win_strobe = (strobes > 0 && i == idle / 2) || (strobes > 1 && i == idle / 2 + 2);
    end

    for (int n = 0; !stream_stop; n++) begin
      word = stream_word(source, n);
      for (int offset = 0; offset < 4; offset++) begin
        @(negedge clk);
        valid = (offset == 0) ? word[128] : (word[129] && word[131:130] == 2'(offset));
        ch_valid   = valid;
        ch_data    = (valid || hold_bus) ? word[127:0] : ~word[127:0];
        win_strobe = word[132] && word[134:133] == 2'(offset);
      end
    end

    @(negedge clk);
    ch_valid    = 1'b0;
    ch_data     = '0;
    win_strobe  = 1'b0;
    stream_busy = 1'b0;
  endtask

  task automatic start_stream(input source_t source, input int idle, input int strobes);
    stream_stop = 1'b0;
    stream_busy = 1'b1;
    fork
      drive_stream(source, idle, strobes);
    join_none
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    while (stream_busy)
      @(negedge clk);
  endtask

  // ========================================================================
  // Case traffic
  // ========================================================================

  task automatic start_case(input int idle);
    expect_write(STATUS, 32'h7, 4'hF, 1'b0);
    beam.load({case_folder, "expected.hex"}, sample_limit);
    set_enable(1'b1);
    start_stream(SOURCE_CASE, idle, early_strobe ? 1 : 0);
  endtask

  task automatic wait_samples(input int count);
    realtime limit;

    limit = $realtime + clk_period * (4.0 * count + idle_cycles + 400.0);
    extend_watchdog(limit - $realtime + 10_000.0);
    while (beam.resolved < count && $realtime < limit)
      @(negedge clk);
    if (beam.resolved < count)
      fail($sformatf("%0d of %0d beam samples seen", beam.resolved, count));
  endtask

  task automatic finish_case();
    logic [31:0] status;

    wait_samples(sample_limit);
    if (sample_limit == slot_count) begin
      read_status(status);
      if (status !== status_expected)
        fail($sformatf("STATUS 0x%02h, expected 0x%02h", status, status_expected));
    end
    set_enable(1'b0);
    stop_stream();
    clk_cycles(64);
    $display("compared %0d beam samples, %0d mismatches", beam.resolved, beam.mismatches);
  endtask

  task automatic test_case(input string name);
    load_case(name);
    configure_case();
    start_case(idle_cycles);
    wait_samples(sample_limit);
    // Throughput and power window
    if (name == "workload" && sample_limit > 1) begin
      $display("FIGURE cycles_per_beam_sample %0.3f",
               real'(beam.last_sample - beam.first_sample) / real'(sample_limit - 1));
      $display("FIGURE traffic_start_ns %0.0f", beam.start_time);
      $display("FIGURE traffic_end_ns %0.0f", beam.end_time);
    end
    finish_case();
  endtask

  // The second case clamps only odd beam samples, so SATURATION must come
  // from those alone.
  task automatic test_saturation();
    test_case("saturation");
    test_case("saturation_odd");
  endtask

  // ========================================================================
  // APB test
  // ========================================================================

  localparam int UNMAPPED_COUNT = 16;

  localparam logic [15:0] UNMAPPED [UNMAPPED_COUNT] = '{
    16'h0014, 16'h0018, 16'h001C, 16'h0040, 16'h0044, 16'h0080, 16'h00FC, 16'h0200,
    16'h0204, 16'h1000, 16'h4000, 16'h7FFC, 16'hC000, 16'hC020, 16'hE000, 16'hFFFC
  };

  function automatic logic [15:0] entry_address(input int band, input int segment, input int channel);
    return TRAJECTORY + 16'(32'h1000 * band + 32'h20 * segment + 4 * channel);
  endfunction

  function automatic logic [15:0] random_register();
    int pick;

    pick = (random_word() & 32'h7FFFFFFF) % 10;
    if (pick == 8)
      return SEG_LEN;
    if (pick == 9)
      return SEG_COUNT;
    return DELAY + 16'(4 * pick);
  endfunction

  task automatic test_apb();
    logic [15:0] address;
    logic [31:0] status;
    int          segments [4] = '{0, 1, 86, 127};

    // Inputs ignored while disabled
    missing_slot = 5;
    start_stream(SOURCE_FULL_SCALE, 10, 2);
    clk_cycles(80);
    stop_stream();
    expect_read(STATUS, 32'h0, 1'b0);

    // Reset values
    shadow_reset();
    check_registers();
    expect_read(STATUS, 32'h0, 1'b0);
    for (int a = int'(MONITOR); a < 'h200; a += 4)
      expect_read(16'(a), 32'h0, 1'b0);

    // Unused fields
    expect_write(SEG_LEN, 32'hFFFF_FFFF, 4'hF, 1'b0);
    expect_write(SEG_COUNT, 32'hFFFF_FFFF, 4'hF, 1'b0);
    for (int c = 0; c < CHANNELS; c++)
      expect_write(DELAY + 16'(4 * c), 32'hFFFF_FFFF, 4'hF, 1'b0);
    expect_write(STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0);
    expect_write(CTRL, 32'hFFFF_FFFE, 4'hF, 1'b0);
    check_registers();
    expect_read(STATUS, 32'h0, 1'b0);

    // Byte strobes
    expect_write(SEG_LEN, 32'h0000_0000, 4'hF, 1'b0);
    expect_write(SEG_LEN, 32'h0000_0A5C, 4'h1, 1'b0);
    expect_read(SEG_LEN, 32'h0000_005C, 1'b0);
    expect_write(SEG_LEN, 32'h0000_0A00, 4'h2, 1'b0);
    expect_read(SEG_LEN, 32'h0000_0A5C, 1'b0);
    expect_write(SEG_LEN, 32'h0000_0000, 4'hC, 1'b0);
    expect_write(SEG_LEN, 32'h0000_0000, 4'h0, 1'b0);
    expect_read(SEG_LEN, 32'h0000_0A5C, 1'b0);
    expect_write(CTRL, 32'h0000_0001, 4'h0, 1'b0);
    expect_write(CTRL, 32'h0000_0001, 4'hE, 1'b0);
    expect_read(CTRL, 32'h0, 1'b0);
    for (int i = 0; i < 48; i++)
      expect_write(random_register(), random_word(), 4'(random_word()), 1'b0);
    check_registers();

    // Read-only and unmapped addresses
    expect_write(ID, 32'h0, 4'hF, 1'b1);
    expect_read(ID, ID_VALUE, 1'b0);
    expect_write(MONITOR, 32'hFFFF_FFFF, 4'hF, 1'b1);
    expect_write(16'h01FC, 32'hFFFF_FFFF, 4'hF, 1'b1);
    expect_read(MONITOR, 32'h0, 1'b0);
    expect_read(16'h01FC, 32'h0, 1'b0);

    // Trajectory loaded with byte strobes
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 4; s++)
        for (int c = 0; c < CHANNELS; c++)
          expect_write(entry_address(k, segments[s], c), random_word(), 4'hF, 1'b0);
    for (int i = 0; i < 96; i++) begin
      address = entry_address(i % 4, segments[(i / 4) % 4], (i / 16 + i) % CHANNELS);
      expect_write(address, random_word(), 4'(random_word()), 1'b0);
    end
    check_trajectory();

    // Unmapped accesses. Some alias a register or the trajectory if the
    // decoder drops address bits.
    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
      expect_read(UNMAPPED[i], 32'h0, 1'b1);
      expect_write(UNMAPPED[i], 32'h0000_5A5A, 4'hF, 1'b1);
    end
    check_registers();
    expect_read(STATUS, 32'h0, 1'b0);
    expect_read(entry_address(0, 0, 0), trajectory_shadow[int'(entry_address(0, 0, 0))], 1'b0);
    expect_read(entry_address(0, 0, 1), trajectory_shadow[int'(entry_address(0, 0, 1))], 1'b0);

    // Static configuration locked while enabled
    set_enable(1'b1);
    expect_read(CTRL, 32'h1, 1'b0);
    expect_write(SEG_LEN, 32'h0000_0123, 4'hF, 1'b1);
    expect_write(SEG_COUNT, 32'h0000_0011, 4'hF, 1'b1);
    for (int c = 0; c < CHANNELS; c++)
      expect_write(DELAY + 16'(4 * c), 32'h0000_0033, 4'h1, 1'b1);
    expect_read(entry_address(0, 0, 0), 32'h0, 1'b1);
    expect_read(entry_address(3, 127, 7), 32'h0, 1'b1);
    expect_write(entry_address(0, 0, 0), 32'h1234_5678, 4'hF, 1'b1);
    expect_write(entry_address(2, 86, 5), 32'h1234_5678, 4'h3, 1'b1);
    expect_write(STATUS, 32'h7, 4'hF, 1'b0);
    expect_write(CTRL, 32'h1, 4'hF, 1'b0);
    check_registers();
    set_enable(1'b0);
    check_registers();
    check_trajectory();

    // Saturating weights on segment 0
    for (int c = 0; c < CHANNELS; c++)
      expect_write(DELAY + 16'(4 * c), 32'h0, 4'hF, 1'b0);
    expect_write(SEG_LEN, 32'h0, 4'hF, 1'b0);
    expect_write(SEG_COUNT, 32'h0, 4'hF, 1'b0);
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < CHANNELS; c++)
        expect_write(entry_address(k, 0, c), 32'h0080_17FF, 4'hF, 1'b0);

    // Overlap, cadence and saturation events
    missing_slot = 20;
    expect_write(STATUS, 32'h7, 4'hF, 1'b0);
    beam.load("", 0);
    set_enable(1'b1);
    start_stream(SOURCE_FULL_SCALE, 12, 2);
    clk_cycles(4 * 64);
    expect_read(STATUS, CADENCE_ERR | WIN_OVERLAP | SATURATION | STROBE_OFFSET, 1'b0);

    // Clear during saturation
    expect_write(STATUS, SATURATION, 4'hF, 1'b0);
    read_status(status);
    if (!status[2])
      fail("SATURATION did not set again with saturated samples flowing");
    expect_write(STATUS, 32'h7, 4'h0, 1'b0);
    expect_read(STATUS, CADENCE_ERR | WIN_OVERLAP | SATURATION | STROBE_OFFSET, 1'b0);
    set_enable(1'b0);
    stop_stream();

    // Write 1 to clear
    expect_write(STATUS, CADENCE_ERR, 4'hF, 1'b0);
    expect_read(STATUS, WIN_OVERLAP | SATURATION | STROBE_OFFSET, 1'b0);
    expect_write(STATUS, STROBE_OFFSET, 4'hF, 1'b0);
    expect_read(STATUS, WIN_OVERLAP | SATURATION | STROBE_OFFSET, 1'b0);
    expect_write(STATUS, WIN_OVERLAP, 4'hF, 1'b0);
    expect_read(STATUS, SATURATION | STROBE_OFFSET, 1'b0);
    expect_write(STATUS, 32'hFFFF_FFFB, 4'hF, 1'b0);
    expect_read(STATUS, SATURATION | STROBE_OFFSET, 1'b0);
    expect_write(STATUS, SATURATION, 4'hF, 1'b0);
    expect_read(STATUS, STROBE_OFFSET, 1'b0);

    check_registers();
    check_trajectory();
    missing_slot = -1;
  endtask

  // ========================================================================
  // Reset test
  // ========================================================================

  task automatic hold_inputs(input int cycles);
    fork
      begin
        @(negedge clk);
        ch_valid   = 1'b1;
        ch_data    = {8{16'h7F80}};
        win_strobe = 1'b1;
        clk_cycles(cycles);
        ch_valid   = 1'b0;
        ch_data    = '0;
        win_strobe = 1'b0;
      end
    join_none
  endtask

  // Pulses rst_n for two core cycles, offset cycles into the access phase
  // of a SEG_LEN write, if the access is still waiting then.
  task automatic reset_during_write(input int offset);
    logic [31:0] data;
    logic        error;
    logic        completed;
    bit          pulsed;

    pulsed = 1'b0;
    fork
      apb.transfer(1'b1, SEG_LEN, 32'h100 + offset, 4'hF, data, error, completed);
      begin
        wait_access_phase();
        clk_cycles(offset);
        if (!apb_pready) begin
          #1.0 rst_n = 1'b0;
          pulsed = 1'b1;
          clk_cycles(2);
          #1.0 rst_n = 1'b1;
        end
      end
    join

    if (!completed)
      fail($sformatf("write with rst_n pulsed %0d cycles into the access was dropped", offset));
    if (pulsed && offset == 0 && !error)
      fail("write with rst_n pulsed at the start of the access ended without pslverr");
    if (pulsed)
      shadow_reset();
    else if (!error)
      shadow_write(SEG_LEN, 32'h100 + offset, 4'hF);
    pclk_cycles(12);
    expect_read(SEG_LEN, shadow[SEG_LEN[5:2]], 1'b0);
  endtask

  // Pulses rst_n and writes DELAY[2] some pclk cycles after the release.
  // The core leaves reset at the third rising clk edge after the third
  // rising pclk edge after the release, which comes 1 ns after a falling
  // pclk edge so that the pclk edges counted are unambiguous. The write must
  // be refused exactly when its setup phase ends before the core leaves
  // reset. Edges closer than 0.5 ns may go either way.
  localparam realtime RESOLUTION_NS = 0.5;

  int refused_near = 0;
  int taken_near   = 0;

  task automatic write_after_release(input int hold_cycles,
                                     input int wait_cycles,
                                     input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    logic        completed;
    realtime     core_edge;
    realtime     setup_edge;
    realtime     lead;

    @(negedge clk);
    #1.0 rst_n = 1'b0;
    shadow_reset();
    clk_cycles(4 + hold_cycles);
    @(negedge pclk);
    #1.0 rst_n = 1'b1;

    fork
      begin
        repeat (3) @(posedge pclk);
        repeat (3) @(posedge clk);
        core_edge = $realtime;
      end
      begin
        do
          @(posedge pclk);
        while (!(apb_psel && !apb_penable));
        setup_edge = $realtime;
      end
      begin
        pclk_cycles(wait_cycles);
        apb.transfer(1'b1, DELAY + 16'h8, value, 4'hF, data, error, completed);
      end
    join

    lead = core_edge - setup_edge;
    if (!completed)
      fail($sformatf("write %0.2f ns before the core left reset was dropped", lead));
    else if (lead > RESOLUTION_NS && !error)
      fail($sformatf("write %0.2f ns before the core left reset ended without pslverr", lead));
    else if (lead < -RESOLUTION_NS && error)
      fail($sformatf("write %0.2f ns after the core left reset ended with pslverr", -lead));
    if (completed && !error)
      shadow_write(DELAY + 16'h8, value, 4'hF);
    if (lead > 0.0 && lead < 20.0)
      refused_near++;
    if (lead < 0.0 && lead > -20.0)
      taken_near++;

    pclk_cycles(4);
    expect_read(DELAY + 16'h8, shadow[int'(DELAY[5:2]) + 2], 1'b0);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic        error;
    logic        completed;

    load_case(case_name);
    configure_case();
    start_case(idle_cycles);
    wait_samples(sample_limit / 4 > 8 ? sample_limit / 4 : 8);

    // Short presetn pulse during a read
    fork
      begin
        apb.transfer(1'b0, ID, 32'h0, 4'h0, data, error, completed);
        if (completed)
          fail("read completed across a presetn pulse");
      end
      begin
        wait_access_phase();
        @(posedge pclk);
        #1.0 presetn = 1'b0;
        repeat (2) @(posedge pclk);
        #1.0 presetn = 1'b1;
      end
    join
    expect_read(ID, ID_VALUE, 1'b0);

    // Long presetn pulse during a write
    fork
      begin
        apb.transfer(1'b1, CTRL, 32'h1, 4'hF, data, error, completed);
        if (completed)
          fail("write completed across a presetn pulse");
      end
      begin
        wait_access_phase();
        #1.0 presetn = 1'b0;
        repeat (20) @(posedge pclk);
        #1.0 presetn = 1'b1;
      end
    join
    expect_read(CTRL, 32'h1, 1'b0);
    check_registers();
    wait_samples(sample_limit);
    if (sample_limit == slot_count) begin
      read_status(data);
      if (data !== status_expected)
        fail($sformatf("STATUS 0x%02h after presetn pulses, expected 0x%02h", data, status_expected));
    end

    // Short rst_n pulse during a write. CTRL is the register written,
    // because an execution after the reset would then show as beam output.
    fork
      begin
        apb.transfer(1'b1, CTRL, 32'h1, 4'hF, data, error, completed);
        if (!completed || !error)
          fail("write across a short rst_n pulse ended without pslverr");
      end
      begin
        wait_access_phase();
        @(negedge clk);
        #1.0 rst_n = 1'b0;
        clk_cycles(2);
        #1.0 rst_n = 1'b1;
      end
    join
    shadow_reset();
    pclk_cycles(10);
    clk_cycles(64);
    check_registers();
    expect_read(STATUS, 32'h0, 1'b0);
    stop_stream();

    // Short rst_n pulses across the access. A pulse that falls after the
    // core has taken the request can end without pslverr, so only the
    // earliest pulse must give it. The write must never outlive the reset.
    for (int offset = 0; offset < 12; offset++)
      reset_during_write(offset);

    // Registers and status set
    expect_write(SEG_LEN, 32'h0000_0ABC, 4'hF, 1'b0);
    expect_write(SEG_COUNT, 32'h0000_0055, 4'hF, 1'b0);
    for (int c = 0; c < CHANNELS; c++)
      expect_write(DELAY + 16'(4 * c), 32'h11 * (c + 1), 4'hF, 1'b0);
    beam.load("", 0);
    missing_slot = 3;
    set_enable(1'b1);
    start_stream(SOURCE_ZERO, 10, 2);
    clk_cycles(60);
    stop_stream();
    set_enable(1'b0);
    expect_read(STATUS, CADENCE_ERR | WIN_OVERLAP | STROBE_OFFSET, 1'b0);
    check_registers();

    // Long rst_n pulse during a write
    fork
      begin
        apb.transfer(1'b1, SEG_LEN, 32'h0000_0123, 4'hF, data, error, completed);
        if (!completed || !error)
          fail("write across a long rst_n pulse ended without pslverr");
      end
      begin
        wait_access_phase();
        @(negedge clk);
        #1.0 rst_n = 1'b0;
      end
    join
    shadow_reset();

    // Accesses while in reset
    pclk_cycles(4);
    expect_read(CTRL, 32'h0, 1'b1);
    expect_read(ID, 32'h0, 1'b1);
    expect_write(DELAY, 32'h0000_0077, 4'hF, 1'b1);

    // First cycle after release
    hold_inputs(24);
    clk_cycles(4);
    @(posedge pclk);
    #1.0 rst_n = 1'b1;
    expect_write(DELAY + 16'h4, 32'h0000_0066, 4'hF, 1'b1);
    clk_cycles(40);
    pclk_cycles(10);
    check_registers();
    expect_read(STATUS, 32'h0, 1'b0);

    // Writes across the core's exit from reset, at walking clock phases
    for (int i = 0; i < 32; i++)
      write_after_release((3 * i) % 7, i % 4, 32'h40 + i);
    if (refused_near == 0 || taken_near == 0)
      fail($sformatf("writes within a pclk cycle of the core leaving reset: %0d refused, %0d taken",
                     refused_near, taken_near));
    $display("writes within a pclk cycle of the core leaving reset: %0d refused, %0d taken",
             refused_near, taken_near);
    check_registers();

    // APB side keeps working
    expect_write(DELAY + 16'h8, 32'h0000_005A, 4'hF, 1'b0);
    check_registers();
    expect_write(DELAY + 16'h8, 32'h0000_0000, 4'hF, 1'b0);

    // Fresh start after the resets
    missing_slot = -1;
    configure_case();
    start_case(idle_cycles);
    finish_case();

    // Short pulses at each clock ratio
    pulses_at_ratios();
    check_registers();
  endtask

  // ========================================================================
  // Reset pulse test
  // ========================================================================

  // pclk periods of the resets run: the rated clocks, then clock ratios of
  // 1.5, about 2.3 and 4. None is an exact ratio, so the edges walk.
  localparam int PULSE_RATIOS = 4;

  localparam real PULSE_PCLK_NS [PULSE_RATIOS] = '{20.0, 13.05, 20.3, 34.8};

  // Registers written across the pulses. The block stays disabled, so each
  // write is legal and every register is 0 after a pulse.
  localparam int PULSE_TARGETS = 3;

  localparam logic [15:0] PULSE_ADDRESS [PULSE_TARGETS] = '{SEG_LEN, CTRL, DELAY + 16'h14};
  localparam logic [31:0] PULSE_VALUE   [PULSE_TARGETS] = '{32'h0000_00EF, 32'h0000_0001, 32'h0000_00A5};

  // pclk cycles from the end of a pulse to the next access
  localparam int PULSE_RECOVERY = 12;

  // Writes with all strobes and pulses rst_n low for width_ns, falling
  // fall_ns after the rising pclk edge that ends the setup phase
  task automatic write_with_pulse(input  logic [15:0] address,
                                  input  logic [31:0] value,
                                  input  realtime     fall_ns,
                                  input  realtime     width_ns,
                                  output logic        error,
                                  output logic        completed);
    logic [31:0] data;

    extend_watchdog(20_000.0);
    fork
      apb.transfer(1'b1, address, value, 4'hF, data, error, completed);
      begin
        do
          @(posedge pclk);
        while (!(apb_psel && !apb_penable));
        #(fall_ns) rst_n = 1'b0;
        #(width_ns) rst_n = 1'b1;
      end
    join
    shadow_reset();
  endtask

  // Waits for the core to leave reset, then reads a register that the reset
  // must have cleared
  task automatic expect_cleared(input logic [15:0] address, input string what);
    logic [31:0] data;
    logic        error;

    pclk_cycles(PULSE_RECOVERY);
    apb.read(address, data, error);
    check_apb_alive();
    if (error)
      fail($sformatf("read at 0x%04h %s ended with pslverr", address, what));
    else if (data !== 32'h0)
      fail($sformatf("0x%04h reads 0x%08h %s, expected its reset value 0", address, data, what));
  endtask

  // A 1 ns pulse at each quarter nanosecond of the first 8 ns of the access,
  // before the bridge can have raised the request
  task automatic sweep_pulses();
    logic    error;
    logic    completed;
    realtime fall;
    string   what;

    for (int target = 0; target < PULSE_TARGETS; target++) begin
      for (int step = 1; step <= 32; step++) begin
        fall = 0.25 * step;
        what = $sformatf("after a write of 0x%08h with rst_n pulsed %0.2f ns into the access",
                         PULSE_VALUE[target], fall);
        write_with_pulse(PULSE_ADDRESS[target], PULSE_VALUE[target], fall, 1.0, error, completed);
        if (!completed)
          fail($sformatf("write at 0x%04h with rst_n pulsed %0.2f ns into the access was dropped",
                         PULSE_ADDRESS[target], fall));
        else if (!error)
          fail($sformatf("write at 0x%04h with rst_n pulsed %0.2f ns into the access ended without pslverr",
                         PULSE_ADDRESS[target], fall));
        expect_cleared(PULSE_ADDRESS[target], what);
      end
    end
  endtask

  // Old and new value of a trajectory word written across a pulse. The
  // other half of its SRAM word is checked too, since the write is masked.
  int refused_in_effect = 0;

  task automatic expect_trajectory(input logic [15:0] address,
                                   input logic [31:0] previous,
                                   input logic [31:0] value,
                                   input bit          must_keep,
                                   input bit          must_take,
                                   input string       what);
    logic [15:0] other;
    logic [31:0] data;
    logic        error;

    other = address ^ 16'h4;
    pclk_cycles(PULSE_RECOVERY);
    apb.read(address, data, error);
    check_apb_alive();
    if (error)
      fail($sformatf("read at 0x%04h %s ended with pslverr", address, what));
    else if (data !== previous && data !== value)
      fail($sformatf("0x%04h reads 0x%08h %s, expected 0x%08h or 0x%08h", address, data, what, previous, value));
    else if (must_keep && data !== previous)
      fail($sformatf("0x%04h reads the new value 0x%08h %s", address, data, what));
    else if (must_take && data !== value)
      fail($sformatf("0x%04h reads the old value 0x%08h %s", address, data, what));
    if (!error && data === value && !must_take)
      refused_in_effect++;
    trajectory_shadow[int'(address)] = data;
    expect_read(other, trajectory_shadow[int'(other)], 1'b0);
  endtask

  // Pulses of 0.01 to 5 clk periods falling anywhere in the access. Only a
  // pulse that falls before the first rising pclk edge after the setup edge
  // must end the write with pslverr, since a later one may find the write
  // already done in the core. A register write is then cleared by the
  // reset, while a trajectory write keeps its effect.
  task automatic random_pulses(input int count);
    logic [31:0] data;
    logic        error;
    logic        completed;
    logic [15:0] address;
    logic [31:0] previous;
    logic [31:0] value;
    realtime     setup_edge;
    realtime     span;
    realtime     fall;
    realtime     width;
    bit          memory;
    int          early;
    int          refused;
    int          taken;
    string       what;

    // Length of an undisturbed write, from the setup edge to its end
    extend_watchdog(20_000.0);
    fork
      apb.transfer(1'b1, SEG_LEN, 32'h0000_0FFF, 4'hF, data, error, completed);
      begin
        do
          @(posedge pclk);
        while (!(apb_psel && !apb_penable));
        setup_edge = $realtime;
        do
          @(negedge pclk);
        while (!apb_pready);
        @(posedge pclk);
        span = $realtime - setup_edge;
      end
    join
    if (!completed || error)
      fail("undisturbed SEG_LEN write before the pulses failed");

    early             = 0;
    refused           = 0;
    taken             = 0;
    refused_in_effect = 0;
    for (int i = 0; i < count; i++) begin
      memory = (i % 4 == 3);
      case (i % 4)
        0:       address = SEG_LEN;
        1:       address = CTRL;
        2:       address = DELAY + 16'(4 * ((i / 4) % CHANNELS));
        default: address = entry_address(int'(random_word() % 4), int'(random_word() % 128),
                                         int'(random_word() % CHANNELS));
      endcase

      // Known contents around a trajectory word
      if (memory) begin
        previous = random_word();
        expect_write(address, previous, 4'hF, 1'b0);
        expect_write(address ^ 16'h4, random_word(), 4'hF, 1'b0);
        value = random_word();
      end else begin
        value = (random_word() & field_mask(address)) | 32'h1;
      end

      fall  = span * real'(random_word() % 10000) / 10000.0;
      width = clk_period * (0.01 + 4.99 * real'(random_word() % 10000) / 10000.0);
      what  = $sformatf("after a write of 0x%08h with rst_n pulsed %0.2f ns into the access for %0.2f ns",
                        value, fall, width);
      write_with_pulse(address, value, fall, width, error, completed);
      if (!completed)
        fail($sformatf("write at 0x%04h with rst_n pulsed %0.2f ns into the access was dropped", address, fall));
      else if (fall < pclk_period && !error)
        fail($sformatf("write at 0x%04h with rst_n pulsed %0.2f ns into the access ended without pslverr",
                       address, fall));
      if (fall < pclk_period)
        early++;
      else if (error)
        refused++;
      else
        taken++;

      if (memory)
        expect_trajectory(address, previous, value, fall < pclk_period, completed && !error, what);
      else
        expect_cleared(address, what);
    end

    $display("rst_n pulses in a %0.1f ns access: %0d before the first pclk edge, %0d refused and %0d completed later",
             span, early, refused, taken);
    $display("trajectory writes refused after taking effect: %0d of %0d", refused_in_effect, count / 4);
    if (early == 0 || refused + taken == 0)
      fail("the pulses did not fall both before and after the first pclk edge of the access");
  endtask

  // Both resets low with a write waiting in its access phase, then released
  // lag pclk cycles apart in either order. A refused write must have had no
  // effect and a completed one must have taken effect.
  int refused_release = 0;
  int taken_release   = 0;

  task automatic write_across_release(input int          lag,
                                      input bit          presetn_first,
                                      input realtime     phase,
                                      input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    logic        completed;
    logic [31:0] expected;
    string       what;

    extend_watchdog(20_000.0);
    @(negedge pclk);
    #1.0;
    presetn = 1'b0;
    rst_n   = 1'b0;
    shadow_reset();

    fork
      apb.transfer(1'b1, DELAY + 16'h18, value, 4'hF, data, error, completed, 1'b1);
      begin
        // Write waiting in its access phase
        pclk_cycles(4);
        @(posedge pclk);
        #(phase);
        if (presetn_first)
          presetn = 1'b1;
        else
          rst_n = 1'b1;
        #(lag * pclk_period);
        presetn = 1'b1;
        rst_n   = 1'b1;
      end
    join

    if (presetn_first)
      what = $sformatf("rst_n released %0d pclk cycles after presetn", lag);
    else
      what = $sformatf("presetn released %0d pclk cycles after rst_n", lag);
    expected = 32'h0;
    if (!completed) begin
      fail($sformatf("write waiting across both resets, %s, was dropped", what));
    end else if (error) begin
      refused_release++;
      what = {"refused, ", what};
    end else begin
      taken_release++;
      expected = value;
      shadow_write(DELAY + 16'h18, value, 4'hF);
      what = {"completed, ", what};
    end

    pclk_cycles(PULSE_RECOVERY);
    apb.read(DELAY + 16'h18, data, error);
    check_apb_alive();
    if (error)
      fail($sformatf("read after a write across both resets, %s, ended with pslverr", what));
    else if (data !== expected)
      fail($sformatf("DELAY[6] reads 0x%08h after a write of 0x%08h across both resets, %s",
                     data, value, what));
  endtask

  // Pulses at the pclk period in force, with a channel stream running so
  // that a CTRL write that outlives its reset would show as beam output
  task automatic test_reset_pulses();
    $display("rst_n pulses, pclk period %0.3f ns", pclk_period);
    @(negedge clk);
    #1.0 rst_n = 1'b0;
    clk_cycles(4);
    #1.0 rst_n = 1'b1;
    shadow_reset();
    pclk_cycles(PULSE_RECOVERY);
    start_stream(SOURCE_ZERO, 10, 0);

    sweep_pulses();
    random_pulses(64);

    // Both resets together and apart
    refused_release = 0;
    taken_release   = 0;
    for (int lag = 0; lag <= 5; lag++)
      for (int step = 0; step < 3; step++) begin
        write_across_release(lag, 1'b1, 1.0 + 0.3 * step * pclk_period, 32'h60 + 4 * lag + step);
        if (lag > 0)
          write_across_release(lag, 1'b0, 1.0 + 0.3 * step * pclk_period, 32'h80 + 4 * lag + step);
      end
    $display("writes waiting across both resets: %0d refused, %0d completed", refused_release, taken_release);

    stop_stream();
    pclk_cycles(PULSE_RECOVERY);
    check_registers();
    expect_read(STATUS, 32'h0, 1'b0);
  endtask

  // Each pclk period of the list in turn, back to the rated one after
  task automatic pulses_at_ratios();
    for (int i = 0; i < PULSE_RATIOS; i++) begin
      pclk_period = PULSE_PCLK_NS[i];
      pclk_cycles(4);
      test_reset_pulses();
    end
    pclk_period = 20.0;
    pclk_cycles(4);
  endtask

  // ========================================================================
  // Enable test
  // ========================================================================

  task automatic test_enable();
    int first_pass;

    load_case(case_name);
    configure_case();

    // Enabled and cleared with no samples
    set_enable(1'b1);
    clk_cycles(40);
    set_enable(1'b0);
    clk_cycles(40);

    // First pass, cut short
    first_pass = sample_limit / 2 > 1 ? sample_limit / 2 : 1;
    start_case(idle_cycles);
    wait_samples(first_pass / 2);
    expect_write(CTRL, 32'h1, 4'hF, 1'b0);
    wait_samples(first_pass);
    set_enable(1'b0);
    clk_cycles(4 * 40);
    stop_stream();
    clk_cycles(40);

    // Second pass from a fresh start. Slot 0 follows the enable at once,
    // because idle cycles before it would flush lane history left from the
    // first pass and hide it.
    start_case(0);
    finish_case();
  endtask

  // ========================================================================
  // Unaligned address test
  // ========================================================================

  // Every access of this test, the case's own included, goes to the
  // aligned address plus 1, 2 or 3.
  task automatic test_unaligned();
    logic [15:0] address;

    load_case(case_name);
    unaligned = 1'b1;

    // Case loaded and read back
    configure_case();
    for (int pass = 0; pass < 3; pass++) begin
      check_registers();
      expect_read(ID, ID_VALUE, 1'b0);
    end
    check_trajectory();

    // Case traffic, status clear
    start_case(idle_cycles);
    finish_case();
    expect_write(STATUS, 32'h7, 4'hF, 1'b0);
    expect_read(STATUS, status_expected & STROBE_OFFSET, 1'b0);

    // Static configuration locked while enabled
    set_enable(1'b1);
    expect_read(CTRL, 32'h1, 1'b0);
    expect_write(SEG_LEN, 32'h0000_0123, 4'hF, 1'b1);
    expect_write(SEG_COUNT, 32'h0000_0011, 4'hF, 1'b1);
    expect_write(DELAY + 16'h1C, 32'h0000_0033, 4'h1, 1'b1);
    expect_read(entry_address(1, 3, 2), 32'h0, 1'b1);
    expect_write(entry_address(2, 5, 6), 32'h1234_5678, 4'hF, 1'b1);
    set_enable(1'b0);
    check_registers();

    // Read-only and unmapped addresses
    expect_write(ID, 32'h0, 4'hF, 1'b1);
    expect_write(MONITOR, 32'hFFFF_FFFF, 4'hF, 1'b1);
    expect_write(16'h01FC, 32'hFFFF_FFFF, 4'hF, 1'b1);
    for (int a = int'(MONITOR); a < 'h200; a += 12)
      expect_read(16'(a), 32'h0, 1'b0);
    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
      expect_read(UNMAPPED[i], 32'h0, 1'b1);
      expect_write(UNMAPPED[i], 32'h0000_5A5A, 4'hF, 1'b1);
    end

    // Byte strobes on registers and trajectory
    expect_write(SEG_LEN, 32'h0000_0000, 4'hF, 1'b0);
    expect_write(SEG_LEN, 32'h0000_0A5C, 4'h1, 1'b0);
    expect_write(SEG_LEN, 32'h0000_0B00, 4'h2, 1'b0);
    expect_write(SEG_LEN, 32'hFFFF_0000, 4'hC, 1'b0);
    expect_write(CTRL, 32'h0000_0001, 4'hE, 1'b0);
    for (int i = 0; i < 48; i++) begin
      address = entry_address(i % 4, 127 - i / 4, (5 * i) % CHANNELS);
      expect_write(address, random_word(), 4'hF, 1'b0);
      expect_write(address, random_word(), 4'(random_word()), 1'b0);
    end
    for (int i = 0; i < 24; i++)
      expect_write(random_register(), random_word(), 4'(random_word()), 1'b0);
    check_registers();
    check_trajectory();
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  int total_errors;

  initial begin
    ch_valid   = 1'b0;
    ch_data    = '0;
    win_strobe = 1'b0;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    hold_bus = (test_name == "workload");
    $display("test %s, clk period %0.3f ns, pclk period %0.3f ns", test_name, clk_period, pclk_period);

    // Reset release, presetn first
    repeat (4) @(posedge pclk);
    #1.0 presetn = 1'b1;
    repeat (12) @(posedge clk);
    #1.0 rst_n = 1'b1;
    pclk_cycles(12);

    case (test_name)
      "apb":          test_apb();
      "resets":       test_resets();
      "reset_pulses": test_reset_pulses();
      "enable":       test_enable();
      "unaligned":    test_unaligned();
      "saturation":   test_saturation();
      default:        test_case(test_name);
    endcase

    clk_cycles(64);
    if (beam.beams > 0) begin
      $display("FIGURE pipeline_latency_cycles %0d", beam.latency_max);
      if (beam.latency_min != beam.latency_max)
        fail($sformatf("pipeline latency from %0d to %0d cycles", beam.latency_min, beam.latency_max));
    end
    $display("%0d APB transfers, longest access phase %0d pclk cycles", apb.transfers, apb.longest);

    total_errors = errors + apb.errors + beam.errors;
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors);
    $finish;
  end

endmodule
