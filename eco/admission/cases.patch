--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -226,6 +226,82 @@
 STANDARD_WINDOWS = window_table(STANDARD)
 
 
+# TRACE BACKPRESSURE
+# R0 at 512 points and R1 and R2 at 64, all at 50% overlap and the reset phases. The steady cases run
+# with trace_ready low one cycle in four and behind a FIFO sink, the heavy one three cycles in four,
+# beyond what the trace port carries at one bin per point. steady_k1 also serves the sink that raises
+# trace_ready only with trace_valid, the step to one stall in four after R0 frame 3 and the bursts of 64
+# stalls in 256 cycles.
+
+STEADY_SAMPLES = 512 + 15 * 256
+HEAVY_SAMPLES = 512 + 10 * 256
+STEADY_WINDOWS = window_table([(hann, 512), (hamming, 64), (blackman, 64)])
+
+
+def steady_config(bins):
+    return [res_config(512, 4, bins, PEAK), res_config(64, 4, bins, SAMPLE), res_config(64, 4, bins, AVERAGE)]
+
+
+def steady_backpressure():
+    entries = []
+    for seed, bins in ((121, 1), (122, 2), (123, 4)):
+        entries.append(("steady_k%d" % bins, steady_config(bins), RESET_PHASES,
+                        tones_and_noise(seed, STEADY_SAMPLES, QUARTER_SCALE, 120), highest_rate(STEADY_SAMPLES),
+                        STEADY_WINDOWS, 0))
+    entries.append(("heavy", steady_config(1), RESET_PHASES,
+                    tones_and_noise(124, HEAVY_SAMPLES, QUARTER_SCALE, 120), highest_rate(HEAVY_SAMPLES),
+                    STEADY_WINDOWS, 0))
+    return entries
+
+
+# HOLD LEVEL
+# The settings of load_r2, run with trace_ready low one cycle in four (hold level 3). The R1 phase puts
+# its frame end 20 R0 samples later than in load_r2, and the gap before sample 4170 brings the second
+# R2 frame's check 64 cycles closer to that frame end than the first one's.
+
+LEVEL_SAMPLES = 4352
+
+
+def level_hold():
+    return [("level_r2", [res_config(512, 0, 1), res_config(512, 4, 4), res_config(128, 0, 1)], (4, 276, 96),
+             tones_and_noise(125, LEVEL_SAMPLES, QUARTER_SCALE, 120), one_long_gap(LEVEL_SAMPLES, 4170, 64),
+             window_table([(hann, 512), (hamming, 512), (blackman, 128)]), 0)]
+
+
+# LEVEL CEILING AND FIRST WINDOW
+# ceiling_r2 has the settings of level_r2 with the R1 phase at 392 and a gap of 200 extra cycles, run with
+# trace_ready low two cycles in three (hold level 15). window_r2 starts R0 at phase 1028 after a core
+# reset, so that R0 frame 0 carries the first window and R2 frame 0 falls due in the passes of R0 frame 1.
+
+CEILING_SAMPLES = 4352
+WINDOW_SAMPLES = 3000
+LEVEL_CONFIG = [res_config(512, 0, 1), res_config(512, 4, 4), res_config(128, 0, 1)]
+LEVEL_WINDOWS = window_table([(hann, 512), (hamming, 512), (blackman, 128)])
+
+
+def level_ceiling():
+    return [("ceiling_r2", LEVEL_CONFIG, (4, 392, 96), tones_and_noise(126, CEILING_SAMPLES, QUARTER_SCALE, 120),
+             one_long_gap(CEILING_SAMPLES, 4170, 200), LEVEL_WINDOWS, 0),
+            ("window_r2", LEVEL_CONFIG, (1028, 336, 96), tones_and_noise(127, WINDOW_SAMPLES, QUARTER_SCALE, 120),
+             highest_rate(WINDOW_SAMPLES), LEVEL_WINDOWS, 0)]
+
+
+# FIRST CHECK AND FINISH
+# R0 at 512 points and one bin per point, R1 at 512 and four, R2 at 256 and four, with R2 frame 0 due in
+# the passes of R0 frame 7. In first_r2, run with trace_ready low one cycle in four, the first check of
+# R2 frame 0 finds the R0 frame's free time 85 cycles beyond the R1 frame end. In finish_r2, run with
+# trace_ready low one cycle in ten, R2 frame 0's finish lies 2 cycles before the R1 frame end.
+
+CHECK_CONFIG = [res_config(512, 0, 1), res_config(512, 4, 4), res_config(256, 0, 4)]
+CHECK_WINDOWS = window_table([(hann, 512), (hamming, 512), (blackman, 256)])
+
+
+def first_check():
+    return [(name, CHECK_CONFIG, (4, phase, 96), tones_and_noise(seed, LEVEL_SAMPLES, QUARTER_SCALE, 120),
+             highest_rate(LEVEL_SAMPLES), CHECK_WINDOWS, 0)
+            for name, phase, seed in (("first_r2", 286, 128), ("finish_r2", 274, 129))]
+
+
 def cases():
     restart = [res_config(bins=4), res_config(bins=2), res_config(bins=1)]
     change = [res_config()] * 3
@@ -289,7 +365,7 @@
         ("deadline_r2", [res_config(512, 4, 4), DISABLED, res_config(256, 4, 2, AVERAGE)], (0, 176, 0),
          tones_and_noise(117, 9000, QUARTER_SCALE, 120), highest_rate(9000),
          window_table([(hann, 512), None, (hamming, 256)]), 3400),
-    ]
+    ] + steady_backpressure() + level_hold() + level_ceiling() + first_check()
 
 
 # OUTPUT
