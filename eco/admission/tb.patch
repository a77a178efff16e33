--- a/tb/spe_tb.sv
+++ b/tb/spe_tb.sv
@@ -38,10 +38,19 @@
   localparam int MATCH_EXACT = 0;           // frames in order, none missing
   localparam int MATCH_EITHER = 1;          // each frame from slot 0 or slot 1, never back to slot 0
   localparam int MATCH_SKIP = 2;            // frames in order, dropped frames skipped
+  localparam int MATCH_COUNT = 3;           // frames counted and checked for form, not compared
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_STALL = 2;
+  localparam int READY_PATTERN = 3;         // low for ready_low_cycles of every ready_period cycles
+  localparam int READY_FIFO = 4;            // a FIFO sink, high while not full
+  localparam int READY_WITH_VALID = 5;      // trace_ready is trace_valid
+  localparam int READY_OFFERED = 6;         // low from offered cycle stall_start up to stall_stop
+
+  localparam int SINK_DEPTH = 16;
+  localparam int STREAM_WORDS = 16384;      // trace words kept for a cycle-exact comparison
+  localparam int STEP_DELAY = 8;            // clk cycles from the due sample to the first stall
 
   // PORTS
   logic        clk;
@@ -52,7 +61,7 @@
   logic [31:0] in_data;
   wire         trace_valid;
   wire  [47:0] trace_data;
-  logic        trace_ready;
+  wire         trace_ready;
   logic        axi_awvalid;
   wire         axi_awready;
   logic [11:0] axi_awaddr;
@@ -345,7 +354,7 @@
     int words;
     logic [47:0] word;
     logic [4:0] exponent;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/eco/admission/tests/cases/", name, "/"};
 
     for (int i = 0; i < 8; i++) begin
       case_config[slot * 8 + i] = 32'hffff_ffff;
@@ -514,6 +523,15 @@
 
   int   ready_mode;
   logic [31:0] ready_state;
+  int   ready_low_cycles;
+  int   ready_period;
+  int   ready_count;
+  int   stall_start;
+  int   stall_stop;
+  int   sink_level;
+  int   offered_cycles;
+  int   stalled_cycles;
+  logic ready_register;
   bit   trace_checks_on;
   bit   trace_loss_allowed;
   real  trace_quiet_from;
@@ -548,6 +566,8 @@
       end
     end
     words_received = 0;
+    offered_cycles = 0;
+    stalled_cycles = 0;
     frame_zero_cycle = -1;
     match_active = 1'b1;
   endtask
@@ -593,6 +613,10 @@
         return;
       end
     end
+    if (match_mode == MATCH_COUNT) begin
+      count_word(word);
+      return;
+    end
 
     variants = (match_mode == MATCH_EITHER) ? 2 : 1;
     if (!frame_open[r]) begin
@@ -669,6 +693,37 @@
     end
   endtask
 
+  // STREAM COMPARISON
+  // Every trace word and its clk cycle from the first sample of the case, kept
+  // in one segment and compared in a later one.
+  localparam int STREAM_OFF = 0;
+  localparam int STREAM_KEEP = 1;
+  localparam int STREAM_COMPARE = 2;
+
+  int   stream_mode;
+  int   stream_words;
+  int   stream_errors;
+  int   stream_cycle [0:STREAM_WORDS-1];
+  logic [47:0] stream_word [0:STREAM_WORDS-1];
+
+  task automatic take_stream_word(input logic [47:0] word);
+    int cycle;
+    cycle = clk_cycle - feed_cycle[0];
+    if (stream_words >= STREAM_WORDS) begin
+      fail($sformatf("more than %0d trace words in a compared stream", STREAM_WORDS));
+    end else if (stream_mode == STREAM_KEEP) begin
+      stream_cycle[stream_words] = cycle;
+      stream_word[stream_words] = word;
+    end else if (stream_word[stream_words] !== word || stream_cycle[stream_words] != cycle) begin
+      stream_errors++;
+      if (stream_errors == 1) begin
+        fail($sformatf("trace word %0d is %s in cycle %0d, with trace_ready high it was %s in cycle %0d", stream_words,
+                       describe(word), cycle, describe(stream_word[stream_words]), stream_cycle[stream_words]));
+      end
+    end
+    stream_words++;
+  endtask
+
   function automatic logic next_trace_ready();
     case (ready_mode)
       READY_RANDOM: begin
@@ -676,6 +731,21 @@
         return ready_state[7:6] != 2'b00;
       end
       READY_STALL: return 1'b0;
+      READY_PATTERN: begin
+        ready_count = (ready_count + 1) % ready_period;
+        return ready_count >= ready_low_cycles;
+      end
+      READY_OFFERED: return offered_cycles < stall_start || offered_cycles >= stall_stop;
+      READY_FIFO: begin
+        ready_count = (ready_count + 1) % 4;
+        if (ready_count != 0 && sink_level > 0) begin
+          sink_level--;
+        end
+        if (trace_valid === 1'b1 && trace_ready === 1'b1) begin
+          sink_level++;
+        end
+        return sink_level < SINK_DEPTH;
+      end
       default: return 1'b1;
     endcase
   endfunction
@@ -699,11 +769,18 @@
         if (trace_valid && $realtime > trace_quiet_from && $realtime < trace_quiet_until) begin
           fail($sformatf("trace_valid high %0.3f ns after rst_n fell", $realtime - trace_quiet_from + 3.0 * clk_period_ns));
         end
+        if (trace_valid) begin
+          offered_cycles++;
+          stalled_cycles += trace_ready ? 0 : 1;
+        end
         if (trace_valid && trace_ready) begin
           if ($isunknown(trace_data)) begin
             fail($sformatf("trace_data is %012h while transferred", trace_data));
           end else begin
             take_word(trace_data);
+            if (stream_mode != STREAM_OFF) begin
+              take_stream_word(trace_data);
+            end
           end
         end
       end
@@ -711,9 +788,12 @@
     last_trace_valid <= trace_valid;
     last_trace_ready <= trace_ready;
     last_trace_data <= trace_data;
