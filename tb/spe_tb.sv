`timescale 1ns / 1ps

module spe_tb;

  // LIMITS
  localparam int MAX_SAMPLES = 32768;       // per case slot
  localparam int MAX_WORDS = 65536;         // trace words of one resolution in one case
  localparam int MAX_FRAMES = 1024;
  localparam int AXI_TIMEOUT = 3000;        // cfg_clk cycles for one handshake
  localparam int TRACE_TIMEOUT = 20000;     // clk cycles after the last sample
  localparam int SPARE_WORD = 448;          // window words 384..511 are never read by a load
  localparam int STALL_SAMPLES = 800;       // trace_ready low from the event sample on
  localparam int DROP_LATENCY = 6;          // R0 samples from a slack drop to OVERFLOW in STATUS

  localparam logic [47:0] END_MARKER = 48'hffff_ffff_ffff;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TWIDDLE = 12'h400;
  localparam logic [11:0] ADDR_WINDOW = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5350_4501;
  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_0933;
  localparam logic [31:0] RES_CONFIG_RESET = 32'h0001_0043;

  localparam int STATUS_INPUT_OVERRUN = 3;
  localparam int STATUS_RUNNING = 8;
  localparam int STATUS_BUSY = 9;
  localparam int STATUS_CORE_RESET = 10;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // TRACE MATCHING AND READY MODES
  localparam int MATCH_EXACT = 0;           // frames in order, none missing
  localparam int MATCH_EITHER = 1;          // each frame from slot 0 or slot 1, never back to slot 0
  localparam int MATCH_SKIP = 2;            // frames in order, dropped frames skipped

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  // PORTS
  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        in_valid;
  logic [31:0] in_data;
  wire         trace_valid;
  wire  [47:0] trace_data;
  logic        trace_ready;
  logic        axi_awvalid;
  wire         axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [11:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  spe dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .trace_ready (trace_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string test_name;
  real   clk_period_ns;
  bit    keep_going;
  int    failures;
  int    clk_cycle;
  int    watchdog_cycles;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s [run %s, %0.3f ns, clk cycle %0d]", reason, test_name, $realtime, clk_cycle);
    failures++;
    if (!keep_going) begin
      $fatal(1, "stopped at the first failed check");
    end
  endfunction

  task automatic finish_run();
    if (failures != 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $fatal(1, "run failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // CLOCKS
  // Both clocks are set in one process, so their common rising edges fall in one
  // time step and no register sees the other domain's new value. The bench samples
  // at the rising edge and drives an eighth of a clk cycle later, because some
  // simulators let the design see a write made by a process resumed at that edge.
  real clk_edge_time;

  task automatic after_edge();
    #(clk_period_ns / 8.0);
  endtask

  task automatic away_from_edge();
    if ($realtime == clk_edge_time) begin
      after_edge();
    end
  endtask

  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 13.333;
    end
    clk = 1'b0;
    cfg_clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period_ns / 2.0;
      #(edge_time - $realtime);
      if (!clk) begin
        clk_edge_time = $realtime;
      end
      clk = ~clk;
      if (clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  initial begin
    clk_cycle = 0;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // WATCHDOG
  initial begin
    watchdog_cycles = 400000;
    wait (clk_cycle > 0);
    forever begin
      @(posedge clk);
      if (clk_cycle > watchdog_cycles) begin
        keep_going = 1'b0;
        fail($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_cycles));
      end
    end
  end

  // CASE DATA
  // Two slots: the case that runs first and a second one (alternate or restart).
  logic [31:0] case_config [0:15];
  logic [31:0] case_sample [0:2*MAX_SAMPLES-1];
  logic [31:0] case_gap [0:2*MAX_SAMPLES-1];
  logic [31:0] case_twiddle [0:511];
  logic [31:0] case_window [0:1023];
  logic [47:0] case_trace [0:6*MAX_WORDS-1];
  string       case_name [0:1];
  int          frame_points [0:1][0:2];
  int          frame_total [0:1][0:2];
  int          accepted_total [0:1];

  function automatic int trace_base(input int slot, input int r);
    return (slot * 3 + r) * MAX_WORDS;
  endfunction

  function automatic int sample_count(input int slot);
    return int'(case_config[slot * 8 + 6]);
  endfunction

  function automatic int event_sample_of(input int slot);
    return int'(case_config[slot * 8 + 7]);
  endfunction

  function automatic int points_of(input int slot, input int r);
    return 64 << case_config[slot * 8 + r][1:0];
  endfunction

  function automatic int hop_of(input int slot, input int r);
    int overlap;
    overlap = int'(case_config[slot * 8 + r][6:4]);
    if (overlap > 4) begin
      overlap = 4;
    end
    return points_of(slot, r) - points_of(slot, r) * overlap / 8;
  endfunction

  function automatic int bins_of(input int slot, input int r);
    int code;
    code = int'(case_config[slot * 8 + r][9:8]);
    if (code > 2) begin
      code = 2;
    end
    return 1 << code;
  endfunction

  function automatic bit enabled_of(input int slot, input int r);
    return case_config[slot * 8 + r][16];
  endfunction

  function automatic int phase_of(input int slot, input int r);
    return int'(case_config[slot * 8 + 3 + r][11:0]);
  endfunction

  // First sample of resolution r that counts for framing.
  function automatic int first_index(input int slot, input int r);
    int step;
    int index;
    step = 1 << (2 * r);
    index = 0;
    while (index * step + step - 1 < phase_of(slot, r)) begin
      index++;
    end
    return index;
  endfunction

  // R0 sample (counted in accepted samples) at which frame k of r falls due.
  function automatic int due_sample(input int slot, input int r, input int k);
    int step;
    step = 1 << (2 * r);
    return (first_index(slot, r) + points_of(slot, r) - 1 + k * hop_of(slot, r)) * step + step - 1;
  endfunction

  // R0 sample that writes sample b(k) + 512 - N of r. A frame with slack that
  // has not been granted when this sample is written is dropped.
  function automatic int slack_end_sample(input int slot, input int r, input int k);
    int step;
    step = 1 << (2 * r);
    return (first_index(slot, r) + 511 + k * hop_of(slot, r)) * step + step - 1;
  endfunction

  // Frames of r that are due once the first accepted R0 samples have arrived.
  function automatic int frames_due(input int slot, input int r, input int accepted);
    int produced;
    int span;
    if (!enabled_of(slot, r)) begin
      return 0;
    end
    produced = accepted >> (2 * r);
    span = produced - first_index(slot, r) - points_of(slot, r);
    if (span < 0) begin
      return 0;
    end
    return span / hop_of(slot, r) + 1;
  endfunction

  // A sample counts if it comes at least six cycles after the previous accepted one.
  function automatic int accepted_among(input int slot, input int fed);
    int count;
    int since;
    count = 0;
    since = 0;
    for (int i = 0; i < fed; i++) begin
      if (i == 0) begin
        count = 1;
        since = 0;
      end else begin
        since = since + int'(case_gap[slot * MAX_SAMPLES + i]);
        if (since >= 6) begin
          count++;
          since = 0;
        end
      end
    end
    return count;
  endfunction

  // Index of the fed sample that is accepted sample number target.
  function automatic int fed_index_of(input int slot, input int target);
    int count;
    int since;
    count = 0;
    since = 0;
    for (int i = 0; i < sample_count(slot); i++) begin
      if (i > 0) begin
        since = since + int'(case_gap[slot * MAX_SAMPLES + i]);
      end
      if (i == 0 || since >= 6) begin
        if (count == target) begin
          return i;
        end
        count++;
        since = 0;
      end
    end
    return -1;
  endfunction

  task automatic load_case(input string name, input int slot);
    string folder;
    int words;
    logic [47:0] word;
    logic [4:0] exponent;
    folder = {"tests/cases/", name, "/"};

    for (int i = 0; i < 8; i++) begin
      case_config[slot * 8 + i] = 32'hffff_ffff;
    end
    $readmemh({folder, "config.hex"}, case_config, slot * 8);
    if (sample_count(slot) < 1 || sample_count(slot) > MAX_SAMPLES) begin
      fail($sformatf("vectors: %sconfig.hex is missing or gives %0d samples", folder, sample_count(slot)));
      return;
    end
    if (event_sample_of(slot) >= sample_count(slot)) begin
      fail($sformatf("vectors: event sample %0d beyond the case", event_sample_of(slot)));
    end

    $readmemh({folder, "samples.hex"}, case_sample, slot * MAX_SAMPLES);
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      case_gap[slot * MAX_SAMPLES + i] = 32'hffff_ffff;
    end
    $readmemh({folder, "gaps.hex"}, case_gap, slot * MAX_SAMPLES);
    for (int i = 1; i < sample_count(slot); i++) begin
      if (case_gap[slot * MAX_SAMPLES + i] == 0 || case_gap[slot * MAX_SAMPLES + i] > 10000) begin
        fail($sformatf("vectors: %sgaps.hex word %0d is %0d", folder, i, case_gap[slot * MAX_SAMPLES + i]));
        return;
      end
    end
    $readmemh({folder, "twiddle.hex"}, case_twiddle, slot * 256);
    $readmemh({folder, "window.hex"}, case_window, slot * 512);
    accepted_total[slot] = accepted_among(slot, sample_count(slot));

    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < MAX_WORDS; i++) begin
        case_trace[trace_base(slot, r) + i] = 48'h0;
      end
      $readmemh($sformatf("%sexpected_r%0d.hex", folder, r), case_trace, trace_base(slot, r));
      words = -1;
      for (int i = 0; i < MAX_WORDS && words < 0; i++) begin
        if (case_trace[trace_base(slot, r) + i] === END_MARKER) begin
          words = i;
        end
      end
      if (words < 0) begin
        fail($sformatf("vectors: %sexpected_r%0d.hex is missing or has no end marker", folder, r));
        return;
      end
      frame_points[slot][r] = points_of(slot, r) / bins_of(slot, r);
      frame_total[slot][r] = enabled_of(slot, r) ? words / frame_points[slot][r] : 0;
      if (words != frame_total[slot][r] * frame_points[slot][r] || frame_total[slot][r] > MAX_FRAMES) begin
        fail($sformatf("vectors: R%0d of %s has %0d words, not whole frames of %0d points",
                       r, name, words, frame_points[slot][r]));
        return;
      end
      if (frame_total[slot][r] != frames_due(slot, r, accepted_total[slot])) begin
        fail($sformatf("vectors: R%0d of %s has %0d frames, the framing rule gives %0d from %0d accepted samples",
                       r, name, frame_total[slot][r], frames_due(slot, r, accepted_total[slot]), accepted_total[slot]));
      end
      for (int i = 0; i < words; i++) begin
        word = case_trace[trace_base(slot, r) + i];
        if (i % frame_points[slot][r] == 0) begin
          exponent = word[45:41];
        end
        if (word[47:46] != r || word[40:32] != i % frame_points[slot][r] || word[45:41] != exponent || exponent > 14) begin
          fail($sformatf("vectors: word %0d of R%0d of %s is %012h", i, r, name, word));
          return;
        end
      end
    end
  endtask

  // SAMPLE INPUT
  int   feed_slot;
  int   feed_next;            // samples driven so far
  bit   feed_active;
  bit   feed_stop;
  int   inject_after;         // a discarded extra sample follows this one (-1: none)
  int   event_at;
  bit   event_reached;
  int   mark_sample;          // the in_valid cycle of this sample is kept for the latency figure
  int   mark_cycle;
  int   feed_cycle [MAX_SAMPLES];   // clk cycle in which each sample was presented
  logic [31:0] noise_state;

  initial begin
    int edges;
    feed_active = 1'b0;
    forever begin
      wait (feed_active);
      for (int i = 0; i < sample_count(feed_slot); i++) begin
        edges = (i == 0) ? 1 : int'(case_gap[feed_slot * MAX_SAMPLES + i]);
        if (i > 0 && i - 1 == inject_after) begin
          repeat (3) begin
            @(posedge clk);
            after_edge();
            noise_state = xorshift(noise_state);
            in_valid = 1'b0;
            in_data = noise_state;
          end
          in_valid = 1'b1;
          in_data = ~noise_state;
        end
        repeat (edges) begin
          @(posedge clk);
          after_edge();
          noise_state = xorshift(noise_state);
          in_valid = 1'b0;
          in_data = noise_state;
        end
        if (feed_stop) begin
          break;
        end
        in_valid = 1'b1;
        in_data = case_sample[feed_slot * MAX_SAMPLES + i];
        feed_cycle[i] = clk_cycle;
        if (i == mark_sample) begin
          mark_cycle = clk_cycle;
        end
        if (i == event_at) begin
          event_reached = 1'b1;
        end
        feed_next = i + 1;
      end
      @(posedge clk);
      after_edge();
      in_valid = 1'b0;
      feed_active = 1'b0;
    end
  end

  task automatic start_feed(input int slot);
    feed_slot = slot;
    feed_next = 0;
    feed_stop = 1'b0;
    event_reached = 1'b0;
    feed_active = 1'b1;
  endtask

  task automatic wait_feed_done();
    wait (!feed_active);
  endtask

  task automatic wait_event();
    while (!event_reached) begin
      @(posedge clk);
      if (!feed_active && !event_reached) begin
        fail($sformatf("the sample feed ended before event sample %0d", event_at));
        return;
      end
    end
  endtask

  // TRACE CHECK
  int   match_mode;
  int   match_slot;
  int   alternate_slot;
  bit   match_active;
  int   frame_next [0:2];
  bit   frame_open [0:2];
  int   frame_word [0:2];
  int   frame_first [0:2];
  int   frame_last [0:2];
  bit   moved_on [0:2];                       // a frame from the alternate slot was seen
  bit   candidate [0:1][0:2][0:MAX_FRAMES-1];
  int   frame_from [0:2][0:MAX_FRAMES-1];     // slot each frame came from, -1 if not received
  int   frames_received [0:2];
  int   words_received;
  int   frame_zero_cycle;
  int   frame_start_cycle [0:2][0:MAX_FRAMES-1];   // cycle of each frame's first word, in exact matching

  int   ready_mode;
  logic [31:0] ready_state;
  bit   trace_checks_on;
  bit   trace_loss_allowed;
  real  trace_quiet_from;
  real  trace_quiet_until;
  real  trace_low_time;         // first edge after rst_n fell with trace_valid low
  logic last_trace_valid;
  logic last_trace_ready;
  logic [47:0] last_trace_data;

  function automatic logic [47:0] expected_word(input int slot, input int r, input int frame, input int word);
    return case_trace[trace_base(slot, r) + frame * frame_points[slot][r] + word];
  endfunction

  function automatic string describe(input logic [47:0] word);
    return $sformatf("%012h (R%0d exponent %0d point %0d power %0d)", word, word[47:46], word[45:41], word[40:32], word[31:0]);
  endfunction

  task automatic match_start(input int mode, input int slot, input int alternate);
    match_mode = mode;
    match_slot = slot;
    alternate_slot = alternate;
    for (int r = 0; r < 3; r++) begin
      frame_next[r] = 0;
      frame_open[r] = 1'b0;
      frame_word[r] = 0;
      moved_on[r] = 1'b0;
      frames_received[r] = 0;
      for (int f = 0; f < MAX_FRAMES; f++) begin
        frame_from[r][f] = -1;
        candidate[0][r][f] = 1'b0;
        candidate[1][r][f] = 1'b0;
      end
    end
    words_received = 0;
    frame_zero_cycle = -1;
    match_active = 1'b1;
  endtask

  // Frames cut off by a core reset: what arrived so far has already been compared.
  task automatic match_cut();
    for (int r = 0; r < 3; r++) begin
      frame_open[r] = 1'b0;
    end
  endtask

  function automatic bit match_complete();
    for (int r = 0; r < 3; r++) begin
      if (frame_open[r] || frame_next[r] < frame_total[match_slot][r]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic take_word(input logic [47:0] word);
    int r;
    int position;
    int done_frame;
    int done_variant;
    int variants;
    int slot;
    bit alive;
    r = int'(word[47:46]);
    words_received++;
    if (!match_active) begin
      fail($sformatf("trace word %s with no frame expected", describe(word)));
      return;
    end
    if (r == 3) begin
      fail($sformatf("trace word %s has resolution 3", describe(word)));
      return;
    end
    for (int other = 0; other < 3; other++) begin
      if (other != r && frame_open[other]) begin
        fail($sformatf("trace word %s inside frame %0d of R%0d at point %0d", describe(word), frame_next[other], other,
                       frame_word[other]));
        return;
      end
    end

    variants = (match_mode == MATCH_EITHER) ? 2 : 1;
    if (!frame_open[r]) begin
      if (word[40:32] != 0) begin
        fail($sformatf("R%0d frame %0d starts with %s, not point 0", r, frame_next[r], describe(word)));
        return;
      end
      if (frame_next[r] >= frame_total[match_slot][r]) begin
        fail($sformatf("R%0d sends a frame after its last expected frame (%0d): %s", r, frame_total[match_slot][r],
                       describe(word)));
        return;
      end
      frame_open[r] = 1'b1;
      frame_start_cycle[r][frame_next[r]] = clk_cycle;
      frame_word[r] = 0;
      frame_first[r] = frame_next[r];
      frame_last[r] = (match_mode == MATCH_SKIP) ? frame_total[match_slot][r] - 1 : frame_next[r];
      for (int f = frame_first[r]; f <= frame_last[r]; f++) begin
        candidate[0][r][f] = !moved_on[r];
        candidate[1][r][f] = (match_mode == MATCH_EITHER);
      end
    end

    position = frame_word[r];
    alive = 1'b0;
    done_frame = -1;
    done_variant = 0;
    for (int variant = 0; variant < variants; variant++) begin
      slot = (variant == 0) ? match_slot : alternate_slot;
      for (int f = frame_first[r]; f <= frame_last[r]; f++) begin
        if (candidate[variant][r][f]) begin
          if (position >= frame_points[slot][r] || expected_word(slot, r, f, position) !== word) begin
            candidate[variant][r][f] = 1'b0;
          end else begin
            alive = 1'b1;
            if (position == frame_points[slot][r] - 1 && (done_frame < 0 || f < done_frame)) begin
              done_frame = f;
              done_variant = variant;
            end
          end
        end
      end
    end

    if (!alive) begin
      if (match_mode == MATCH_EITHER) begin
        fail($sformatf("R%0d frame %0d point %0d: got %s, expected %s or %s", r, frame_next[r], position, describe(word),
                       describe(expected_word(match_slot, r, frame_next[r], position)),
                       describe(expected_word(alternate_slot, r, frame_next[r], position))));
      end else begin
        fail($sformatf("R%0d frame %0d point %0d: got %s, expected %s", r, frame_next[r], position, describe(word),
                       describe(expected_word(match_slot, r, frame_next[r], position))));
      end
      frame_open[r] = 1'b0;
      return;
    end
    frame_word[r] = position + 1;

    if (done_frame >= 0) begin
      for (int f = frame_first[r]; f <= frame_last[r]; f++) begin
        candidate[0][r][f] = 1'b0;
        candidate[1][r][f] = 1'b0;
      end
      frame_from[r][done_frame] = (done_variant == 0) ? match_slot : alternate_slot;
      if (done_variant == 1) begin
        moved_on[r] = 1'b1;
      end
      if (r == 0 && done_frame == 0) begin
        frame_zero_cycle = clk_cycle;
      end
      frame_next[r] = done_frame + 1;
      frame_open[r] = 1'b0;
      frames_received[r]++;
    end
  endtask

  function automatic logic next_trace_ready();
    case (ready_mode)
      READY_RANDOM: begin
        ready_state = xorshift(ready_state);
        return ready_state[7:6] != 2'b00;
      end
      READY_STALL: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (trace_checks_on) begin
      if ($isunknown(trace_valid)) begin
        fail("trace_valid is X");
      end else begin
        if (last_trace_valid && !last_trace_ready && !trace_loss_allowed) begin
          if (!trace_valid) begin
            fail($sformatf("trace_valid fell while trace_ready was low, word %s not taken", describe(last_trace_data)));
          end else if (trace_data !== last_trace_data) begin
            fail($sformatf("trace_data changed from %s to %s while trace_ready was low", describe(last_trace_data),
                           describe(trace_data)));
          end
        end
        if (!trace_valid && trace_low_time < 0.0 && $realtime > trace_quiet_from - 3.0 * clk_period_ns) begin
          trace_low_time = $realtime;
        end
        if (trace_valid && $realtime > trace_quiet_from && $realtime < trace_quiet_until) begin
          fail($sformatf("trace_valid high %0.3f ns after rst_n fell", $realtime - trace_quiet_from + 3.0 * clk_period_ns));
        end
        if (trace_valid && trace_ready) begin
          if ($isunknown(trace_data)) begin
            fail($sformatf("trace_data is %012h while transferred", trace_data));
          end else begin
            take_word(trace_data);
          end
        end
      end
    end
    last_trace_valid <= trace_valid;
    last_trace_ready <= trace_ready;
    last_trace_data <= trace_data;
    trace_ready <= next_trace_ready();
  end

  task automatic wait_traces(input string what);
    int waited;
    waited = 0;
    while (!match_complete()) begin
      @(posedge clk);
      waited++;
      if (waited > TRACE_TIMEOUT) begin
        for (int r = 0; r < 3; r++) begin
          if (frame_open[r] || frame_next[r] < frame_total[match_slot][r]) begin
            fail($sformatf("%s: R%0d stopped at frame %0d of %0d (point %0d of an open frame)", what, r, frame_next[r],
                           frame_total[match_slot][r], frame_open[r] ? frame_word[r] : 0));
          end
        end
        return;
      end
    end
  endtask

  // AXI MASTER
  bit   axi_abort;             // configuration reset: transfers are dropped
  logic [31:0] axi_ready_state;

  function automatic logic axi_ready_draw();
    axi_ready_state = xorshift(axi_ready_state);
    return axi_ready_state[9:8] != 2'b00;
  endfunction

  // One process serves each channel, so the transfer code exists once.
  bit          write_pending;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_lost;
  bit          read_pending;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_lost;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit lost);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_response;
    lost = write_lost;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit lost);
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    response = read_response;
    lost = read_lost;
  endtask

  initial begin
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;
    write_pending = 1'b0;
    forever begin
      wait (write_pending);
      away_from_edge();
      write_lost = 1'b0;
      write_response = 2'bxx;
      axi_awvalid = 1'b1;
      axi_awaddr = write_address;
      axi_wvalid = 1'b1;
      axi_wdata = write_data;
      axi_wstrb = write_strobe;
      axi_bready = 1'b0;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      while (!(address_done && data_done) && !write_lost) begin
        @(posedge cfg_clk);
        address_taken = axi_awvalid && axi_awready === 1'b1;
        data_taken = axi_wvalid && axi_wready === 1'b1;
        after_edge();
        if (address_taken) begin
          address_done = 1'b1;
          axi_awvalid = 1'b0;
          axi_awaddr = 12'hfff;
        end
        if (data_taken) begin
          data_done = 1'b1;
          axi_wvalid = 1'b0;
          axi_wdata = ~write_data;
          axi_wstrb = 4'h0;
        end
        waited++;
        if (axi_abort) begin
          write_lost = 1'b1;
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end else if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to 0x%03h not accepted (awready %b, wready %b)", write_address, axi_awready,
                         axi_wready));
          write_lost = 1'b1;
        end
      end
      waited = 0;
      while (!write_lost) begin
        axi_bready = axi_ready_draw();
        @(posedge cfg_clk);
        response_taken = axi_bvalid === 1'b1 && axi_bready;
        write_response = axi_bresp;
        after_edge();
        if (response_taken) begin
          break;
        end
        waited++;
        if (axi_abort) begin
          write_lost = 1'b1;
        end else if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to 0x%03h got no response", write_address));
          write_lost = 1'b1;
        end
      end
      axi_bready = 1'b0;
      write_pending = 1'b0;
    end
  end

  initial begin
    bit address_taken;
    bit data_taken;
    int waited;
    read_pending = 1'b0;
    forever begin
      wait (read_pending);
      away_from_edge();
      read_lost = 1'b0;
      read_data = 32'hx;
      read_response = 2'bxx;
      axi_arvalid = 1'b1;
      axi_araddr = read_address;
      axi_rready = 1'b0;
      waited = 0;
      while (!read_lost) begin
        @(posedge cfg_clk);
        address_taken = axi_arvalid && axi_arready === 1'b1;
        after_edge();
        if (address_taken) begin
          break;
        end
        waited++;
        if (axi_abort) begin
          read_lost = 1'b1;
        end else if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of 0x%03h not accepted", read_address));
          read_lost = 1'b1;
        end
      end
      axi_arvalid = 1'b0;
      axi_araddr = 12'hfff;
      waited = 0;
      while (!read_lost) begin
        axi_rready = axi_ready_draw();
        @(posedge cfg_clk);
        data_taken = axi_rvalid === 1'b1 && axi_rready;
        read_data = axi_rdata;
        read_response = axi_rresp;
        after_edge();
        if (data_taken) begin
          break;
        end
        waited++;
        if (axi_abort) begin
          read_lost = 1'b1;
        end else if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of 0x%03h got no data", read_address));
          read_lost = 1'b1;
        end
      end
      axi_rready = 1'b0;
      read_pending = 1'b0;
    end
  end

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit lost;
    axi_write(address, data, strobe, response, lost);
    if (!lost && response !== expected) begin
      fail($sformatf("AXI write of %08h (strobe %h) to 0x%03h: response %b, expected %b", data, strobe, address,
                     response, expected));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hf, OKAY);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit lost;
    axi_read(address, data, response, lost);
    if (!lost && response !== OKAY) begin
      fail($sformatf("AXI read of 0x%03h: response %b", address, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%03h) reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  function automatic logic [11:0] res_config_address(input int r);
    return 12'h010 + 12'(16 * r);
  endfunction

  function automatic logic [11:0] res_phase_address(input int r);
    return 12'h014 + 12'(16 * r);
  endfunction

  // AXI MONITOR
  bit   axi_checks_on;
  int   aw_count;
  int   w_count;
  int   b_count;
  int   ar_count;
  int   r_count;
  real  last_aw_time;
  real  last_ar_time;
  real  axi_closed_from;
  real  axi_closed_until;
  int   cfg_low_edges;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  always @(posedge cfg_clk) begin
    bit aw_take;
    bit w_take;
    bit ar_take;
    bit in_reset;
    aw_take = axi_awvalid && axi_awready === 1'b1;
    w_take = axi_wvalid && axi_wready === 1'b1;
    ar_take = axi_arvalid && axi_arready === 1'b1;
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    in_reset = !cfg_rst_n;
    if (axi_checks_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        fail($sformatf("AXI handshake output is X: awready %b wready %b bvalid %b arready %b rvalid %b", axi_awready,
                       axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      end
      if (in_reset) begin
        // The slave may still answer until its synchronized reset has acted.
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        if (cfg_low_edges > 3 && (axi_bvalid || axi_rvalid || aw_take || w_take || ar_take)) begin
          fail($sformatf("AXI port active %0d cfg_clk cycles into the configuration reset", cfg_low_edges));
        end
      end else begin
        if (last_bvalid && !last_bready && (!axi_bvalid || axi_bresp !== last_bresp)) begin
          fail("BVALID or BRESP changed before BREADY");
        end
        if (last_rvalid && !last_rready && (!axi_rvalid || axi_rdata !== last_rdata || axi_rresp !== last_rresp)) begin
          fail("RVALID, RDATA or RRESP changed before RREADY");
        end
        if (axi_bvalid && (aw_count <= b_count || w_count <= b_count)) begin
          fail("BVALID without an accepted write");
        end
        if (axi_rvalid && ar_count <= r_count) begin
          fail("RVALID without an accepted read");
        end
        if (axi_bvalid && $isunknown(axi_bresp)) begin
          fail("BRESP is X");
        end
        if (axi_rvalid && $isunknown({axi_rresp, axi_rdata})) begin
          fail($sformatf("RDATA %08h or RRESP %b is X", axi_rdata, axi_rresp));
        end
        if ($realtime > axi_closed_from && $realtime < axi_closed_until) begin
          if (aw_take || ar_take || (w_take && aw_count <= w_count)) begin
            fail($sformatf("AXI transfer accepted %0.3f ns after rst_n fell, while the core is closed",
                           $realtime - axi_closed_from + 5.0 * clk_period_ns));
          end
        end
        b_count = b_count + int'(axi_bvalid && axi_bready);
        r_count = r_count + int'(axi_rvalid && axi_rready);
        aw_count = aw_count + int'(aw_take);
        w_count = w_count + int'(w_take);
        ar_count = ar_count + int'(ar_take);
        if (aw_take) begin
          last_aw_time = $realtime;
        end
        if (ar_take) begin
          last_ar_time = $realtime;
        end
      end
    end
    last_bvalid <= axi_bvalid;
    last_bready <= axi_bready;
    last_bresp <= axi_bresp;
    last_rvalid <= axi_rvalid;
    last_rready <= axi_rready;
    last_rdata <= axi_rdata;
    last_rresp <= axi_rresp;
  end

  // FIRMWARE
  int   table_slot;                 // slot whose tables the engine holds

  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    axi_checks_on = 1'b1;
    trace_checks_on = 1'b1;
  endtask

  task automatic check_reset_values();
    read_expect(ADDR_ID, ID_VALUE, '1, "ID");
    read_expect(ADDR_CAPABILITY, CAPABILITY_VALUE, '1, "CAPABILITY");
    read_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL");
    for (int r = 0; r < 3; r++) begin
      read_expect(res_config_address(r), RES_CONFIG_RESET, '1, $sformatf("RES_CONFIG %0d", r));
    end
    read_expect(res_phase_address(0), 32'd0, '1, "RES_PHASE 0");
    read_expect(res_phase_address(1), 32'd176, '1, "RES_PHASE 1");
    read_expect(res_phase_address(2), 32'd688, '1, "RES_PHASE 2");
  endtask

  task automatic load_tables(input int slot);
    for (int k = 0; k < 256; k++) begin
      write_register(ADDR_TWIDDLE + 12'(4 * k), case_twiddle[slot * 256 + k]);
    end
    for (int w = 0; w < 512; w++) begin
      write_register(ADDR_WINDOW + 12'(4 * w), case_window[slot * 512 + w]);
    end
    table_slot = slot;
  endtask

  // Only the words that differ from the tables in the engine are written.
  task automatic change_tables(input int slot);
    for (int k = 0; k < 256; k++) begin
      if (case_twiddle[slot * 256 + k] != case_twiddle[table_slot * 256 + k]) begin
        write_register(ADDR_TWIDDLE + 12'(4 * k), case_twiddle[slot * 256 + k]);
      end
    end
    for (int w = 0; w < 512; w++) begin
      if (case_window[slot * 512 + w] != case_window[table_slot * 512 + w]) begin
        write_register(ADDR_WINDOW + 12'(4 * w), case_window[slot * 512 + w]);
      end
    end
    table_slot = slot;
  endtask

  task automatic program_resolutions(input int slot);
    for (int r = 0; r < 3; r++) begin
      write_register(res_config_address(r), case_config[slot * 8 + r]);
      write_register(res_phase_address(r), case_config[slot * 8 + 3 + r]);
    end
    for (int r = 0; r < 3; r++) begin
      read_expect(res_config_address(r), case_config[slot * 8 + r], 32'h0001_3373, $sformatf("RES_CONFIG %0d", r));
      read_expect(res_phase_address(r), case_config[slot * 8 + 3 + r], 32'h0000_0fff, $sformatf("RES_PHASE %0d", r));
    end
  endtask

  task automatic wait_running();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
      if (tries > 200) begin
        fail($sformatf("STATUS.RUNNING not set after ENABLE (STATUS %08h)", status));
        return;
      end
    end while (status[STATUS_RUNNING] !== 1'b1);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
      if (tries > 4000) begin
        fail($sformatf("%s: STATUS.BUSY still set (STATUS %08h)", what, status));
        return;
      end
    end while (status[STATUS_BUSY] !== 1'b0);
  endtask

  task automatic start_engine(input int slot);
    program_resolutions(slot);
    write_register(ADDR_CONTROL, 32'h1);
    wait_running();
    read_expect(ADDR_STATUS, 32'h100, 32'h70f, "STATUS after the start");
  endtask

  task automatic bring_up(input int slot);
    power_on();
    check_reset_values();
    read_expect(ADDR_STATUS, 32'h0, '1, "STATUS after reset");
    load_tables(slot);
    start_engine(slot);
  endtask

  // Status flags at the end of a run: OVERFLOW and INPUT_OVERRUN as given, CORE_RESET clear.
  task automatic check_flags(input logic [3:0] expected, input string what);
    read_expect(ADDR_STATUS, {21'h0, 1'b0, 6'h0, expected}, 32'h40f, what);
  endtask

  task automatic finish_traces(input string what);
    wait_feed_done();
    wait_traces(what);
    wait_idle(what);
    repeat (200) @(posedge clk);
    wait_traces(what);
  endtask

  // RUNS
  task automatic run_exact(input string name, input int figure);
    if (figure != 0) begin
      mark_sample = fed_index_of(0, due_sample(0, 0, 0));
    end
    watchdog_cycles = clk_cycle + 30000 + 8 * sample_count(0);
    bring_up(0);
    match_start(MATCH_EXACT, 0, 0);
    start_feed(0);
    finish_traces(name);
    check_flags(4'h0, "STATUS at the end");
    if (figure == 1) begin
      logic [31:0] capability;
      read_register(ADDR_CAPABILITY, capability);
      $display("FIGURE frame_cycles %0d", frame_zero_cycle - mark_cycle);
      $display("FIGURE complex_multipliers %0d", capability[3:0]);
    end else if (figure == 2) begin
      $display("FIGURE latency_cycles %0d", frame_zero_cycle - mark_cycle);
    end
  endtask

  // rst_n alone while a frame is being sent and AXI transfers are presented.
  task automatic run_reset_core();
    real fall_time;
    real rise_time;
    int writes_before;
    int received;
    logic [1:0] response_a;
    logic [1:0] response_b;
    logic [1:0] response_read;
    logic [31:0] data_read;
    bit lost_a;
    bit lost_b;
    bit lost_read;
    logic [31:0] pattern_a;
    logic [31:0] pattern_b;
    logic valid_at_fall;
    int point_at_fall;

    for (int i = 0; i < 6; i++) begin
      if (case_config[i] != case_config[8 + i]) begin
        fail("vectors: restart does not use the settings of traffic, which the core keeps through its reset");
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (case_window[i] != case_window[512 + i] || (i < 256 && case_twiddle[i] != case_twiddle[256 + i])) begin
        fail("vectors: restart does not use the tables of traffic");
        break;
      end
    end
    watchdog_cycles = clk_cycle + 60000 + 8 * (sample_count(0) + sample_count(1));
    pattern_a = 32'h5a5a_c3c3;
    pattern_b = 32'h0ff0_9669;

    bring_up(0);
    match_start(MATCH_EXACT, 0, 0);
    ready_mode = READY_RANDOM;
    event_at = event_sample_of(0);
    start_feed(0);
    wait_event();
    while (!(last_trace_valid === 1'b1)) begin
      @(posedge clk);
      if (!feed_active) begin
        fail("no trace word after the event sample");
        return;
      end
    end

    // rst_n falls a quarter cycle after a write has been accepted
    writes_before = aw_count;
    fork
      axi_write(ADDR_WINDOW + 12'(4 * SPARE_WORD), pattern_a, 4'hf, response_a, lost_a);
      begin
        wait (aw_count != writes_before);
        #(clk_period_ns / 4.0);
        rst_n = 1'b0;
        fall_time = $realtime;
        trace_low_time = -1.0;
        valid_at_fall = trace_valid;
        point_at_fall = frame_open[0] ? frame_word[0] : -1;
        axi_closed_from = fall_time + 5.0 * clk_period_ns;
        axi_closed_until = fall_time + 1.0e9;
        trace_quiet_from = fall_time + 3.0 * clk_period_ns;
        trace_quiet_until = fall_time + 1.0e9;
        trace_loss_allowed = 1'b1;
        feed_stop = 1'b1;
      end
    join
    if (response_a !== OKAY) begin
      fail($sformatf("write accepted before rst_n fell: response %b", response_a));
    end
    received = frames_received[0] + frames_received[1] + frames_received[2];
    $display("rst_n fell %0.3f ns after the write was accepted, with trace_valid %b and frame %0d of R0 at point %0d",
             fall_time - last_aw_time, valid_at_fall, frame_next[0], point_at_fall);

    // a read waits through the reset, a write comes in the first cycle after rst_n rises
    fork
      begin
        axi_read(ADDR_WINDOW + 12'(4 * SPARE_WORD), data_read, response_read, lost_read);
      end
      begin
        repeat (40) @(posedge clk);
        #(clk_period_ns / 4.0);
        rst_n = 1'b1;
        rise_time = $realtime;
        axi_closed_until = rise_time + 3.0 * clk_period_ns;
        trace_quiet_until = rise_time + 3.0 * clk_period_ns;
        axi_write(ADDR_WINDOW + 12'(4 * SPARE_WORD + 4), pattern_b, 4'hf, response_b, lost_b);
      end
    join
    $display("trace_valid low %0.3f ns after rst_n fell, read accepted %0.3f ns and write %0.3f ns after rst_n rose",
             trace_low_time - fall_time, last_ar_time - rise_time, last_aw_time - rise_time);
    if (response_read !== OKAY || data_read !== pattern_a) begin
      fail($sformatf("read held over the core reset: %08h response %b, expected %08h", data_read, response_read,
                     pattern_a));
    end
    if (response_b !== OKAY) begin
      fail($sformatf("write presented in the first cycle after rst_n rose: response %b", response_b));
    end
    read_expect(ADDR_WINDOW + 12'(4 * SPARE_WORD + 4), pattern_b, '1, "window word written after the core reset");
    write_register(ADDR_WINDOW + 12'(4 * SPARE_WORD), case_window[SPARE_WORD]);
    write_register(ADDR_WINDOW + 12'(4 * SPARE_WORD + 4), case_window[SPARE_WORD + 1]);
    wait_feed_done();
    match_cut();
    if (received == 0) begin
      fail("no complete frame before the core reset");
    end

    // the configuration is kept and the engine starts anew
    read_expect(ADDR_CONTROL, 32'h1, '1, "CONTROL after the core reset");
    for (int r = 0; r < 3; r++) begin
      read_expect(res_config_address(r), case_config[r], 32'h0001_3373, $sformatf("RES_CONFIG %0d after the core reset", r));
      read_expect(res_phase_address(r), case_config[3 + r], 32'h0000_0fff, $sformatf("RES_PHASE %0d after the core reset", r));
    end
    read_expect(ADDR_TWIDDLE + 12'(4 * 77), case_twiddle[77], '1, "TWIDDLE 77 after the core reset");
    wait_running();
    check_flags(4'h0, "STATUS after the core reset");
    trace_loss_allowed = 1'b0;
    ready_mode = READY_ALWAYS;

    match_start(MATCH_EXACT, 1, 1);
    event_at = -1;
    start_feed(1);
    finish_traces("restart after the core reset");
    check_flags(4'h0, "STATUS at the end");
  endtask

  // cfg_rst_n alone during a transform: the frame in flight finishes with its own settings.
  task automatic run_reset_cfg();
    logic [31:0] status;
    real fall_time;
    real fall_write_time;
    real rise_time;
    real first_read_time;
    int due [0:2];
    int writes_before;
    int tries;
    bit seen_idle;
    logic [1:0] response;
    logic [31:0] data;
    bit lost;

    watchdog_cycles = clk_cycle + 80000 + 8 * (sample_count(0) + sample_count(1));
    bring_up(0);
    match_start(MATCH_EXACT, 0, 0);
    event_at = event_sample_of(0);
    inject_after = event_at;
    start_feed(0);
    wait_event();
    repeat (40) @(posedge clk);
    read_expect(ADDR_STATUS, 32'h108, 32'h10f, "STATUS after a sample 3 cycles behind another");

    // wait for a new frame to take a half, then into its transform
    seen_idle = 1'b0;
    tries = 0;
    forever begin
      read_status(status);
      if (!status[STATUS_BUSY]) begin
        seen_idle = 1'b1;
      end else if (seen_idle) begin
        break;
      end
      tries++;
      if (tries > 4000 || !feed_active) begin
        fail("no frame started after the event sample");
        return;
      end
    end
    repeat (400) @(posedge clk);

    // cfg_rst_n falls a quarter cycle after a write has been accepted
    writes_before = aw_count;
    fork
      axi_write(ADDR_WINDOW + 12'(4 * SPARE_WORD), 32'h1234_5678, 4'hf, response, lost);
      begin
        wait (aw_count != writes_before);
        #(clk_period_ns / 4.0);
        cfg_rst_n = 1'b0;
        axi_abort = 1'b1;
        fall_time = $realtime;
        fall_write_time = last_aw_time;
        for (int r = 0; r < 3; r++) begin
          due[r] = frames_due(0, r, accepted_among(0, feed_next));
        end
      end
    join
    repeat (10) @(posedge cfg_clk);
    #(clk_period_ns / 4.0);
    cfg_rst_n = 1'b1;
    axi_abort = 1'b0;
    rise_time = $realtime;
    read_expect(res_config_address(0), RES_CONFIG_RESET, '1, "RES_CONFIG 0 read in the first cycle after cfg_rst_n rose");
    first_read_time = last_ar_time - rise_time;
    if (first_read_time < 4.0 * clk_period_ns) begin
      fail($sformatf("read accepted %0.3f ns after cfg_rst_n rose, before its synchronizer", first_read_time));
    end
    check_reset_values();
    read_expect(ADDR_STATUS, 32'h0008, 32'h050f, "STATUS after the configuration reset");

    // a twiddle write is refused while a frame holds a half
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1) begin
      fail("no frame in flight after the configuration reset");
    end
    write_expect(ADDR_TWIDDLE + 12'(4 * 9), ~case_twiddle[9], 4'hf, SLVERR);
    read_expect(ADDR_TWIDDLE + 12'(4 * 9), case_twiddle[9], '1, "TWIDDLE 9 after a refused write");

    // register rules, while the frame finishes with its stored settings
    write_expect(ADDR_CONTROL, 32'h1, 4'h1, SLVERR);
    read_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL after a write with a partial strobe");
    write_expect(res_phase_address(1), 32'h0000_0123, 4'he, SLVERR);
    read_expect(res_phase_address(1), 32'd176, '1, "RES_PHASE 1 after a write with a partial strobe");
    write_expect(12'h018, 32'hffff_ffff, 4'hf, SLVERR);
    axi_read(12'h018, data, response, lost);
    if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("read of unlisted 0x018: %08h response %b", data, response));
    end
    axi_read(12'h3fc, data, response, lost);
    if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("read of unlisted 0x3fc: %08h response %b", data, response));
    end
    write_expect(ADDR_ID, 32'h0, 4'hf, OKAY);
    write_expect(ADDR_CAPABILITY, 32'h0, 4'hf, OKAY);
    read_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    read_expect(ADDR_CAPABILITY, CAPABILITY_VALUE, '1, "CAPABILITY after a write");
    write_register(res_config_address(2), 32'h0001_3373);
    read_expect(res_config_address(2), 32'h0001_2243, '1, "RES_CONFIG 2 with reserved codes");
    write_register(res_config_address(2), RES_CONFIG_RESET);

    $display("cfg_rst_n fell %0.3f ns after the write was accepted (write %s), frames due %0d %0d %0d, first read accepted %0.3f ns after the rise",
             fall_time - fall_write_time, lost ? "lost" : "answered", due[0], due[1], due[2], first_read_time);
    wait_idle("frames in flight over the configuration reset");
    repeat (100) @(posedge clk);
    for (int r = 0; r < 3; r++) begin
      if (frame_open[r] || frame_next[r] != due[r]) begin
        fail($sformatf("R%0d sent %0d frames over the configuration reset, %0d were due", r, frame_next[r], due[r]));
      end
    end
    if (due[0] + due[1] + due[2] == 0) begin
      fail("no frame was due before the configuration reset");
    end
    feed_stop = 1'b1;
    wait_feed_done();
    read_expect(ADDR_STATUS, 32'h0008, 32'h030f, "STATUS with the engine stopped");
    write_register(ADDR_STATUS, 32'h0000_0008);
    read_expect(ADDR_STATUS, 32'h0000, 32'h000f, "STATUS after clearing INPUT_OVERRUN");

    // tables are kept, the settings are written again
    for (int k = 0; k < 256; k += 37) begin
      read_expect(ADDR_TWIDDLE + 12'(4 * k), case_twiddle[k], '1, $sformatf("TWIDDLE %0d after the configuration reset", k));
    end
    for (int w = 0; w < 384; w += 29) begin
      read_expect(ADDR_WINDOW + 12'(4 * w), case_window[w], '1, $sformatf("WINDOW %0d after the configuration reset", w));
    end
    for (int k = 0; k < 256; k++) begin
      if (case_twiddle[256 + k] != case_twiddle[k]) begin
        write_register(ADDR_TWIDDLE + 12'(4 * k), case_twiddle[256 + k]);
      end
    end
    for (int w = 0; w < 512; w++) begin
      if (case_window[512 + w] != case_window[w] || w == SPARE_WORD) begin
        write_register(ADDR_WINDOW + 12'(4 * w), case_window[512 + w]);
      end
    end
    inject_after = -1;
    event_at = -1;
    start_engine(1);
    match_start(MATCH_EXACT, 1, 1);
    start_feed(1);
    finish_traces("restart after the configuration reset");
    check_flags(4'h0, "STATUS at the end");

    // test mode bypasses the synchronizer: a pulse over one cfg_clk edge resets, and the port opens sooner
    test_mode = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #(clk_period_ns / 4.0);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(clk_period_ns / 4.0);
    cfg_rst_n = 1'b1;
    rise_time = $realtime;
    read_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL after a cfg_rst_n pulse in test mode");
    $display("in test mode the first read was accepted %0.3f ns after cfg_rst_n rose", last_ar_time - rise_time);
    if (last_ar_time - rise_time > first_read_time - 1.5 * clk_period_ns) begin
      fail($sformatf("in test mode the port opened %0.3f ns after cfg_rst_n rose, %0.3f ns without it",
                     last_ar_time - rise_time, first_read_time));
    end
    test_mode = 1'b0;
  endtask

  // Trace backpressure, then a stall long enough to drop frames.
  task automatic run_backpressure();
    int waited;
    watchdog_cycles = clk_cycle + 60000 + 10 * sample_count(0);
    bring_up(0);
    match_start(MATCH_SKIP, 0, 0);
    ready_mode = READY_RANDOM;
    event_at = event_sample_of(0);
    start_feed(0);
    wait_event();
    ready_mode = READY_STALL;
    while (feed_active && feed_next < event_at + STALL_SAMPLES) begin
      @(posedge clk);
    end
    if (!feed_active) begin
      fail("the case ends inside the stall");
    end
    ready_mode = READY_RANDOM;
    wait_feed_done();
    waited = 0;
    while (!match_complete() && waited < TRACE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    for (int r = 0; r < 3; r++) begin
      if (frame_open[r] || frame_next[r] != frame_total[0][r]) begin
        fail($sformatf("R%0d after the stall: last frame received %0d of %0d", r, frame_next[r] - 1, frame_total[0][r]));
      end
    end
    wait_idle("after the stall");
    repeat (200) @(posedge clk);
    check_overflow(0, "backpressure");
    for (int r = 0; r < 3; r++) begin
      $display("R%0d: %0d of %0d frames received", r, frames_received[r], frame_total[0][r]);
    end
  endtask

  // Exactly the resolutions with missing frames have their OVERFLOW flag set.
  // The stall is long enough that some R0 frame must be lost.
  task automatic check_overflow(input int slot, input string what);
    logic [31:0] status;
    bit missing;
    read_status(status);
    for (int r = 0; r < 3; r++) begin
      missing = 1'b0;
      for (int f = 0; f < frame_total[slot][r]; f++) begin
        if (frame_from[r][f] < 0) begin
          missing = 1'b1;
        end
      end
      if (status[r] !== missing) begin
        fail($sformatf("%s: STATUS.OVERFLOW[%0d] is %b, frames of R%0d %s", what, r, status[r], r,
                       missing ? "were dropped" : "all arrived"));
      end
    end
    if (status[0] !== 1'b1) begin
      fail({what, ": no R0 frame dropped in the stall"});
    end
    if (status[STATUS_INPUT_OVERRUN] !== 1'b0) begin
      fail({what, ": STATUS.INPUT_OVERRUN set"});
    end
    write_register(ADDR_STATUS, 32'h0000_0007);
    check_flags(4'h0, {what, ": STATUS after clearing OVERFLOW"});
  endtask

  // Table access while the engine runs.
  task automatic run_tables();
    logic [31:0] status;
    logic [31:0] data_read;
    logic [1:0] response_read;
    logic [1:0] response_write;
    bit lost_read;
    bit lost_write;
    int sweeps;
    watchdog_cycles = clk_cycle + 80000 + 10 * sample_count(0);
    bring_up(0);
    match_start(MATCH_EXACT, 0, 0);
    event_at = event_sample_of(0);
    start_feed(0);
    wait_event();

    write_expect(ADDR_TWIDDLE + 12'(4 * 37), ~case_twiddle[37], 4'hf, SLVERR);
    read_expect(ADDR_TWIDDLE + 12'(4 * 37), case_twiddle[37], '1, "TWIDDLE 37 after a refused write");

    // a read and a write of one word presented together: the read comes first
    fork
      axi_write(ADDR_WINDOW + 12'(4 * SPARE_WORD), 32'h1357_9bdf, 4'hf, response_write, lost_write);
      axi_read(ADDR_WINDOW + 12'(4 * SPARE_WORD), data_read, response_read, lost_read);
    join
    if (response_write !== OKAY || response_read !== OKAY || data_read !== case_window[SPARE_WORD]) begin
      fail($sformatf("read and write of WINDOW %0d together: read %08h (%b), write %b, expected the old %08h",
                     SPARE_WORD, data_read, response_read, response_write, case_window[SPARE_WORD]));
    end
    read_expect(ADDR_WINDOW + 12'(4 * SPARE_WORD), 32'h1357_9bdf, '1, "spare WINDOW word");
    write_register(ADDR_WINDOW + 12'(4 * SPARE_WORD), case_window[SPARE_WORD]);

    // window words rewritten with their own values while loads read them
    sweeps = 0;
    while (feed_active) begin
      for (int w = 0; w < 384 && feed_active; w++) begin
        write_register(ADDR_WINDOW + 12'(4 * w), case_window[w]);
      end
      sweeps++;
    end
    $display("%0d sweeps of window rewrites while the samples ran", sweeps);
    if (sweeps < 2) begin
      fail("fewer than two window sweeps during the loads");
    end

    // ENABLE cleared with the last frames in flight
    repeat (20) @(posedge clk);
    write_register(ADDR_CONTROL, 32'h0);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_RUNNING] !== 1'b0) begin
      fail($sformatf("STATUS %08h after ENABLE cleared with frames in flight", status));
    end
    write_expect(ADDR_TWIDDLE + 12'(4 * 200), ~case_twiddle[200], 4'hf, SLVERR);
    finish_traces("tables");
    write_expect(ADDR_TWIDDLE + 12'(4 * 200), case_twiddle[200], 4'hf, OKAY);
    check_flags(4'h0, "STATUS at the end");
    for (int k = 0; k < 256; k++) begin
      read_expect(ADDR_TWIDDLE + 12'(4 * k), case_twiddle[k], '1, $sformatf("TWIDDLE %0d", k));
    end
    for (int w = 0; w < 512; w++) begin
      read_expect(ADDR_WINDOW + 12'(4 * w), case_window[w], '1, $sformatf("WINDOW %0d", w));
    end
  endtask

  // BINS and DETECTOR changed while the engine runs.
  task automatic run_config_change();
    int due;
    for (int r = 0; r < 3; r++) begin
      if ((case_config[r] & 32'h0001_0073) != (case_config[8 + r] & 32'h0001_0073) || case_config[3 + r] != case_config[11 + r]) begin
        fail($sformatf("vectors: config_change_alt changes more than BINS and DETECTOR of R%0d", r));
      end
    end
    watchdog_cycles = clk_cycle + 40000 + 8 * sample_count(0);
    bring_up(0);
    match_start(MATCH_EITHER, 0, 1);
    event_at = event_sample_of(0);
    start_feed(0);
    wait_event();
    for (int r = 0; r < 3; r++) begin
      write_register(res_config_address(r), case_config[8 + r]);
    end
    for (int r = 0; r < 3; r++) begin
      read_expect(res_config_address(r), case_config[8 + r], 32'h0001_3373, $sformatf("RES_CONFIG %0d", r));
    end
    finish_traces("config_change");
    check_flags(4'h0, "STATUS at the end");

    // 512-point frames are granted when due: before the event the old settings, soon after it the new ones
    for (int r = 0; r < 3; r++) begin
      for (int f = 0; f < frame_total[0][r]; f++) begin
        due = fed_index_of(0, due_sample(0, r, f));
        if (points_of(0, r) == 512 && due < event_at && frame_from[r][f] != 0) begin
          fail($sformatf("R%0d frame %0d, due at sample %0d before the change, has the new settings", r, f, due));
        end
        if (points_of(0, r) == 512 && due > event_at + 20 && frame_from[r][f] != 1) begin
          fail($sformatf("R%0d frame %0d, due at sample %0d after the change, has the old settings", r, f, due));
        end
      end
    end
  endtask

  // Samples closer than six cycles are dropped and flagged.
  task automatic run_overrun();
    int first_short;
    first_short = -1;
    for (int i = sample_count(0) - 1; i > 0; i--) begin
      if (case_gap[i] < 6) begin
        first_short = i;
      end
    end
    if (first_short < 0 || accepted_total[0] == sample_count(0)) begin
      fail("vectors: the overrun case has no short gap");
    end
    watchdog_cycles = clk_cycle + 30000 + 8 * sample_count(0);
    bring_up(0);
    match_start(MATCH_EXACT, 0, 0);
    event_at = first_short - 4;
    start_feed(0);
    if (event_at > 0) begin
      wait_event();
      read_expect(ADDR_STATUS, 32'h0, 32'h0f, "STATUS before the first short gap");
    end
    finish_traces("overrun");
    check_flags(4'h8, "STATUS at the end");
    write_register(ADDR_STATUS, 32'h0000_0008);
    check_flags(4'h0, "STATUS after clearing INPUT_OVERRUN");
  endtask

  // The engine is stopped, the case is loaded into the slot that the tables
  // do not hold, and the engine starts again with its settings.
  task automatic start_segment(input string name, output int slot);
    slot = 1 - table_slot;
    write_register(ADDR_CONTROL, 32'h0);
    wait_idle({name, ": stop before the case"});
    load_case(name, slot);
    watchdog_cycles = clk_cycle + 40000 + 10 * sample_count(slot);
    change_tables(slot);
    start_engine(slot);
    inject_after = -1;
    mark_sample = -1;
  endtask

  // A further case in the same run. The engine is stopped and started again
  // without a reset, so the start must clear the decimator history and the
  // sample counters that the case before left. With stall set, trace_ready
  // is held low for STALL_SAMPLES samples from the case's event sample, and
  // frames may be dropped.
  task automatic run_segment(input string name, input bit stall);
    int slot;
    int waited;
    start_segment(name, slot);
    event_at = stall ? event_sample_of(slot) : -1;
    ready_mode = READY_ALWAYS;
    match_start(stall ? MATCH_SKIP : MATCH_EXACT, slot, slot);
    start_feed(slot);
    if (!stall) begin
      finish_traces(name);
      check_flags(4'h0, {name, ": STATUS at the end"});
      return;
    end

    wait_event();
    ready_mode = READY_STALL;
    while (feed_active && feed_next < event_at + STALL_SAMPLES) begin
      @(posedge clk);
    end
    if (!feed_active) begin
      fail({name, ": the case ends inside the stall"});
    end
    ready_mode = READY_ALWAYS;
    wait_feed_done();
    waited = 0;
    while (!match_complete() && waited < TRACE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    for (int r = 0; r < 3; r++) begin
      if (frame_open[r] || frame_next[r] != frame_total[slot][r]) begin
        fail($sformatf("%s: R%0d received frame %0d last, of %0d", name, r, frame_next[r] - 1, frame_total[slot][r]));
      end
    end
    wait_idle({name, ": after the stall"});
    repeat (200) @(posedge clk);
    check_overflow(slot, name);
    for (int r = 0; r < 3; r++) begin
      $display("%s R%0d: %0d of %0d frames received", name, r, frames_received[r], frame_total[slot][r]);
    end
  endtask

  // Each 128-point R2 frame falls due in the passes of an R0 frame, with half 1
  // free and an R1 frame end ahead. By the admission estimate it is admitted
  // at once, and its load of 64 pairs holds the R0 frame's passes, at least 64
  // cycles less one drain of 8 and at most 77 plus the butterfly pipeline of 8.
  // The R0 frame before it has no load in its passes and is the reference.
  task automatic run_load_hold(input string name);
    int slot;
    int held;
    start_segment(name, slot);
    event_at = -1;
    ready_mode = READY_ALWAYS;
    match_start(MATCH_EXACT, slot, slot);
    start_feed(slot);
    finish_traces(name);
    check_flags(4'h0, {name, ": STATUS at the end"});

    held = 0;
    for (int k = 0; k < frame_total[slot][2]; k++) begin
      int due;
      int frame;
      int latency;
      int reference;
      due = due_sample(slot, 2, k);
      frame = 0;
      while (frame + 1 < frame_total[slot][0] && due_sample(slot, 0, frame + 1) <= due) begin
        frame++;
      end
      if (frame < 1 || due_sample(slot, 0, frame) > due) begin
        continue;
      end
      latency = frame_start_cycle[0][frame] - feed_cycle[fed_index_of(slot, due_sample(slot, 0, frame))];
      reference = frame_start_cycle[0][frame - 1] - feed_cycle[fed_index_of(slot, due_sample(slot, 0, frame - 1))];
      $display("%s: R0 frame %0d sends its first word %0d cycles after its due sample, %0d later than R0 frame %0d",
               name, frame, latency, latency - reference, frame - 1);
      if (latency - reference < 56 || latency - reference > 85) begin
        fail($sformatf("%s: R0 frame %0d is held %0d cycles by the load of R2 frame %0d, not 56 to 85", name, frame,
                       latency - reference, k));
      end
      held++;
    end
    if (held == 0) begin
      fail($sformatf("vectors: %s has no R2 frame due in the passes of an R0 frame", name));
    end
  endtask

  // The first R1 frame due after R2 frame 0 falls due in the first cycle of
  // that frame's unload, with the other half free and an R0 frame end 26 R0
  // samples ahead. By the admission estimate its first check reads the R2
  // half's remaining time of the third unload cycle, still counted down (154
  // cycles), against 156 cycles to the R0 frame end, so it is admitted at once.
  // It then waits only while the R2 unload takes port B: its first word comes
  // 40 to 100 cycles later after its due sample than that of the R1 frame
  // before it, which finds the engine idle. Had it waited for the R2 half, it
  // would come at least 130 cycles later.
  task automatic run_unload_admit(input string name);
    int slot;
    int frame;
    int latency;
    int reference;
    start_segment(name, slot);
    event_at = -1;
    ready_mode = READY_ALWAYS;
    match_start(MATCH_EXACT, slot, slot);
    start_feed(slot);
    finish_traces(name);
    check_flags(4'h0, {name, ": STATUS at the end"});

    frame = 0;
    while (frame < frame_total[slot][1] && due_sample(slot, 1, frame) <= due_sample(slot, 2, 0)) begin
      frame++;
    end
    if (points_of(slot, 2) != 512 || frame_total[slot][2] == 0 || frame < 1 || frame >= frame_total[slot][1]) begin
      fail($sformatf("vectors: %s has no R1 frame due after the first 512-point R2 frame", name));
      return;
    end
    latency = frame_start_cycle[1][frame] - feed_cycle[fed_index_of(slot, due_sample(slot, 1, frame))];
    reference = frame_start_cycle[1][frame - 1] - feed_cycle[fed_index_of(slot, due_sample(slot, 1, frame - 1))];
    $display("%s: R1 frame %0d sends its first word %0d cycles after its due sample, %0d later than R1 frame %0d",
             name, frame, latency, latency - reference, frame - 1);
    if (latency - reference < 40 || latency - reference > 100) begin
      fail($sformatf("%s: R1 frame %0d comes %0d cycles later than R1 frame %0d, not 40 to 100", name, frame,
                     latency - reference, frame - 1));
    end
  endtask

  // A 512-point R2 frame falls due while the R0 frame in half 1 is held by a
  // stall, with an R1 frame waiting for half 0. By the admission estimate the
  // R0 frame will not be free by the R2 frame end, so the R1 frame must wait
  // and half 0 must be free for the R2 frame. Every frame arrives and no
  // OVERFLOW flag is set.
  task automatic run_boundary_stall(input string name);
    int slot;
    int boundary;
    int stall_end;
    start_segment(name, slot);
    event_at = event_sample_of(slot);
    boundary = fed_index_of(slot, due_sample(slot, 2, 0));
    stall_end = boundary + 8;
    if (points_of(slot, 2) != 512 || frame_total[slot][2] == 0 || boundary < 0 || event_at >= boundary
        || stall_end >= sample_count(slot)) begin
      fail($sformatf("vectors: %s has no 512-point R2 frame end after the stall starts", name));
      return;
    end

    ready_mode = READY_ALWAYS;
    match_start(MATCH_EXACT, slot, slot);
    start_feed(slot);
    wait_event();
    ready_mode = READY_STALL;
    while (feed_active && feed_next < stall_end) begin
      @(posedge clk);
    end
    if (!feed_active) begin
      fail({name, ": the case ends inside the stall"});
    end
    ready_mode = READY_ALWAYS;
    finish_traces(name);
    check_flags(4'h0, {name, ": STATUS at the end"});
  endtask

  // A stall that holds both halves past the slack of the first R2 frame due in
  // it. STATUS is read back to back around the end of that slack, and
  // OVERFLOW[2] must rise with the R2 sample that ends it. R2 samples are 16 R0
  // samples apart, so a drop one R2 sample early or late fails.
  task automatic run_slack_deadline(input string name);
    logic [31:0] status;
    int slot;
    int lost_frame;
    int slack_end;
    int stall_end;
    int fed_before;
    int waited;
    int reads;
    start_segment(name, slot);
    event_at = event_sample_of(slot);

    lost_frame = 0;
    while (fed_index_of(slot, due_sample(slot, 2, lost_frame)) <= event_at && lost_frame < frame_total[slot][2]) begin
      lost_frame++;
    end
    slack_end = fed_index_of(slot, slack_end_sample(slot, 2, lost_frame));
    stall_end = slack_end + 32;
    if (points_of(slot, 2) == 512 || lost_frame >= frame_total[slot][2] || slack_end < 0
        || stall_end >= sample_count(slot)) begin
      fail($sformatf("vectors: %s has no R2 frame with slack that ends inside the case", name));
      return;
    end

    ready_mode = READY_ALWAYS;
    match_start(MATCH_SKIP, slot, slot);
    start_feed(slot);
    wait_event();
    ready_mode = READY_STALL;
    while (feed_active && feed_next < slack_end - 48) begin
      @(posedge clk);
    end

    // OVERFLOW[2] around the end of the slack
    reads = 0;
    while (feed_active && feed_next < slack_end + 16) begin
      fed_before = feed_next;
      read_status(status);
      reads++;
      if (status[2] === 1'b1 && feed_next <= slack_end) begin
        fail($sformatf("%s: OVERFLOW[2] set before R0 sample %0d, which ends the slack of R2 frame %0d", name,
                       slack_end, lost_frame));
      end
      if (status[2] !== 1'b1 && fed_before > slack_end + DROP_LATENCY) begin
        fail($sformatf("%s: OVERFLOW[2] clear %0d samples after R0 sample %0d, which ends the slack of R2 frame %0d",
                       name, fed_before - slack_end - 1, slack_end, lost_frame));
      end
    end
    if (reads < 20) begin
      fail($sformatf("%s: only %0d STATUS reads around the end of the slack", name, reads));
    end

    while (feed_active && feed_next < stall_end) begin
      @(posedge clk);
    end
    if (!feed_active) begin
      fail({name, ": the case ends inside the stall"});
    end
    ready_mode = READY_ALWAYS;
    wait_feed_done();
    waited = 0;
    while (!match_complete() && waited < TRACE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    for (int r = 0; r < 3; r++) begin
      if (frame_open[r] || frame_next[r] != frame_total[slot][r]) begin
        fail($sformatf("%s: R%0d received frame %0d last, of %0d", name, r, frame_next[r] - 1, frame_total[slot][r]));
      end
    end
    for (int f = 0; f < frame_total[slot][2]; f++) begin
      if (f == lost_frame && frame_from[2][f] >= 0) begin
        fail($sformatf("%s: R2 frame %0d arrived after its slack ended in the stall", name, f));
      end else if (f != lost_frame && frame_from[2][f] < 0) begin
        fail($sformatf("%s: R2 frame %0d is missing", name, f));
      end
    end
    wait_idle({name, ": after the stall"});
    repeat (200) @(posedge clk);
    check_overflow(slot, name);
    for (int r = 0; r < 3; r++) begin
      $display("%s R%0d: %0d of %0d frames received", name, r, frames_received[r], frame_total[slot][r]);
    end
  endtask

  // A low pulse on rst_n over a single clk edge, with the engine idle and ENABLE
  // set. Whether or not the core goes through its reset, the engine must start
  // anew with the settings of the case and no decimator history. The pulse
  // closes the core for one cycle, a shorter stop than any ENABLE write gives,
  // and the case frames R1 and R2 from their first sample.
  task automatic run_reset_pulse(input string name);
    int slot;
    slot = 1 - table_slot;
    wait_idle({name, ": idle before the pulse"});
    load_case(name, slot);
    watchdog_cycles = clk_cycle + 40000 + 10 * sample_count(slot);
    change_tables(slot);
    program_resolutions(slot);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    wait_running();
    check_flags(4'h0, {name, ": STATUS after the pulse"});
    inject_after = -1;
    mark_sample = -1;
    event_at = -1;
    ready_mode = READY_ALWAYS;
    match_start(MATCH_EXACT, slot, slot);
    start_feed(slot);
    finish_traces(name);
    check_flags(4'h0, {name, ": STATUS at the end"});
  endtask

  // MAIN
  initial begin
    failures = 0;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    noise_state = 32'h2468_ace1;
    ready_state = 32'h1357_9bdf;
    axi_ready_state = 32'h0bad_cafe;
    void'($value$plusargs("seed=%d", ready_state));
    axi_ready_state = axi_ready_state ^ ready_state;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 32'h0;
    trace_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'h0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;

    feed_stop = 1'b0;
    inject_after = -1;
    event_at = -1;
    event_reached = 1'b0;
    mark_sample = -1;
    mark_cycle = -1;
    match_active = 1'b0;
    ready_mode = READY_ALWAYS;
    trace_checks_on = 1'b0;
    trace_loss_allowed = 1'b0;
    trace_quiet_from = 1.0e12;
    trace_quiet_until = 0.0;
    trace_low_time = 0.0;
    last_trace_valid = 1'b0;
    last_trace_ready = 1'b0;
    last_trace_data = 48'h0;
    axi_abort = 1'b0;
    axi_checks_on = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    cfg_low_edges = 0;
    last_aw_time = 0.0;
    last_ar_time = 0.0;
    axi_closed_from = 1.0e12;
    axi_closed_until = 0.0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp = 2'b00;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rdata = 32'h0;
    last_rresp = 2'b00;

    case_name[0] = test_name;
    case_name[1] = "";
    case (test_name)
      "reset_core", "reset_cfg": begin
        case_name[0] = "traffic";
        case_name[1] = "restart";
      end
      "backpressure", "tables": case_name[0] = "traffic";
      "config_change": case_name[1] = "config_change_alt";
      default: ;
    endcase
    for (int slot = 0; slot < 2; slot++) begin
      if (case_name[slot] != "") begin
        load_case(case_name[slot], slot);
      end
    end

    case (test_name)
      "workload":      run_exact("workload", 1);
      "latency": begin
        run_exact("latency", 2);
        run_segment("rounding", 1'b0);
        run_load_hold("load_r2");
      end
      "onebin": begin
        run_exact("onebin", 0);
        run_unload_admit("unload_r2");
      end
      "sizes_a": begin
        run_exact("sizes_a", 0);
        run_segment("contention_r0", 1'b0);
      end
      "sizes_b": begin
        run_exact("sizes_b", 0);
        run_segment("contention_r1", 1'b0);
      end
      "two_due": begin
        run_exact("two_due", 0);
        run_segment("odd_start", 1'b0);
        run_boundary_stall("boundary_r2");
      end
      "reset_core": begin
        run_reset_core();
        run_reset_pulse("reset_pulse");
      end
      "reset_cfg":     run_reset_cfg();
      "backpressure": begin
        run_backpressure();
        run_segment("deadline", 1'b1);
        run_slack_deadline("deadline_r2");
      end
      "tables":        run_tables();
      "config_change": run_config_change();
      "overrun":       run_overrun();
      default:         fail($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
