// Engine start, frame admission and ownership of the two bank halves.
module spe_scheduler (
  input  logic        clk,
  input  logic        reset,
  input  logic        closing,
  input  logic        engine_enable,
  input  logic        load_busy,          // a granted load still reads the overlap buffers
  input  logic [5:0]  res_size,
  input  logic [8:0]  res_overlap,
  input  logic [5:0]  res_bins,
  input  logic [5:0]  res_detector,
  input  logic [2:0]  res_enable,
  input  logic [35:0] res_phase,
  output logic        running,
  output logic        start,
  output logic [5:0]  run_size,
  output logic [8:0]  run_overlap,
  output logic [2:0]  run_enable,
  output logic [35:0] run_phase,
  input  logic [2:0]  frame_due,          // the last sample of a frame is accepted in this cycle
  input  logic [26:0] frame_base,
  input  logic [2:0]  sample_accepted,
  input  logic [56:0] boundary_cycles,
  input  logic [1:0]  half_release,       // the last unload read of the half was issued
  input  logic [1:0]  half_transforming,  // the passes of the half have started
  input  logic [9:0]  transform_left,     // cycles left in them
  input  logic [1:0]  half_transformed,   // the last butterfly of the half was issued
  input  logic [1:0]  half_unloading,     // the unload of the half has started
  input  logic [7:0]  unload_left,        // groups of that unload still to read
  output logic [1:0]  load_start,         // a frame was granted into the half
  output logic [1:0]  half_busy,
  output logic [3:0]  half_size,          // per-half copies, 2 bits per half
  output logic [3:0]  half_bins,
  output logic [3:0]  half_detector,
  output logic [3:0]  half_resolution,
  output logic [17:0] half_base,
  output logic [2:0]  overflow_event,
  output logic        busy
);

  localparam int COUNT_WIDTH = 13;
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;
  localparam logic [COUNT_WIDTH-1:0] FULL_LOAD_STALL = 13'd320;   // 512-point load and its drain

  logic        running_next;

  logic [2:0]  full_size;
  logic [2:0]  slack_size;
  logic        full_due_now;
  logic [8:0]  slack_start [3];
  logic [8:0]  hop [3];

  logic [3:0]  waiting [3];
  logic [8:0]  head_remaining [3];
  logic [8:0]  head_base [3];
  logic [2:0]  head_present;
  logic [2:0]  ageing;
  logic [2:0]  drop;
  logic [2:0]  admit;
  logic [12:0] deadline [3];

  logic [1:0]  free;
  logic [1:0]  taken;
  logic [1:0]  full_grant [3];
  logic [2:0]  full_lost;
  logic [1:0]  grant;
  logic [1:0]  busy_next;
  logic [3:0]  recent_grant;

  logic [COUNT_WIDTH-1:0] frame_estimate [3];
  logic [COUNT_WIDTH-1:0] frame_unload [3];
  logic [COUNT_WIDTH-1:0] behind [2];
  logic [COUNT_WIDTH-1:0] remaining [2];
  logic [COUNT_WIDTH-1:0] unload_length [2];
  logic [COUNT_WIDTH-1:0] unload_reads [2];
  logic [COUNT_WIDTH-1:0] ahead [2];
  logic [COUNT_WIDTH-1:0] unload_estimate;
  logic [COUNT_WIDTH-1:0] transform_estimate;
  logic [COUNT_WIDTH-1:0] load_remaining;
  logic [COUNT_WIDTH-1:0] waiting_floor [2];
  logic [1:0]  transform_seen [2];
  logic [1:0]  unload_seen [2];
  logic [1:0]  unload_shift;
  logic [COUNT_WIDTH-1:0] queued_estimate [3][2];
  logic [1:0]  grant_resolution [2];
  logic [8:0]  grant_base [2];
  logic [1:0]  grant_size [2];
  logic [1:0]  grant_bins [2];
  logic [1:0]  grant_detector [2];
  logic [COUNT_WIDTH-1:0] grant_estimate [2];
  logic [COUNT_WIDTH-1:0] grant_unload [2];
  logic [COUNT_WIDTH-1:0] grant_reads [2];
  logic [COUNT_WIDTH-1:0] grant_floor [2];
  logic [COUNT_WIDTH-1:0] remaining_floor [2];

  logic        pick_found;
  logic [1:0]  pick_resolution;
  logic [12:0] pick_deadline;
  logic [COUNT_WIDTH-1:0] pick_estimate;
  logic [1:0]  pick_size;
  logic [COUNT_WIDTH-1:0] pick_unload;
  logic        candidate_valid;
  logic [1:0]  candidate_resolution;
  logic [COUNT_WIDTH-1:0] candidate_estimate;
  logic [COUNT_WIDTH-1:0] candidate_load;
  logic [COUNT_WIDTH-1:0] candidate_unload;
  logic [COUNT_WIDTH-1:0] delayed [2];
  logic        finish_valid;
  logic [1:0]  finish_resolution;
  logic [COUNT_WIDTH-1:0] finish_estimate [2];
  logic [COUNT_WIDTH-1:0] boundary_limited [3];
  logic        compare_valid;
  logic [1:0]  compare_resolution;
  logic [2:0]  boundary_before [2];    // [target half][resolution]
  logic [2:0]  boundary_before_late [2];
  logic [2:0]  target_before_late;
  logic [2:0]  other_in_time [2];
  logic        target_half;
  logic [2:0]  target_before;
  logic        other_free_in_time;
  logic        admission_ok;
  logic        check_valid;
  logic [1:0]  check_resolution;
  logic        check_half;
  logic        check_present;
  logic [8:0]  check_base;
  logic        slack_grant;

  // RUNNING AND START
  // A start waits for the loads of the last run, because the buffers write
  // from word 0 again at the start.
  assign running_next = engine_enable & ~closing & (running | (~load_busy & (load_start == '0)));

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      start <= 1'b0;
    end else begin
      running <= running_next;
      start <= running_next & ~running;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_size <= '0;
      run_overlap <= '0;
      run_enable <= '0;
      run_phase <= '0;
    end else if (running_next && !running) begin
      run_size <= res_size;
      run_overlap <= res_overlap;
      run_enable <= res_enable;
      run_phase <= res_phase;
    end
  end

  // FRAME GEOMETRY
  // These follow the settings of the run a cycle after the start, long
  // before the first frame can fall due.
  always_ff @(posedge clk) begin
    if (reset) begin
      full_size <= '0;
      slack_size <= '0;
      for (int r = 0; r < 3; r++) begin
        slack_start[r] <= '0;
        hop[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        full_size[r] <= run_enable[r] & (run_size[2*r +: 2] == spe_pkg::SIZE_512);
        slack_size[r] <= run_enable[r] & (run_size[2*r +: 2] != spe_pkg::SIZE_512);
        // A frame may still be granted while at most 511 - N later samples of
        // its resolution have arrived. One sample is kept in hand so that the
        // loader reads x[0] well before the sample that overwrites it.
        slack_start[r] <= 9'd511 - 9'(10'd64 << run_size[2*r +: 2]);
        // Frames with slack have at most 256 points, so the hop fits 9 bits.
        hop[r] <= 9'(10'(4'd8 - {1'b0, run_overlap[3*r +: 3]}) << (3'(run_size[2*r +: 2]) + 3'd3));
      end
    end
  end

  // FREE HALVES
  // A half released in this cycle can be granted at once.
  assign free = ~half_busy | half_release;

  // 512-POINT FRAMES
  // They are granted in the cycle they fall due, or lost.
  always_comb begin
    taken = '0;
    full_lost = '0;
    for (int r = 0; r < 3; r++) begin
      full_grant[r] = '0;
      if (frame_due[r] && running && full_size[r]) begin
        if (free[0] && !taken[0]) begin
          full_grant[r][0] = 1'b1;
        end else if (free[1] && !taken[1]) begin
          full_grant[r][1] = 1'b1;
        end else begin
          full_lost[r] = 1'b1;
        end
      end
      taken = taken | full_grant[r];
    end
  end

  // WAITING FRAMES
  // Frames with slack wait in due order. Only the oldest one of each
  // resolution is tracked, and the next one follows it at the hop.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      head_present[r] = waiting[r] != '0;
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      ageing[r] = head_present[r] & sample_accepted[r];
      drop[r] = ageing[r] & (head_remaining[r] == '0) & ~admit[r];
      deadline[r] = 13'(head_remaining[r]) << (2 * r);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < 3; r++) begin
        waiting[r] <= '0;
        head_remaining[r] <= '0;
        head_base[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        logic due;
        logic remove;
        logic [9:0] aged;

        due = frame_due[r] & slack_size[r];
        remove = admit[r] | drop[r];
        aged = 10'(head_remaining[r]) - 10'(ageing[r]);

        if (!running) begin
          waiting[r] <= '0;
        end else begin
          waiting[r] <= waiting[r] - 4'(remove) + 4'(due);
          if (!head_present[r] || (remove && waiting[r] == 4'd1)) begin
            if (due) begin
              head_remaining[r] <= slack_start[r];
              head_base[r] <= frame_base[9*r +: 9];
            end
          end else if (remove) begin
            head_remaining[r] <= 9'(aged + 10'(hop[r]));
            head_base[r] <= head_base[r] + hop[r];
          end else begin
            head_remaining[r] <= aged[8:0];
          end
        end
      end
    end
  end

  // ENGINE TIME ESTIMATES
  // A frame granted now waits for the rest of the transform of the frame in
  // the other half and loses port B to the reads of its unload. Its own
  // unload starts after the other one ends, so it finishes no earlier than
  // the other half is free plus its own unload. The sums are a cycle old,
  // which errs by one cycle long.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int h = 0; h < 2; h++) begin
        ahead[h] <= '0;
        behind[h] <= '0;
      end
      for (int r = 0; r < 3; r++) begin
        frame_estimate[r] <= '0;
        frame_unload[r] <= '0;
        for (int h = 0; h < 2; h++) begin
          queued_estimate[r][h] <= '0;
        end
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        ahead[h] <= half_busy[h] ? saturating_sum(remaining[h] > unload_length[h] ? remaining[h] - unload_length[h] : '0,
                                                  unload_reads[h])
                                 : '0;
        behind[h] <= half_busy[h] ? saturating_sum(remaining[h], 13'd16) : '0;
      end
      for (int r = 0; r < 3; r++) begin
        frame_estimate[r] <= engine_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
        frame_unload[r] <= unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
        for (int h = 0; h < 2; h++) begin
          queued_estimate[r][h] <= later(saturating_sum(frame_estimate[r], ahead[1-h]),
                                         saturating_sum(behind[1-h], frame_unload[r]));
        end
      end
    end
  end

  // The time of a half follows its frame. Before the passes it counts down
  // from the estimate at the grant, but never below a whole transform and
  // unload, and after them never below the unload. In the passes it is the
  // cycles left in them, the loads still to run and the unload. In the unload
  // it is the groups left at the detector's rate, and at four bins per point
  // the credit loop gives eight groups in nine cycles. The progress counts
  // arrive through registers, so each is used from its third cycle on, when
  // it belongs to the new frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      unload_estimate <= '0;
      transform_estimate <= '0;
      load_remaining <= '0;
      for (int h = 0; h < 2; h++) begin
        remaining_floor[h] <= '0;
        transform_seen[h] <= '0;
        unload_seen[h] <= '0;
      end
    end else begin
      unload_estimate <= (13'(unload_left) << unload_shift) + 13'(unload_left >> 3) + 13'd16;
      transform_estimate <= saturating_sum(13'(transform_left) + 13'd16, load_remaining);
      load_remaining <= saturating_sum(load_remaining == '0 ? '0 : load_remaining - 13'd1,
                                       (load_start[0] ? load_cycles(half_size[1:0]) : '0)
                                       + (load_start[1] ? load_cycles(half_size[3:2]) : '0));
      for (int h = 0; h < 2; h++) begin
        remaining_floor[h] <= half_transformed[h] ? unload_length[h] + 13'd16 : waiting_floor[h];
        transform_seen[h] <= half_transforming[h] ? {transform_seen[h][0], 1'b1} : 2'b00;
        unload_seen[h] <= half_unloading[h] ? {unload_seen[h][0], 1'b1} : 2'b00;
      end
    end
  end

  always_comb begin
    unload_shift = 2'd0;
    for (int h = 0; h < 2; h++) begin
      if (half_unloading[h]) begin
        unload_shift = half_bins[2*h +: 2] == 2'd0 ? 2'd2 : (half_bins[2*h +: 2] == 2'd1 ? 2'd1 : 2'd0);
      end
    end
  end

  // EARLIEST DEADLINE FIRST
  always_comb begin
    pick_found = 1'b0;
    pick_resolution = '0;
    pick_deadline = '0;
    pick_estimate = '0;
    pick_size = '0;
    pick_unload = '0;
    for (int r = 0; r < 3; r++) begin
      if (head_present[r] && !drop[r] && (!pick_found || deadline[r] < pick_deadline)) begin
        pick_found = 1'b1;
        pick_resolution = 2'(r);
        pick_deadline = deadline[r];
        pick_estimate = frame_estimate[r];
        pick_size = run_size[2*r +: 2];
        pick_unload = frame_unload[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_resolution <= '0;
      candidate_estimate <= '0;
      candidate_load <= '0;
      candidate_unload <= '0;
    end else begin
      candidate_valid <= pick_found & running;
      candidate_resolution <= pick_resolution;
      candidate_estimate <= pick_estimate;
      candidate_load <= load_cycles(pick_size);
      candidate_unload <= pick_unload;
    end
  end

  // ADMISSION CHECK
  // The candidate goes into a free half only if a half is also free at every
  // 512-point frame end that the estimate puts before its last trace point.
  // With two such ends in that time the second one would find no half, so the
  // candidate waits. The check takes four cycles, and a grant of any half in
  // that time voids it.
  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
      finish_resolution <= '0;
      for (int h = 0; h < 2; h++) begin
        finish_estimate[h] <= '0;
        delayed[h] <= '0;
      end
      for (int r = 0; r < 3; r++) begin
        boundary_limited[r] <= '0;
      end
    end else begin
      finish_valid <= candidate_valid;
      finish_resolution <= candidate_resolution;
      for (int h = 0; h < 2; h++) begin
        finish_estimate[h] <= later(saturating_sum(candidate_estimate, ahead[1-h]),
                                    saturating_sum(behind[1-h], candidate_unload));
        delayed[h] <= saturating_sum(remaining[h], half_unloading[h] ? '0 : candidate_load);
      end
      for (int r = 0; r < 3; r++) begin
        boundary_limited[r] <= boundary_cycles[19*r +: 19] > 19'(COUNT_MAX) ? COUNT_MAX
                                                                          : boundary_cycles[19*r +: 13];
      end
    end
  end

  // A 512-point frame that falls due before the finish takes the other half,
  // and its load holds the candidate's passes, so a second frame end is
  // sought up to a load later. The other half is free in time if it is free
  // by the earliest of the ends before the finish, that is by each of them. Its frame is delayed by the
  // load of the candidate unless it has reached its unload. A frame held by
  // trace backpressure counts as if the detector went on at full rate.
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_resolution <= '0;
      for (int h = 0; h < 2; h++) begin
        boundary_before[h] <= '0;
        boundary_before_late[h] <= '0;
        other_in_time[h] <= '0;
      end
    end else begin
      compare_valid <= finish_valid;
      compare_resolution <= finish_resolution;
      for (int h = 0; h < 2; h++) begin
        for (int r = 0; r < 3; r++) begin
          boundary_before[h][r] <= full_size[r] & (boundary_limited[r] < finish_estimate[h]);
          boundary_before_late[h][r] <= full_size[r]
                                        & (boundary_limited[r] < saturating_sum(finish_estimate[h], FULL_LOAD_STALL));
          other_in_time[h][r] <= delayed[1-h] <= boundary_limited[r];
        end
      end
    end
  end

  assign target_half = ~free[0];
  assign target_before = boundary_before[target_half];
  assign target_before_late = boundary_before_late[target_half];
  assign other_free_in_time = free[~target_half] | ((target_before & ~other_in_time[target_half]) == '0);
  assign admission_ok = (target_before == '0)
                        | (((target_before_late & (target_before_late - 3'd1)) == '0) & other_free_in_time);

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_resolution <= '0;
      check_half <= 1'b0;
    end else begin
      check_valid <= compare_valid & (free != '0) & admission_ok & running;
      check_resolution <= compare_resolution;
      check_half <= target_half;
    end
  end

  always_comb begin
    check_present = 1'b0;
    check_base = '0;
    for (int r = 0; r < 3; r++) begin
      if (check_resolution == 2'(r)) begin
        check_present = head_present[r];
        check_base = head_base[r];
      end
    end
  end

  // A 512-point frame due in this cycle goes first.
  assign full_due_now = (frame_due & full_size) != '0;
  assign slack_grant = check_valid & running & (recent_grant == '0) & check_present
                       & free[check_half] & ~full_due_now;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      admit[r] = slack_grant & (check_resolution == 2'(r));
    end
  end

  // HALF OWNERSHIP
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      grant_resolution[h] = '0;
      grant_base[h] = '0;
      grant_size[h] = '0;
      grant_bins[h] = '0;
      grant_detector[h] = '0;
      grant_estimate[h] = '0;
      grant_unload[h] = '0;
      grant_reads[h] = '0;
      grant_floor[h] = '0;
      for (int r = 0; r < 3; r++) begin
        if (full_grant[r][h] || (slack_grant && check_half == 1'(h) && check_resolution == 2'(r))) begin
          grant_resolution[h] = 2'(r);
          grant_base[h] = full_size[r] ? frame_base[9*r +: 9] : check_base;
          grant_size[h] = run_size[2*r +: 2];
          grant_bins[h] = res_bins[2*r +: 2];
          grant_detector[h] = res_detector[2*r +: 2];
          grant_estimate[h] = queued_estimate[r][h];
          grant_unload[h] = unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
          grant_reads[h] = 13'(10'd16 << run_size[2*r +: 2]);
          grant_floor[h] = passes_cycles(run_size[2*r +: 2]) + unload_cycles(run_size[2*r +: 2], res_bins[2*r +: 2]);
        end
      end
    end
  end

  assign grant[0] = taken[0] | (slack_grant & ~check_half);
  assign grant[1] = taken[1] | (slack_grant & check_half);
  assign busy_next = grant | (half_busy & ~half_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_start <= '0;
      half_busy <= '0;
      half_size <= '0;
      half_bins <= '0;
      half_detector <= '0;
      half_resolution <= '0;
      half_base <= '0;
      recent_grant <= '0;
      for (int h = 0; h < 2; h++) begin
        remaining[h] <= '0;
        unload_length[h] <= '0;
        unload_reads[h] <= '0;
        waiting_floor[h] <= '0;
      end
    end else begin
      load_start <= grant;
      half_busy <= busy_next;
      recent_grant <= {recent_grant[2:0], grant != '0};
      for (int h = 0; h < 2; h++) begin
        if (grant[h]) begin
          half_size[2*h +: 2] <= grant_size[h];
          half_bins[2*h +: 2] <= grant_bins[h];
          half_detector[2*h +: 2] <= grant_detector[h];
          half_resolution[2*h +: 2] <= grant_resolution[h];
          half_base[9*h +: 9] <= grant_base[h];
          remaining[h] <= grant_estimate[h];
          unload_length[h] <= grant_unload[h];
          unload_reads[h] <= grant_reads[h];
          waiting_floor[h] <= grant_floor[h];
        end else if (load_start[1-h] && !half_unloading[h]) begin
          remaining[h] <= saturating_sum(remaining[h], load_cycles(half_size[2*(1-h) +: 2]));
        end else if (half_unloading[h] && unload_seen[h][1]) begin
          remaining[h] <= unload_estimate;
        end else if (half_transforming[h] && transform_seen[h][1]) begin
          remaining[h] <= saturating_sum(transform_estimate, unload_length[h]);
        end else if (remaining[h] > remaining_floor[h]) begin
          remaining[h] <= remaining[h] - 1'b1;
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_event <= '0;
      busy <= 1'b0;
    end else begin
      overflow_event <= full_lost | drop;
      busy <= busy_next != '0;
    end
  end

  // Load at the highest input rate, loader drain, passes and unload, plus the
  // pipeline to the detector.
  function automatic logic [COUNT_WIDTH-1:0] engine_cycles(input logic [1:0] size, input logic [1:0] bins_code);
    return load_cycles(size) + 13'd8 + passes_cycles(size) + unload_cycles(size, bins_code) + 13'd40;
  endfunction

  // N/2 pairs while a sample write takes port A one cycle in six.
  function automatic logic [COUNT_WIDTH-1:0] load_cycles(input logic [1:0] size);
    case (size)
      2'd0: return 13'd39;
      2'd1: return 13'd77;
      2'd2: return 13'd154;
      default: return 13'd307;
    endcase
  endfunction

  // P passes of N/4 butterflies and a drain of eight cycles each.
  function automatic logic [COUNT_WIDTH-1:0] passes_cycles(input logic [1:0] size);
    case (size)
      2'd0: return 13'd72;
      2'd1: return 13'd120;
      2'd2: return 13'd288;
      default: return 13'd544;
    endcase
  endfunction

  // N/4 groups at one group per cycle for four bins per point, N/K points at
  // one point per cycle otherwise.
  function automatic logic [COUNT_WIDTH-1:0] unload_cycles(input logic [1:0] size, input logic [1:0] bins_code);
    return 13'(10'd16 << size) << (bins_code == 2'd0 ? 2 : (bins_code == 2'd1 ? 1 : 0));
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] later(input logic [COUNT_WIDTH-1:0] a,
                                                  input logic [COUNT_WIDTH-1:0] b);
    return a > b ? a : b;
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] saturating_sum(input logic [COUNT_WIDTH-1:0] a,
                                                           input logic [COUNT_WIDTH-1:0] b);
    logic [COUNT_WIDTH:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[COUNT_WIDTH] ? COUNT_MAX : sum[COUNT_WIDTH-1:0];
  endfunction

endmodule
