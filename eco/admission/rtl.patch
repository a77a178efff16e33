diff -ruN a/rtl/spe.sv b/rtl/spe.sv
--- a/rtl/spe.sv
+++ b/rtl/spe.sv
@@ -82,6 +82,8 @@
   logic [9:0]  transform_left;
   logic [1:0]  half_unloading;
   logic [7:0]  unload_left;
+  logic [3:0]  hold_level;
+  logic [6:0]  hold_burst;
 
   // LOADER
   logic [2:0]  read_a_en;
@@ -370,6 +372,8 @@
     .transform_left(transform_left),
     .half_unloading(half_unloading),
     .unload_left(unload_left),
+    .hold_level(hold_level),
+    .hold_burst(hold_burst),
     .load_start(load_start),
     .half_busy(half_busy),
     .half_size(half_size),
@@ -487,7 +491,9 @@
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
diff -ruN a/rtl/spe_scheduler.sv b/rtl/spe_scheduler.sv
--- a/rtl/spe_scheduler.sv
+++ b/rtl/spe_scheduler.sv
@@ -27,6 +27,8 @@
   input  logic [1:0]  half_transformed,   // the last butterfly of the half was issued
   input  logic [1:0]  half_unloading,     // the unload of the half has started
   input  logic [7:0]  unload_left,        // groups of that unload still to read
+  input  logic [3:0]  hold_level,         // trace backpressure, extra time per word in eighths
+  input  logic [6:0]  hold_burst,         // and its longest run of stalls
   output logic [1:0]  load_start,         // a frame was granted into the half
   output logic [1:0]  half_busy,
   output logic [3:0]  half_size,          // per-half copies, 2 bits per half
@@ -75,6 +77,14 @@
   logic [COUNT_WIDTH-1:0] unload_reads [2];
   logic [COUNT_WIDTH-1:0] ahead [2];
   logic [COUNT_WIDTH-1:0] unload_estimate;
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
@@ -282,7 +292,7 @@
         ahead[h] <= half_busy[h] ? saturating_sum(remaining[h] > unload_length[h] ? remaining[h] - unload_length[h] : '0,
                                                   unload_reads[h])
                                  : '0;
-        behind[h] <= half_busy[h] ? saturating_sum(remaining[h], 13'd16) : '0;
+        behind[h] <= half_busy[h] ? saturating_sum(remaining[h], {half_allowance[h], 4'b0000} + 13'd16) : '0;
       end
       for (int r = 0; r < 3; r++) begin
         frame_estimate[r] <= engine_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
@@ -336,6 +346,36 @@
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
   // EARLIEST DEADLINE FIRST
   always_comb begin
     pick_found = 1'b0;
@@ -349,9 +389,9 @@
         pick_found = 1'b1;
         pick_resolution = 2'(r);
         pick_deadline = deadline[r];
-        pick_estimate = frame_estimate[r];
+        pick_estimate = held_estimate[r];
         pick_size = run_size[2*r +: 2];
-        pick_unload = frame_unload[r];
+        pick_unload = held_unload[r];
       end
     end
   end
@@ -363,12 +403,18 @@
       candidate_estimate <= '0;
       candidate_load <= '0;
       candidate_unload <= '0;
+      for (int h = 0; h < 2; h++) begin
+        allowed_load[h] <= '0;
+      end
     end else begin
       candidate_valid <= pick_found & running;
       candidate_resolution <= pick_resolution;
       candidate_estimate <= pick_estimate;
       candidate_load <= load_cycles(pick_size);
       candidate_unload <= pick_unload;
+      for (int h = 0; h < 2; h++) begin
+        allowed_load[h] <= load_cycles(pick_size) + {half_allowance[h], 4'b0000};
+      end
     end
   end
 
@@ -395,7 +441,7 @@
       for (int h = 0; h < 2; h++) begin
         finish_estimate[h] <= later(saturating_sum(candidate_estimate, ahead[1-h]),
                                     saturating_sum(behind[1-h], candidate_unload));
-        delayed[h] <= saturating_sum(remaining[h], half_unloading[h] ? '0 : candidate_load);
+        delayed[h] <= saturating_sum(remaining[h], half_unloading[h] ? {half_allowance[h], 4'b0000} : allowed_load[h]);
       end
       for (int r = 0; r < 3; r++) begin
         boundary_limited[r] <= boundary_cycles[19*r +: 19] > 19'(COUNT_MAX) ? COUNT_MAX
@@ -408,8 +454,9 @@
   // and its load holds the candidate's passes, so a second frame end is
   // sought up to a load later. The other half is free in time if it is free
   // by the earliest of the ends before the finish, that is by each of them. Its frame is delayed by the
-  // load of the candidate unless it has reached its unload. A frame held by
-  // trace backpressure counts as if the detector went on at full rate.
+  // load of the candidate unless it has reached its unload, and by its stall
+  // allowance. The load and the allowance are summed beside the candidate, so
+  // that the free time stays one add.
   always_ff @(posedge clk) begin
     if (reset) begin
       compare_valid <= 1'b0;
@@ -440,13 +487,19 @@
   assign admission_ok = (target_before == '0)
                         | (((target_before_late & (target_before_late - 3'd1)) == '0) & other_free_in_time);
 
+  // While lambda or B is not 0 a grant voids the checks of five cycles, not
+  // four: the allowance of the half that it takes reaches the other half's free
+  // time and end of unload a cycle after its remaining time does. The fifth
+  // cycle is voided here, before the grant logic.
+  assign hold_seen = (level != '0) | (burst_sixteenths != '0);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       check_valid <= 1'b0;
       check_resolution <= '0;
       check_half <= 1'b0;
     end else begin
-      check_valid <= compare_valid & (free != '0) & admission_ok & running;
+      check_valid <= compare_valid & (free != '0) & admission_ok & running & ~(hold_seen & recent_grant[3]);
       check_resolution <= compare_resolution;
       check_half <= target_half;
     end
@@ -593,6 +646,21 @@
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