-    trace_ready <= next_trace_ready();
+    ready_register <= next_trace_ready();
   end
 
+  // The sink that waits for a word is combinational, the other modes are registered.
+  assign trace_ready = (ready_mode == READY_WITH_VALID) ? trace_valid : ready_register;
+
   task automatic wait_traces(input string what);
     int waited;
     waited = 0;
@@ -1931,6 +2011,503 @@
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
+  task automatic show_dropped(input string what, input int slot);
+    $display("%s: dropped %0d of %0d R0 frames, %0d of %0d R1, %0d of %0d R2, %0d stalls in %0d offered cycles", what,
+             dropped_frames[0], frame_total[slot][0], dropped_frames[1], frame_total[slot][1], dropped_frames[2],
+             frame_total[slot][2], stalled_cycles, offered_cycles);
+  endtask
+
+  // trace_ready follows a fixed pattern, low for low_cycles of every four,
+  // from before the engine starts to the end of the case. Every frame that
+  // arrives is compared, and the missing ones are counted.
+  task automatic run_ready_pattern(input string name, input int low_cycles, output int slot);
+    ready_mode = READY_PATTERN;
+    ready_low_cycles = low_cycles;
+    ready_period = 4;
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
+      show_dropped(names[c], slot);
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
+    show_dropped(name, slot);
+    if (dropped_frames[0] + dropped_frames[1] + dropped_frames[2] == 0) begin
+      fail({name, ": no frame dropped with trace_ready low three cycles in four"});
+    end
+  endtask
+
+  // SINKS AGAINST THE HOLD LEVEL
+  // A case under a sink that the caller has set up, from the first sample on.
+  // Frames may drop, and every drop must carry its flag.
+  task automatic run_sink(input string name, input string what, input int mode, output int slot);
+    start_segment(name, slot);
+    event_at = -1;
+    match_start(MATCH_SKIP, slot, slot);
+    ready_mode = mode;
+    start_feed(slot);
+    finish_dropped(what);
+    ready_mode = READY_ALWAYS;
+    count_dropped(slot, what);
+    show_dropped(what, slot);
+  endtask
+
+  // A FIFO of 16 words that drains three words in every four cycles, which
+  // is a little slower than one stall in four but far from regular.
+  task automatic run_fifo_sink();
+    string names [0:2];
+    int slot;
+    int r0_total;
+    names = '{"steady_k1", "steady_k2", "steady_k4"};
+    r0_total = 0;
+    for (int c = 0; c < 3; c++) begin
+      sink_level = 0;
+      ready_count = 0;
+      run_sink(names[c], {"fifo ", names[c]}, READY_FIFO, slot);
+      r0_total += dropped_frames[0];
+      if (dropped_frames[0] != 0) begin
+        fail($sformatf("fifo %s: %0d R0 frames dropped behind a FIFO sink", names[c], dropped_frames[0]));
+      end
+    end
+    $display("FIGURE fifo_r0_dropped %0d", r0_total);
+  endtask
+
+  // The core reset clears the hold level that the segments before left, so
+  // that both streams start from level 0. The sink that raises trace_ready
+  // only with trace_valid never stalls a word, so its stream must match the
+  // one with trace_ready held high word for word and cycle for cycle.
+  task automatic run_sink_with_valid(input string name);
+    int slot;
+    int reference_words;
+    write_register(ADDR_CONTROL, 32'h0);
+    wait_idle({name, ": stop before the core reset"});
+    @(posedge clk);
+    #(clk_period_ns / 4.0);
+    rst_n = 1'b0;
+    repeat (16) @(posedge clk);
+    #(clk_period_ns / 4.0);
+    rst_n = 1'b1;
+    repeat (4) @(posedge clk);
+
+    start_segment(name, slot);
+    event_at = -1;
+    ready_mode = READY_ALWAYS;
+    match_start(MATCH_EXACT, slot, slot);
+    stream_mode = STREAM_KEEP;
+    stream_words = 0;
+    start_feed(slot);
+    finish_traces({name, " with trace_ready high"});
+    check_flags(4'h0, {name, " with trace_ready high: STATUS at the end"});
+    stream_mode = STREAM_OFF;
+    reference_words = stream_words;
+
+    start_segment(name, slot);
+    ready_mode = READY_WITH_VALID;
+    match_start(MATCH_EXACT, slot, slot);
+    stream_mode = STREAM_COMPARE;
+    stream_words = 0;
+    stream_errors = 0;
+    start_feed(slot);
+    finish_traces({name, " with trace_ready from trace_valid"});
+    ready_mode = READY_ALWAYS;
+    stream_mode = STREAM_OFF;
+    check_flags(4'h0, {name, " with trace_ready from trace_valid: STATUS at the end"});
+    $display("%s with trace_ready from trace_valid: %0d of %0d words differ from the stream with trace_ready high,",
+             name, stream_errors, reference_words, " %0d stalls", stalled_cycles);
+    if (stream_words != reference_words) begin
+      fail($sformatf("%s with trace_ready from trace_valid: %0d trace words, %0d with trace_ready high", name,
+                     stream_words, reference_words));
+    end
+  endtask
+
+  // trace_ready is high until a few cycles after R0 frame 3 falls due, then
+  // low one cycle in four. The frames in flight were admitted at level 0, so
+  // an R0 frame may drop here by the rule, but never without its flag.
+  task automatic run_backpressure_step(input string name);
+    string lost;
+    int slot;
+    int step_sample;
+    start_segment(name, slot);
+    event_at = -1;
+    ready_mode = READY_ALWAYS;
+    step_sample = fed_index_of(slot, due_sample(slot, 0, 3));
+    if (points_of(slot, 0) != 512 || step_sample < 0 || frame_total[slot][0] < 8) begin
+      fail($sformatf("vectors: %s has no R0 frame 3 with frames after it", name));
+      return;
+    end
+    match_start(MATCH_SKIP, slot, slot);
+    start_feed(slot);
+    while (feed_active && feed_next <= step_sample) begin
+      @(posedge clk);
+    end
+    repeat (STEP_DELAY) @(posedge clk);
+    ready_period = 4;
+    ready_low_cycles = 1;
+    ready_count = 0;
+    ready_mode = READY_PATTERN;
+    finish_dropped({"step ", name});
+    ready_mode = READY_ALWAYS;
+    count_dropped(slot, {"step ", name});
+    show_dropped({"step ", name}, slot);
+
+    lost = "";
+    for (int f = 0; f < frame_total[slot][0]; f++) begin
+      if (frame_from[0][f] < 0) begin
+        lost = {lost, $sformatf(" %0d", f)};
+      end
+    end
+    $display("step %s: one stall in four from %0d cycles after R0 frame 3 falls due, R0 frames dropped:%s", name,
+             STEP_DELAY, lost == "" ? " none" : lost);
+    $display("FIGURE backpressure_step_r0_dropped %0d", dropped_frames[0]);
+  endtask
+
+  // trace_ready low for 64 cycles of every 256, which is one stall in four on
+  // average but comes in bursts as long as a window. The bursts start at
+  // cycle 0, 32, 160 or 192 of the pattern, counted from the first sample. At
+  // 160 and 192 a burst falls at the end of an R0 unload.
+  task automatic run_burst_backpressure(input string name);
+    int phases [0:3];
+    int slot;
+    int r0_total;
+    phases = '{0, 32, 160, 192};
+    r0_total = 0;
+    for (int p = 0; p < 4; p++) begin
+      ready_period = 256;
+      ready_low_cycles = 64;
+      ready_count = (2 * 256 - phases[p] - 1) % 256;
+      run_sink(name, $sformatf("burst %0d %s", phases[p], name), READY_PATTERN, slot);
+      r0_total += dropped_frames[0];
+      if (dropped_frames[0] != 0) begin
+        fail($sformatf("burst %0d %s: %0d R0 frames dropped with bursts of 64 stalls in 256 cycles", phases[p], name,
+                       dropped_frames[0]));
+      end
+    end
+    $display("FIGURE burst_r0_dropped %0d", r0_total);
+  endtask
+
+  // trace_ready is low one cycle in four, so the hold level is 3 and a 512-point
+  // R0 frame at one bin per point carries an allowance of 192 cycles. Each
+  // 128-point R2 frame falls due in the passes of an R0 frame, with half 1 free
+  // and an R1 frame end ahead. R2 frame 0 finds the R0 frame's free time 21 to
+  // 46 cycles beyond that frame end and must wait until the R0 unload starts,
+  // so its R0 frame sends its first word within 8 cycles of the R0 frame before it.
+  // The gap before R2 frame 1 brings its check 64 cycles closer, so it is
+  // admitted at once and its load holds the R0 frame's passes by 56 to 85
+  // cycles, as in load_r2. A level of 2 admits R2 frame 0 at once, and a level
+  // of 4 or more keeps R2 frame 1 waiting.
+  task automatic run_level_hold(input string name);
+    int slot;
+    ready_period = 4;
+    ready_low_cycles = 1;
+    ready_count = 0;
+    ready_mode = READY_PATTERN;
+    start_segment(name, slot);
+    event_at = -1;
+    match_start(MATCH_EXACT, slot, slot);
+    start_feed(slot);
+    finish_traces(name);
+    ready_mode = READY_ALWAYS;
+    check_flags(4'h0, {name, ": STATUS at the end"});
+
+    if (points_of(slot, 2) != 128 || frame_total[slot][2] != 2) begin
+      fail($sformatf("vectors: %s has %0d R2 frames of %0d points, not two of 128", name, frame_total[slot][2],
+                     points_of(slot, 2)));
+      return;
+    end
+    for (int k = 0; k < 2; k++) begin
+      int due;
+      int frame;
+      int latency;
+      int reference;
+      int held;
+      due = due_sample(slot, 2, k);
+      frame = 0;
+      while (frame + 1 < frame_total[slot][0] && due_sample(slot, 0, frame + 1) <= due) begin
+        frame++;
+      end
+      if (frame < 1 || due_sample(slot, 0, frame) > due) begin
+        fail($sformatf("vectors: R2 frame %0d of %s falls due before the second R0 frame", k, name));
+        return;
+      end
+      latency = frame_start_cycle[0][frame] - feed_cycle[fed_index_of(slot, due_sample(slot, 0, frame))];
+      reference = frame_start_cycle[0][frame - 1] - feed_cycle[fed_index_of(slot, due_sample(slot, 0, frame - 1))];
+      held = latency - reference;
+      $display("%s: R0 frame %0d sends its first word %0d cycles after its due sample, %0d later than R0 frame %0d",
+               name, frame, latency, held, frame - 1);
+      if (k == 0 && (held < -8 || held > 8)) begin
+        fail($sformatf("%s: R0 frame %0d is held %0d cycles, R2 frame 0 must wait for its unload", name, frame,
+                       held));
+      end
+      if (k == 1 && (held < 56 || held > 85)) begin
+        fail($sformatf("%s: R0 frame %0d is held %0d cycles by the load of R2 frame 1, not 56 to 85", name, frame,
+                       held));
+      end
+    end
+  endtask
+
+  // trace_ready is low for 32 cycles of every 256, so a burst of up to 32
+  // stalls closes one window and the next three or four windows see none. The
+  // burst length must hold the run over those windows and fall by one in each.
+  // Starting the bursts at cycle 32 of the pattern puts one at the end of an R0
+  // unload, where a burst length taken from the last window alone drops an R0
+  // frame.
+  task automatic run_spaced_bursts(input string name);
+    int slot;
+    ready_period = 256;
+    ready_low_cycles = 32;
+    ready_count = (2 * 256 - 32 - 1) % 256;
+    run_sink(name, {"spaced bursts ", name}, READY_PATTERN, slot);
+    if (stalled_cycles == 0) begin
+      fail($sformatf("spaced bursts %s: no stall in %0d offered cycles", name, offered_cycles));
+    end
+    if (dropped_frames[0] != 0) begin
+      fail($sformatf("spaced bursts %s: %0d R0 frames dropped with bursts of 32 stalls in 256 cycles", name,
+                     dropped_frames[0]));
+    end
+  endtask
+
+  // Last R0 frame due by the due sample of R2 frame k, or -1 if there is none after R0 frame 0.
+  function automatic int r0_frame_before(input int slot, input int k);
+    int due;
+    int frame;
+    due = due_sample(slot, 2, k);
+    frame = 0;
+    while (frame + 1 < frame_total[slot][0] && due_sample(slot, 0, frame + 1) <= due) begin
+      frame++;
+    end
+    return (frame < 1 || due_sample(slot, 0, frame) > due) ? -1 : frame;
+  endfunction
+
+  function automatic int first_word_latency(input int slot, input int frame);
+    return frame_start_cycle[0][frame] - feed_cycle[fed_index_of(slot, due_sample(slot, 0, frame))];
+  endfunction
+
+  // trace_ready is low two cycles in three, so every window counts 42 or 43
+  // stalls, the hold level is 15 and a 512-point R0 frame at one bin per
+  // point carries an allowance of 968 cycles. R2 frame 0 finds the R0 frame's
+  // free time 101 to 126 cycles beyond the R1 frame end and waits for the R0
+  // unload. At level 11 it would be admitted at once, hold the passes and take
+  // the half that R1 frame 0 needs. The gap of 200 cycles brings R2 frame 1
+  // 80 cycles inside, so it is admitted at once. R1 frame 1 holds the passes
+  // of R0 frame 6, so both checks take R0 frame 2 as the reference.
+  task automatic run_level_ceiling(input string name);
+    int slot;
+    int frame;
+    int reference;
+    int held;
+    ready_period = 3;
+    ready_low_cycles = 2;
+    ready_count = 0;
+    ready_mode = READY_PATTERN;
+    start_segment(name, slot);
+    event_at = -1;
+    match_start(MATCH_EXACT, slot, slot);
+    start_feed(slot);
+    finish_traces(name);
+    ready_mode = READY_ALWAYS;
+    check_flags(4'h0, {name, ": STATUS at the end"});
+
+    if (points_of(slot, 2) != 128 || frame_total[slot][2] != 2 || r0_frame_before(slot, 0) < 1) begin
+      fail($sformatf("vectors: %s has %0d R2 frames of %0d points, not two of 128 in R0 passes", name,
+                     frame_total[slot][2], points_of(slot, 2)));
+      return;
+    end
+    reference = first_word_latency(slot, r0_frame_before(slot, 0) - 1);
+    for (int k = 0; k < 2; k++) begin
+      frame = r0_frame_before(slot, k);
+      if (frame < 1) begin
+        fail($sformatf("vectors: R2 frame %0d of %s falls due before the second R0 frame", k, name));
+        return;
+      end
+      held = first_word_latency(slot, frame) - reference;
+      $display("%s: R0 frame %0d sends its first word %0d cycles later than R0 frame %0d after its due sample", name,
+               frame, held, r0_frame_before(slot, 0) - 1);
+      if (k == 0 && (held < -8 || held > 8)) begin
+        fail($sformatf("%s: R0 frame %0d is held %0d cycles, R2 frame 0 must wait for its unload at level 15",
+                       name, frame, held));
+      end
+      if (k == 1 && (held < 56 || held > 85)) begin
+        fail($sformatf("%s: R0 frame %0d is held %0d cycles by the load of R2 frame 1, not 56 to 85", name, frame,
+                       held));
+      end
+    end
+  endtask
+
+  // The first window after a core reset holds 41 stalls, the last of them in
+  // its 64th offered cycle, so the level rises to 15 and falls by one in each
+  // of the seven windows left in the unload of R0 frame 0. At level 8 R2 frame
+  // 0 finds the free time of R0 frame 1 21 to 46 cycles beyond the R1 frame end
+  // and waits. A window that closes one offered cycle early counts 40 stalls,
+  // gives level 7 and admits the frame at once, so its load holds the passes.
+  // R0 at 512 points and one bin per point, R1 at 512 and four, R2 at 256 and
+  // four; R2 frame 0 falls due in the passes of R0 frame 7 with half 1 free.
+  // In first_r2 trace_ready is low one cycle in four (hold level 3): R2
+  // frame 0 becomes the candidate with its finish beyond the R1 frame end, and
+  // at its first check the R0 frame's free time with the candidate's load is
+  // 85 cycles beyond that end, so it must wait until the R0 unload starts. A
+  // free time without the candidate's load, 69 cycles inside, would admit it
+  // and hold R0 frame 7 by its load. In finish_r2 trace_ready is low one
+  // cycle in ten (hold level 1, burst length 1): the finish with R2's own
+  // allowance of 32 cycles lies 2 cycles before the R1 frame end, so R2 frame
+  // 0 is admitted at once and its load holds the passes of R0 frame 7; an
+  // allowance 32 cycles longer would make it wait.
+  task automatic run_first_check(input string name, input int period, input int low, input bit admitted);
+    int slot;
+    int frame;
+    int held;
+    ready_period = period;
+    ready_low_cycles = low;
+    ready_count = 0;
+    ready_mode = READY_PATTERN;
+    start_segment(name, slot);
+    event_at = -1;
+    match_start(MATCH_EXACT, slot, slot);
+    start_feed(slot);
+    finish_traces(name);
+    ready_mode = READY_ALWAYS;
+    check_flags(4'h0, {name, ": STATUS at the end"});
+
+    frame = r0_frame_before(slot, 0);
+    if (points_of(slot, 2) != 256 || frame_total[slot][2] != 1 || frame != 7) begin
+      fail($sformatf("vectors: %s has %0d R2 frames of %0d points, not one of 256 in the passes of R0 frame 7", name,
+                     frame_total[slot][2], points_of(slot, 2)));
+      return;
+    end
+    held = first_word_latency(slot, frame) - first_word_latency(slot, frame - 1);
+    $display("%s: R0 frame %0d sends its first word %0d cycles later than R0 frame %0d after its due sample", name,
+             frame, held, frame - 1);
+    if (!admitted && (held < -8 || held > 8)) begin
+      fail($sformatf("%s: R0 frame %0d is held %0d cycles, R2 frame 0 must wait for its unload", name, frame, held));
+    end
+    if (admitted && (held < 116 || held > 146)) begin
+      fail($sformatf("%s: R0 frame %0d is held %0d cycles, not 116 to 146 by the load of R2 frame 0", name, frame,
+                     held));
+    end
+  endtask
+
+  task automatic run_reset_window(input string name);
+    int slot;
+    int frame;
+    int held;
+    write_register(ADDR_CONTROL, 32'h0);
+    wait_idle({name, ": stop before the core reset"});
+    @(posedge clk);
+    #(clk_period_ns / 4.0);
+    rst_n = 1'b0;
+    repeat (16) @(posedge clk);
+    #(clk_period_ns / 4.0);
+    rst_n = 1'b1;
+    repeat (4) @(posedge clk);
+
+    stall_start = 23;
+    stall_stop = 64;
+    ready_mode = READY_OFFERED;
+    start_segment(name, slot);
+    event_at = -1;
+    match_start(MATCH_EXACT, slot, slot);
+    start_feed(slot);
+    finish_traces(name);
+    ready_mode = READY_ALWAYS;
+    check_flags(4'h0, {name, ": STATUS at the end"});
+    if (stalled_cycles != stall_stop - stall_start) begin
+      fail($sformatf("%s: %0d stalls, not %0d in offered cycles %0d to %0d", name, stalled_cycles,
+                     stall_stop - stall_start, stall_start, stall_stop - 1));
+    end
+
+    frame = r0_frame_before(slot, 0);
+    if (points_of(slot, 2) != 128 || frame_total[slot][2] != 1 || frame != 1) begin
+      fail($sformatf("vectors: %s has %0d R2 frames of %0d points, not one of 128 in the passes of R0 frame 1", name,
+                     frame_total[slot][2], points_of(slot, 2)));
+      return;
+    end
+    held = first_word_latency(slot, 1) - first_word_latency(slot, 0);
+    $display("%s: R0 frame 1 sends its first word %0d cycles later than R0 frame 0 after its due sample", name, held);
+    if (held < -8 || held > 8) begin
+      fail($sformatf("%s: R0 frame 1 is held %0d cycles, R2 frame 0 must wait for its unload at level 8", name,
+                     held));
+    end
+  endtask
+
   // A low pulse on rst_n over a single clk edge, with the engine idle and ENABLE
   // set. Whether or not the core goes through its reset, the engine must start
   // anew with the settings of the case and no decimator history. The pulse
@@ -1963,6 +2540,396 @@
     check_flags(4'h0, {name, ": STATUS at the end"});
   endtask
 
+  // REAL TIME WITH TRACE_READY HIGH
+  localparam int REAL_TIME_CYCLES = 100000;
+
+  // Cycles from sample 0 at in_data to the fed sample index.
+  function automatic int sample_offset(input int slot, input int index);
+    int cycles;
+    cycles = 0;
+    for (int i = 1; i <= index; i++) begin
+      cycles += int'(case_gap[slot * MAX_SAMPLES + i]);
+    end
+    return cycles;
+  endfunction
+
+  // With trace_ready high no frame may drop in any resolution. The frames that
+  // did not arrive are listed before the flags are read.
+  task automatic run_every_frame(input string name);
+    logic [31:0] status;
+    string missing [0:2];
+    int slot;
+    start_segment(name, slot);
+    if (sample_offset(slot, sample_count(slot) - 1) < REAL_TIME_CYCLES) begin
+      fail($sformatf("vectors: the samples of %s span fewer than %0d clk cycles", name, REAL_TIME_CYCLES));
+    end
+    event_at = -1;
+    ready_mode = READY_ALWAYS;
+    match_start(MATCH_SKIP, slot, slot);
+    start_feed(slot);
+    finish_dropped(name);
+    read_status(status);
+
+    for (int r = 0; r < 3; r++) begin
+      missing[r] = "";
+      for (int f = 0; f < frame_total[slot][r]; f++) begin
+        if (frame_from[r][f] < 0) begin
+          missing[r] = {missing[r], $sformatf(" %0d", f)};
+        end
+      end
+      $display("%s R%0d: %0d of %0d frames received", name, r, frames_received[r], frame_total[slot][r]);
+    end
+    $display("%s: %0d clk cycles from the first sample to idle, OVERFLOW %03b", name, clk_cycle - feed_cycle[0],
+             status[2:0]);
+    for (int r = 0; r < 3; r++) begin
+      if (missing[r] != "") begin
+        fail($sformatf("%s: R%0d frames dropped with trace_ready high:%s", name, r, missing[r]));
+      end
+    end
+    check_flags(4'h0, {name, ": STATUS at the end"});
+  endtask
+
+  // MEASURING RUN
+  // Reserved codes read back as the nearest legal one.
+  function automatic logic [31:0] legal_config(input logic [31:0] value);
+    logic [31:0] legal;
+    legal = value & 32'h0001_3373;
+    if (legal[6:4] > 3'd4) begin
+      legal[6:4] = 3'd4;
+    end
+    if (legal[9:8] == 2'd3) begin
+      legal[9:8] = 2'd2;
+    end
+    if (legal[13:12] == 2'd3) begin
+      legal[13:12] = 2'd2;
+    end
+    return legal;
+  endfunction
+
+  int   count_exponent [0:2];
+
+  // Frames of the measuring run are framed and counted, but not compared.
+  task automatic count_word(input logic [47:0] word);
+    int r;
+    r = int'(word[47:46]);
+    if (!enabled_of(match_slot, r)) begin
+      fail($sformatf("trace word %s of a resolution that is off", describe(word)));
+      return;
+    end
+    if (!frame_open[r]) begin
+      frame_open[r] = 1'b1;
+      frame_word[r] = 0;
+      count_exponent[r] = int'(word[45:41]);
+    end
+    if (int'(word[40:32]) != frame_word[r] || int'(word[45:41]) != count_exponent[r] || word[45:41] > 14) begin
+      fail($sformatf("R%0d frame %0d point %0d of exponent %0d: got %s", r, frame_next[r], frame_word[r],
+                     count_exponent[r], describe(word)));
+      frame_open[r] = 1'b0;
+      return;
+    end
+    frame_word[r]++;
+    if (frame_word[r] == frame_points[match_slot][r]) begin
+      frame_open[r] = 1'b0;
+      frame_next[r]++;
+      frames_received[r]++;
+    end
+  endtask
+
+  // The settings come from +config0..2 (hexadecimal) and +phase0..2 (decimal),
+  // each defaulting to its reset value, on the fixed stream of the case. The
+  // REALTIME line is printed before the checks of counts and flags, so a failing
+  // run still gives its figures. A frame with slack that ends the stream still
+  // waiting may never be admitted, so only frames whose slack ended inside the
+  // stream must have arrived or set their flag.
+  task automatic run_realtime();
+    logic [31:0] given [0:2];
+    int phase [0:2];
+    int due [0:2];
+    int settled [0:2];
+    logic [31:0] status;
+    given = '{RES_CONFIG_RESET, RES_CONFIG_RESET, RES_CONFIG_RESET};
+    phase = '{0, 176, 688};
+    void'($value$plusargs("config0=%h", given[0]));
+    void'($value$plusargs("config1=%h", given[1]));
+    void'($value$plusargs("config2=%h", given[2]));
+    void'($value$plusargs("phase0=%d", phase[0]));
+    void'($value$plusargs("phase1=%d", phase[1]));
+    void'($value$plusargs("phase2=%d", phase[2]));
+    for (int r = 0; r < 3; r++) begin
+      if (phase[r] < 0 || phase[r] > 4095) begin
+        fail($sformatf("realtime: +phase%0d=%0d does not fit RES_PHASE", r, phase[r]));
+        return;
+      end
+      case_config[r] = legal_config(given[r]);
+      case_config[3 + r] = 32'(phase[r]);
+      frame_points[0][r] = points_of(0, r) / bins_of(0, r);
+    end
+
+    watchdog_cycles = clk_cycle + 40000 + 10 * sample_count(0);
+    power_on();
+    check_reset_values();
+    read_expect(ADDR_STATUS, 32'h0, '1, "STATUS after reset");
+    load_tables(0);
+    for (int r = 0; r < 3; r++) begin
+      write_register(res_config_address(r), given[r]);
+      write_register(res_phase_address(r), case_config[3 + r]);
+    end
+    for (int r = 0; r < 3; r++) begin
+      read_expect(res_config_address(r), case_config[r], '1, $sformatf("RES_CONFIG %0d", r));
+      read_expect(res_phase_address(r), case_config[3 + r], '1, $sformatf("RES_PHASE %0d", r));
+    end
+    write_register(ADDR_CONTROL, 32'h1);
+    wait_running();
+    read_expect(ADDR_STATUS, 32'h100, 32'h70f, "STATUS after the start");
+
+    event_at = -1;
+    ready_mode = READY_ALWAYS;
+    match_start(MATCH_COUNT, 0, 0);
+    start_feed(0);
+    finish_dropped("realtime");
+    read_status(status);
+
+    for (int r = 0; r < 3; r++) begin
+      due[r] = frames_due(0, r, accepted_total[0]);
+      settled[r] = 0;
+      for (int k = 0; k < due[r]; k++) begin
+        if (slack_end_sample(0, r, k) < accepted_total[0] || points_of(0, r) == 512) begin
+          settled[r]++;
+        end
+      end
+      $display("realtime: R%0d %0d of %0d frames received, %0d of them past their slack", r, frames_received[r],
+               due[r], settled[r]);
+    end
+    $display("REALTIME %08h %08h %08h %0d %0d %0d overflow %03b words %0d", given[0], given[1], given[2], phase[0],
+             phase[1], phase[2], status[2:0], words_received);
+
+    if (status[STATUS_INPUT_OVERRUN] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b0) begin
+      fail($sformatf("realtime: STATUS %08h at the end", status));
+    end
+    for (int r = 0; r < 3; r++) begin
+      if (frames_received[r] > due[r]) begin
+        fail($sformatf("realtime: R%0d sent %0d frames, %0d were due", r, frames_received[r], due[r]));
+      end
+      if (status[r] === 1'b1 && frames_received[r] == due[r]) begin
+        fail($sformatf("realtime: OVERFLOW[%0d] set, but all %0d frames of R%0d arrived", r, due[r], r));
+      end
+      if (status[r] !== 1'b1 && frames_received[r] < settled[r]) begin
+        fail($sformatf("realtime: OVERFLOW[%0d] clear, but R%0d sent %0d frames and %0d were past their slack", r,
+                       r, frames_received[r], settled[r]));
+      end
+    end
+  endtask
+
+  // CONFIGURATION RESET AT A GRANT
+  localparam int GRANT_FRAME = 1;           // R0 frame of grant_reset whose grant the sweep crosses
+  localparam int SLACK_FRAME = 2;           // R0 frame of slack_reset that waits in its slack
+  localparam int SLACK_STALL = 470;         // offered cycles with trace_ready low from the first word
+  localparam int SLACK_WAIT = 100;          // clk cycles that the slack frame must wait at least
+
+  int   sweep_steps;
+
+  // The engine is stopped and the case's tables are loaded. Each step then
+  // starts it with the case's settings, which the configuration reset clears.
+  task automatic prepare_sweep(input string name, output int slot);
+    slot = 1 - table_slot;
+    watchdog_cycles = clk_cycle + 40000;
+    write_register(ADDR_CONTROL, 32'h0);
+    wait_idle({name, ": stop before the case"});
+    load_case(name, slot);
+    change_tables(slot);
+    inject_after = -1;
+    mark_sample = -1;
+    event_at = -1;
+    sweep_steps = 0;
+  endtask
+
+  // One step of a sweep. The feed starts shift clk cycles after the start, and
+  // cfg_rst_n falls a quarter cycle into the clk cycle fall cycles after the one
+  // in which sample 0 is at in_data, for hold cfg_clk edges. A stall of
+  // stall_stop offered cycles from the first word keeps trace_ready low. The
+  // frames granted before the reset must finish whole and in order, and none
+  // may be cut or flagged. The step gives the number of R0 frames received and
+  // the cfg_clk phase of sample 0.
+  task automatic reset_step(input string name, input int slot, input int fall, input int hold, input int shift,
+                            input int stall, output int received, output int phase);
+    int target;
+    watchdog_cycles = clk_cycle + 20000 + 10 * sample_count(slot);
+    sweep_steps++;
+    start_engine(slot);
+    stall_start = 0;
+    stall_stop = stall;
+    ready_mode = (stall > 0) ? READY_OFFERED : READY_ALWAYS;
+    match_start(MATCH_EXACT, slot, slot);
+    repeat (shift) begin
+      @(posedge clk);
+      after_edge();
+    end
+    start_feed(slot);
+    wait (feed_next > 0);
+    phase = feed_cycle[0] % 2;
+    target = feed_cycle[0] + fall;
+    $display("%s step %0d: cfg_rst_n falls %0d cycles after sample 0, phase %0d, %0d cfg_clk cycles low", name,
+             sweep_steps, fall, phase, hold);
+    if (clk_cycle >= target) begin
+      fail($sformatf("%s: the fall %0d cycles after sample 0 has passed", name, fall));
+      return;
+    end
+    while (clk_cycle < target) begin
+      @(posedge clk);
+      after_edge();
+    end
+
+    #(clk_period_ns / 8.0);
+    cfg_rst_n = 1'b0;
+    axi_abort = 1'b1;
+    repeat (hold) @(posedge cfg_clk);
+    #(clk_period_ns / 4.0);
+    cfg_rst_n = 1'b1;
+    axi_abort = 1'b0;
+    feed_stop = 1'b1;
+    wait_feed_done();
+    read_expect(ADDR_CONTROL, 32'h0, '1, {name, ": CONTROL after the configuration reset"});
+    read_expect(res_config_address(0), RES_CONFIG_RESET, '1, {name, ": RES_CONFIG 0 after the configuration reset"});
+
+    wait_idle({name, ": frames in flight over the configuration reset"});
+    repeat (200) @(posedge clk);
+    ready_mode = READY_ALWAYS;
+    for (int r = 0; r < 3; r++) begin
+      if (frame_open[r]) begin
+        fail($sformatf("%s: R%0d frame %0d stops at point %0d after the configuration reset", name, r,
+                       frame_next[r], frame_word[r]));
+      end
+    end
+    received = frame_next[0];
+    check_flags(4'h0, {name, ": STATUS after the configuration reset"});
+  endtask
+
+  // Falls from cycle center + first to center + last (counted from sample 0),
+  // at both cfg_clk phases of the feed and for 2, 3 and 4 cfg_clk cycles low.
+  // Frame k, granted near center, must either be missing or arrive whole with
+  // the case's bins and detector, and no later frame may come. Each phase must
+  // see both outcomes, or the sweep missed the grant.
+  task automatic sweep_grant(input string name, input int slot, input int k, input int center, input int first,
+                             input int last, input string what, input int stall);
+    string outcome;
+    int received;
+    int phase;
+    bit missing_seen [0:1];
+    bit whole_seen [0:1];
+    missing_seen = '{1'b0, 1'b0};
+    whole_seen = '{1'b0, 1'b0};
+    for (int shift = 0; shift < 2; shift++) begin
+      for (int hold = 2; hold <= 4; hold++) begin
+        outcome = "";
+        for (int offset = first; offset <= last; offset++) begin
+          reset_step(name, slot, center + offset, hold, shift, stall, received, phase);
+          if (received != k && received != k + 1) begin
+            fail($sformatf("%s: %0d R0 frames arrived over a configuration reset %0d cycles from %s", name,
+                           received, offset, what));
+          end
+          missing_seen[phase] |= (received == k);
+          whole_seen[phase] |= (received == k + 1);
+          outcome = {outcome, (received == k) ? "-" : "#"};
+        end
+        $display("%s: R0 frame %0d (# arrived, - missing) over falls %0d to %0d cycles from %s, phase %0d, %0d cfg_clk cycles low: %s",
+                 name, k, first, last, what, phase, hold, outcome);
+      end
+    end
+    for (int p = 0; p < 2; p++) begin
+      if (!missing_seen[p] || !whole_seen[p]) begin
+        fail($sformatf("vectors: %s at phase %0d never %s R0 frame %0d", name, p,
+                       missing_seen[p] ? "loses" : "sends", k));
+      end
+    end
+  endtask
+
+  // R0 alone at 64 points, four bins per point and the average detector. The
+  // configuration reset sweeps across the cycle in which the last sample of
+  // R0 frame 1 is at in_data, where its load is granted. A frame granted with
+  // the reset values (64 points of one bin, peak) fails the comparison.
+  task automatic run_grant_reset(input string name);
+    int slot;
+    int due;
+    prepare_sweep(name, slot);
+    due = fed_index_of(slot, due_sample(slot, 0, GRANT_FRAME));
+    if (points_of(slot, 0) != 64 || bins_of(slot, 0) != 4 || enabled_of(slot, 1) || enabled_of(slot, 2)
+        || frame_total[slot][0] < GRANT_FRAME + 2 || due < 0) begin
+      fail($sformatf("vectors: %s is not R0 alone at 64 points and four bins, with frames after frame %0d", name,
+                     GRANT_FRAME));
+      return;
+    end
+    sweep_grant(name, slot, GRANT_FRAME, sample_offset(slot, due), -4, 6, "its due sample", 0);
+    $display("%s: %0d steps", name, sweep_steps);
+  endtask
+
+  // R0 alone at 64 points, two bins per point. trace_ready is low from the
+  // first word for SLACK_STALL offered cycles, so R0 frames 0 and 1 hold both
+  // halves and frame 2 waits in its slack until a half is free. A step without
+  // a reset gives the cycle of frame 2's first word. The fall from which frame
+  // 2 arrives is found by halving between its due sample and that word, and
+  // must lie SLACK_WAIT cycles or more after the due sample. The sweep then
+  // crosses that grant.
+  task automatic run_slack_reset(input string name);
+    int slot;
+    int due;
+    int first_word;
+    int early;
+    int late;
+    int middle;
+    int received;
+    int phase;
+    prepare_sweep(name, slot);
+    due = fed_index_of(slot, due_sample(slot, 0, SLACK_FRAME));
+    if (points_of(slot, 0) != 64 || bins_of(slot, 0) != 2 || enabled_of(slot, 1) || enabled_of(slot, 2)
+        || frame_total[slot][0] < SLACK_FRAME + 2 || due < 0) begin
+      fail($sformatf("vectors: %s is not R0 alone at 64 points and two bins, with frames after frame %0d", name,
+                     SLACK_FRAME));
+      return;
+    end
+
+    // reference without a reset
+    watchdog_cycles = clk_cycle + 20000 + 10 * sample_count(slot);
+    start_engine(slot);
+    stall_start = 0;
+    stall_stop = SLACK_STALL;
+    ready_mode = READY_OFFERED;
+    match_start(MATCH_EXACT, slot, slot);
+    start_feed(slot);
+    finish_traces(name);
+    ready_mode = READY_ALWAYS;
+    check_flags(4'h0, {name, ": STATUS at the end"});
+    first_word = frame_start_cycle[0][SLACK_FRAME] - feed_cycle[0];
+    write_register(ADDR_CONTROL, 32'h0);
+    wait_idle({name, ": stop after the reference"});
+
+    // the grant lies between the due sample and the first word
+    early = sample_offset(slot, due);
+    late = first_word;
+    reset_step(name, slot, early, 3, 0, SLACK_STALL, received, phase);
+    if (received != SLACK_FRAME) begin
+      fail($sformatf("vectors: %s sends R0 frame %0d over a reset in the cycle of its due sample", name, SLACK_FRAME));
+      return;
+    end
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      reset_step(name, slot, middle, 3, 0, SLACK_STALL, received, phase);
+      if (received > SLACK_FRAME) begin
+        late = middle;
+      end else begin
+        early = middle;
+      end
+    end
+    $display("%s: R0 frame %0d arrives from a fall %0d cycles after its due sample on, and its first word comes %0d cycles after it",
+             name, SLACK_FRAME, late - sample_offset(slot, due), first_word - sample_offset(slot, due));
+    if (late - sample_offset(slot, due) < SLACK_WAIT) begin
+      fail($sformatf("vectors: %s: R0 frame %0d is granted within %0d cycles of its due sample", name, SLACK_FRAME,
+                     SLACK_WAIT));
+      return;
+    end
+    sweep_grant(name, slot, SLACK_FRAME, late, -6, 4, "the first fall that it survives", SLACK_STALL);
+    $display("%s: %0d steps", name, sweep_steps);
+  endtask
+
   // MAIN
   initial begin
     failures = 0;
@@ -1980,7 +2947,7 @@
     cfg_rst_n = 1'b0;
     in_valid = 1'b0;
     in_data = 32'h0;
-    trace_ready = 1'b1;
+    ready_register = 1'b1;
     axi_awvalid = 1'b0;
     axi_awaddr = 12'h0;
     axi_wvalid = 1'b0;
@@ -2002,6 +2969,12 @@
     mark_cycle = -1;
     match_active = 1'b0;
     ready_mode = READY_ALWAYS;
+    ready_low_cycles = 0;
+    ready_period = 4;
+    ready_count = 0;
+    sink_level = 0;
+    stream_mode = STREAM_OFF;
+    stream_words = 0;
     trace_checks_on = 1'b0;
     trace_loss_allowed = 1'b0;
     trace_quiet_from = 1.0e12;
@@ -2057,6 +3030,11 @@
       "onebin": begin
         run_exact("onebin", 0);
         run_unload_admit("unload_r2");
+        run_every_frame("onebin_64");
+        run_every_frame("onebin_512");
+        run_every_frame("fourbin_64");
+        run_every_frame("ahead_128");
+        run_segment("free_r1", 1'b0);
       end
       "sizes_a": begin
         run_exact("sizes_a", 0);
@@ -2075,15 +3053,33 @@
         run_reset_core();
         run_reset_pulse("reset_pulse");
       end
-      "reset_cfg":     run_reset_cfg();
+      "reset_cfg": begin
+        run_reset_cfg();
+        run_grant_reset("grant_reset");
+        run_slack_reset("slack_reset");
+      end
       "backpressure": begin
         run_backpressure();
         run_segment("deadline", 1'b1);
         run_slack_deadline("deadline_r2");
+        // the bench has the twelve runs that the sign-off allows, so these are segments
+        run_steady_backpressure();
+        run_heavy_backpressure("heavy");
+        run_sink_with_valid("steady_k1");
+        run_backpressure_step("steady_k1");
+        run_fifo_sink();
+        run_burst_backpressure("steady_k1");
+        run_level_hold("level_r2");
+        run_spaced_bursts("steady_k1");
+        run_level_ceiling("ceiling_r2");
+        run_first_check("first_r2", 4, 1, 1'b0);
+        run_first_check("finish_r2", 10, 1, 1'b1);
+        run_reset_window("window_r2");
       end
       "tables":        run_tables();
       "config_change": run_config_change();
       "overrun":       run_overrun();
+      "realtime":      run_realtime();
       default:         fail($sformatf("unknown run +test=%s", test_name));
     endcase
     finish_run();
