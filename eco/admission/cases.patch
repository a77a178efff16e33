--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -226,6 +226,154 @@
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
+# REAL TIME AT 64 POINTS
+# R0 at 512 points and R1 and R2 at 64, one bin per point, 50% overlap and the reset phases, at the
+# highest input rate for more than 100,000 cycles.
+
+def real_time_64():
+    config = [res_config(512, 4, 1), res_config(64, 4, 1), res_config(64, 4, 1)]
+    return [("onebin_64", config, RESET_PHASES, tones_and_noise(130, 17408, QUARTER_SCALE, 150),
+             highest_rate(17408), window_table([(hann, 512), (hamming, 64), (blackman, 64)]), 0)]
+
+
+# REAL TIME WITH OTHER R1 AND R2 SETTINGS
+# Streams as in onebin_64, with R0 at 512 points and one bin per point. In onebin_512 R2 is at 512 points
+# and one bin per point, so a 64-point R1 frame that goes ahead of an R2 frame holds it for its whole
+# budget. In fourbin_64 R1 and R2 are at 64 points and four bins per point, and their unloads can follow
+# the release of an R0 half while the detector still holds 32 cycles of that frame.
+
+def real_time_mixed():
+    return [(name, [res_config(512, 4, 1), res_config(64, 4, bins), res_config(size, 4, bins)], RESET_PHASES,
+             tones_and_noise(seed, 17408, QUARTER_SCALE, 150), highest_rate(17408),
+             window_table([(hann, 512), (hamming, 64), (blackman, size)]), 0)
+            for name, size, bins, seed in (("onebin_512", 512, 1, 134), ("fourbin_64", 64, 4, 135))]
+
+
+# 128-POINT FRAME OVERTAKEN
+# R1 at 128 points and R0 and R2 at 64, one bin per point, at 50% overlap and the reset phases. An R0
+# frame is due every 192 cycles and needs about 223, so R0 frames wait in their slack, and one of them
+# goes ahead of an R1 frame at the boundary before its last pass. With R0 at 128 points and R1 and R2 at
+# 64, two 64-point frames never wait together, so no frame goes ahead.
+
+def real_time_128():
+    config = [res_config(64, 4, 1), res_config(128, 4, 1), res_config(64, 4, 1)]
+    return [("ahead_128", config, RESET_PHASES, tones_and_noise(136, 17408, QUARTER_SCALE, 150),
+             highest_rate(17408), window_table([(hann, 64), (hamming, 128), (blackman, 64)]), 0)]
+
+
+# CONFIGURATION RESET AT A GRANT
+# R0 alone at 64 points and 50% overlap, with bins and detector away from their reset values. The
+# testbench resets the configuration around the grant of an R0 frame, which in slack_reset has waited
+# in its slack behind a stall of the trace port, so that case runs longer.
+
+def reset_at_grant():
+    windows = window_table([(hann, 64)])
+    return [("grant_reset", [res_config(64, 4, 4, AVERAGE), DISABLED, DISABLED], RESET_PHASES,
+             tones_and_noise(131, 160, QUARTER_SCALE, 120), highest_rate(160), windows, 0),
+            ("slack_reset", [res_config(64, 4, 2, AVERAGE), DISABLED, DISABLED], RESET_PHASES,
+             tones_and_noise(132, 256, QUARTER_SCALE, 120), highest_rate(256), windows, 0)]
+
+
+# FREE TIME OF THE OTHER HALF
+# R0 at 512 points and one bin per point, R1 at 64 and four, R2 at 64 and two, all at 50% overlap, with
+# the R1 and R2 phases at 103 and 52. R1 frames wait while an R0 frame holds the other half, and that
+# frame's free time with the candidate's load lies close to the next R0 frame end. A free time taken
+# 32 cycles short admits an R1 frame too early and drops R0 frame 3.
+
+FREE_SAMPLES = 4352
+
+
+def free_time():
+    config = [res_config(512, 4, 1, AVERAGE), res_config(64, 4, 4, SAMPLE), res_config(64, 4, 2, PEAK)]
+    return [("free_r1", config, (0, 103, 52), tones_and_noise(137, FREE_SAMPLES, QUARTER_SCALE, 150),
+             highest_rate(FREE_SAMPLES), window_table([(hann, 512), (hamming, 64), (blackman, 64)]), 0)]
+
+
+# MEASURING STREAM
+# The realtime run takes its settings from plusargs and compares no data, so the case holds only the
+# stream and the tables, and its own resolutions are off.
+
+def measuring_stream():
+    return [("realtime", [DISABLED] * 3, RESET_PHASES, tones_and_noise(133, 17408, QUARTER_SCALE, 120),
+             highest_rate(17408), STANDARD_WINDOWS, 0)]
+
+
 def cases():
     restart = [res_config(bins=4), res_config(bins=2), res_config(bins=1)]
     change = [res_config()] * 3
@@ -289,7 +437,8 @@
         ("deadline_r2", [res_config(512, 4, 4), DISABLED, res_config(256, 4, 2, AVERAGE)], (0, 176, 0),
          tones_and_noise(117, 9000, QUARTER_SCALE, 120), highest_rate(9000),
          window_table([(hann, 512), None, (hamming, 256)]), 3400),
-    ]
+    ] + steady_backpressure() + level_hold() + level_ceiling() + first_check() + real_time_64() \
+        + real_time_mixed() + real_time_128() + reset_at_grant() + free_time() + measuring_stream()
 
 
 # OUTPUT
