diff -ruN a/rtl/spe.sv b/rtl/spe.sv
--- a/rtl/spe.sv
+++ b/rtl/spe.sv
@@ -82,6 +82,7 @@
   logic [9:0]  transform_left;
   logic [1:0]  half_unloading;
   logic [7:0]  unload_left;
+  logic [3:0]  hold_level;
 
   // LOADER
   logic [2:0]  read_a_en;
@@ -370,6 +371,7 @@
     .transform_left(transform_left),
     .half_unloading(half_unloading),
     .unload_left(unload_left),
+    .hold_level(hold_level),
     .load_start(load_start),
     .half_busy(half_busy),
     .half_size(half_size),
@@ -487,7 +489,8 @@
     .idle(detector_idle),
     .trace_valid(trace_valid),
     .trace_data(trace_data),
-    .trace_ready(trace_ready)
+    .trace_ready(trace_ready),
+    .hold_level(hold_level)
   );
 
   // OVERLAP RAMS
diff -ruN a/rtl/spe_detector.sv b/rtl/spe_detector.sv
--- a/rtl/spe_detector.sv
+++ b/rtl/spe_detector.sv
@@ -18,7 +18,8 @@
   output logic         idle,
   output logic         trace_valid,
   output logic [47:0]  trace_data,
-  input  logic         trace_ready
+  input  logic         trace_ready,
+  output logic [3:0]   hold_level        // extra unload time per trace word, in eighths
 );
 
   localparam int QUEUE_DEPTH = 8;
@@ -80,6 +81,11 @@
   logic          load;
   logic          pop;
 
+  logic [5:0]    window_count;
+  logic [6:0]    ready_low_count;
+  logic [6:0]    ready_low_total;
+  logic          window_end;
+
   // CLOCK GATE
   spe_clock_gate u_clock_gate (
     .clk(clk),
@@ -238,6 +244,30 @@
     end
   end
 
+  // TRACE BACKPRESSURE
+  // The cycles with trace_ready low in each window of 64 give the extra time
+  // that a trace word takes, which the scheduler adds to its unload estimates.
+  assign window_end = window_count == 6'd63;
+  assign ready_low_total = ready_low_count + 7'(~trace_ready);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      window_count <= '0;
+      ready_low_count <= '0;
+    end else begin
+      window_count <= window_count + 6'd1;
+      ready_low_count <= window_end ? '0 : ready_low_total;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hold_level <= '0;
+    end else if (window_end) begin
+      hold_level <= level_of(ready_low_total);
+    end
+  end
+
   // Closing is a register and drops the word on hold in the cycle it rises.
   assign trace_valid = trace_valid_reg & ~closing;
   assign idle = (free_groups == 4'(QUEUE_DEPTH)) & ~trace_valid_reg;
@@ -246,6 +276,19 @@
   queue_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || closing !== 1'b0) !(pair_valid && queue_count == 4'(QUEUE_DEPTH)))
     else $error("detector queue overflow: the group credit was not kept");
 
+  // With n of 64 cycles low a word takes 64 / (64 - n) cycles, so the level is
+  // 8 n / (64 - n) rounded up, at most 15.
+  function automatic logic [3:0] level_of(input logic [6:0] low);
+    logic [3:0] level;
+    level = '0;
+    for (int k = 1; k < 16; k++) begin
+      if (int'(low) * (k + 7) > 64 * (k - 1)) begin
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
@@ -27,6 +27,7 @@
   input  logic [1:0]  half_transformed,   // the last butterfly of the half was issued
   input  logic [1:0]  half_unloading,     // the unload of the half has started
   input  logic [7:0]  unload_left,        // groups of that unload still to read
+  input  logic [3:0]  hold_level,         // trace backpressure, extra unload time per word in eighths
   output logic [1:0]  load_start,         // a frame was granted into the half
   output logic [1:0]  half_busy,
   output logic [3:0]  half_size,          // per-half copies, 2 bits per half
@@ -75,6 +76,7 @@
   logic [COUNT_WIDTH-1:0] unload_reads [2];
   logic [COUNT_WIDTH-1:0] ahead [2];
   logic [COUNT_WIDTH-1:0] unload_estimate;
+  logic [COUNT_WIDTH-1:0] unload_words;
   logic [COUNT_WIDTH-1:0] transform_estimate;
   logic [COUNT_WIDTH-1:0] load_remaining;
   logic [COUNT_WIDTH-1:0] waiting_floor [2];
@@ -285,8 +287,8 @@
         behind[h] <= half_busy[h] ? saturating_sum(remaining[h], 13'd16) : '0;
       end
       for (int r = 0; r < 3; r++) begin
-        frame_estimate[r] <= engine_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
-        frame_unload[r] <= unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
+        frame_estimate[r] <= engine_cycles(run_size[2*r +: 2], res_bins[2*r +: 2], hold_level);
+        frame_unload[r] <= held_unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2], hold_level);
         for (int h = 0; h < 2; h++) begin
           queued_estimate[r][h] <= later(saturating_sum(frame_estimate[r], ahead[1-h]),
                                          saturating_sum(behind[1-h], frame_unload[r]));
