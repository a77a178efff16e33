--- a/model/schedule_model.py
+++ b/model/schedule_model.py
@@ -8,6 +8,7 @@
 import random
 import subprocess
 import sys
+import textwrap
 import time
 from collections import deque
 
@@ -29,6 +30,15 @@
 PERIOD_LIMIT = 16
 CYCLE_LIMIT = 2000000
 PROCESSES_USED = [8]
+WINDOW = 64
+BURST_LIMIT = 127
+TRACE_PATTERNS = ("1/4", "1/3", "2/5", "1/2", "3/5", "2/3", "3/4")
+BURST_PATTERNS = tuple("64/256@%d" % phase for phase in range(0, 256, 32))
+BURST_LENGTHS = (16, 32, 64, 96, 128)
+BACKPRESSURE_FRAMES = 240
+BACKPRESSURE_LIMIT = 4800
+SEARCH_PERIOD = 16
+BIN_WORDS = {1: "one", 2: "two", 4: "four"}
 
 STAGE_LOAD, STAGE_TRANSFORM, STAGE_UNLOAD, STAGE_RELEASE = range(4)
 
@@ -87,10 +97,96 @@
         self.finish = None
 
 
+# TRACE PORT
+
+def window_level(stalls):
+    return 15 if stalls == WINDOW else min(15, -(-8 * stalls // (WINDOW - stalls)))
+
+
+def held(cycles, level, burst):
+    return cycles + cycles * level // 8 + burst
+
+
+class TracePort:
+    def __init__(self, pattern="1", rule=True):
+        if "@" in pattern:
+            steady, phase = pattern.split("@")
+            low, period = (int(value) for value in steady.split("/"))
+            pattern = "".join("0" if (cycle - int(phase)) % period < low else "1" for cycle in range(period))
+        elif "/" in pattern:
+            low, period = (int(value) for value in pattern.split("/"))
+            # The low cycles are spread evenly over the period: 1/4 is 1110 and 2/5 is 11010.
+            pattern = "".join("0" if (cycle + 1) * low // period > cycle * low // period else "1"
+                              for cycle in range(period))
+        if not pattern or set(pattern) - {"0", "1"} or "1" not in pattern:
+            raise ValueError("trace_ready pattern %r" % pattern)
+        self.pattern = pattern
+        self.ready = [value == "1" for value in pattern]
+        self.rule = rule
+
+
+ALWAYS_READY = TracePort()
+
+
+class Detector:
+    def __init__(self, port):
+        self.port = port
+        self.offered = 0              # offered cycles in the window
+        self.stalls = 0
+        self.run = 0                  # current run of stalls
+        self.longest = 0              # longest run in the window
+        self.level = 0
+        self.burst = 0
+        self.changes = deque()        # cycle from which the scheduler sees a window's values
+        self.used = (0, 0)
+        self.windows = []
+
+    # The run of stalls carries over the end of a window, as in the detector, so a run across two windows counts
+    # whole in the second.
+    def send(self, start, points):
+        ready = self.port.ready
+        cycle = start
+        while points:
+            if ready[cycle % len(ready)]:
+                points -= 1
+                self.run = 0
+            else:
+                self.stalls += 1
+                self.run = min(BURST_LIMIT, self.run + 1)
+                self.longest = max(self.longest, self.run)
+            self.offered += 1
+            if self.offered == WINDOW:
+                self.close(cycle)
+            cycle += 1
+        return cycle
+
+    def close(self, cycle):
+        level = window_level(self.stalls)
+        self.level = level if level >= self.level else self.level - 1
+        self.burst = self.longest if self.longest >= self.burst else self.burst - 1
+        self.offered = self.stalls = self.longest = 0
+        self.windows.append((cycle, self.level, self.burst))
+        if self.port.rule:
+            self.changes.append((cycle + 1, self.level, self.burst))
+
+    def current(self, now):
+        while self.changes and self.changes[0][0] <= now:
+            self.used = self.changes.popleft()[1:]
+        return self.used
+
+    def snapshot(self, origin):
+        self.current(origin)
+        return (self.port.pattern, self.port.rule, origin % len(self.port.pattern), self.offered, self.stalls,
+                self.run, self.longest, self.level, self.burst, self.used,
+                tuple((cycle - origin, level, burst) for cycle, level, burst in self.changes))
+
+
 # ENGINE
 
 class Engine:
-    def __init__(self, streams):
+    def __init__(self, streams, trace=ALWAYS_READY):
+        # With trace_ready always high the detector has nothing to measure and no allowance is taken.
+        self.detector = None if trace.pattern == "1" else Detector(trace)
         self.streams = [stream for stream in streams if stream is not None]
         self.full = [stream for stream in self.streams if stream.size == 512]
         self.by_resolution = {stream.resolution: stream for stream in self.streams}
@@ -115,7 +211,8 @@
     # ADMISSION
     # The estimate is a bound: loads at the R0 steal rate and sharing the loader, transforms held off by every load
     # that starts before they end and by all unload reads of the frame ahead, unloads behind the detector's backlog.
-    def other_bound(self, other, frame, now):
+    # Every unload term is lengthened by the current level and burst length.
+    def other_bound(self, other, frame, now, level, burst):
         load_end = now + LOAD_CYCLES[frame.size] + 1
         if other in self.loads or other in self.transforms:
             if other in self.loads:
@@ -124,10 +221,10 @@
             else:
                 first = max(load_end + D + 1, other.next_issue, self.block_end + 1)
                 ready = first + other.issues + D + (other.passes - 1) * (other.size // 4 + D)
-            detector_end = max(ready, self.last_end) + other.size // other.bins
+            detector_end = max(ready, self.last_end) + held(other.size // other.bins, level, burst)
             return detector_end + 1, detector_end, ready - D, other.size // 4, load_end
         if other in self.unloads:
-            detector_end = max(now, other.ready, self.last_end) + other.groups * 4 // other.bins
+            detector_end = max(now, other.ready, self.last_end) + held(other.groups * 4 // other.bins, level, burst)
             return detector_end + 1, detector_end, max(now, other.ready - D), other.groups, load_end
         return now + 1, self.last_end, now, 0, load_end
 
@@ -144,14 +241,15 @@
         return found
 
     def admissible(self, frame, half, now):
+        level, burst = self.allowance(now)
         other = self.halves[1 - half]
         if other is None:
             free_at, detector_end, butterfly_free, reads = now, self.last_end, now, 0
             load_end = now + LOAD_CYCLES[frame.size] + 1
         else:
-            free_at, detector_end, butterfly_free, reads, load_end = self.other_bound(other, frame, now)
+            free_at, detector_end, butterfly_free, reads, load_end = self.other_bound(other, frame, now, level, burst)
         ready = max(load_end + D + 1, butterfly_free) + transform_cycles(frame.size) + reads
-        finish = max(ready, detector_end) + frame.size // frame.bins + 1
+        finish = max(ready, detector_end) + held(frame.size // frame.bins, level, burst) + 1
 
         for due, bins in self.boundaries(now, now + LOOKAHEAD):
             if due >= finish:
@@ -160,12 +258,15 @@
                 return False
             if due < ready:
                 ready += LOAD_CYCLES[512] + LOAD_CYCLES[frame.size] + D + 2
-                finish = max(ready, detector_end) + frame.size // frame.bins + 1
+                finish = max(ready, detector_end) + held(frame.size // frame.bins, level, burst) + 1
             full_ready = max(due + LOAD_CYCLES[512] + D + 2, ready - D) + transform_cycles(512) + frame.size // 4
-            free_at = max(full_ready, finish - 1) + 512 // bins + 1
+            free_at = max(full_ready, finish - 1) + held(512 // bins, level, burst) + 1
         self.lookahead_used = max(self.lookahead_used, finish - now)
         return True
 
+    def allowance(self, now):
+        return (0, 0) if self.detector is None else self.detector.current(now)
+
     def grant(self, frame, half, now):
         frame.half = half
         frame.pairs = frame.size // 2
@@ -236,7 +337,9 @@
             self.ends.popleft()
         if self.unloads and self.unloads[0].ready <= t and len(self.ends) < QUEUE_GROUPS:
             frame = self.unloads[0]
-            self.last_end = max(t + 1, self.last_end) + 4 // frame.bins
+            start = max(t + 1, self.last_end)
+            points = 4 // frame.bins
+            self.last_end = start + points if self.detector is None else self.detector.send(start, points)
             self.ends.append(self.last_end)
             frame.groups -= 1
             if frame.groups == 0:
@@ -302,10 +405,11 @@
                 tuple((frame.resolution, frame.latest - origin, frame.overwrite - origin) for frame in self.waiting),
                 max(self.block_end - origin, -1),
                 tuple(end - origin for end in self.ends if end > origin), max(self.last_end - origin, 0),
-                None if self.release is None else (self.release[0], self.release[1] - origin))
+                None if self.release is None else (self.release[0], self.release[1] - origin),
+                None if self.detector is None else self.detector.snapshot(origin))
 
     def restore(self, state, origin):
-        halves, loads, turn, transforms, unloads, waiting, block_end, ends, last_end, release = state
+        halves, loads, turn, transforms, unloads, waiting, block_end, ends, last_end, release, _ = state
         self.halves = [None, None]
         for half, item in enumerate(halves):
             if item is None:
@@ -383,13 +487,14 @@
     return [Stream(r, sizes[r], overlaps[r], bins[r], phases[r]) for r in range(3)]
 
 
-def walk(streams, trail=None):
+def walk(streams, trail=None, started=False):
     engine = Engine(streams)
     r0 = engine.by_resolution[0]
     period = 1
     for stream in engine.streams:
         period = math.lcm(period, stream.period)
     per_period = period // r0.period
+    first_compare = max(stream.first_due for stream in engine.streams) if started else 0
 
     drops = [0, 0, 0]
     late = 0
@@ -401,7 +506,7 @@
     while True:
         # Segment 1 starts at the first R0 due cycle. A state met again at the same place in the pattern
         # closes the walk, since from there on the schedule repeats (possibly over several periods).
-        if segment >= 1 and (segment - 1) % per_period == 0:
+        if segment >= 1 and (segment - 1) % per_period == 0 and origin >= first_compare:
             if state in seen:
                 converged = True
                 break
@@ -431,8 +536,8 @@
             "period": period}
 
 
-def direct(streams, cycles, record=False):
-    engine = Engine(streams)
+def direct(streams, cycles, record=False, trace=ALWAYS_READY):
+    engine = Engine(streams, trace)
     engine.record = [] if record else None
     engine.run(cycles)
     return engine
@@ -542,6 +647,360 @@
     return times
 
 
+# BACKPRESSURE
+
+# A plain run, since the state is compared only once every resolution has had a frame due. Before that the
+# frames still to come differ from one period to the next, and an equal state proves nothing.
+def repeating_run(streams, trace):
+    engine = Engine(streams, trace)
+    r0 = engine.by_resolution[0]
+    period = 1
+    for stream in engine.streams:
+        period = math.lcm(period, stream.period)
+    per_period = period // r0.period
+    started = max(stream.first_due for stream in engine.streams)
+    seen = {}
+    repeat = None
+    frames = 0
+    lost = []
+    while frames < BACKPRESSURE_FRAMES or repeat is None and frames < BACKPRESSURE_LIMIT:
+        engine.run(r0.due(frames))
+        while engine.drops[0] > len(lost):
+            lost.append(frames - 1)
+        if r0.due(frames) >= started and frames % per_period == 0 and repeat is None:
+            state = engine.snapshot(r0.due(frames))
+            if state in seen:
+                repeat = frames
+            seen[state] = frames
+        frames += 1
+    end = r0.due(frames)
+    engine.run(end)
+    if engine.lookahead_used > LOOKAHEAD:
+        raise RuntimeError("admission looked %d cycles ahead" % engine.lookahead_used)
+    windows = [] if engine.detector is None else [item[1:] for item in engine.detector.windows if item[0] >= started]
+    return {"frames": frames, "due": tuple(stream.index_from(end) for stream in engine.streams),
+            "drops": tuple(engine.drops), "late": engine.late, "misses": engine.misses, "repeat": repeat, "lost": lost,
+            "level": span(item[0] for item in windows), "burst": span(item[1] for item in windows)}
+
+
+def span(values):
+    values = list(values)
+    return (min(values), max(values)) if values else (0, 0)
+
+
+def backpressure_group(arguments):
+    pattern, rule = arguments
+    trace = TracePort(pattern, rule)
+    results = []
+    for bins in BINS:
+        streams = config_streams((512, 64, 64), (4,) * 3, (bins,) * 3, RESET_PHASES)
+        results.append((pattern, rule, bins, repeating_run(streams, trace)))
+    return results
+
+
+def search_patterns():
+    found = {}
+    for period in range(2, SEARCH_PERIOD + 1):
+        for low in range(1, period):
+            found.setdefault(low / period, "%d/%d" % (low, period))
+    return [found[key] for key in sorted(found)]
+
+
+def burst_patterns():
+    return ["%d/256@%d" % (low, phase) for low in BURST_LENGTHS for phase in range(0, 256, 32)]
+
+
+def share(pattern):
+    if pattern == "1":
+        return 0.0
+    low, period = pattern.split("@")[0].split("/")
+    return int(low) / int(period)
+
+
+def fraction(pattern):
+    if pattern == "1":
+        return "always high"
+    if "@" in pattern:
+        steady, phase = pattern.split("@")
+        return "%s in %s from %s" % (*steady.split("/"), phase)
+    return "%s in %s" % tuple(pattern.split("/"))
+
+
+def plural(bins):
+    return "%s bin%s per point" % (BIN_WORDS[bins], "" if bins == 1 else "s")
+
+
+def drop_cause(outcome, pattern, bins):
+    causes = []
+    if outcome["misses"]:
+        causes.append("broken bound (%d of %d)" % (outcome["misses"], outcome["drops"][0]))
+    if 512 // bins > (1 - share(pattern)) * Stream(0, 512, 4, bins, 0).period:
+        causes.append("port too slow")
+    return ", ".join(causes) or "both halves taken"
+
+
+def r0_real_time(outcome):
+    return outcome["drops"][0] == 0 and outcome["repeat"] is not None
+
+
+def real_time_limit(results, bins, rule, patterns):
+    ordered = sorted(patterns, key=share)
+    dropping = [pattern for pattern in ordered if not r0_real_time(results[(pattern, rule, bins)])]
+    if not dropping:
+        return ordered[-1], None, []
+    first = dropping[0]
+    below = [pattern for pattern in ordered if share(pattern) < share(first)]
+    again = [pattern for pattern in ordered if share(pattern) > share(first) and pattern not in dropping]
+    return below[-1] if below else None, first, again
+
+
+def values(pair):
+    return "%d" % pair[0] if pair[0] == pair[1] else "%d-%d" % pair
+
+
+def write_backpressure(path, command, results, search, bursts, elapsed):
+    runs = list(results.values())
+    due = runs[0]["due"]
+    unrepeated = ["%s with the rule of release %s at %s" % (fraction(pattern), "1.4" if rule else "1.3", plural(bins))
+                  for (pattern, rule, bins), outcome in sorted(results.items()) if outcome["repeat"] is None]
+    steady = ["1"] + list(TRACE_PATTERNS)
+    shown = steady + list(BURST_PATTERNS)
+    limits = {(bins, rule): real_time_limit(results, bins, rule, ["1"] + search) for bins in BINS
+              for rule in (True, False)}
+
+    lines = ["Schedule model results with trace backpressure", "===============================================", ""]
+    lines += ["Generated by ``%s`` in the copy patched by the admission ECO, on commit %s. Do not edit by hand." % (
+        command, git_commit()), ""]
+    lines += [
+        "The schedule model runs the admission and grant rules of release 1.4 with trace_ready low in a fixed",
+        "pattern of cycles. The configuration is that of the backpressure runs of the testbench: R0 at 512",
+        "points, R1 and R2 at 64, 50% overlap (4 eighths) in every resolution, the reset phases 0, 176 and 688,",
+        "and the same bins per point in every resolution. Each pattern is also run with the rule of release 1.3,",
+        "which is the same model with the level and the burst length held at 0.", ""]
+
+    lines += ["Summary", "-------", ""]
+    for rule, name in ((True, "1.4"), (False, "1.3")):
+        parts = []
+        for bins in BINS:
+            last, first, _ = limits[(bins, rule)]
+            parts.append("at every tested share" if first is None else "up to %s low" % fraction(last) if last
+                         else "at no tested share")
+        lines += textwrap.wrap("* With the rule of release %s, R0 stays real-time %s at one, %s at two and %s at four "
+                               "bins per point." % (name, *parts), 105, subsequent_indent="  ")
+    for rule, name in ((True, "1.4"), (False, "1.3")):
+        counts = [sum(not r0_real_time(results[(pattern, rule, bins)]) for pattern in BURST_PATTERNS) for bins in BINS]
+        if any(counts):
+            text = "R0 drops at %d of %d phases at one, %d at two and %d at four bins per point" % (
+                counts[0], len(BURST_PATTERNS), counts[1], counts[2])
+        else:
+            text = "R0 drops no frame at any of the %d phases" % len(BURST_PATTERNS)
+        lines += textwrap.wrap("* With bursts of 64 low cycles in 256 and the rule of release %s, %s." % (name, text),
+                               105, subsequent_indent="  ")
+    lines += [
+        "* Beyond those limits R0 drops either because the trace port cannot carry its N/K words in one R0",
+        "  period, or because the bound was short and a frame with slack held the half that the next",
+        "  512-point frame needed (a broken bound, column Cause in Limits)."]
+    slack = results[("1/4", True, 1)]
+    lines += textwrap.wrap(
+        "* The rule protects R0 only. With 1 in 4 low at one bin per point, R1 loses %d of %d frames and R2 %d of "
+        "%d, because R0 keeps a half nearly all the time." % (
+            slack["drops"][1], slack["due"][1], slack["drops"][2], slack["due"][2]), 105, subsequent_indent="  ")
+    for bins in BINS:
+        high = results[("1", True, bins)]
+        walked = walk(config_streams((512, 64, 64), (4,) * 3, (bins,) * 3, RESET_PHASES))
+        if any(high["drops"]) and not any(walked["drops"]):
+            losses = " and ".join("R%d loses %d of %d frames" % (r, high["drops"][r], high["due"][r])
+                                  for r in range(3) if high["drops"][r])
+            lines += textwrap.wrap(
+                "* With trace_ready always high at %s, %s. The walk of Schedule model results finds no drop in this "
+                "configuration, because it compares states before the first R2 frame is due. With "
+                "--started-counts the model counts the sweep and the phase grid again with states compared only "
+                "once every stream has had a frame due." % (plural(bins), losses), 105, subsequent_indent="  ")
+    lines += [""]
+
+    lines += ["Model", "-----", ""]
+    lines += [
+        "* Everything in Schedule model results holds, except that trace_ready follows a pattern.",
+        "* trace_ready repeats a fixed pattern from the engine start. A steady share has its low cycles spread",
+        "  evenly over the period (1 in 4 is high, high, high, low and 2 in 5 is high, high, low, high, low). A",
+        "  burst of L in P from cycle c is low in the L cycles from c on in every P.",
+        "* The detector offers a word in every cycle from the start of a group until its points have been",
+        "  taken, and sends one point in each offered cycle with trace_ready high, so a group of four bins takes",
+        "  4/K such cycles. The queue of 8 groups fills and holds off the unload reads as before.",
+        "* Stalls are counted in windows of 64 offered cycles from the engine start, so a window stays open",
+        "  while no word is offered. At its end the window gives w = min(15, ceil(8 n / (64 - n))) and its",
+        "  longest run of stalls b (at most 127, a run across two windows counting whole in the second). The",
+        "  level takes w if w is at least the level and otherwise falls by one. The burst length takes b if b",
+        "  is at least the burst length and otherwise falls by one. The admission uses both from the cycle after",
+        "  the window ends.",
+        "* Every unload term of the lookahead, N/K or 4/K cycles for each group left, is lengthened to",
+        "  U + floor(U level / 8) + burst length, with the values of the check for every half and frame. This",
+        "  covers the other half, the candidate and the later 512-point frames. The unload reads that hold off",
+        "  a transform (N/4) are not lengthened.",
+        "* With the rule of release 1.3 the detector still measures, but the admission sees 0 for both.", ""]
+    lines += [
+        "The model leaves out the engine's estimate and its four-cycle check (the lookahead is the model's own",
+        "bound), the pipeline of 40 cycles and the register stages between the reads and the detector, the",
+        "offered cycles of earlier segments of the testbench, which shift the windows, and backpressure that",
+        "changes over time.", ""]
+
+    lines += ["Length of the runs", "------------------", ""]
+    lines += [
+        "Each configuration is run cycle by cycle for %d R0 frames, or until its schedule repeats if that" %
+        BACKPRESSURE_FRAMES,
+        "comes later (at most %d). The state is compared at every R0 due cycle that starts a period of the" %
+        BACKPRESSURE_LIMIT,
+        "due pattern, but only once every resolution has had a frame due and at the same place in the",
+        "trace_ready pattern. The state includes the detector's counts, level and burst length. A run in which",
+        "the state repeats covers the repeating part of the schedule, so R0 is real-time when the run drops no",
+        "R0 frame. The walk of Schedule model results is not used, because it compares states before the first",
+        "R2 frame is due.", ""]
+    lines += [
+        "* Runs: %d (%d patterns, 2 rules, 3 bins per point)." % (len(runs), len(runs) // 6),
+        "* Frames due in a run of %d R0 frames: %d R1 and %d R2." % (due[0], due[1], due[2]),
+        "* Runs whose state did not repeat: %d." % len(unrepeated),
+        "* Runs longer than %d R0 frames: %d." % (BACKPRESSURE_FRAMES,
+                                                  sum(run["frames"] > BACKPRESSURE_FRAMES for run in runs)),
+        "* Loads that read a sample after it was overwritten: %d." % sum(run["late"] for run in runs),
+        "* Run time: %.0f s on %d processes." % (elapsed, PROCESSES_USED[0]), ""]
+    if unrepeated:
+        lines += textwrap.wrap("The runs that did not repeat are %s. Their drops are those of the first %d R0 "
+                               "frames." % (", ".join(unrepeated), BACKPRESSURE_LIMIT), 105) + [""]
+
+    lines += ["Level and burst length", "----------------------", ""]
+    lines += ["The values that the windows gave once every resolution had a frame due, with the rule of release",
+              "1.4. With a share s of the cycles low, a trace word takes s / (1 - s) cycles more than one, against",
+              "level / 8 in the estimate.", ""]
+    rows = []
+    for pattern in shown:
+        low = share(pattern)
+        row = [fraction(pattern), "%.3f" % (low / (1 - low))]
+        row += [values(results[(pattern, True, bins)]["level"]) for bins in BINS]
+        row += [values(results[(pattern, True, bins)]["burst"]) for bins in BINS]
+        rows.append(row)
+    lines += table(["trace_ready low", "Extra per word", "Level K=1", "K=2", "K=4", "Burst K=1", "K=2", "K=4"], rows)
+
+    lines += ["Drops by resolution", "-------------------", ""]
+    lines += ["Frames dropped as R0, R1, R2. Broken counts the 512-point frames dropped while a frame with slack",
+              "held a half, that is where the lookahead let a frame in that the next 512-point frame then missed.",
+              "Repeat gives the R0 frame at which the state repeated.", ""]
+    for bins in BINS:
+        lines += ["%s:" % plural(bins).capitalize(), ""]
+        rows = []
+        for pattern in shown:
+            new, old = results[(pattern, True, bins)], results[(pattern, False, bins)]
+            rows.append([fraction(pattern), "%d, %d, %d" % new["drops"], new["misses"], new["repeat"],
+                         "%d, %d, %d" % old["drops"], old["misses"], old["repeat"]])
+        lines += table(["trace_ready low", "Release 1.4", "Broken", "Repeat", "Release 1.3", "Broken", "Repeat"],
+                       rows)
+
+    lines += ["Limits", "------", ""]
+    lines += ["The highest steady share of low cycles at which R0 drops no frame, and the lowest at which it drops.",
+              "The search runs every share LOW/PERIOD with a period up to %d, %d shares in all." % (SEARCH_PERIOD,
+                                                                                                  len(search)), ""]
+    lines += ["Port too slow means that the R0 words of one period (N/K) need more cycles with trace_ready high",
+              "than the period holds (1,536 cycles).", ""]
+    rows = []
+    notes = []
+    for rule, name in ((True, "1.4"), (False, "1.3")):
+        for bins in BINS:
+            last, first, again = limits[(bins, rule)]
+            rows.append([name, bins, "%s (%.3f)" % (fraction(last), share(last)) if last else "none",
+                         "%s (%.3f)" % (fraction(first), share(first)) if first else "none tested",
+                         drop_cause(results[(first, rule, bins)], first, bins) if first else ""])
+            if again:
+                notes.append("* At %s with the rule of release %s, R0 is real-time again at %s." % (
+                    plural(bins), name, ", ".join(fraction(pattern) for pattern in again)))
+    lines += table(["Release", "Bins per point", "Real-time up to", "Drops from", "Cause"], rows)
+    lines += notes + ([""] if notes else [])
+
+    lines += ["Bursts", "------", ""]
+    lines += ["Bursts of L low cycles in every 256, from cycle 0, 32, 64 and so on to 224 of the pattern. The",
+              "table gives the phases at which R0 drops frames, and the R0 frames dropped over all eight.", ""]
+    rows = []
+    for low in BURST_LENGTHS:
+        row = [low]
+        for rule in (True, False):
+            for bins in BINS:
+                items = [pattern for pattern in bursts if share(pattern) == low / 256]
+                dropped = [pattern.split("@")[1] for pattern in items
+                           if not r0_real_time(results[(pattern, rule, bins)])]
+                total = sum(results[(pattern, rule, bins)]["drops"][0] for pattern in items)
+                row.append("%s (%d)" % (" ".join(dropped), total) if dropped else "none")
+        rows.append(row)
+    lines += table(["L", "1.4 K=1", "K=2", "K=4", "1.3 K=1", "K=2", "K=4"], rows)
+    notes = []
+    for pattern in bursts:
+        for bins in BINS:
+            lost = results[(pattern, True, bins)]["lost"]
+            if lost:
+                notes.append("* %s at %s: R0 frame%s %s." % (fraction(pattern).capitalize(), plural(bins),
+                                                              "" if len(lost) == 1 else "s",
+                                                              ", ".join(str(frame) for frame in lost)))
+    if notes:
+        lines += ["The R0 frames that drop with the rule of release 1.4, counted from 0:", ""] + notes + [""]
+
+    with open(path, "w") as handle:
+        handle.write("\n".join(lines))
+
+
+# RELEASE 1.3 COUNTS FROM THE START OF EVERY STREAM
+
+def started_group(task):
+    kind, argument = task
+    if kind == "sweep":
+        size0, overlap0, bins0 = argument
+        configurations = [((size0, size1, size2), (overlap0, overlap1, overlap2), (bins0, bins1, bins2), RESET_PHASES)
+                          for size1, size2 in itertools.product(SIZES, repeat=2)
+                          for overlap1, overlap2 in itertools.product(OVERLAPS, repeat=2)
+                          for bins1, bins2 in itertools.product(BINS, repeat=2)]
+    else:
+        configurations = [((512,) * 3, (4,) * 3, argument, (0, phase1, phase2))
+                          for phase1 in range(0, 256, 4) for phase2 in range(0, 1024, 16)]
+    results = []
+    for sizes, overlaps, bins, phases in configurations:
+        walked = walk(config_streams(sizes, overlaps, bins, phases))
+        started = walk(config_streams(sizes, overlaps, bins, phases), started=True)
+        results.append((kind, sizes, overlaps, bins, phases, walked, started))
+    return results
+
+
+def started_counts(processes):
+    start = time.time()
+    tasks = [("sweep", group) for group in itertools.product(SIZES[::-1], OVERLAPS[::-1], BINS)]
+    tasks += [("grid", bins) for bins in itertools.product(BINS, repeat=3)]
+    results = run_pool(started_group, tasks, processes)
+    for kind, name in (("sweep", "sweep at the reset phases"), ("grid", "phase grid")):
+        items = [item for item in results if item[0] == kind]
+        walked = sum(1 for item in items if any(item[5]["drops"]))
+        started = sum(1 for item in items if any(item[6]["drops"]))
+        changed = sum(1 for item in items if bool(any(item[5]["drops"])) != bool(any(item[6]["drops"])))
+        print("%s: %d runs, %d drop frames as walked, %d once every stream has had a frame due (%d verdicts "
+              "changed, %d unconverged)" % (name, len(items), walked, started, changed,
+                                           sum(1 for item in items if not item[6]["converged"])))
+    print("sweep at the reset phases, dropping once every stream has had a frame due, by sizes R0/R1/R2:")
+    sweep = [item for item in results if item[0] == "sweep"]
+    for sizes in itertools.product(SIZES, repeat=3):
+        items = [item for item in sweep if item[1] == sizes and any(item[6]["drops"])]
+        if not items:
+            continue
+        labels = {}
+        for item in items:
+            label = drop_label(item[6]["drops"])
+            labels[label] = labels.get(label, 0) + 1
+        walked = sum(1 for item in sweep if item[1] == sizes and any(item[5]["drops"]))
+        print("  %d/%d/%d: %d (as walked %d), %s" % (*sizes, len(items), walked, ", ".join(
+            "%s %d" % (label, labels[label]) for label in sorted(labels))))
+    grid = [item for item in results if item[0] == "grid"]
+    print("phase grid, dropping once every stream has had a frame due, by bins K0 K1 K2:")
+    for bins in itertools.product(BINS, repeat=3):
+        items = [item for item in grid if item[3] == bins]
+        print("  %s: %d of %d (as walked %d)" % (digits(bins), sum(1 for item in items if any(item[6]["drops"])),
+                                                 len(items), sum(1 for item in items if any(item[5]["drops"]))))
+    print("run time %.0f s on %d processes" % (time.time() - start, processes))
+    return 1 if any(not item[6]["converged"] for item in results) else 0
+
+
 # VALIDATION OF THE WALK
 
 def validate(count, seed):
@@ -585,14 +1044,18 @@
 
 
 def git_commit():
-    try:
-        status = subprocess.run(["git", "status", "--porcelain"], cwd=HERE, capture_output=True, text=True, check=True)
-        if status.stdout.strip():
-            return "uncommitted"
-        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=HERE, capture_output=True, text=True, check=True)
-        return head.stdout.strip()
-    except (OSError, subprocess.CalledProcessError):
-        return "uncommitted"
+    # A patched copy lies outside the repository, so it takes the commit of the folder that it is run from.
+    for folder in (HERE, os.getcwd()):
+        try:
+            status = subprocess.run(["git", "status", "--porcelain"], cwd=folder, capture_output=True, text=True,
+                                    check=True)
+            if status.stdout.strip():
+                return "uncommitted"
+            head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=folder, capture_output=True, text=True, check=True)
+            return head.stdout.strip()
+        except (OSError, subprocess.CalledProcessError):
+            continue
+    return "uncommitted"
 
 
 def table(header, rows):
@@ -822,10 +1285,44 @@
     parser.add_argument("--phases", nargs=3, type=int, default=RESET_PHASES, help="phases for --config")
     parser.add_argument("--validate", type=int, metavar="COUNT",
                         help="compare the cached walk with a plain run on COUNT random configurations")
+    parser.add_argument("--trace-ready", default="1", metavar="PATTERN",
+                        help="trace_ready for --config, as LOW/PERIOD spread evenly (1/4), LOW/PERIOD@PHASE in "
+                             "one burst (64/256@160) or cycle by cycle (1110)")
+    parser.add_argument("--level-zero", action="store_true",
+                        help="level and burst length held at 0 for --config (release 1.3)")
+    parser.add_argument("--backpressure", metavar="FILE",
+                        help="run the backpressure configuration and write its results to FILE")
+    parser.add_argument("--started-counts", action="store_true",
+                        help="count the dropping configurations of the sweep and the phase grid with states compared "
+                             "only once every stream has had a frame due")
     arguments = parser.parse_args()
     processes = max(1, min(8, arguments.processes))
     PROCESSES_USED[0] = processes
 
+    if arguments.backpressure:
+        start = time.time()
+        search = search_patterns()
+        bursts = burst_patterns()
+        tasks = [(pattern, rule) for pattern in ["1"] + search + bursts for rule in (True, False)]
+        results = {(pattern, rule, bins): outcome
+                   for pattern, rule, bins, outcome in run_pool(backpressure_group, tasks, processes)}
+        elapsed = time.time() - start
+        command = "python3 %s --backpressure %s" % (os.path.relpath(sys.argv[0]), arguments.backpressure)
+        write_backpressure(arguments.backpressure, command, results, search, bursts, elapsed)
+        for pattern in ("1",) + TRACE_PATTERNS + BURST_PATTERNS:
+            print("%-21s %s" % (fraction(pattern), "  ".join("K=%d %s %s" % (
+                bins, results[(pattern, True, bins)]["drops"], results[(pattern, False, bins)]["drops"])
+                for bins in BINS)))
+        for (pattern, rule, bins), outcome in sorted(results.items()):
+            if outcome["repeat"] is None:
+                print("no repeat in %d R0 frames: %s, rule of release %s, K=%d" % (
+                    outcome["frames"], fraction(pattern), "1.4" if rule else "1.3", bins))
+        print("written %s in %.0f s" % (os.path.relpath(arguments.backpressure), elapsed))
+        return 1 if any(outcome["repeat"] is None or outcome["late"] for outcome in results.values()) else 0
+
+    if arguments.started_counts:
+        return started_counts(processes)
+
     if arguments.validate:
         mismatches = validate(arguments.validate, 1)
         print("%d mismatches" % mismatches)
@@ -833,7 +1330,9 @@
 
     if arguments.config:
         values = arguments.config
-        outcome = walk(config_streams(values[0:3], values[3:6], values[6:9], arguments.phases))
+        streams = config_streams(values[0:3], values[3:6], values[6:9], arguments.phases)
+        trace = TracePort(arguments.trace_ready, not arguments.level_zero)
+        outcome = walk(streams) if trace.pattern == "1" else repeating_run(streams, trace)
         print(outcome)
         return 0
 
