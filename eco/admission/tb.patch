--- a/tb/spe_tb.sv
+++ b/tb/spe_tb.sv
@@ -42,6 +42,7 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_STALL = 2;
+  localparam int READY_PATTERN = 3;         // low for ready_low_cycles of every four cycles
 
   // PORTS
   logic        clk;
@@ -345,7 +346,7 @@
     int words;
     logic [47:0] word;
     logic [4:0] exponent;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/eco/admission/tests/cases/", name, "/"};
 
     for (int i = 0; i < 8; i++) begin
       case_config[slot * 8 + i] = 32'hffff_ffff;
@@ -514,6 +515,8 @@
 
   int   ready_mode;
   logic [31:0] ready_state;
+  int   ready_low_cycles;
+  int   ready_count;
   bit   trace_checks_on;
   bit   trace_loss_allowed;
   real  trace_quiet_from;
@@ -676,6 +679,10 @@
         return ready_state[7:6] != 2'b00;
       end
       READY_STALL: return 1'b0;
+      READY_PATTERN: begin
+        ready_count = (ready_count + 1) % 4;
+        return ready_count >= ready_low_cycles;
+      end
       default: return 1'b1;
     endcase
   endfunction
@@ -1931,6 +1938,107 @@
     end
   endtask
 
+  // With frames dropped the stream has no known last frame. The case is over
+  // once the feed has ended, no half is busy and no word came for 200 cycles.
+  task automatic finish_dropped(input string what);
+    logic [31:0] status;
+    int words;
+    wait_feed_done();
+    do begin
+      words = words_received;
+      wait_idle(what);
+      repeat (200) @(posedge clk);
+      read_status(status);
+    end while (words_received != words || status[STATUS_BUSY] !== 1'b0);
+    for (int r = 0; r < 3; r++) begin
+      if (frame_open[r]) begin
+        fail($sformatf("%s: R%0d frame %0d stops at point %0d", what, r, frame_next[r], frame_word[r]));
+      end
+    end
+  endtask
+
+  int   dropped_frames [0:2];
+
+  // Exactly the resolutions with missing frames have their OVERFLOW flag set.
+  task automatic count_dropped(input int slot, input string what);
+    logic [31:0] status;
+    read_status(status);
+    for (int r = 0; r < 3; r++) begin
+      dropped_frames[r] = 0;
+      for (int f = 0; f < frame_total[slot][r]; f++) begin
+        if (frame_from[r][f] < 0) begin
+          dropped_frames[r]++;
+        end
+      end
+      if (status[r] !== (dropped_frames[r] != 0)) begin
+        fail($sformatf("%s: STATUS.OVERFLOW[%0d] is %b with %0d of %0d frames of R%0d dropped", what, r, status[r],
+                       dropped_frames[r], frame_total[slot][r], r));
+      end
+    end
+    if (status[STATUS_INPUT_OVERRUN] !== 1'b0) begin
+      fail({what, ": STATUS.INPUT_OVERRUN set"});
+    end
+    write_register(ADDR_STATUS, 32'h0000_0007);
+    check_flags(4'h0, {what, ": STATUS after clearing OVERFLOW"});
+  endtask
+
+  // trace_ready follows a fixed pattern, low for low_cycles of every four,
+  // from before the engine starts to the end of the case. Every frame that
+  // arrives is compared, and the missing ones are counted.
+  task automatic run_ready_pattern(input string name, input int low_cycles, output int slot);
+    ready_mode = READY_PATTERN;
+    ready_low_cycles = low_cycles;
+    ready_count = 0;
+    start_segment(name, slot);
+    event_at = -1;
+    match_start(MATCH_SKIP, slot, slot);
+    start_feed(slot);
+    finish_dropped(name);
+    ready_mode = READY_ALWAYS;
+    count_dropped(slot, name);
+  endtask
+
+  // Steady backpressure, one cycle in four, at one, two and four bins per
+  // point. The trace port has capacity to spare, so R0 must stay real-time,
+  // while frames with slack may drop.
+  task automatic run_steady_backpressure();
+    string names [0:2];
+    int slot;
+    int r0_dropped [0:2];
+    int r0_total;
+    int slack_total;
+    names = '{"steady_k1", "steady_k2", "steady_k4"};
+    r0_total = 0;
+    slack_total = 0;
+    for (int c = 0; c < 3; c++) begin
+      run_ready_pattern(names[c], 1, slot);
+      $display("%s: dropped %0d of %0d R0 frames, %0d of %0d R1, %0d of %0d R2", names[c], dropped_frames[0],
+               frame_total[slot][0], dropped_frames[1], frame_total[slot][1], dropped_frames[2], frame_total[slot][2]);
+      r0_dropped[c] = dropped_frames[0];
+      r0_total += dropped_frames[0];
+      slack_total += dropped_frames[1] + dropped_frames[2];
+    end
+    $display("FIGURE backpressure_r0_dropped %0d", r0_total);
+    $display("FIGURE backpressure_slack_dropped %0d", slack_total);
+    for (int c = 0; c < 3; c++) begin
+      if (r0_dropped[c] != 0) begin
+        fail($sformatf("%s: %0d R0 frames dropped with trace_ready low one cycle in four", names[c], r0_dropped[c]));
+      end
+    end
+  endtask
+
+  // Three cycles in four is beyond what the trace port carries at one bin per
+  // point, so frames must drop, in any resolution.
+  task automatic run_heavy_backpressure(input string name);
+    int slot;
+    run_ready_pattern(name, 3, slot);
+    $display("%s: dropped %0d of %0d R0 frames, %0d of %0d R1, %0d of %0d R2", name, dropped_frames[0],
+             frame_total[slot][0], dropped_frames[1], frame_total[slot][1], dropped_frames[2], frame_total[slot][2]);
+    if (dropped_frames[0] + dropped_frames[1] + dropped_frames[2] == 0) begin
+      fail({name, ": no frame dropped with trace_ready low three cycles in four"});
+    end
+  endtask
+
   // A low pulse on rst_n over a single clk edge, with the engine idle and ENABLE
   // set. Whether or not the core goes through its reset, the engine must start
   // anew with the settings of the case and no decimator history. The pulse
@@ -2002,6 +2110,8 @@
     mark_cycle = -1;
     match_active = 1'b0;
     ready_mode = READY_ALWAYS;
+    ready_low_cycles = 0;
+    ready_count = 0;
     trace_checks_on = 1'b0;
     trace_loss_allowed = 1'b0;
     trace_quiet_from = 1.0e12;
@@ -2080,6 +2190,9 @@
         run_backpressure();
         run_segment("deadline", 1'b1);
         run_slack_deadline("deadline_r2");
+        // the bench has the twelve runs that the sign-off allows, so these are segments
+        run_steady_backpressure();
+        run_heavy_backpressure("heavy");
       end
       "tables":        run_tables();
       "config_change": run_config_change();
