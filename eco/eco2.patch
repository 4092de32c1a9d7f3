--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -229,7 +229,14 @@
   sample 0 at the earliest.
 
 A qualified event is accepted if the capture controller is idle, and dropped
-otherwise, setting ``STATUS.TRIGGER_DROPPED``. An accepted event makes the
+otherwise, setting ``STATUS.TRIGGER_DROPPED``. A qualified event that is
+reported with a sample n before the last sample of the record in progress
+also sets ``STATUS.OVERRUN``. For a record accepted at sample n0 with the
+effective post-trigger length post, that is n < n0 - L + post. Such an event
+is always dropped. One reported with the record's last sample, or later while
+the record is read out, sets only ``STATUS.TRIGGER_DROPPED``, and an event
+that finds the controller idle sets neither. Both bits are set at the edge at which an accepted event would
+raise ``trig_pulse``. An accepted event makes the
 controller busy, raises ``trig_pulse`` for one cycle, sets ``trig_index`` to
 n - L, counts in ``TRIGGER_COUNT`` and ``TRIGGER_INDEX``, and starts a record.
 ``trig_pulse`` and the new ``trig_index`` appear together on the pins.
@@ -374,8 +381,7 @@
      - RO, W1C
      - 0x00000000
      - Bit 0 ``WRITER_HELD`` (sticky), bit 1 ``TRIGGER_DROPPED`` (sticky),
-       bit 2 reserved for ``OVERRUN`` (reads 0), bit 8 ``BUSY``, bit 9
-       ``LOADED``
+       bit 2 ``OVERRUN`` (sticky), bit 8 ``BUSY``, bit 9 ``LOADED``
    * - 0x02
      - ``SHIFT``
      - RW
@@ -440,6 +446,11 @@
 
 Writing 1 to a sticky bit of ``STATUS`` clears it, and writing 0 leaves it.
 A sticky bit that is set in the same cycle as its clear arrives stays set.
+``OVERRUN`` therefore stays set until a write of 1 to bit 2 or the main
+reset clears it. A write of 0 to bit 2, a write to another register, and a
+ring reset leave it as it is in the main domain. After a ring reset the
+status registers read 0 until the next status transfer brings the main
+domain's values back.
 ``BUSY`` shows that a record is in progress and ``LOADED`` that the main
 domain has loaded a configuration image since its reset. The status registers
 (``STATUS``, ``TRIGGER_COUNT``, ``TRIGGER_INDEX``) are copies that the main
@@ -511,6 +522,10 @@
        its image; the next transfer carries the write.
    * - Qualified trigger event while the controller is busy
      - Dropped; ``STATUS.TRIGGER_DROPPED`` is set; no pulse, no count.
+   * - Qualified trigger event before the busy record's last sample is stored
+     - Dropped; ``STATUS.TRIGGER_DROPPED`` and ``STATUS.OVERRUN`` are set.
+   * - Qualified trigger event reported with the busy record's last sample
+     - Dropped; only ``STATUS.TRIGGER_DROPPED`` is set.
    * - Trigger event whose sample is accepted one edge before the last beat
        is taken (edge t, last beat at edge t + 1)
      - Accepted; ``trig_pulse`` follows at edge t + 2.
@@ -532,3 +547,14 @@
      - Ignored, as is every word until an idle cycle has been seen.
    * - Sticky bit set and cleared in the same cycle
      - It stays set.
