diff -ruN a/rtl/spe.sv b/rtl/spe.sv
--- a/rtl/spe.sv
+++ b/rtl/spe.sv
@@ -72,6 +72,7 @@
   logic [1:0]  load_start;
   logic [1:0]  half_busy;
   logic [3:0]  half_size;
+  logic [1:0]  half_ahead;
   logic [3:0]  half_bins;
   logic [3:0]  half_detector;
   logic [3:0]  half_resolution;
@@ -82,6 +83,8 @@
   logic [9:0]  transform_left;
   logic [1:0]  half_unloading;
   logic [7:0]  unload_left;
+  logic [3:0]  hold_level;
+  logic [6:0]  hold_burst;
 
   // LOADER
   logic [2:0]  read_a_en;
@@ -370,9 +373,12 @@
     .transform_left(transform_left),
     .half_unloading(half_unloading),
     .unload_left(unload_left),
+    .hold_level(hold_level),
+    .hold_burst(hold_burst),
     .load_start(load_start),
     .half_busy(half_busy),
     .half_size(half_size),
+    .half_ahead(half_ahead),
     .half_bins(half_bins),
     .half_detector(half_detector),
     .half_resolution(half_resolution),
@@ -419,6 +425,7 @@
     .load_start(load_start),
     .half_busy(half_busy),
     .half_size(half_size),
+    .half_ahead(half_ahead),
     .half_bins(half_bins),
     .half_detector(half_detector),
     .half_resolution(half_resolution),
@@ -487,7 +494,9 @@
     .idle(detector_idle),
     .trace_valid(trace_valid),
     .trace_data(trace_data),
-    .trace_ready(trace_ready)
+    .trace_ready(trace_ready),
+    .hold_level(hold_level),
+    .hold_burst(hold_burst)
   );
 
   // OVERLAP RAMS
diff -ruN a/rtl/spe_detector.sv b/rtl/spe_detector.sv
--- a/rtl/spe_detector.sv
+++ b/rtl/spe_detector.sv
@@ -18,7 +18,9 @@
   output logic         idle,
   output logic         trace_valid,
   output logic [47:0]  trace_data,
-  input  logic         trace_ready
+  input  logic         trace_ready,
+  output logic [3:0]   hold_level,       // extra time per trace word, in eighths
+  output logic [6:0]   hold_burst        // longest run of stalls lately, in cycles
 );
 
   localparam int QUEUE_DEPTH = 8;
@@ -80,6 +82,19 @@
   logic          load;
   logic          pop;
 
