--- a/tb/README.rst
+++ b/tb/README.rst
@@ -77,6 +77,12 @@
    * - Reset
      - No ready and no response valid while ``axil_rst_n`` is low, and no
        ``m_axis_tvalid`` while ``rst_n`` is low.
+   * - Stream valid in reset
+     - ``m_axis_tvalid`` must be low after every ``clk`` edge that samples
+       ``rst_n`` low and stay low until the first output of the next segment.
+       That output is due at the stated latency after lock, or at the latency
+       of the first segment when none is stated. One error is reported for
+       each core reset.
    * - Clock domain
      - The AXI4-Lite outputs change only at ``axil_clk`` edges, never at the
        ``clk`` edge between two of them.
@@ -95,11 +101,13 @@
 Nothing is judged before the first reset of a domain. The reset ports are
 registered at the block boundary, so outputs launched in the first four
 ``clk`` cycles of a core reset, or the first three ``axil_clk`` cycles of an
-AXI4-Lite reset, are not held to the reset rules. An output sample in that
-window is compared only if the interrupted segment still expects one. A
-transaction that a reset cuts after one of its handshakes is abandoned with a
-note, because the slave forgets it. A request presented during a reset simply
-waits, and the 64-cycle limit counts only the cycles out of reset.
+AXI4-Lite reset, are not held to the reset rules. The stream valid in reset
+is the exception and has no such window. An output sample in that window is
+reported by that check and is still compared if the interrupted segment
+expects one. A transaction that a reset cuts after one of its handshakes is
+abandoned with a note, because the slave forgets it. A request presented
+during a reset simply waits, and the 64-cycle limit counts only the cycles out
+of reset.
 
 The SRAM selects are judged at the macro pins. Every instance of the SRAM
 model in ``tb/models`` stores ``ce_in`` and ``we_in`` as it samples them at its
@@ -144,7 +152,8 @@
        mid-traffic with a committed set waiting across it, lock on an odd
        cycle with an input and a read in the first cycle after the reset, a
        delay of 400.25 that reaches back past the reset, and core resets of
-       one to three cycles in every cycle of the frame.
+       one to three cycles in every cycle of the frame, each while outputs
+       are flowing.
      - R3
    * - ``axil_handshake``
      - Every ready mode on reads and writes, back-to-back accesses, AW and W
--- a/tb/ddrs_tb.sv
+++ b/tb/ddrs_tb.sv
@@ -118,6 +118,10 @@
   int  last_output_cycle;
   int  skipped;
   bit  late_output_reported;
+  bit  valid_held_low;
+  bit  held_low_reported;
+  int  reset_first_edge;
+  int  reset_edge;
 
   // sram selects, as each sram model sampled them at its last clock edge
   bit  sram_judged = 1'b0;
@@ -371,6 +375,7 @@
       end
     end
     interrupted = 1'b0;
+    valid_held_low = 1'b0;
     segment_count++;
     segment_start = t;
     segment_outputs = 0;
@@ -386,10 +391,22 @@
   task automatic check_stream(int t, bit in_tail);
     bit core_reset;
     bit tolerated;
+    bit first_output;
+    int due;
     core_reset = !rst_n;
 
+    // reset sampled at the last edge
+    if (core_reset_previous) begin
+      if (reset_edge != t - 2) begin
+        reset_first_edge = t - 1;
+      end
+      valid_held_low = 1'b1;
+      reset_edge = t - 1;
+    end
+
     if (core_reset && (!core_reset_previous || stream_state == UNJUDGED)) begin
       core_reset_start = t;
+      held_low_reported = 1'b0;
       if (stream_state == STREAMING) begin
         interrupted = 1'b1;
         interrupt_cycle = t;
@@ -403,6 +420,21 @@
     // outputs launched before the reset reached the output registers are
     // compared when the interrupted segment still has samples, else ignored
     tolerated = stream_state != UNJUDGED && t - core_reset_start < CORE_RESET_GRACE;
+
+    // The valid must be low from the first edge that samples rst_n low up to
+    // the first output of the next segment, so the grace window does not
+    // apply to it. It is reported once for each core reset.
+    if (valid_held_low && m_axis_tvalid !== 1'b0 && !held_low_reported) begin
+      due = stated_latency > 0 ? stated_latency : measured_latency;
+      first_output = stream_state == LOCKED && !tolerated && m_axis_tvalid === 1'b1 && (due < 0 || t - lock_cycle == due);
+      if (!first_output) begin
+        held_low_reported = 1'b1;
+        fail($sformatf("m_axis_tvalid after rst_n was sampled low at %s%s, before the first output of the new segment",
+                       reset_edge == reset_first_edge ? $sformatf("edge %0d", reset_edge) : $sformatf("edges %0d to %0d", reset_first_edge, reset_edge),
+                       interrupted ? $sformatf(", which cut segment %0d", segment_count) : ""));
+      end
+    end
+
     if (tolerated) begin
       if (m_axis_tvalid && interrupted && sample_index < sample_count && !is_marker(sample_index)) begin
         compare_sample(t);
@@ -815,6 +847,10 @@
     last_output_cycle = 0;
     skipped = 0;
     late_output_reported = 1'b0;
+    valid_held_low = 1'b0;
+    held_low_reported = 1'b0;
+    reset_first_edge = -2;
+    reset_edge = -2;
     axil_reset_seen = 1'b0;
     axil_reset_previous = 1'b0;
     axil_reset_start = 0;