+   * - Clear of ``STATUS.OVERRUN`` (a write of 1 to bit 2) that arrives in
+       the cycle in which a new overrun sets it
+     - The set wins, and ``STATUS.OVERRUN`` stays set.
+   * - Write of 1 to ``STATUS`` bits 0 and 1 with bit 2 at 0, or a write of 0
+     - ``STATUS.OVERRUN`` is left as it is.
+   * - ``rst_n`` with ``STATUS.OVERRUN`` set
+     - It is cleared with the other sticky bits, and a record in progress is
+       abandoned.
+   * - ``ring_rst_n`` with ``STATUS.OVERRUN`` set
+     - The main domain keeps it. ``STATUS`` reads 0 until the next status
+       transfer and then shows it set again.
--- a/rtl/elblag_trig.sv
+++ b/rtl/elblag_trig.sv
@@ -272,26 +272,32 @@
   // Apply each clear once, in the cycle after its image is copied
   logic       writer_held_flag;
   logic       trigger_dropped_flag;
+  logic       overrun_flag;
+  logic       overrun_event;
   logic [1:0] status_clear;
 
-  // Keep the clear of the reserved overrun bit for ECO 2
+  // Keep the overrun clear under its name in the base netlist
   (* keep *) logic overrun_clear;
 
   assign status_clear = config_copied ? cfg_clear[1:0] : 2'b00;
   assign overrun_clear = config_copied && cfg_clear[2];
 
+  // Flag a trigger that qualifies while the record's last sample is still to be stored
+  assign overrun_event = qualified_trigger && record_filling;
+
   always_ff @(posedge clk or negedge main_rst_n) begin
     if (!main_rst_n) begin
       writer_held_flag <= 1'b0;
       trigger_dropped_flag <= 1'b0;
+      overrun_flag <= 1'b0;
     end else begin
       writer_held_flag <= writer_held_event || (writer_held_flag && !status_clear[0]);
       trigger_dropped_flag <= trigger_dropped_event || (trigger_dropped_flag && !status_clear[1]);
+      overrun_flag <= overrun_event || (overrun_flag && !overrun_clear);
     end
   end
 
