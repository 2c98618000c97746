diff --git a/rtl/dbf_apb.sv b/rtl/dbf_apb.sv
index 8fe6e87..f0f5b40 100644
--- a/rtl/dbf_apb.sv
+++ b/rtl/dbf_apb.sv
@@ -30,6 +30,7 @@ module dbf_apb (
   logic select_q;
   logic enable_q;
   logic armed;
+  logic settled;
   logic ready_last;
   logic ack_seen;
   logic core_reset_seen;
@@ -70,10 +71,12 @@ module dbf_apb (
       select_q <= 1'b0;
       enable_q <= 1'b0;
       armed    <= 1'b0;
+      settled  <= 1'b0;
     end else begin
       select_q <= psel;
       enable_q <= penable;
       armed    <= 1'b1;
+      settled  <= armed;
     end
   end
 
@@ -98,7 +101,11 @@ module dbf_apb (
   // core drops its acknowledge within three clk cycles of seeing the request
   // fall, which is earlier than the reset synchronizer and armed let a new
   // request out (two pclk cycles), so a stale acknowledge is never taken.
-  assign access   = select_q & enable_q & ~pready & ~ready_last;
+  // The core's reset state is a true sample only from the second cycle
+  // after an APB reset, when an access phase that began before it may
+  // already be waiting. No transfer is judged before then, so that none is
+  // passed to a core that is still in reset.
+  assign access   = select_q & enable_q & settled & ~pready & ~ready_last;
   assign launch   = access & ~request & ~ack_seen & ~core_reset_seen;
   assign refuse   = access & ~request & core_reset_seen;
   assign abandon  = request & core_reset_seen;
diff --git a/rtl/dbf_powermon.sv b/rtl/dbf_powermon.sv
new file mode 100644
index 0000000..f7c4a4d
--- /dev/null
+++ b/rtl/dbf_powermon.sv
@@ -0,0 +1,316 @@
+// ==========================================================================
+// dbf_powermon.sv : per-channel power monitor of the flight revision
+// ==========================================================================
+
+module dbf_powermon (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         enable,
+  input  logic         running,
+  input  logic         slot_strobe,
+  input  logic         sample_zero,
+  input  logic [127:0] samples,
+  input  logic         win_strobe,
+  input  logic         cadence_error,
+  input  logic         write_ctrl,
+  input  logic         write_status,
+  input  logic         write_offset,
+  input  logic         write_length,
+  input  logic [15:0]  write_data,
+  input  logic [1:0]   write_strobe,
+  input  logic [5:0]   read_select,
+  output logic [31:0]  read_data,
+  output logic         monitor_enable
+);
+
+  // ========================================================================
+  // Configuration and status
+  // ========================================================================
+
+  logic [15:0] offset;
+  logic [15:0] length_m1;
+  logic        overlap;
+  logic        overlap_event;
+  logic        overlap_clear;
+  logic [15:0] count;
+  logic        held_cadence;
+  logic        window_cadence;
+  logic        load;
+  logic        busy;
+  logic        offset_write;
+  logic        length_write;
+
+  // The register file ends these writes with an error while enabled
+  assign offset_write  = write_offset & ~monitor_enable;
+  assign length_write  = write_length & ~monitor_enable;
+  assign overlap_clear = write_status & write_strobe[0] & write_data[1];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      monitor_enable <= 1'b0;
+      offset         <= 16'd0;
+      length_m1      <= 16'd0;
+      overlap        <= 1'b0;
+    end else begin
+      if (write_ctrl && write_strobe[0]) begin
+        monitor_enable <= write_data[0];
+      end
+      if (offset_write && write_strobe[0]) begin
+        offset[7:0] <= write_data[7:0];
+      end
+      if (offset_write && write_strobe[1]) begin
+        offset[15:8] <= write_data[15:8];
+      end
+      if (length_write && write_strobe[0]) begin
+        length_m1[7:0] <= write_data[7:0];
+      end
+      if (length_write && write_strobe[1]) begin
+        length_m1[15:8] <= write_data[15:8];
+      end
+
+      // Sticky, an overlap beats a clear in the same cycle
+      overlap <= overlap_event | (overlap & ~overlap_clear);
+    end
+  end
+
+  // Completed windows
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count        <= 16'd0;
+      held_cadence <= 1'b0;
+    end else if (load) begin
+      count        <= count + 16'd1;
+      held_cadence <= window_cadence;
+    end
+  end
+
+  // ========================================================================
+  // Window control
+  // ========================================================================
+
+  logic        armed;
+  logic        strobe_seen;
+  logic        take;
+  logic        active;
+  logic        in_offset;
+  logic [15:0] slots_left;
+  logic        window_on;
+  logic        offset_phase;
+  logic [15:0] phase_left;
+  logic        first_slot;
+  logic        skip_slot;
+  logic [15:0] window_left;
+  logic        offset_zero;
+  logic        slots_zero;
+  logic        length_zero;
+  logic        phase_zero;
+  logic        window_zero;
+  logic        slot_add;
+  logic        slot_last;
+  logic [15:0] counter_next;
+
+  // The monitor judges a strobe only by the slot it marks. A window stops
+  // being in progress once its last slot is added, so a strobe that marks
+  // the next slot is taken while the results are still in the pipeline.
+  assign armed         = monitor_enable & enable & running;
+  assign strobe_seen   = armed & win_strobe;
+  assign take          = strobe_seen & ~active;
+  assign overlap_event = strobe_seen & active;
+
+  // A taken strobe marks the slot that starts in its cycle, else the next
+  assign window_on     = active | take;
+  assign offset_phase  = take | in_offset;
+  // The zero tests are made on the registers, beside the strobe's path,
+  // and the strobe only selects among them.
+  assign offset_zero   = (offset == 16'd0);
+  assign slots_zero    = (slots_left == 16'd0);
+  assign length_zero   = (length_m1 == 16'd0);
+  assign phase_left    = take ? offset : slots_left;
+  assign phase_zero    = take ? offset_zero : slots_zero;
+  assign first_slot    = offset_phase & phase_zero;
+  assign skip_slot     = offset_phase & ~phase_zero;
+  assign window_left   = first_slot ? length_m1 : phase_left;
+  assign window_zero   = first_slot ? length_zero : phase_zero;
+  assign slot_add      = slot_strobe & window_on & ~skip_slot;
+  assign slot_last     = slot_add & window_zero;
+  assign counter_next  = (skip_slot ? phase_left : window_left) - 16'd1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active     <= 1'b0;
+      in_offset  <= 1'b0;
+      slots_left <= 16'd0;
+    end else if (!armed) begin
+      active     <= 1'b0;
+      in_offset  <= 1'b0;
+    end else if (slot_strobe && window_on) begin
+      active     <= ~slot_last;
+      in_offset  <= skip_slot;
+      slots_left <= counter_next;
+    end else if (take) begin
+      active     <= 1'b1;
+      in_offset  <= 1'b1;
+      slots_left <= offset;
+    end
+  end
+
+  // Cadence errors of the window's slots
+  // A missing sample shows in the slot's first cycle and an off-cadence
+  // ch_valid in one of its other three, so the slot's membership is held
+  // for the whole slot.
+  logic slot_in_window;
+  logic cadence_event;
+
+  assign cadence_event = cadence_error & (slot_strobe ? slot_add : slot_in_window);
+
+  // ========================================================================
+  // Pipeline tags
+  // ========================================================================
+
+  // Stage k is the k-th cycle after the slot's first cycle in the core
+  logic [3:1] add_stage;
+  logic [2:1] first_stage;
+  logic [4:1] last_stage;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      add_stage      <= '0;
+      first_stage    <= '0;
+      last_stage     <= '0;
+      slot_in_window <= 1'b0;
+      window_cadence <= 1'b0;
+    end else if (!armed) begin
+      add_stage      <= '0;
+      first_stage    <= '0;
+      last_stage     <= '0;
+      slot_in_window <= 1'b0;
+    end else begin
+      add_stage   <= {add_stage[2:1], slot_add};
+      first_stage <= {first_stage[1], slot_add & first_slot};
+      last_stage  <= {last_stage[3:1], slot_last};
+      if (slot_strobe) begin
+        slot_in_window <= slot_add;
+      end
+
+      // A window that starts in the slot after the last one restarts the
+      // flag at the edge that loads the last window's flag
+      if (slot_add && first_slot) begin
+        window_cadence <= cadence_error;
+      end else if (cadence_event) begin
+        window_cadence <= 1'b1;
+      end
+    end
+  end
+
+  // The last carry lands in stage 3, so the results load in stage 4
+  assign load = last_stage[4] & armed;
+  assign busy = armed & (active | (|last_stage));
+
+  // ========================================================================
+  // Lanes
+  // ========================================================================
+
+  logic [7:0][31:0] held;
+
+  for (genvar c = 0; c < 8; c++) begin : g_lane
+    logic signed [7:0]  in_phase;
+    logic        [7:0]  quadrature;
+    logic signed [7:0]  operand;
+    logic signed [15:0] square;
+    logic        [14:0] product;
+    logic        [15:0] sum_low;
+    logic        [15:0] sum_high;
+    logic               carry;
+    logic        [16:0] low_next;
+    logic        [15:0] high_next;
+    logic        [31:0] result;
+
+    // One squarer, I from the input register, then Q from its hold
+    // register. A slot without ch_valid squares zeros.
+    assign in_phase = sample_zero ? 8'h00 : samples[16*c+15:16*c+8];
+    assign operand  = add_stage[1] ? quadrature : in_phase;
+    assign square   = operand * operand;
+
+    // The hold and product registers load in every cycle. The adder reads
+    // the product only in the two cycles after a slot that was added, and
+    // the squarer reads the hold register only in the first of them, so
+    // each read sees the value of the cycle before, as with a load on
+    // slot_add alone. No control net of the window then reaches the
+    // eight lanes in the cycle of the strobe.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        quadrature <= 8'h00;
+      else
+        quadrature <= sample_zero ? 8'h00 : samples[16*c+7:16*c];
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        product <= 15'd0;
+      else
+        product <= square[14:0];
+    end
+
+    // Bits 15:0 add a product with the carry registered, bits 31:16 add
+    // that carry a cycle later. The first slot of a window adds to zero.
+    assign low_next  = {1'b0, first_stage[1] ? 16'd0 : sum_low} + {2'b00, product};
+    assign high_next = (first_stage[2] ? 16'd0 : sum_high) + {15'd0, carry};
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        sum_low <= 16'd0;
+        carry   <= 1'b0;
+      end else if (add_stage[1] || add_stage[2]) begin
+        sum_low <= low_next[15:0];
+        carry   <= low_next[16];
+      end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        sum_high <= 16'd0;
+      else if (add_stage[2] || add_stage[3])
+        sum_high <= high_next;
+    end
+
+    // Held result beside the accumulator, all eight on one load
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        result <= 32'd0;
+      else if (load)
+        result <= {sum_high, sum_low};
+    end
+
+    assign held[c] = result;
+  end
+
+  // ========================================================================
+  // Read bus
+  // ========================================================================
+
+  // Registered here, so only one 32-bit word crosses to the register file.
+  // The register file waits a cycle for it on a monitor read.
+  logic [31:0] read_value;
+
+  always_comb begin
+    read_value = 32'd0;
+    case (read_select)
+      6'd0: read_value[0] = monitor_enable;
+      6'd1: read_value = {count, 13'd0, held_cadence, overlap, busy};
+      6'd2: read_value[15:0] = offset;
+      6'd3: read_value[15:0] = length_m1;
+      default: begin
+        if (read_select[5:3] == 3'b001)
+          read_value = held[read_select[2:0]];
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      read_data <= 32'd0;
+    else
+      read_data <= read_value;
+  end
+
+endmodule
diff --git a/rtl/dbf_regs.sv b/rtl/dbf_regs.sv
index 97e8434..f403b5d 100644
--- a/rtl/dbf_regs.sv
+++ b/rtl/dbf_regs.sv
@@ -30,10 +30,17 @@ module dbf_regs (
   output logic [13:2] core_address,
   output logic [31:0] core_wdata,
   output logic [3:0]  core_strobe,
-  output logic        core_write
+  output logic        core_write,
+  input  logic        monitor_enable,
+  input  logic [31:0] monitor_rdata,
+  output logic        monitor_write_ctrl,
+  output logic        monitor_write_status,
+  output logic        monitor_write_offset,
+  output logic        monitor_write_length
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D474246;
+  // Flight revision, one more than the base's 0x4D474246
+  localparam logic [31:0] ID_VALUE = 32'h4D474247;
 
   // ========================================================================
   // Handshake
@@ -45,6 +52,7 @@ module dbf_regs (
   logic access_read;
   logic start;
   logic finish_now;
+  logic monitor_wait;
 
   dbf_sync #(
     .WIDTH (1)
@@ -61,15 +69,21 @@ module dbf_regs (
   // below runs from clk registers. They are stable from the request's rise
   // to its fall, and the synchronizer takes two cycles.
   logic request_seen_q;
+  logic read_settled;
   logic capture;
 
   assign capture = request_seen & ~request_seen_q;
 
+  // The monitor registers its read bus from the captured address, so a
+  // monitor read starts a cycle after any other access.
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
+    if (!rst_n) begin
       request_seen_q <= 1'b0;
-    else
+      read_settled   <= 1'b0;
+    end else begin
       request_seen_q <= request_seen;
+      read_settled   <= request_seen_q;
+    end
   end
 
   logic [15:2] core_address_full;
@@ -85,7 +99,7 @@ module dbf_regs (
 
   assign core_address = core_address_full[13:2];
 
-  assign start      = request_seen & request_seen_q & ~acknowledge & ~busy & ~core_in_reset;
+  assign start      = request_seen & request_seen_q & ~acknowledge & ~busy & ~core_in_reset & ~monitor_wait;
   assign finish_now = start & ~access_start;
 
   // The core stays in reset towards the bridge until the bridge has
@@ -144,6 +158,12 @@ module dbf_regs (
   logic sel_delay;
   logic sel_monitor;
   logic sel_traj;
+  logic sel_mon_ctrl;
+  logic sel_mon_status;
+  logic sel_mon_offset;
+  logic sel_mon_length;
+  logic monitor_writable;
+  logic monitor_locked;
   logic mapped;
   logic read_only;
   logic static_config;
@@ -159,14 +179,32 @@ module dbf_regs (
   assign sel_monitor   = core_address_full[15:8] == 8'h01;
   assign sel_traj      = core_address_full[15:14] == 2'b10;
 
+  // Monitor registers
+  assign sel_mon_ctrl     = core_address_full[15:2] == 14'h0040;
+  assign sel_mon_status   = core_address_full[15:2] == 14'h0041;
+  assign sel_mon_offset   = core_address_full[15:2] == 14'h0042;
+  assign sel_mon_length   = core_address_full[15:2] == 14'h0043;
+  assign monitor_writable = sel_mon_ctrl | sel_mon_status | sel_mon_offset | sel_mon_length;
+  assign monitor_locked   = (sel_mon_offset | sel_mon_length) & monitor_enable;
+  assign monitor_wait     = sel_monitor & ~core_write & ~read_settled;
+
   assign mapped        = sel_ctrl | sel_status | sel_seg_len | sel_seg_count | sel_id | sel_delay | sel_monitor | sel_traj;
-  assign read_only     = sel_id | sel_monitor;
+  assign read_only     = sel_id;
   assign static_config = sel_seg_len | sel_seg_count | sel_delay;
-  assign access_error  = ~mapped | (core_write & read_only) | (core_write & static_config & enable) | (sel_traj & enable);
+  assign access_error  = ~mapped | (core_write & read_only) | (core_write & static_config & enable) | (sel_traj & enable)
+                       | (core_write & sel_monitor & (~monitor_writable | monitor_locked));
 
   assign access_start  = start & sel_traj & ~enable;
   assign write_now     = start & core_write & ~access_error & ~sel_traj;
 
+  // The monitor sits at the west edge and refuses MON_OFFSET and MON_LEN
+  // itself while enabled, so its enable does not cross the die twice in
+  // one cycle. The other error terms never hit the monitor space.
+  assign monitor_write_ctrl   = start & core_write & sel_mon_ctrl;
+  assign monitor_write_status = start & core_write & sel_mon_status;
+  assign monitor_write_offset = start & core_write & sel_mon_offset;
+  assign monitor_write_length = start & core_write & sel_mon_length;
+
   // ========================================================================
   // Registers
   // ========================================================================
@@ -248,6 +286,9 @@ module dbf_regs (
     if (sel_delay) begin
       read_value[7:0] = delay[8*core_address_full[4:2]+:8];
     end
+    if (sel_monitor) begin
+      read_value = monitor_rdata;
+    end
   end
 
   // Held for the bridge, so no reset. They load only while the acknowledge is
diff --git a/rtl/megrim_dbf.sv b/rtl/megrim_dbf.sv
index 171b50c..0308dee 100644
--- a/rtl/megrim_dbf.sv
+++ b/rtl/megrim_dbf.sv
@@ -124,6 +124,13 @@ module megrim_dbf #(
   logic        window_overlap;
   logic        sat_event;
 
+  logic        monitor_enable;
+  logic [31:0] monitor_rdata;
+  logic        monitor_write_ctrl;
+  logic        monitor_write_status;
+  logic        monitor_write_offset;
+  logic        monitor_write_length;
+
   logic [255:0] traj_word;
   logic [15:0]  traj_hit;
 
@@ -171,34 +178,40 @@ module megrim_dbf #(
   );
 
   dbf_regs u_regs (
-    .clk            (clk),
-    .rst_n          (core_rst_n),
-    .request        (request),
-    .reset_taken    (reset_taken),
-    .held_address   (held_address),
-    .held_wdata     (held_wdata),
-    .held_strobe    (held_strobe),
-    .held_write     (held_write),
-    .acknowledge    (acknowledge),
-    .core_in_reset  (core_in_reset),
-    .result_data    (result_data),
-    .result_error   (result_error),
-    .cadence_error  (cadence_error),
-    .window_accept  (window_accept),
-    .window_offset  (window_offset),
-    .window_overlap (window_overlap),
-    .sat_event      (sat_event),
-    .access_start   (access_start),
-    .access_done    (access_done),
-    .access_rdata   (access_rdata),
-    .enable         (enable),
-    .seg_len_m1     (seg_len_m1),
-    .seg_count_m1   (seg_count_m1),
-    .delay          (delay),
-    .core_address   (core_address),
-    .core_wdata     (core_wdata),
-    .core_strobe    (core_strobe),
-    .core_write     (core_write)
+    .clk                  (clk),
+    .rst_n                (core_rst_n),
+    .request              (request),
+    .reset_taken          (reset_taken),
+    .held_address         (held_address),
+    .held_wdata           (held_wdata),
+    .held_strobe          (held_strobe),
+    .held_write           (held_write),
+    .acknowledge          (acknowledge),
+    .core_in_reset        (core_in_reset),
+    .result_data          (result_data),
+    .result_error         (result_error),
+    .cadence_error        (cadence_error),
+    .window_accept        (window_accept),
+    .window_offset        (window_offset),
+    .window_overlap       (window_overlap),
+    .sat_event            (sat_event),
+    .access_start         (access_start),
+    .access_done          (access_done),
+    .access_rdata         (access_rdata),
+    .enable               (enable),
+    .seg_len_m1           (seg_len_m1),
+    .seg_count_m1         (seg_count_m1),
+    .delay                (delay),
+    .core_address         (core_address),
+    .core_wdata           (core_wdata),
+    .core_strobe          (core_strobe),
+    .core_write           (core_write),
+    .monitor_enable       (monitor_enable),
+    .monitor_rdata        (monitor_rdata),
+    .monitor_write_ctrl   (monitor_write_ctrl),
+    .monitor_write_status (monitor_write_status),
+    .monitor_write_offset (monitor_write_offset),
+    .monitor_write_length (monitor_write_length)
   );
 
   dbf_apb u_apb (
@@ -268,6 +281,32 @@ module megrim_dbf #(
     );
   end
 
+  // ========================================================================
+  // Power monitor
+  // ========================================================================
+
+  // Taps each channel as it enters the lane, before the deskew
+  dbf_powermon u_powermon (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .enable         (enable),
+    .running        (running),
+    .slot_strobe    (slot_strobe),
+    .sample_zero    (sample_zero),
+    .samples        (ch_data_q),
+    .win_strobe     (win_strobe_q),
+    .cadence_error  (cadence_error),
+    .write_ctrl     (monitor_write_ctrl),
+    .write_status   (monitor_write_status),
+    .write_offset   (monitor_write_offset),
+    .write_length   (monitor_write_length),
+    .write_data     (core_wdata[15:0]),
+    .write_strobe   (core_strobe[1:0]),
+    .read_select    (core_address[7:2]),
+    .read_data      (monitor_rdata),
+    .monitor_enable (monitor_enable)
+  );
+
   // ========================================================================
   // Adder tree and synthesis bank
   // ========================================================================
diff --git a/design.json b/design.json
index 859f3d6..691cbce 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/dbf_synthesis.sv",
     "rtl/dbf_cadence.sv",
     "rtl/dbf_sequencer.sv",
+    "rtl/dbf_powermon.sv",
     "rtl/dbf_regs.sv",
     "rtl/dbf_apb.sv",
     "rtl/megrim_dbf.sv"
