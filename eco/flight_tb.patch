diff --git a/tb/dbf_beam_checker.sv b/tb/dbf_beam_checker.sv
index 04789e4..0c25794 100644
--- a/tb/dbf_beam_checker.sv
+++ b/tb/dbf_beam_checker.sv
@@ -15,7 +15,7 @@ module dbf_beam_checker (
   localparam int LATENCY      = 33;
   localparam int SLOT_CYCLES  = 4;
   localparam int GIVE_UP      = 64;
-  localparam int MAX_SAMPLES  = 65536;
+  localparam int MAX_SAMPLES  = 65792;
   localparam int REPORT_LIMIT = 20;
 
   typedef enum logic [1:0] {
diff --git a/tb/megrim_dbf_tb.sv b/tb/megrim_dbf_tb.sv
index a7d0e6b..5e0426f 100644
--- a/tb/megrim_dbf_tb.sv
+++ b/tb/megrim_dbf_tb.sv
@@ -17,17 +17,31 @@ module megrim_dbf_tb;
   localparam logic [15:0] ID         = 16'h0010;
   localparam logic [15:0] DELAY      = 16'h0020;
   localparam logic [15:0] MONITOR    = 16'h0100;
+  localparam logic [15:0] MON_CTRL   = 16'h0100;
+  localparam logic [15:0] MON_STATUS = 16'h0104;
+  localparam logic [15:0] MON_OFFSET = 16'h0108;
+  localparam logic [15:0] MON_LENGTH = 16'h010C;
+  localparam logic [15:0] MON_RESULT = 16'h0120;
   localparam logic [15:0] TRAJECTORY = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4D474246;
+  // Flight revision
+  localparam logic [31:0] ID_VALUE      = 32'h4D474247;
   localparam logic [31:0] CADENCE_ERR   = 32'h01;
   localparam logic [31:0] WIN_OVERLAP   = 32'h02;
   localparam logic [31:0] SATURATION    = 32'h04;
   localparam logic [31:0] STROBE_OFFSET = 32'h10;
+  localparam logic [31:0] MON_BUSY      = 32'h01;
+  localparam logic [31:0] MON_OVERLAP   = 32'h02;
+  localparam logic [31:0] MON_CADENCE   = 32'h04;
 
-  localparam int CHANNELS   = 8;
-  localparam int MAX_WRITES = 8192;
-  localparam int MAX_SLOTS  = 65536;
+  // I^2 + Q^2 of the full-scale sample 127 - j128
+  localparam logic [31:0] FULL_SCALE_POWER = 32'd32513;
+
+  localparam int CHANNELS     = 8;
+  localparam int MAX_WRITES   = 8192;
+  localparam int MAX_SLOTS    = 65792;
+  localparam int MAX_ACCESSES = 1024;
+  localparam int MAX_WINDOWS  = 1024;
 
   // ========================================================================
   // Ports and design
@@ -355,10 +369,11 @@ module megrim_dbf_tb;
   // Test case files
   // ========================================================================
 
-  logic [31:0]  meta       [0:7];
+  logic [31:0]  meta       [0:9];
   logic [63:0]  apb_writes [0:MAX_WRITES-1];
   logic [143:0] slots      [0:MAX_SLOTS-1];
 
+  string case_root = "tests/cases/";
   string case_folder;
   int    write_count;
   int    slot_count;
@@ -370,7 +385,7 @@ module megrim_dbf_tb;
   task automatic load_case(input string name);
     int fd;
 
-    case_folder = {"tests/cases/", name, "/"};
+    case_folder = {case_root, name, "/"};
     fd = $fopen({case_folder, "meta.hex"}, "r");
     if (fd == 0) begin
       $display("BENCH FAIL no test case in %s", case_folder);
@@ -378,7 +393,7 @@ module megrim_dbf_tb;
     end
     $fclose(fd);
 
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < 10; i++)
       meta[i] = '1;
     $readmemh({case_folder, "meta.hex"}, meta, 0, 4);
     write_count     = int'(meta[0]);
@@ -437,6 +452,8 @@ module megrim_dbf_tb;
   bit stream_stop  = 1'b0;
   bit stream_busy  = 1'b0;
   int missing_slot = -1;
+  int stream_slot  = -1;
+  bit extra_strobe = 1'b0;
 
   // Slot word as in slots.hex. Past the case the stream carries zero
   // samples on the cadence, so no cadence error is added while the
@@ -457,25 +474,31 @@ module megrim_dbf_tb;
     return word;
   endfunction
 
+  // A strobe that a test asks for with pulse_strobe is added to the
+  // stream's own in the next cycle. stream_slot is the slot at the port.
   task automatic drive_stream(input source_t source, input int idle, input int strobes);
     logic [143:0] word;
     logic         valid;
 
     for (int i = 0; i < idle && !stream_stop; i++) begin
       @(negedge clk);
-      ch_valid   = 1'b0;
-      ch_data    = '0;
-      win_strobe = (strobes > 0 && i == idle / 2) || (strobes > 1 && i == idle / 2 + 2);
+      ch_valid     = 1'b0;
+      ch_data      = '0;
+      win_strobe   = (strobes > 0 && i == idle / 2) || (strobes > 1 && i == idle / 2 + 2) || extra_strobe;
+      extra_strobe = 1'b0;
     end
 
     for (int n = 0; !stream_stop; n++) begin
       word = stream_word(source, n);
       for (int offset = 0; offset < 4; offset++) begin
         @(negedge clk);
+        if (offset == 0)
+          stream_slot = n;
         valid = (offset == 0) ? word[128] : (word[129] && word[131:130] == 2'(offset));
-        ch_valid   = valid;
-        ch_data    = (valid || hold_bus) ? word[127:0] : ~word[127:0];
-        win_strobe = word[132] && word[134:133] == 2'(offset);
+        ch_valid     = valid;
+        ch_data      = (valid || hold_bus) ? word[127:0] : ~word[127:0];
+        win_strobe   = (word[132] && word[134:133] == 2'(offset)) || extra_strobe;
+        extra_strobe = 1'b0;
       end
     end
 
@@ -483,9 +506,22 @@ module megrim_dbf_tb;
     ch_valid    = 1'b0;
     ch_data     = '0;
     win_strobe  = 1'b0;
+    stream_slot = -1;
     stream_busy = 1'b0;
   endtask
 
+  // Set at a rising edge, so the stream takes it at the next falling one
+  task automatic pulse_strobe();
+    @(posedge clk);
+    extra_strobe = 1'b1;
+  endtask
+
+  task automatic wait_slot(input int slot);
+    extend_watchdog(clk_period * (4.0 * slot + 400.0) + 10_000.0);
+    while (stream_slot < slot)
+      @(negedge clk);
+  endtask
+
   task automatic start_stream(input source_t source, input int idle, input int strobes);
     stream_stop = 1'b0;
     stream_busy = 1'b1;
@@ -585,6 +621,51 @@ module megrim_dbf_tb;
     return DELAY + 16'(4 * pick);
   endfunction
 
+  // The addresses whose behaviour differs from the base revision, with no
+  // window completed since rst_n. The monitor is left cleared.
+  task automatic check_monitor_map();
+    expect_read(ID, ID_VALUE, 1'b0);
+
+    // MON_CTRL and its byte strobe
+    expect_write(MON_CTRL, 32'hFFFF_FFFF, 4'hE, 1'b0);
+    expect_read(MON_CTRL, 32'h0, 1'b0);
+    expect_write(MON_CTRL, 32'hFFFF_FFFF, 4'hF, 1'b0);
+    expect_read(MON_CTRL, 32'h1, 1'b0);
+
+    // Offset and length locked while enabled
+    expect_write(MON_OFFSET, 32'h0000_1234, 4'hF, 1'b1);
+    expect_write(MON_LENGTH, 32'h0000_1234, 4'hF, 1'b1);
+    expect_read(MON_OFFSET, 32'h0, 1'b0);
+    expect_read(MON_LENGTH, 32'h0, 1'b0);
+    expect_write(MON_CTRL, 32'h0, 4'hF, 1'b0);
+    expect_read(MON_CTRL, 32'h0, 1'b0);
+
+    // Byte strobes and unused fields
+    expect_write(MON_OFFSET, 32'hFFFF_A55A, 4'h1, 1'b0);
+    expect_read(MON_OFFSET, 32'h0000_005A, 1'b0);
+    expect_write(MON_OFFSET, 32'hFFFF_A55A, 4'hE, 1'b0);
+    expect_read(MON_OFFSET, 32'h0000_A55A, 1'b0);
+    expect_write(MON_LENGTH, 32'hFFFF_FFFF, 4'hF, 1'b0);
+    expect_read(MON_LENGTH, 32'h0000_FFFF, 1'b0);
+    expect_write(MON_LENGTH, 32'h0000_0000, 4'h2, 1'b0);
+    expect_read(MON_LENGTH, 32'h0000_00FF, 1'b0);
+
+    // MON_STATUS takes any write without an error
+    expect_write(MON_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0);
+    expect_read(MON_STATUS, 32'h0, 1'b0);
+
+    // Results and unused addresses read 0 and refuse writes
+    for (int a = 'h110; a < 'h200; a += 4) begin
+      expect_read(16'(a), 32'h0, 1'b0);
+      expect_write(16'(a), 32'hFFFF_FFFF, 4'hF, 1'b1);
+    end
+
+    expect_write(MON_OFFSET, 32'h0, 4'hF, 1'b0);
+    expect_write(MON_LENGTH, 32'h0, 4'hF, 1'b0);
+    expect_read(MON_OFFSET, 32'h0, 1'b0);
+    expect_read(MON_LENGTH, 32'h0, 1'b0);
+  endtask
+
   task automatic test_apb();
     logic [15:0] address;
     logic [31:0] status;
@@ -633,10 +714,7 @@ module megrim_dbf_tb;
     // Read-only and unmapped addresses
     expect_write(ID, 32'h0, 4'hF, 1'b1);
     expect_read(ID, ID_VALUE, 1'b0);
-    expect_write(MONITOR, 32'hFFFF_FFFF, 4'hF, 1'b1);
-    expect_write(16'h01FC, 32'hFFFF_FFFF, 4'hF, 1'b1);
-    expect_read(MONITOR, 32'h0, 1'b0);
-    expect_read(16'h01FC, 32'h0, 1'b0);
+    check_monitor_map();
 
     // Trajectory loaded with byte strobes
     for (int k = 0; k < 4; k++)
@@ -841,6 +919,54 @@ module megrim_dbf_tb;
     expect_read(DELAY + 16'h8, shadow[int'(DELAY[5:2]) + 2], 1'b0);
   endtask
 
+  // Both resets low, presetn released first and rst_n some pclk cycles and
+  // a phase later, with a write started in the first cycle after presetn.
+  // The write must either end with pslverr and have no effect, or complete
+  // and take effect.
+  int refused_overlap = 0;
+  int taken_overlap   = 0;
+
+  task automatic write_across_both_resets(input int lag,
+                                          input realtime phase,
+                                          input logic [31:0] value);
+    logic [31:0] data;
+    logic        error;
+    logic        completed;
+    bit          released;
+
+    @(negedge pclk);
+    #1.0;
+    presetn = 1'b0;
+    rst_n   = 1'b0;
+    shadow_reset();
+    pclk_cycles(3);
+    #1.0 presetn = 1'b1;
+
+    released = 1'b0;
+    fork
+      begin
+        pclk_cycles(lag);
+        #(phase) rst_n = 1'b1;
+        released = 1'b1;
+      end
+    join_none
+
+    apb.transfer(1'b1, DELAY + 16'hC, value, 4'hF, data, error, completed);
+    if (!completed)
+      fail($sformatf("write after presetn, rst_n %0d cycles later, was dropped", lag));
+    else if (error)
+      refused_overlap++;
+    else begin
+      taken_overlap++;
+      shadow_write(DELAY + 16'hC, value, 4'hF);
+    end
+
+    wait (released);
+    clk_cycles(16);
+    pclk_cycles(8);
+    expect_read(DELAY + 16'hC, shadow[int'(DELAY[5:2]) + 3], 1'b0);
+  endtask
+
   task automatic test_resets();
     logic [31:0] data;
     logic        error;
@@ -977,6 +1103,19 @@ module megrim_dbf_tb;
              refused_near, taken_near);
     check_registers();
 
+    // Writes in the first cycle after presetn, with rst_n released later
+    for (int lag = 0; lag < 8; lag++)
+      for (int step = 0; step < 3; step++)
+        write_across_both_resets(lag, 2.0 + 7.0 * step, 32'h70 + 3 * lag + step);
+    // The core leaves reset after the third rising pclk edge after rst_n
+    // rises, so each of these writes is judged while it is in reset.
+    if (taken_overlap > 0)
+      fail($sformatf("writes after presetn with rst_n later: %0d refused, %0d taken, expected none taken",
+                     refused_overlap, taken_overlap));
+    $display("writes after presetn with rst_n later: %0d refused, %0d taken",
+             refused_overlap, taken_overlap);
+    check_registers();
+
     // APB side keeps working
     expect_write(DELAY + 16'h8, 32'h0000_005A, 4'hF, 1'b0);
     check_registers();
@@ -1387,8 +1526,7 @@ module megrim_dbf_tb;
 
     // Read-only and unmapped addresses
     expect_write(ID, 32'h0, 4'hF, 1'b1);
-    expect_write(MONITOR, 32'hFFFF_FFFF, 4'hF, 1'b1);
-    expect_write(16'h01FC, 32'hFFFF_FFFF, 4'hF, 1'b1);
+    check_monitor_map();
     for (int a = int'(MONITOR); a < 'h200; a += 12)
       expect_read(16'(a), 32'h0, 1'b0);
     for (int i = 0; i < UNMAPPED_COUNT; i++) begin
@@ -1413,6 +1551,466 @@ module megrim_dbf_tb;
     check_trajectory();
   endtask
 
+  // ========================================================================
+  // Flight cases
+  // ========================================================================
+
+  logic [95:0]  monitor_accesses [0:MAX_ACCESSES-1];
+  logic [351:0] monitor_windows  [0:MAX_WINDOWS-1];
+
+  int access_count;
+  int window_count;
+  bit polling;
+  int poll_first;
+  int poll_last;
+  int polls_consistent;
+  int polls_torn;
+  bit traffic_done;
+
+  // meta.hex of a flight case adds the access and window counts, the span
+  // in slots in which the state holds around an access and, for a polled
+  // case, the first and last slot of the poll span.
+  task automatic load_flight_case(input string name);
+    case_root = "tests/cases_flight/";
+    load_case(name);
+    case_root = "tests/cases/";
+
+    for (int i = 0; i < 10; i++)
+      meta[i] = '1;
+    $readmemh({case_folder, "meta.hex"}, meta);
+    access_count = int'(meta[5]);
+    window_count = int'(meta[6]);
+    polling      = (meta[8] !== '1);
+    poll_first   = int'(meta[8]);
+    poll_last    = int'(meta[9]);
+    if (access_count > MAX_ACCESSES || window_count > MAX_WINDOWS || meta[7] < 32'd64) begin
+      $display("BENCH FAIL %smeta.hex out of range", case_folder);
+      $finish;
+    end
+
+    if (access_count > 0) begin
+      monitor_accesses[access_count - 1] = '1;
+      $readmemh({case_folder, "monitor.hex"}, monitor_accesses, 0, access_count - 1);
+      if (monitor_accesses[access_count - 1][55:48] != 0)
+        fail("monitor.hex is shorter than meta.hex says");
+    end
+    if (window_count > 0) begin
+      monitor_windows[window_count - 1] = '1;
+      $readmemh({case_folder, "windows.hex"}, monitor_windows, 0, window_count - 1);
+      if (monitor_windows[window_count - 1][271:257] != 0)
+        fail("windows.hex is shorter than meta.hex says");
+    end
+    $display("flight case %s: %0d monitor accesses, %0d windows%s", name, access_count, window_count,
+             polling ? $sformatf(", polled from slot %0d to %0d", poll_first, poll_last) : "");
+  endtask
+
+  // A write lists its data, a read its expected data
+  task automatic timed_access(input logic [95:0] word);
+    if (word[56])
+      expect_write(word[47:32], word[31:0], word[63:60], word[57]);
+    else
+      expect_read(word[47:32], word[31:0], word[57]);
+  endtask
+
+  task automatic monitor_read(input logic [15:0] address, output logic [31:0] data);
+    logic error;
+
+    extend_watchdog(20_000.0);
+    apb.read(address, data, error);
+    check_apb_alive();
+    if (error)
+      fail($sformatf("monitor read at 0x%04h ended with pslverr", address));
+  endtask
+
+  // Status, the eight results and status again, without a pause. The
+  // results belong to one window when both reads give the same COUNT, and
+  // must then be the model's window of that COUNT.
+  task automatic poll_results();
+    logic [31:0] first_status;
+    logic [31:0] last_status;
+    logic [31:0] results [CHANNELS];
+    logic [31:0] expected;
+    logic        cadence;
+    int          window;
+
+    monitor_read(MON_STATUS, first_status);
+    for (int c = 0; c < CHANNELS; c++)
+      monitor_read(MON_RESULT + 16'(4 * c), results[c]);
+    monitor_read(MON_STATUS, last_status);
+
+    // Windows follow back to back through the poll span
+    if (!first_status[0] || !last_status[0])
+      fail($sformatf("BUSY low at slot %0d between back-to-back windows", stream_slot));
+    if (first_status[31:16] != last_status[31:16]) begin
+      polls_torn++;
+      return;
+    end
+    polls_consistent++;
+
+    window = -1;
+    for (int k = 0; k < window_count; k++)
+      if (monitor_windows[k][287:272] == first_status[31:16])
+        window = k;
+    if (first_status[31:16] != 0 && window < 0) begin
+      fail($sformatf("COUNT %0d matches no window of the model", first_status[31:16]));
+      return;
+    end
+    cadence = (window < 0) ? 1'b0 : monitor_windows[window][256];
+    if (first_status[2] !== cadence || last_status[2] !== cadence)
+      fail($sformatf("CADENCE_ERR with COUNT %0d: %b, expected %b", first_status[31:16], first_status[2], cadence));
+    for (int c = 0; c < CHANNELS; c++) begin
+      expected = (window < 0) ? 32'h0 : monitor_windows[window][32*c +: 32];
+      if (results[c] !== expected)
+        fail($sformatf("MON_RESULT[%0d] with COUNT %0d: 0x%08h, expected 0x%08h",
+                       c, first_status[31:16], results[c], expected));
+    end
+  endtask
+
+  // Accesses of one slot run in their order once the stream reaches that
+  // slot. Between them the poll span is polled.
+  task automatic monitor_traffic();
+    int i;
+    int slot;
+
+    i = 0;
+    while (i < access_count) begin
+      slot = int'(monitor_accesses[i][95:64]);
+      while (stream_slot < slot) begin
+        if (polling && stream_slot >= poll_first && stream_slot <= poll_last)
+          poll_results();
+        else
+          @(negedge clk);
+      end
+      while (i < access_count && int'(monitor_accesses[i][95:64]) == slot) begin
+        timed_access(monitor_accesses[i]);
+        i++;
+      end
+    end
+    traffic_done = 1'b1;
+  endtask
+
+  // Clears the monitor and every register between cases
+  task automatic reset_core();
+    @(negedge clk);
+    #1.0 rst_n = 1'b0;
+    clk_cycles(4);
+    #1.0 rst_n = 1'b1;
+    shadow_reset();
+    clk_cycles(12);
+    pclk_cycles(12);
+  endtask
+
+  task automatic test_flight_case(input string name);
+    reset_core();
+    load_flight_case(name);
+    configure_case();
+
+    traffic_done     = 1'b0;
+    polls_consistent = 0;
+    polls_torn       = 0;
+    start_case(idle_cycles);
+    fork
+      monitor_traffic();
+    join_none
+    wait_samples(sample_limit);
+    while (!traffic_done && stream_busy)
+      @(negedge clk);
+    if (!traffic_done)
+      fail("monitor accesses left when the stream ended");
+    finish_case();
+
+    if (polling) begin
+      $display("polled %0d sets, %0d of one window, %0d across a load", polls_consistent + polls_torn,
+               polls_consistent, polls_torn);
+      if (polls_consistent == 0 || polls_torn == 0)
+        fail("the polls did not meet both a steady window and a load");
+    end
+  endtask
+
+  // ========================================================================
+  // Monitor tests
+  // ========================================================================
+
+  localparam int FLIGHT_CASE_COUNT = 9;
+
+  localparam string FLIGHT_CASES [FLIGHT_CASE_COUNT] = '{
+    "monitor_workload", "monitor_single", "monitor_longest", "monitor_reads", "monitor_cadence",
+    "monitor_disable", "monitor_carry", "monitor_window_end", "monitor_polling"
+  };
+
+  // Expected monitor state in the directed tests, where every channel
+  // carries the same full-scale power
+  logic [15:0] count_expected;
+  logic [31:0] result_expected;
+
+  task automatic monitor_configure(input int offset, input int length);
+    expect_write(MON_CTRL, 32'h0, 4'hF, 1'b0);
+    expect_write(MON_OFFSET, 32'(offset), 4'hF, 1'b0);
+    expect_write(MON_LENGTH, 32'(length - 1), 4'hF, 1'b0);
+    expect_write(MON_CTRL, 32'h1, 4'hF, 1'b0);
+  endtask
+
+  task automatic expect_monitor(input logic [2:0] flags, input string what);
+    logic [31:0] status;
+    logic [31:0] result;
+
+    monitor_read(MON_STATUS, status);
+    if (status !== {count_expected, 13'd0, flags})
+      fail($sformatf("%s: MON_STATUS 0x%08h, expected 0x%08h", what, status, {count_expected, 13'd0, flags}));
+    for (int c = 0; c < CHANNELS; c++) begin
+      monitor_read(MON_RESULT + 16'(4 * c), result);
+      if (result !== result_expected)
+        fail($sformatf("%s: MON_RESULT[%0d] 0x%08h, expected 0x%08h", what, c, result, result_expected));
+    end
+  endtask
+
+  // Full-scale samples, with the stream's strobe marking slot 0 if asked
+  task automatic start_full_scale(input int strobes);
+    beam.load("", 0);
+    set_enable(1'b1);
+    start_stream(SOURCE_FULL_SCALE, 12, strobes);
+  endtask
+
+  task automatic stop_full_scale();
+    set_enable(1'b0);
+    stop_stream();
+    clk_cycles(16);
+  endtask
+
+  // BUSY through the offset and after each abandonment, and the writes
+  // that MON_STATUS ignores. Reading the whole monitor takes about 50
+  // slots, so the windows lie well clear of the reads.
+  task automatic monitor_busy();
+
+    // Window of slots 200 to 207 with a missing sample and an overlap
+    missing_slot = 204;
+    monitor_configure(200, 8);
+    start_full_scale(1);
+    wait_slot(10);
+    expect_monitor(MON_BUSY, "in the offset");
+    pulse_strobe();
+    wait_slot(220);
+    count_expected  = count_expected + 16'd1;
+    result_expected = 7 * FULL_SCALE_POWER;
+    expect_monitor(MON_OVERLAP | MON_CADENCE, "after a window with a missing sample");
+    stop_full_scale();
+    missing_slot = -1;
+
+    // Only a 1 in OVERLAP with its byte strobe acts
+    expect_write(MON_STATUS, 32'hFFFF_FFFD, 4'hF, 1'b0);
+    expect_write(MON_STATUS, 32'h0000_0002, 4'hE, 1'b0);
+    expect_write(MON_STATUS, 32'hFFFF_0000, 4'hC, 1'b0);
+    expect_monitor(MON_OVERLAP | MON_CADENCE, "after writes that MON_STATUS ignores");
+    expect_write(MON_STATUS, 32'h0000_0002, 4'h1, 1'b0);
+    expect_monitor(MON_CADENCE, "after OVERLAP is cleared");
+
+    // Abandoned by MON_CTRL.ENABLE
+    monitor_configure(300, 8);
+    start_full_scale(1);
+    wait_slot(10);
+    expect_monitor(MON_BUSY | MON_CADENCE, "before MON_CTRL.ENABLE is cleared");
+    expect_write(MON_CTRL, 32'h0, 4'hF, 1'b0);
+    expect_monitor(MON_CADENCE, "after MON_CTRL.ENABLE is cleared");
+    wait_slot(320);
+    expect_monitor(MON_CADENCE, "past the abandoned window");
+    stop_full_scale();
+
+    // Abandoned by CTRL.ENABLE, then armed again by the next enable
+    expect_write(MON_CTRL, 32'h1, 4'hF, 1'b0);
+    start_full_scale(1);
+    wait_slot(10);
+    expect_monitor(MON_BUSY | MON_CADENCE, "before CTRL.ENABLE is cleared");
+    set_enable(1'b0);
+    expect_monitor(MON_CADENCE, "after CTRL.ENABLE is cleared");
+    expect_read(MON_CTRL, 32'h1, 1'b0);
+    stop_stream();
+    start_full_scale(1);
+    wait_slot(320);
+    count_expected  = count_expected + 16'd1;
+    result_expected = 8 * FULL_SCALE_POWER;
+    expect_monitor(3'b000, "after a window from the next enable");
+    stop_full_scale();
+  endtask
+
+  // A write of 0 to CTRL or to MON_CTRL launched across the end of a
+  // window of slots 0 to 3: the window completes or is abandoned whole.
+  task automatic monitor_end_sweep(input bit by_monitor);
+    logic [31:0] status;
+    logic [31:0] result;
+    int          completed;
+    int          abandoned;
+
+    completed = 0;
+    abandoned = 0;
+    monitor_configure(0, 4);
+    for (int k = 0; k < 32; k++) begin
+      if (by_monitor)
+        expect_write(MON_CTRL, 32'h1, 4'hF, 1'b0);
+      start_full_scale(1);
+      wait_slot(0);
+      clk_cycles(k);
+      if (by_monitor)
+        expect_write(MON_CTRL, 32'h0, 4'hF, 1'b0);
+      else
+        set_enable(1'b0);
+      monitor_read(MON_STATUS, status);
+      monitor_read(MON_RESULT + 16'(4 * (k % CHANNELS)), result);
+      if (status[31:16] == count_expected + 16'd1 && result == 4 * FULL_SCALE_POWER) begin
+        completed++;
+        count_expected  = count_expected + 16'd1;
+        result_expected = 4 * FULL_SCALE_POWER;
+      end else if (status[31:16] == count_expected && result == result_expected) begin
+        abandoned++;
+      end else begin
+        fail($sformatf("%s cleared %0d cycles after slot 0: COUNT %0d and 0x%08h, expected %0d and 0x%08h or a whole window",
+                       by_monitor ? "MON_CTRL.ENABLE" : "CTRL.ENABLE", k, status[31:16], result,
+                       count_expected, result_expected));
+      end
+      if (status[0])
+        fail("BUSY after the monitor was disarmed");
+      expect_read(MON_CTRL, by_monitor ? 32'h0 : 32'h1, 1'b0);
+      stop_full_scale();
+    end
+
+    expect_monitor(3'b000, "after the sweep");
+    $display("%s cleared across the end of a window: %0d completed, %0d abandoned",
+             by_monitor ? "MON_CTRL.ENABLE" : "CTRL.ENABLE", completed, abandoned);
+    if (completed == 0 || abandoned == 0)
+      fail("the sweep did not cross the load of the results");
+  endtask
+
+  // A strobe at 40 offsets from the launch of a MON_CTRL write of 0 during
+  // a window: judged as an overlap before the write takes effect, ignored
+  // after it, and the window never completes.
+  task automatic monitor_strobe_sweep();
+    logic [31:0] status;
+    int          overlaps;
+    int          ignored;
+
+    overlaps = 0;
+    ignored  = 0;
+    monitor_configure(0, 1000);
+    start_full_scale(0);
+    wait_slot(2);
+    for (int k = 0; k < 40; k++) begin
+      expect_write(MON_CTRL, 32'h1, 4'hF, 1'b0);
+      pulse_strobe();
+      clk_cycles(8);
+      fork
+        expect_write(MON_CTRL, 32'h0, 4'hF, 1'b0);
+        begin
+          @(negedge pclk);
+          clk_cycles(k);
+          pulse_strobe();
+        end
+      join
+      clk_cycles(8);
+      monitor_read(MON_STATUS, status);
+      if (status[31:16] != count_expected || status[0])
+        fail($sformatf("strobe %0d cycles into a MON_CTRL write of 0: MON_STATUS 0x%08h", k, status));
+      if (status[1])
+        overlaps++;
+      else
+        ignored++;
+      expect_write(MON_STATUS, MON_OVERLAP, 4'hF, 1'b0);
+    end
+    stop_full_scale();
+    expect_monitor(3'b000, "after the strobes against MON_CTRL writes");
+    $display("strobes across a MON_CTRL write of 0: %0d overlaps, %0d ignored", overlaps, ignored);
+    if (overlaps == 0 || ignored == 0)
+      fail("the strobes did not cross the write's effect");
+  endtask
+
+  // CTRL written 1 while it is 1, in a window
+  task automatic monitor_enable_again();
+    monitor_configure(0, 200);
+    start_full_scale(1);
+    wait_slot(5);
+    expect_write(CTRL, 32'h1, 4'hF, 1'b0);
+    expect_monitor(MON_BUSY, "after CTRL written 1 while 1");
+    wait_slot(210);
+    count_expected  = count_expected + 16'd1;
+    result_expected = 200 * FULL_SCALE_POWER;
+    expect_monitor(3'b000, "after the window with CTRL written 1");
+    stop_full_scale();
+  endtask
+
+  // Each reset alone in a window, and a read in the first cycle after it
+  task automatic monitor_resets();
+    logic [31:0] data;
+    logic        error;
+    logic        completed;
+    int          marked;
+
+    // presetn during a monitor read, in the window of slots 0 to 199
+    monitor_configure(0, 200);
+    start_full_scale(1);
+    wait_slot(20);
+    fork
+      begin
+        apb.transfer(1'b0, MON_STATUS, 32'h0, 4'h0, data, error, completed);
+        if (completed)
+          fail("monitor read completed across a presetn pulse");
+      end
+      begin
+        wait_access_phase();
+        @(posedge pclk);
+        #1.0 presetn = 1'b0;
+        repeat (2) @(posedge pclk);
+        #1.0 presetn = 1'b1;
+      end
+    join
+    expect_monitor(MON_BUSY, "in the first cycle after presetn");
+    expect_read(MON_LENGTH, 32'd199, 1'b0);
+    wait_slot(210);
+    count_expected  = count_expected + 16'd1;
+    result_expected = 200 * FULL_SCALE_POWER;
+    expect_monitor(3'b000, "after the window across presetn");
+    expect_read(MON_CTRL, 32'h1, 1'b0);
+
+    // rst_n in the next window
+    pulse_strobe();
+    marked = stream_slot;
+    wait_slot(marked + 10);
+    expect_monitor(MON_BUSY, "before rst_n");
+    @(negedge clk);
+    #1.0 rst_n = 1'b0;
+    clk_cycles(4);
+    @(posedge pclk);
+    #1.0 rst_n = 1'b1;
+    expect_read(MON_STATUS, 32'h0, 1'b1);
+    shadow_reset();
+    count_expected  = 16'd0;
+    result_expected = 32'd0;
+    clk_cycles(40);
+    pclk_cycles(10);
+    expect_monitor(3'b000, "after rst_n");
+    expect_read(MON_CTRL, 32'h0, 1'b0);
+    expect_read(MON_OFFSET, 32'h0, 1'b0);
+    expect_read(MON_LENGTH, 32'h0, 1'b0);
+    wait_slot(marked + 220);
+    expect_monitor(3'b000, "past the window cut by rst_n");
+    stop_stream();
+  endtask
+
+  // Takes the place of the base run of case_name in the run list, which
+  // has room for no more runs, so that case runs first.
+  task automatic test_monitor();
+    test_case(case_name);
+    for (int i = 0; i < FLIGHT_CASE_COUNT; i++)
+      test_flight_case(FLIGHT_CASES[i]);
+
+    reset_core();
+    count_expected  = 16'd0;
+    result_expected = 32'd0;
+    monitor_busy();
+    monitor_end_sweep(1'b0);
+    monitor_end_sweep(1'b1);
+    monitor_strobe_sweep();
+    monitor_enable_again();
+    monitor_resets();
+  endtask
+
   // ========================================================================
   // Sequence
   // ========================================================================
@@ -1446,6 +2044,7 @@ module megrim_dbf_tb;
       "enable":       test_enable();
       "unaligned":    test_unaligned();
       "saturation":   test_saturation();
+      "monitor":      test_monitor();
       default:        test_case(test_name);
     endcase
 
diff --git a/design.json b/design.json
index 691cbce..1f772be 100644
--- a/design.json
+++ b/design.json
@@ -56,7 +56,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "tests/cases_flight"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -67,7 +68,7 @@
       "+test=seglen1",
       "+test=delays",
       "+test=strobe_phase",
-      "+test=band_edge",
+      "+test=monitor +case=band_edge",
       "+test=saturation",
       "+test=apb",
       "+test=resets +case=windows",