@@ -314,7 +316,7 @@
         unload_seen[h] <= '0;
       end
     end else begin
-      unload_estimate <= (13'(unload_left) << unload_shift) + 13'(unload_left >> 3) + 13'd16;
+      unload_estimate <= unload_words + 13'((17'(unload_words) * 17'(hold_level)) >> 3) + 13'(unload_left >> 3) + 13'd16;
       transform_estimate <= saturating_sum(13'(transform_left) + 13'd16, load_remaining);
       load_remaining <= saturating_sum(load_remaining == '0 ? '0 : load_remaining - 13'd1,
                                        (load_start[0] ? load_cycles(half_size[1:0]) : '0)
@@ -327,6 +329,8 @@
     end
   end
 
+  assign unload_words = 13'(unload_left) << unload_shift;
+
   always_comb begin
     unload_shift = 2'd0;
     for (int h = 0; h < 2; h++) begin
@@ -408,8 +412,7 @@
   // and its load holds the candidate's passes, so a second frame end is
   // sought up to a load later. The other half is free in time if it is free
   // by the earliest of the ends before the finish, that is by each of them. Its frame is delayed by the
-  // load of the candidate unless it has reached its unload. A frame held by
-  // trace backpressure counts as if the detector went on at full rate.
+  // load of the candidate unless it has reached its unload.
   always_ff @(posedge clk) begin
     if (reset) begin
       compare_valid <= 1'b0;
@@ -494,9 +497,10 @@
           grant_bins[h] = res_bins[2*r +: 2];
           grant_detector[h] = res_detector[2*r +: 2];
           grant_estimate[h] = queued_estimate[r][h];
-          grant_unload[h] = unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
+          grant_unload[h] = held_unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2], hold_level);
           grant_reads[h] = 13'(10'd16 << run_size[2*r +: 2]);
-          grant_floor[h] = passes_cycles(run_size[2*r +: 2]) + unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
+          grant_floor[h] = passes_cycles(run_size[2*r +: 2])
+                           + held_unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2], hold_level);
         end
       end
     end
@@ -563,8 +567,9 @@
 
   // Load at the highest input rate, loader drain, passes and unload, plus the
   // pipeline to the detector.
-  function automatic logic [COUNT_WIDTH-1:0] engine_cycles(input logic [1:0] size, input logic [1:0] bins_code);
-    return load_cycles(size) + 13'd8 + passes_cycles(size) + unload_cycles(size, bins_code) + 13'd40;
+  function automatic logic [COUNT_WIDTH-1:0] engine_cycles(input logic [1:0] size, input logic [1:0] bins_code,
+                                                         input logic [3:0] level);
+    return load_cycles(size) + 13'd8 + passes_cycles(size) + held_unload_cycles(size, bins_code, level) + 13'd40;
   endfunction
 
   // N/2 pairs while a sample write takes port A one cycle in six.
@@ -593,6 +598,14 @@
     return 13'(10'd16 << size) << (bins_code == 2'd0 ? 2 : (bins_code == 2'd1 ? 1 : 0));
   endfunction
 
+  // The unload lengthened by the trace backpressure, level/8 of it. The unload is
+  // a power of two from 16 up, so the eighth is a shift.
+  function automatic logic [COUNT_WIDTH-1:0] held_unload_cycles(input logic [1:0] size, input logic [1:0] bins_code,
+                                                              input logic [3:0] level);
+    return unload_cycles(size, bins_code)
+           + (13'(level) << (3'(size) + (bins_code == 2'd0 ? 3'd3 : (bins_code == 2'd1 ? 3'd2 : 3'd1))));
+  endfunction
+
   function automatic logic [COUNT_WIDTH-1:0] later(input logic [COUNT_WIDTH-1:0] a,
                                                   input logic [COUNT_WIDTH-1:0] b);
     return a > b ? a : b;
