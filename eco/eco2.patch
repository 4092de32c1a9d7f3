--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -229,7 +229,13 @@
   sample 0 at the earliest.
 
 A qualified event is accepted if the capture controller is idle, and dropped
-otherwise, setting ``STATUS.TRIGGER_DROPPED``. An accepted event makes the
+otherwise, setting ``STATUS.TRIGGER_DROPPED``. A qualified event that is
+reported with a sample n before the last sample of the record in progress
+also sets ``STATUS.OVERRUN``. For a record accepted at sample n0 with the
+effective post-trigger length post, that is n < n0 - L + post. Such an event
+is always dropped. One reported with the record's last sample, or later, sets
+only ``STATUS.TRIGGER_DROPPED``. Both bits are set at the edge at which an
+accepted event would raise ``trig_pulse``. An accepted event makes the
 controller busy, raises ``trig_pulse`` for one cycle, sets ``trig_index`` to
 n - L, counts in ``TRIGGER_COUNT`` and ``TRIGGER_INDEX``, and starts a record.
 ``trig_pulse`` and the new ``trig_index`` appear together on the pins.
@@ -374,8 +380,7 @@
      - RO, W1C
      - 0x00000000
      - Bit 0 ``WRITER_HELD`` (sticky), bit 1 ``TRIGGER_DROPPED`` (sticky),
-       bit 2 reserved for ``OVERRUN`` (reads 0), bit 8 ``BUSY``, bit 9
-       ``LOADED``
+       bit 2 ``OVERRUN`` (sticky), bit 8 ``BUSY``, bit 9 ``LOADED``
    * - 0x02
      - ``SHIFT``
      - RW
@@ -511,6 +516,10 @@
        its image; the next transfer carries the write.
    * - Trigger event while the controller is busy
      - Dropped; ``STATUS.TRIGGER_DROPPED`` is set; no pulse, no count.
+   * - Trigger event before the busy record's last sample is stored
+     - Dropped; ``STATUS.TRIGGER_DROPPED`` and ``STATUS.OVERRUN`` are set.
+   * - Trigger event reported with the busy record's last sample
+     - Dropped; only ``STATUS.TRIGGER_DROPPED`` is set.
    * - Trigger event whose sample is accepted one edge before the last beat
        is taken (edge t, last beat at edge t + 1)
      - Accepted; ``trig_pulse`` follows at edge t + 2.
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