+  logic          offered;
+  logic          offered_seen;
+  logic          stall_seen;
+  logic [5:0]    window_count;
+  logic [6:0]    stall_count;
+  logic [6:0]    stall_total;
+  logic          window_end;
+  logic [3:0]    window_level;
+  logic [6:0]    stall_run;
+  logic [6:0]    run_now;
+  logic [6:0]    window_burst;
+  logic [6:0]    longest_run;
+
   // CLOCK GATE
   spe_clock_gate u_clock_gate (
     .clk(clk),
@@ -238,6 +253,54 @@
     end
   end
 
+  // TRACE BACKPRESSURE
+  // Stalls are counted over windows of 64 cycles with a word offered. The
+  // level follows a higher window at once and a lower one a step per window,
+  // so that a burst is kept for a while. A rate cannot cover a long burst that
+  // falls at the end of an unload, so the longest run of stalls is kept beside
+  // it and falls by one in each window that has no longer one. trace_ready comes
+  // late in the cycle, so each cycle is counted one cycle later.
+  assign offered = trace_valid_reg & ~closing;
+  assign window_end = offered_seen & (window_count == 6'd63);
+  assign stall_total = stall_count + 7'(stall_seen);
+  assign window_level = level_of(stall_total);
+  assign run_now = stall_seen ? (stall_run == '1 ? stall_run : stall_run + 7'd1) : '0;
+  assign longest_run = run_now > window_burst ? run_now : window_burst;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      offered_seen <= 1'b0;
+      stall_seen <= 1'b0;
+    end else begin
+      offered_seen <= offered;
+      stall_seen <= offered & ~trace_ready;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      window_count <= '0;
+      stall_count <= '0;
+      stall_run <= '0;
+      window_burst <= '0;
+    end else if (offered_seen) begin
+      window_count <= window_count + 6'd1;
+      stall_count <= window_end ? '0 : stall_total;
+      stall_run <= run_now;
+      window_burst <= window_end ? '0 : longest_run;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hold_level <= '0;
+      hold_burst <= '0;
+    end else if (window_end) begin
+      hold_level <= window_level >= hold_level ? window_level : hold_level - 4'd1;
+      hold_burst <= longest_run >= hold_burst ? longest_run : hold_burst - 7'd1;
+    end
+  end
+
   // Closing is a register and drops the word on hold in the cycle it rises.
   assign trace_valid = trace_valid_reg & ~closing;
   assign idle = (free_groups == 4'(QUEUE_DEPTH)) & ~trace_valid_reg;
@@ -246,6 +309,19 @@
   queue_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || closing !== 1'b0) !(pair_valid && queue_count == 4'(QUEUE_DEPTH)))
     else $error("detector queue overflow: the group credit was not kept");
 
+  // With n stalls in 64 offered cycles a word takes 64 / (64 - n) cycles, so the
+  // level is 8 n / (64 - n) rounded up, at most 15.
+  function automatic logic [3:0] level_of(input logic [6:0] stalls);
+    logic [3:0] level;
+    level = '0;
+    for (int k = 1; k < 16; k++) begin
+      if (int'(stalls) * (k + 7) > 64 * (k - 1)) begin
+        level = 4'(k);
+      end
+    end
+    return level;
+  endfunction
+
   function automatic logic [30:0] square(input logic signed [15:0] value);
     logic [30:0] product;
     product = value * value;
diff -ruN a/rtl/spe_fft.sv b/rtl/spe_fft.sv
--- a/rtl/spe_fft.sv
+++ b/rtl/spe_fft.sv
@@ -6,6 +6,7 @@
   input  logic [1:0]   load_start,
   input  logic [1:0]   half_busy,
   input  logic [3:0]   half_size,
+  input  logic [1:0]   half_ahead,
   input  logic [3:0]   half_bins,
   input  logic [3:0]   half_detector,
   input  logic [3:0]   half_resolution,
@@ -115,6 +116,7 @@
   logic [1:0]   shift_now;
 
   logic         sequencer_take;
+  logic         sequencer_yield;
   logic         sequencer_take_half;
   logic         sequencer_idle;
   logic         sequencer_half;
@@ -190,12 +192,19 @@
   // The sequencer takes a frame as soon as its load is granted and the
   // unload reader as soon as its last butterfly is issued, so that both have
   // their first candidate ready when the stage before ends. A loaded frame
-  // goes first, else the one granted first.
-  assign sequencer_take = sequencer_idle & (pending_transform != '0);
+  // goes first, else the one granted first. A frame granted to go ahead
+  // takes the sequencer once loaded, before the next pass of the frame in
+  // the other half, which resumes after it.
+  assign sequencer_yield = ~sequencer_idle & candidate_valid & candidate_first & ~butterfly_go
+                           & pending_transform[~sequencer_half] & stage_ready[~sequencer_half]
+                           & half_ahead[~sequencer_half];
+  assign sequencer_take = (sequencer_idle & (pending_transform != '0)) | sequencer_yield;
   always_comb begin
     logic [1:0] loaded;
     loaded = pending_transform & stage_ready;
-    if (pending_transform == 2'b11) begin
+    if (sequencer_yield) begin
+      sequencer_take_half = ~sequencer_half;
+    end else if (pending_transform == 2'b11) begin
       sequencer_take_half = (loaded == 2'b01) ? 1'b0 : ((loaded == 2'b10) ? 1'b1 : older);
     end else begin
       sequencer_take_half = pending_transform[1];
@@ -277,6 +286,7 @@
     .take(sequencer_take),
     .take_half(sequencer_take_half),
     .take_size(half_size[2*sequencer_take_half +: 2]),
+    .other_size(half_size[{~sequencer_half, 1'b0} +: 2]),
     .issue(butterfly_go),
     .idle(sequencer_idle),
     .busy_half(sequencer_half),
diff -ruN a/rtl/spe_pass_sequencer.sv b/rtl/spe_pass_sequencer.sv
--- a/rtl/spe_pass_sequencer.sv
+++ b/rtl/spe_pass_sequencer.sv
@@ -2,9 +2,10 @@
 module spe_pass_sequencer (
   input  logic        clk,
   input  logic        reset,
-  input  logic        take,               // start the transform of a loaded frame
+  input  logic        take,               // start the transform of a loaded frame, or go ahead of the one in passes
   input  logic        take_half,
   input  logic [1:0]  take_size,
+  input  logic [1:0]  other_size,         // size of the frame in the other half
   input  logic        issue,              // the candidate got its slot
   output logic        idle,
   output logic        busy_half,          // half in transform while not idle
@@ -25,12 +26,16 @@
   logic [1:0] size;
   logic [1:0] pass;
   logic [6:0] counter;
+  logic       parked;                     // the frame in the other half waits at a pass boundary
+  logic [1:0] parked_pass;
 
   logic       active_next;
   logic       half_next;
   logic [1:0] size_next;
   logic [1:0] pass_next;
   logic [6:0] counter_next;
+  logic       parked_next;
+  logic [1:0] parked_pass_next;
   logic [6:0] counter_last;
   logic [1:0] pass_last;
 
@@ -44,7 +49,13 @@
     size_next = size;
     pass_next = pass;
     counter_next = counter;
-    if (take && !active) begin
+    parked_next = parked;
+    parked_pass_next = parked_pass;
+    if (take) begin
+      if (active) begin
+        parked_next = 1'b1;
+        parked_pass_next = pass;
+      end
       active_next = 1'b1;
       half_next = take_half;
       size_next = take_size;
@@ -56,6 +67,12 @@
       end else if (pass != pass_last) begin
         counter_next = '0;
         pass_next = pass + 2'd1;
+      end else if (parked) begin
+        parked_next = 1'b0;
+        half_next = ~half;
+        size_next = other_size;
+        pass_next = parked_pass;
+        counter_next = '0;
       end else begin
         active_next = 1'b0;
       end
@@ -69,8 +86,12 @@
       size <= '0;
       pass <= '0;
       counter <= '0;
+      parked <= 1'b0;
+      parked_pass <= '0;
     end else begin
       active <= active_next;
+      parked <= parked_next;
+      parked_pass <= parked_pass_next;
       half <= half_next;
       size <= size_next;
       pass <= pass_next;
diff -ruN a/rtl/spe_scheduler.sv b/rtl/spe_scheduler.sv
--- a/rtl/spe_scheduler.sv
+++ b/rtl/spe_scheduler.sv
@@ -27,9 +27,12 @@
   input  logic [1:0]  half_transformed,   // the last butterfly of the half was issued
   input  logic [1:0]  half_unloading,     // the unload of the half has started
   input  logic [7:0]  unload_left,        // groups of that unload still to read
+  input  logic [3:0]  hold_level,         // trace backpressure, extra time per word in eighths
+  input  logic [6:0]  hold_burst,         // and its longest run of stalls
   output logic [1:0]  load_start,         // a frame was granted into the half
   output logic [1:0]  half_busy,
   output logic [3:0]  half_size,          // per-half copies, 2 bits per half
+  output logic [1:0]  half_ahead,         // its passes go ahead of the larger frame in the other half
   output logic [3:0]  half_bins,
   output logic [3:0]  half_detector,
   output logic [3:0]  half_resolution,
@@ -43,6 +46,10 @@
   localparam logic [COUNT_WIDTH-1:0] FULL_LOAD_STALL = 13'd320;   // 512-point load and its drain
 
   logic        running_next;
+  logic [5:0]  last_bins;              // BINS and DETECTOR of the cycle before
+  logic [5:0]  last_detector;
+  logic [5:0]  frame_bins;             // those that a grant takes
+  logic [5:0]  frame_detector;
 
   logic [2:0]  full_size;
   logic [2:0]  slack_size;
@@ -75,6 +82,20 @@
   logic [COUNT_WIDTH-1:0] unload_reads [2];
   logic [COUNT_WIDTH-1:0] ahead [2];
   logic [COUNT_WIDTH-1:0] unload_estimate;
+  logic [5:0]  unload_margin;          // 16, and what the detector still takes for a one-bin unload that ended
+  logic [2:0]  backlog_eighths;        // that time in steps of eight cycles, rounded up
+  logic [2:0]  backlog_phase;
+  logic        one_bin_release;        // a half at one bin per point is released
+  logic [4:0]  recent_backlog;         // and in the five cycles before
+  logic [5:0]  recent_bins;            // BINS changed in one of the last six cycles
+  logic [3:0]  level;                  // hold_level and ceil(hold_burst / 16), taken beside the estimates
+  logic [3:0]  burst_sixteenths;
+  logic [8:0]  half_allowance [2];     // stall allowances in whole sixteenths of a cycle count
+  logic [8:0]  resolution_allowance [3];
+  logic [COUNT_WIDTH-1:0] allowed_load [2];   // the candidate's load with each half's allowance
+  logic        hold_seen;              // lambda or B is not 0
+  logic [COUNT_WIDTH-1:0] held_estimate [3];   // frame_estimate and frame_unload with the allowance
+  logic [COUNT_WIDTH-1:0] held_unload [3];
   logic [COUNT_WIDTH-1:0] transform_estimate;
   logic [COUNT_WIDTH-1:0] load_remaining;
   logic [COUNT_WIDTH-1:0] waiting_floor [2];
@@ -92,12 +113,24 @@
   logic [COUNT_WIDTH-1:0] grant_reads [2];
   logic [COUNT_WIDTH-1:0] grant_floor [2];
   logic [COUNT_WIDTH-1:0] remaining_floor [2];
+  logic [1:0]  ahead_open;             // a smaller candidate would go ahead of the frame in the half
+  logic        backlog;                // another frame with slack waits beside the candidate
+  logic [COUNT_WIDTH-1:0] check_estimate;   // the remaining time of a candidate going ahead
+  logic [1:0]  candidate_ahead;        // [other half]
+  logic [1:0]  finish_ahead;           // [target half]
+  logic [1:0]  compare_ahead;
+  logic        check_ahead;
+  logic [1:0]  grant_ahead;
 
   logic        pick_found;
   logic [1:0]  pick_resolution;
   logic [12:0] pick_deadline;
   logic [COUNT_WIDTH-1:0] pick_estimate;
   logic [1:0]  pick_size;
+  logic [1:0]  pick_ahead;             // [other half]
+  logic [COUNT_WIDTH-1:0] pick_delay [2];
+  logic [1:0]  ahead_of [3];           // [resolution][other half]
+  logic [COUNT_WIDTH-1:0] delay_of [3][2];
   logic [COUNT_WIDTH-1:0] pick_unload;
   logic        candidate_valid;
   logic [1:0]  candidate_resolution;
@@ -108,7 +141,9 @@
   logic        finish_valid;
   logic [1:0]  finish_resolution;
   logic [COUNT_WIDTH-1:0] finish_estimate [2];
+  logic [COUNT_WIDTH-1:0] ahead_finish [2];   // the finish of a candidate going ahead
   logic [COUNT_WIDTH-1:0] boundary_limited [3];
+  logic [2:0]  other_late [2];         // [target half][resolution]
   logic        compare_valid;
   logic [1:0]  compare_resolution;
   logic [2:0]  boundary_before [2];    // [target half][resolution]
@@ -118,11 +153,15 @@
   logic        target_half;
   logic [2:0]  target_before;
   logic        other_free_in_time;
+  logic [2:0]  other_before;           // frame ends before the other half is free
+  logic [2:0]  any_before;
+  logic [2:0]  any_before_late;
   logic        admission_ok;
   logic        check_valid;
   logic [1:0]  check_resolution;
   logic        check_half;
   logic        check_present;
+  logic [COUNT_WIDTH-1:0] compare_estimate;
   logic [8:0]  check_base;
   logic        slack_grant;
 
@@ -155,6 +194,23 @@
     end
   end
 
+  // A grant takes BINS and DETECTOR as they are, except in the cycle after
+  // ENABLE falls, in which running is still set. A configuration reset
+  // clears ENABLE and both fields at one edge, so that cycle takes those of
+  // the cycle before.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      last_bins <= '0;
+      last_detector <= '0;
+    end else begin
+      last_bins <= res_bins;
+      last_detector <= res_detector;
+    end
+  end
+
+  assign frame_bins = engine_enable ? res_bins : last_bins;
+  assign frame_detector = engine_enable ? res_detector : last_detector;
+
   // FRAME GEOMETRY
   // These follow the settings of the run a cycle after the start, long
   // before the first frame can fall due.
@@ -282,7 +338,7 @@
         ahead[h] <= half_busy[h] ? saturating_sum(remaining[h] > unload_length[h] ? remaining[h] - unload_length[h] : '0,
                                                   unload_reads[h])
                                  : '0;
-        behind[h] <= half_busy[h] ? saturating_sum(remaining[h], 13'd16) : '0;
+        behind[h] <= half_busy[h] ? saturating_sum(remaining[h], {half_allowance[h], 4'b0000} + 13'd16) : '0;
       end
       for (int r = 0; r < 3; r++) begin
         frame_estimate[r] <= engine_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
@@ -306,6 +362,10 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       unload_estimate <= '0;
+      backlog_eighths <= '0;
+      backlog_phase <= '0;
+      recent_bins <= '0;
+      recent_backlog <= '0;
       transform_estimate <= '0;
       load_remaining <= '0;
       for (int h = 0; h < 2; h++) begin
@@ -314,19 +374,35 @@
         unload_seen[h] <= '0;
       end
     end else begin
-      unload_estimate <= (13'(unload_left) << unload_shift) + 13'(unload_left >> 3) + 13'd16;
+      unload_estimate <= (13'(unload_left) << unload_shift) + 13'(unload_left >> 3) + 13'(unload_margin);
+      // The detector can still hold eight groups of a frame at one bin per
+      // point when its half is released, 32 cycles that the next unload
+      // waits. Checks are voided for six cycles, until the floor has risen.
+      recent_backlog <= {recent_backlog[3:0], one_bin_release};
+      recent_bins <= {recent_bins[4:0], res_bins != last_bins};
+      backlog_phase <= backlog_phase + 3'd1;
+      if (one_bin_release) begin
+        backlog_eighths <= 3'd4;
+        backlog_phase <= 3'd1;
+      end else if (backlog_phase == 3'd0 && backlog_eighths != '0) begin
+        backlog_eighths <= backlog_eighths - 3'd1;
+      end
       transform_estimate <= saturating_sum(13'(transform_left) + 13'd16, load_remaining);
       load_remaining <= saturating_sum(load_remaining == '0 ? '0 : load_remaining - 13'd1,
                                        (load_start[0] ? load_cycles(half_size[1:0]) : '0)
                                        + (load_start[1] ? load_cycles(half_size[3:2]) : '0));
       for (int h = 0; h < 2; h++) begin
-        remaining_floor[h] <= half_transformed[h] ? unload_length[h] + 13'd16 : waiting_floor[h];
+        remaining_floor[h] <= half_transformed[h] ? unload_length[h] + 13'(unload_margin) : waiting_floor[h];
         transform_seen[h] <= half_transforming[h] ? {transform_seen[h][0], 1'b1} : 2'b00;
         unload_seen[h] <= half_unloading[h] ? {unload_seen[h][0], 1'b1} : 2'b00;
       end
     end
   end
 
+  assign unload_margin = 6'd16 + {backlog_eighths, 3'b000};
+
+  assign one_bin_release = (half_release[0] & (half_bins[1:0] == 2'd0)) | (half_release[1] & (half_bins[3:2] == 2'd0));
+
   always_comb begin
     unload_shift = 2'd0;
     for (int h = 0; h < 2; h++) begin
@@ -336,6 +412,60 @@
     end
   end
 
+  // STALL ALLOWANCE
+  // The detector sits at the trace port, far from here, so its figures are
+  // registered first. Each allowance is kept in whole sixteenths, rounded up,
+  // so that every sum below is a short add in a stage of its own.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      level <= '0;
+      burst_sixteenths <= '0;
+      for (int h = 0; h < 2; h++) begin
+        half_allowance[h] <= '0;
+      end
+      for (int r = 0; r < 3; r++) begin
+        resolution_allowance[r] <= '0;
+        held_estimate[r] <= '0;
+        held_unload[r] <= '0;
+      end
+    end else begin
+      level <= hold_level;
+      burst_sixteenths <= 4'((8'(hold_burst) + 8'd15) >> 4);
+      for (int h = 0; h < 2; h++) begin
+        half_allowance[h] <= half_busy[h] ? allowance_sixteenths(unload_length[h], level, burst_sixteenths) : '0;
+      end
+      for (int r = 0; r < 3; r++) begin
+        resolution_allowance[r] <= allowance_sixteenths(frame_unload[r], level, burst_sixteenths);
+        held_estimate[r] <= saturating_sum(frame_estimate[r], {resolution_allowance[r], 4'b0000});
+        held_unload[r] <= saturating_sum(frame_unload[r], {resolution_allowance[r], 4'b0000});
+      end
+    end
+  end
+
+  // PASSES GOING AHEAD
+  // While another frame with slack waits, a candidate smaller than the frame
+  // in the other half runs its passes at that frame's next pass boundary, if
+  // the frame has not reached its last pass, so its unload comes first as
+  // well. It then waits at most for the other frame's load or one of its
+  // passes. The last pass is judged with 16 cycles in hand, because the grant
+  // follows the choice of the candidate by four cycles and the count is two
+  // cycles old.
+  always_comb begin
+    for (int h = 0; h < 2; h++) begin
+      ahead_open[h] = half_busy[h] & ~half_transformed[h]
+                      & (~half_transforming[h] | ~transform_seen[h][1]
+                         | (transform_left > 10'((10'd16 << half_size[2*h +: 2]) + 10'd33)));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      backlog <= 1'b0;
+    end else begin
+      backlog <= (6'(waiting[0]) + 6'(waiting[1]) + 6'(waiting[2])) > 6'd1;
+    end
+  end
+
   // EARLIEST DEADLINE FIRST
   always_comb begin
     pick_found = 1'b0;
@@ -344,14 +474,30 @@
     pick_estimate = '0;
     pick_size = '0;
     pick_unload = '0;
+    pick_ahead = '0;
+    pick_delay = '{'0, '0};
     for (int r = 0; r < 3; r++) begin
       if (head_present[r] && !drop[r] && (!pick_found || deadline[r] < pick_deadline)) begin
         pick_found = 1'b1;
         pick_resolution = 2'(r);
         pick_deadline = deadline[r];
-        pick_estimate = frame_estimate[r];
+        pick_estimate = held_estimate[r];
         pick_size = run_size[2*r +: 2];
-        pick_unload = frame_unload[r];
+        pick_unload = held_unload[r];
+        pick_ahead = ahead_of[r];
+        pick_delay = delay_of[r];
+      end
+    end
+  end
+
+  // What a frame of each resolution would do to the frame in either half,
+  // worked out beside the choice so that the choice only selects it: going
+  // ahead, it delays the frame by its whole budget, otherwise by its load.
+  always_comb begin
+    for (int r = 0; r < 3; r++) begin
+      for (int h = 0; h < 2; h++) begin
+        ahead_of[r][h] = backlog & ahead_open[h] & (run_size[2*r +: 2] < half_size[2*h +: 2]);
+        delay_of[r][h] = ahead_of[r][h] ? held_estimate[r] : load_cycles(run_size[2*r +: 2]);
       end
     end
   end
@@ -363,12 +509,20 @@
       candidate_estimate <= '0;
       candidate_load <= '0;
       candidate_unload <= '0;
+      for (int h = 0; h < 2; h++) begin
+        allowed_load[h] <= '0;
+      end
+      candidate_ahead <= '0;
     end else begin
       candidate_valid <= pick_found & running;
       candidate_resolution <= pick_resolution;
       candidate_estimate <= pick_estimate;
       candidate_load <= load_cycles(pick_size);
       candidate_unload <= pick_unload;
+      candidate_ahead <= pick_ahead;
+      for (int h = 0; h < 2; h++) begin
+        allowed_load[h] <= saturating_sum(pick_delay[h], {half_allowance[h], 4'b0000});
+      end
     end
   end
 
@@ -386,6 +540,10 @@
         finish_estimate[h] <= '0;
         delayed[h] <= '0;
       end
+      finish_ahead <= '0;
+      for (int h = 0; h < 2; h++) begin
+        ahead_finish[h] <= '0;
+      end
       for (int r = 0; r < 3; r++) begin
         boundary_limited[r] <= '0;
       end
@@ -395,7 +553,12 @@
       for (int h = 0; h < 2; h++) begin
         finish_estimate[h] <= later(saturating_sum(candidate_estimate, ahead[1-h]),
                                     saturating_sum(behind[1-h], candidate_unload));
-        delayed[h] <= saturating_sum(remaining[h], half_unloading[h] ? '0 : candidate_load);
+        ahead_finish[h] <= saturating_sum(candidate_estimate, ahead_wait(half_size[2*(1-h) +: 2]));
+        finish_ahead[h] <= candidate_ahead[1-h];
+        // Both sums are formed and the unload state, which comes late from
+        // the unload reader, only selects one.
+        delayed[h] <= half_unloading[h] ? saturating_sum(remaining[h], {half_allowance[h], 4'b0000})
+                                        : saturating_sum(remaining[h], allowed_load[h]);
       end
       for (int r = 0; r < 3; r++) begin
         boundary_limited[r] <= boundary_cycles[19*r +: 19] > 19'(COUNT_MAX) ? COUNT_MAX
@@ -408,26 +571,35 @@
   // and its load holds the candidate's passes, so a second frame end is
   // sought up to a load later. The other half is free in time if it is free
   // by the earliest of the ends before the finish, that is by each of them. Its frame is delayed by the
-  // load of the candidate unless it has reached its unload. A frame held by
-  // trace backpressure counts as if the detector went on at full rate.
+  // load of the candidate unless it has reached its unload, and by its stall
+  // allowance. The load and the allowance are summed beside the candidate, so
+  // that the free time stays one add. A candidate going ahead delays the
+  // other frame by its whole budget instead, so the frame ends before either
+  // half is free count, at most one of them may fall before the later of the
+  // two, and a half must be free by it.
   always_ff @(posedge clk) begin
     if (reset) begin
       compare_valid <= 1'b0;
       compare_resolution <= '0;
+      compare_ahead <= '0;
       for (int h = 0; h < 2; h++) begin
         boundary_before[h] <= '0;
         boundary_before_late[h] <= '0;
         other_in_time[h] <= '0;
+        other_late[h] <= '0;
       end
     end else begin
       compare_valid <= finish_valid;
       compare_resolution <= finish_resolution;
+      compare_ahead <= finish_ahead;
       for (int h = 0; h < 2; h++) begin
+        logic [COUNT_WIDTH-1:0] finish;
+        finish = finish_ahead[h] ? ahead_finish[h] : finish_estimate[h];
         for (int r = 0; r < 3; r++) begin
-          boundary_before[h][r] <= full_size[r] & (boundary_limited[r] < finish_estimate[h]);
-          boundary_before_late[h][r] <= full_size[r]
-                                        & (boundary_limited[r] < saturating_sum(finish_estimate[h], FULL_LOAD_STALL));
+          boundary_before[h][r] <= full_size[r] & (boundary_limited[r] < finish);
+          boundary_before_late[h][r] <= full_size[r] & (boundary_limited[r] < saturating_sum(finish, FULL_LOAD_STALL));
           other_in_time[h][r] <= delayed[1-h] <= boundary_limited[r];
+          other_late[h][r] <= full_size[r] & (boundary_limited[r] < saturating_sum(delayed[1-h], FULL_LOAD_STALL));
         end
       end
     end
@@ -437,21 +609,50 @@
   assign target_before = boundary_before[target_half];
   assign target_before_late = boundary_before_late[target_half];
   assign other_free_in_time = free[~target_half] | ((target_before & ~other_in_time[target_half]) == '0);
-  assign admission_ok = (target_before == '0)
-                        | (((target_before_late & (target_before_late - 3'd1)) == '0) & other_free_in_time);
-
+  assign other_before = full_size & ~other_in_time[target_half];
+  assign any_before = target_before | other_before;
+  assign any_before_late = target_before_late | other_late[target_half];
+  assign admission_ok = compare_ahead[target_half]
+                        ? ((any_before == '0)
+                           | (((any_before_late & (any_before_late - 3'd1)) == '0) & ((target_before & other_before) == '0)))
+                        : ((target_before == '0)
+                           | (((target_before_late & (target_before_late - 3'd1)) == '0) & other_free_in_time));
+
+  // While lambda or B is not 0 a grant voids the checks of five cycles, not
+  // four: the allowance of the half that it takes reaches the other half's free
+  // time and end of unload a cycle after its remaining time does. The fifth
+  // cycle is voided here, before the grant logic.
+  assign hold_seen = (level != '0) | (burst_sixteenths != '0);
+
+  // A candidate's budget follows BINS through two registers, and a check
+  // runs for four cycles after the choice, so a check that can have read the
+  // budget of other bins than those its grant takes is voided.
   always_ff @(posedge clk) begin
     if (reset) begin
       check_valid <= 1'b0;
       check_resolution <= '0;
       check_half <= 1'b0;
+      check_ahead <= 1'b0;
+      check_estimate <= '0;
     end else begin
-      check_valid <= compare_valid & (free != '0) & admission_ok & running;
+      check_valid <= compare_valid & (free != '0) & admission_ok & running & ~(hold_seen & recent_grant[3])
+                     & ~one_bin_release & (recent_backlog == '0) & (res_bins == last_bins) & (recent_bins == '0);
       check_resolution <= compare_resolution;
       check_half <= target_half;
+      check_ahead <= compare_ahead[target_half];
+      check_estimate <= saturating_sum(compare_estimate, ahead_wait(half_size[{~target_half, 1'b0} +: 2]));
     end
   end
 
+  // The code 3 never occurs, and reads R1 so that the select reads no x
+  always_comb begin
+    case (compare_resolution)
+      2'd0: compare_estimate = frame_estimate[0];
+      2'd2: compare_estimate = frame_estimate[2];
+      default: compare_estimate = frame_estimate[1];
+    endcase
+  end
+
   always_comb begin
     check_present = 1'b0;
     check_base = '0;
@@ -486,17 +687,19 @@
       grant_unload[h] = '0;
       grant_reads[h] = '0;
       grant_floor[h] = '0;
+      grant_ahead[h] = 1'b0;
       for (int r = 0; r < 3; r++) begin
         if (full_grant[r][h] || (slack_grant && check_half == 1'(h) && check_resolution == 2'(r))) begin
           grant_resolution[h] = 2'(r);
           grant_base[h] = full_size[r] ? frame_base[9*r +: 9] : check_base;
           grant_size[h] = run_size[2*r +: 2];
-          grant_bins[h] = res_bins[2*r +: 2];
-          grant_detector[h] = res_detector[2*r +: 2];
-          grant_estimate[h] = queued_estimate[r][h];
-          grant_unload[h] = unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
+          grant_bins[h] = frame_bins[2*r +: 2];
+          grant_detector[h] = frame_detector[2*r +: 2];
+          grant_ahead[h] = ~full_grant[r][h] & check_ahead;
+          grant_estimate[h] = grant_ahead[h] ? check_estimate : queued_estimate[r][h];
+          grant_unload[h] = unload_cycles(run_size[2*r +: 2], frame_bins[2*r +: 2]);
           grant_reads[h] = 13'(10'd16 << run_size[2*r +: 2]);
-          grant_floor[h] = passes_cycles(run_size[2*r +: 2]) + unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
+          grant_floor[h] = passes_cycles(run_size[2*r +: 2]) + unload_cycles(run_size[2*r +: 2], frame_bins[2*r +: 2]);
         end
       end
     end
@@ -515,6 +718,7 @@
       half_detector <= '0;
       half_resolution <= '0;
       half_base <= '0;
+      half_ahead <= '0;
       recent_grant <= '0;
       for (int h = 0; h < 2; h++) begin
         remaining[h] <= '0;
@@ -524,6 +728,7 @@
       end
     end else begin
       load_start <= grant;
+      half_ahead <= grant_ahead | (half_ahead & ~half_release);
       half_busy <= busy_next;
       recent_grant <= {recent_grant[2:0], grant != '0};
       for (int h = 0; h < 2; h++) begin
@@ -567,6 +772,12 @@
     return load_cycles(size) + 13'd8 + passes_cycles(size) + unload_cycles(size, bins_code) + 13'd40;
   endfunction
 
+  // The longest wait of a frame going ahead: the other frame's load, or one
+  // of its passes, and a drain.
+  function automatic logic [COUNT_WIDTH-1:0] ahead_wait(input logic [1:0] size);
+    return load_cycles(size) + 13'd16;
+  endfunction
+
   // N/2 pairs while a sample write takes port A one cycle in six.
   function automatic logic [COUNT_WIDTH-1:0] load_cycles(input logic [1:0] size);
     case (size)
@@ -593,6 +804,21 @@
     return 13'(10'd16 << size) << (bins_code == 2'd0 ? 2 : (bins_code == 2'd1 ? 1 : 0));
   endfunction
 
+  // U lambda / 8 + B in whole sixteenths: U lambda / 128, with U taken as at
+  // least 128, plus B / 16 rounded up. An unload is a power of two from 16 to
+  // 2,048.
+  function automatic logic [8:0] allowance_sixteenths(input logic [COUNT_WIDTH-1:0] length, input logic [3:0] steps,
+                                                      input logic [3:0] burst_part);
+    logic [8:0] share;
+    share = 9'(steps);
+    for (int i = 8; i < 12; i++) begin
+      if (length[i]) begin
+        share = 9'(steps) << (i - 7);
+      end
+    end
+    return share + 9'(burst_part);
+  endfunction
+
   function automatic logic [COUNT_WIDTH-1:0] later(input logic [COUNT_WIDTH-1:0] a,
                                                   input logic [COUNT_WIDTH-1:0] b);
     return a > b ? a : b;