-  // Bit 2 of the status flags is reserved for the overrun flag
-  assign status_image = {config_loaded, capture_busy, 1'b0, trigger_dropped_flag, writer_held_flag, trigger_count, trig_index};
+  assign status_image = {config_loaded, capture_busy, overrun_flag, trigger_dropped_flag, writer_held_flag, trigger_count, trig_index};
 
   // Raw sample bus
   raw_bus_pipe u_raw_bus_pipe (
--- a/tb/elblag_trig_tb.sv
+++ b/tb/elblag_trig_tb.sv
@@ -31,6 +31,7 @@
   localparam int RING_REPLY_LIMIT = 12;
   localparam int BOUNDARY_POST = 12;
   localparam int BOUNDARY_DELAY_MAX = 48;
+  localparam int OVERRUN_DELAY_MAX = 64;
 
   // Three-valued expectations
   localparam int NO = 0;
@@ -390,6 +391,9 @@
   longint dropped_clear_deadline = -1;
   bit held_set_after_clear = 1'b0;
   bit dropped_set_after_clear = 1'b0;
+  int overrun_state = NO;
+  longint overrun_clear_deadline = -1;
+  bit overrun_set_after_clear = 1'b0;
   longint status_changed_ring_cycle = 0;
 
   // Record in progress
@@ -479,6 +483,24 @@
     status_changed();
   endfunction
 
+  function automatic void note_overrun(input int how);
+    if (overrun_state == YES || (overrun_state == EITHER && how == EITHER)) begin
+      if (overrun_clear_deadline >= 0) begin
+        overrun_set_after_clear = 1'b1;
+      end
+      return;
+    end
+    if (how == YES) begin
+      overrun_state = YES;
+    end else if (overrun_state == NO) begin
+      overrun_state = EITHER;
+    end
+    if (overrun_clear_deadline >= 0) begin
+      overrun_set_after_clear = 1'b1;
+    end
+    status_changed();
+  endfunction
+
   function automatic bit config_known(input int address);
     return !config_dirty[address];
   endfunction
@@ -634,6 +656,11 @@
       if (busy) begin
         if (qualified != NO) begin
           note_dropped(qualified);
+
+          // Set OVERRUN too while the record's last sample is still to come
+          if (record_open && index < rec_trigger + rec_post) begin
+            note_overrun(qualified);
+          end
         end
       end else begin
         outcome = qualified;
@@ -887,8 +914,10 @@
     last_trig_index = '0;
     held_state = NO;
     dropped_state = NO;
+    overrun_state = NO;
     held_clear_deadline = -1;
     dropped_clear_deadline = -1;
+    overrun_clear_deadline = -1;
     loaded_state = NO;
     status_changed();
   endfunction
@@ -1026,6 +1055,13 @@
         dropped_clear_deadline = ring_cycle + bound;
         dropped_set_after_clear = 1'b0;
       end
+      if (value[2]) begin
+        if (overrun_state != NO) begin
+          overrun_state = EITHER;
+        end
+        overrun_clear_deadline = ring_cycle + bound;
+        overrun_set_after_clear = 1'b0;
+      end
       note_config_write();
       status_changed();
     end else if (is_config_register(address)) begin
@@ -1179,6 +1215,11 @@
       dropped_clear_deadline = -1;
       status_changed();
     end
+    if (overrun_clear_deadline >= 0 && ring_cycle >= overrun_clear_deadline) begin
+      overrun_state = overrun_set_after_clear ? EITHER : NO;
+      overrun_clear_deadline = -1;
+      status_changed();
+    end
   endfunction
 
   // Ring clock edge
@@ -1351,6 +1392,10 @@
       care[1] = 1'b0;
     end
     expected[1] = dropped_state == YES;
+    if (overrun_state == EITHER) begin
+      care[2] = 1'b0;
+    end
+    expected[2] = overrun_state == YES;
     expected[8] = record_open;
     if (loaded_state == EITHER) begin
       care[9] = 1'b0;
@@ -1721,6 +1766,134 @@
     check_status("PRE_LENGTH 4095, POST_LENGTH 4095");
     ring_expect(REG_PRE_LENGTH, 4095);
     ring_expect(REG_POST_LENGTH, 4095);
+    run_overrun();
+  endtask
+
+  // One record from the first sync word of case close, with the second event at a chosen place
+  task automatic overrun_trial(input string what, input int pre, input int post, input int overrun,
+                               input int dropped);
+    set_lengths(pre, post);
+    restart_main();
+    play_case(100, case_events[1] + 40);
+    wait_quiet();
+    if (overrun_state != overrun || dropped_state != dropped) begin
+      fail($sformatf("bench error: %s leaves OVERRUN %0d and TRIGGER_DROPPED %0d", what, overrun_state, dropped_state));
+    end
+    check_status(what);
+  endtask
+
+  task automatic expect_status_bit(input string what, input int bit_number, input bit value);
+    logic [31:0] status;
+    ring_read(REG_STATUS, status);
+    if (status[bit_number] != value) begin
+      fail($sformatf("%s: STATUS %08h, bit %0d should be %0b", what, status, bit_number, value));
+    end
+  endtask
+
+  // OVERRUN on the second sync word of case close, whose event comes 160 samples after the
+  // first. The first record's last sample is its trigger sample plus post.
+  task automatic run_overrun();
+    int trigger;
+    int second;
+    int first_delay;
+    logic [31:0] status;
+    realtime previous_write;
+    load_case("close");
+    configure_case(100, 0, 1'b1);
+    trigger = case_events[0] - LATENCY;
+    second = case_events[1];
+
+    // Where the second event falls against the first record
+    overrun_trial("event one sample before the record's last sample", 100, second + 1 - trigger, YES, YES);
+    expect_status_bit("OVERRUN set", 2, 1'b1);
+    overrun_trial("event with the record's last sample", 100, second - trigger, NO, YES);
+    overrun_trial("event while the record is read out", 300, 100, NO, YES);
+    overrun_trial("event that finds the controller idle", 0, 0, NO, NO);
+    if (trigger_count != 2) begin
+      fail($sformatf("%0d triggers with one-beat records, expected 2", trigger_count));
+    end
+
+    // A write of 0 leaves it, a write of 1 to the other sticky bits leaves it, a write of 1 clears it
+    overrun_trial("OVERRUN set again", 100, second + 1 - trigger, YES, YES);
+    ring_write(REG_STATUS, 32'h0);
+    wait_ring_cycles(CLEAR_RING_CYCLES);
+    check_status("write of 0 to STATUS");
+    expect_status_bit("write of 0 to STATUS", 2, 1'b1);
+    clear_sticky(32'h3);
+    check_status("write of 1 to bits 0 and 1");
+    expect_status_bit("write of 1 to bits 0 and 1", 2, 1'b1);
+    clear_sticky(32'h4);
+    check_status("write of 1 to bit 2");
+    overrun_trial("OVERRUN and TRIGGER_DROPPED set", 100, second + 1 - trigger, YES, YES);
+    clear_sticky(32'h4);
+    check_status("write of 1 to bit 2 alone");
+    expect_status_bit("write of 1 to bit 2 alone", 1, 1'b1);
+
+    // The main reset alone clears it, in the middle of the record's read-out
+    set_lengths(100, second + 1 - trigger);
+    restart_main();
+    play_case(100, second + 60);
+    if (overrun_state != YES || !record_open) begin
+      fail("bench error: OVERRUN not set, or no record open, before the main reset");
+    end
+    note("main reset with OVERRUN set, while the record drains");
+    pulse_main_reset(3);
+    wait_quiet();
+    wait_settled();
+    check_status("after the main reset with OVERRUN set");
+    expect_status_bit("after the main reset with OVERRUN set", 2, 1'b0);
+
+    // The ring reset alone keeps it in the main domain, where the next status transfer finds it
+    restart_main();
+    play_case(100, second + 60);
+    if (overrun_state != YES || !record_open) begin
+      fail("bench error: OVERRUN not set, or no record open, before the ring reset");
+    end
+    note("ring reset with OVERRUN set, while the record drains");
+    ring_reset_across_frame(3);
+    wait_quiet();
+    check_status("after the ring reset with OVERRUN set");
+    expect_status_bit("after the ring reset with OVERRUN set", 2, 1'b1);
+
+    // A clear that meets a new overrun: the third event overruns a longer record, and a clear of
+    // bit 2 is moved later one clk cycle at a time until the flag outlives it. Configure after a
+    // main reset, so that the path settles on the new image from sample 0.
+    restart_main();
+    configure_case(100, 500, 1'b1);
+    first_delay = -1;
+    for (int delay = 0; delay <= OVERRUN_DELAY_MAX && first_delay < 0; delay++) begin
+      restart_main();
+      play_case(100, case_events[2] - 1);
+      if (overrun_state != YES) begin
+        fail("bench error: the second event left OVERRUN clear");
+      end
+      previous_write = write_time;
+      fork
+        ring_write(REG_STATUS, 32'h4);
+        begin
+          while (write_time == previous_write) begin
+            @(main_tick);
+          end
+          wait_cycles(delay);
+          play_case(100, case_events[2] + 200, 1'b1);
+        end
+      join
+      wait_quiet();
+      check_status($sformatf("clear of OVERRUN %0d cycles before the third event", delay));
+      ring_read(REG_STATUS, status);
+      if (status[2]) begin
+        first_delay = delay;
+        note($sformatf("OVERRUN outlives the clear when the third event's sample is fed %0d clk cycles after its write",
+                       delay));
+      end
+    end
+    if (first_delay == 0) begin
+      fail("bench error: the first delay already kept OVERRUN, so the clear never met the overrun");
+    end else if (first_delay < 0) begin
+      fail("OVERRUN never outlived the clear");
+    end
+    clear_sticky(32'h6);
+    check_status("OVERRUN cleared");
   endtask
 
   task automatic run_main_reset();
