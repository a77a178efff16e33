// Transform engine: bank port grants, crossbars, block floating point and the unload path.
module spe_fft (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   load_start,
  input  logic [1:0]   half_busy,
  input  logic [3:0]   half_size,
  input  logic [3:0]   half_bins,
  input  logic [3:0]   half_detector,
  input  logic [3:0]   half_resolution,
  output logic [1:0]   half_release,
  output logic [1:0]   half_transforming,
  output logic [1:0]   half_transformed,
  output logic [9:0]   transform_left,
  output logic [1:0]   half_unloading,
  output logic [7:0]   unload_left,
  input  logic         load_busy,
  input  logic         slot_valid,
  input  logic         slot_half,
  input  logic [7:0]   slot_pair,
  input  logic [1:0]   slot_size,
  input  logic         slot_last,
  input  logic [7:0]   slot_twiddle,
  input  logic [31:0]  load_x0,
  input  logic [31:0]  load_x1,
  output logic [3:0]   bank_a_en,
  output logic [3:0]   bank_a_we,
  output logic [31:0]  bank_a_addr,
  output logic [127:0] bank_a_wdata,
  output logic [3:0]   bank_b_en,
  output logic [31:0]  bank_b_addr,
  input  logic [127:0] bank_b_rdata,
  output logic         twiddle0_b_en,
  output logic [7:0]   twiddle0_b_addr,
  input  logic [31:0]  twiddle0_b_rdata,
  output logic         twiddle1_b_en,
  output logic [7:0]   twiddle1_b_addr,
  input  logic [31:0]  twiddle1_b_rdata,
  output logic         twiddle1_a_en,
  output logic         twiddle1_a_we,
  output logic [7:0]   twiddle1_a_addr,
  output logic [31:0]  twiddle1_a_wdata,
  input  logic [31:0]  twiddle1_a_rdata,
  input  logic         table_write,          // table write of twiddle copy 1, takes port A
  input  logic [7:0]   table_address,
  input  logic [31:0]  table_data,
  input  logic [3:0]   free_groups,
  output logic         group_valid,
  output logic [127:0] group_bins,
  output logic         group_last,
  output logic [6:0]   group_index,
  output logic [1:0]   group_resolution,
  output logic [4:0]   group_exponent,
  output logic [1:0]   group_bins_code,
  output logic [1:0]   group_detector
);

  // Slot stages from the bank address register: RAM, capture, then the
  // butterfly. The bank write register is loaded at the end of the last one.
  localparam int WRITE_STAGE = 2 + spe_pkg::BUTTERFLY_LATENCY;

  // Read side of a slot, up to the butterfly input and the group register.
  typedef struct packed {
    logic       load;
    logic       butterfly;
    logic       unload;
    logic [1:0] mode;
    logic [1:0] shift;
    logic       negate;       // W(3e) negated
    logic [1:0] rotation;
    logic [7:0] bin_bank;
    logic       group_last;
    logic [6:0] group_index;
    logic [1:0] group_resolution;
    logic [4:0] group_exponent;
    logic [1:0] group_bins_code;
    logic [1:0] group_detector;
  } read_slot_t;

  // Write side of a slot, up to the bank write registers.
  typedef struct packed {
    logic        load;
    logic        butterfly;
    logic        half;
    logic        last;         // last operation of a load or pass
    logic        final_pass;   // last butterfly of the frame
    logic [1:0]  rotation;
    logic [1:0]  low_bank;     // bank of x[n] in a loader pair, with x[n+N/2] two banks on
    logic [31:0] address;
  } write_slot_t;

  logic         gated_clk;
  logic         datapath_enable;
  logic         pipeline_busy;

  read_slot_t   read_slot [3];
  write_slot_t  write_slot [WRITE_STAGE + 1];
  read_slot_t   read_next;
  write_slot_t  write_next;
  /* verilator lint_off UNUSEDSIGNAL */
  read_slot_t   read_out;       // its rotation was taken into the operand selects a stage earlier
  /* verilator lint_on UNUSEDSIGNAL */
  write_slot_t  write_out;

  logic [1:0]   pending_transform;
  logic [1:0]   stage_ready;
  logic [1:0]   pending_unload;
  logic [1:0]   transform_done;
  logic [1:0]   passes_started;
  logic         older;
  logic [4:0]   exponent [2];
  logic [14:0]  stage_mask [2];
  logic [1:0]   pass_shift;
  logic [1:0]   shift_now;

  logic         sequencer_take;
  logic         sequencer_take_half;
  logic         sequencer_idle;
  logic         sequencer_half;
  logic         candidate_valid;
  logic         candidate_half;
  logic         candidate_first;
  logic         candidate_last;
  logic         candidate_final;
  logic [31:0]  candidate_address;
  logic [1:0]   candidate_rotation;
  logic [23:0]  candidate_twiddle;
  logic         candidate_negate;

  logic         unload_take;
  logic         unload_take_half;
  logic         unload_idle;
  logic         unload_credit;
  logic         unload_valid;
  logic         unload_half;
  logic         unload_last;
  logic [6:0]   unload_index;
  logic [31:0]  unload_address;
  logic [7:0]   unload_bank;
  logic [1:0]   unload_bins;
  logic [1:0]   unload_detector;
  logic [1:0]   unload_resolution;
  logic [4:0]   unload_exponent;

  logic         unload_go;
  logic         butterfly_go;
  logic [1:0]   load_bank;
  logic [1:0]   load_bank_high;
  logic [7:0]   load_word_low;
  logic [7:0]   load_word_high;

  logic [31:0]  bank_capture [4];
  logic [31:0]  twiddle_capture [3];
  logic [3:0]   operand_select [4][2];
  logic [1:0]   loader_select [2];
  logic [31:0]  operand [4];
  logic         butterfly_valid;
  logic [31:0]  result [4];
  logic [14:0]  magnitude;

  // CLOCK GATE
  always_comb begin
    pipeline_busy = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      pipeline_busy = pipeline_busy | read_slot[stage].load | read_slot[stage].butterfly
                      | read_slot[stage].unload;
    end
    for (int stage = 0; stage <= WRITE_STAGE; stage++) begin
      pipeline_busy = pipeline_busy | write_slot[stage].load | write_slot[stage].butterfly;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= (half_busy != '0) | pipeline_busy;
    end
  end

  spe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // FRAME STATE PER HALF
  // The sequencer takes a frame as soon as its load is granted and the
  // unload reader as soon as its last butterfly is issued, so that both have
  // their first candidate ready when the stage before ends. A loaded frame
  // goes first, else the one granted first.
  assign sequencer_take = sequencer_idle & (pending_transform != '0);
  always_comb begin
    logic [1:0] loaded;
    loaded = pending_transform & stage_ready;
    if (pending_transform == 2'b11) begin
      sequencer_take_half = (loaded == 2'b01) ? 1'b0 : ((loaded == 2'b10) ? 1'b1 : older);
    end else begin
      sequencer_take_half = pending_transform[1];
    end
  end

  assign unload_take = unload_idle & (pending_unload != '0);
  assign unload_take_half = ~pending_unload[0];

  assign shift_now = candidate_first ? shift_from_mask(stage_mask[candidate_half][14:12]) : pass_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_transform <= '0;
      stage_ready <= '0;
      pending_unload <= '0;
      transform_done <= '0;
      passes_started <= '0;
      older <= 1'b0;
      pass_shift <= '0;
      for (int h = 0; h < 2; h++) begin
        exponent[h] <= '0;
        stage_mask[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (load_start[h]) begin
          pending_transform[h] <= 1'b1;
          stage_ready[h] <= 1'b0;
          pending_unload[h] <= 1'b0;
          transform_done[h] <= 1'b0;
          passes_started[h] <= 1'b0;
          exponent[h] <= half_size[2*h] ? 5'd2 : 5'd0;
          stage_mask[h] <= '0;
        end else begin
          if (sequencer_take && sequencer_take_half == 1'(h)) begin
            pending_transform[h] <= 1'b0;
          end
          if (butterfly_go && candidate_first && candidate_half == 1'(h)) begin
            passes_started[h] <= 1'b1;
            stage_ready[h] <= 1'b0;
            exponent[h] <= exponent[h] + 5'(shift_now);
            stage_mask[h] <= '0;
          end else begin
            if (write_out.last && write_out.half == 1'(h)) begin
              stage_ready[h] <= 1'b1;
            end
            if (butterfly_valid && write_out.half == 1'(h)) begin
              stage_mask[h] <= stage_mask[h] | magnitude;
            end
          end
          if (butterfly_go && candidate_final && candidate_half == 1'(h)) begin
            pending_unload[h] <= 1'b1;
          end else if (unload_take && unload_take_half == 1'(h)) begin
            pending_unload[h] <= 1'b0;
          end
          if (write_out.final_pass && write_out.half == 1'(h)) begin
            transform_done[h] <= 1'b1;
          end
        end
      end
      if (load_start[0] && load_start[1]) begin
        older <= 1'b0;
      end else if (load_start[0]) begin
        older <= pending_transform[1] ? 1'b1 : 1'b0;
      end else if (load_start[1]) begin
        older <= pending_transform[0] ? 1'b0 : 1'b1;
      end
      if (butterfly_go && candidate_first) begin
        pass_shift <= shift_now;
      end
    end
  end

  // BUTTERFLY SEQUENCE
  spe_pass_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .take(sequencer_take),
    .take_half(sequencer_take_half),
    .take_size(half_size[2*sequencer_take_half +: 2]),
    .issue(butterfly_go),
    .idle(sequencer_idle),
    .busy_half(sequencer_half),
    .cycles_left(transform_left),
    .candidate_valid(candidate_valid),
    .candidate_half(candidate_half),
    .candidate_first(candidate_first),
    .candidate_last(candidate_last),
    .candidate_final(candidate_final),
    .candidate_address(candidate_address),
    .candidate_rotation(candidate_rotation),
    .candidate_twiddle(candidate_twiddle),
    .candidate_negate(candidate_negate)
  );

  // UNLOAD SEQUENCE
  spe_unload_reader u_unload (
    .clk(clk),
    .reset(reset),
    .take(unload_take),
    .take_half(unload_take_half),
    .take_size(half_size[2*unload_take_half +: 2]),
    .take_bins(half_bins[2*unload_take_half +: 2]),
    .take_detector(half_detector[2*unload_take_half +: 2]),
    .take_resolution(half_resolution[2*unload_take_half +: 2]),
    .take_exponent(exponent[unload_take_half]),
    .issue(unload_go),
    .group_arrived(group_valid),
    .free_groups(free_groups),
    .idle(unload_idle),
    .groups_left(unload_left),
    .credit(unload_credit),
    .candidate_valid(unload_valid),
    .candidate_half(unload_half),
    .candidate_last(unload_last),
    .candidate_index(unload_index),
    .candidate_address(unload_address),
    .candidate_bank(unload_bank),
    .frame_bins(unload_bins),
    .frame_detector(unload_detector),
    .frame_resolution(unload_resolution),
    .frame_exponent(unload_exponent)
  );

  assign half_transforming = passes_started & {~sequencer_idle & sequencer_half, ~sequencer_idle & ~sequencer_half};
  assign half_transformed = pending_unload | transform_done;
  assign half_unloading = {~unload_idle & unload_half, ~unload_idle & ~unload_half};

  // PORT GRANTS
  // Port A belongs to the loader while a load runs, port B to the unload
  // whenever the detector has room, and a butterfly needs both. The first
  // read of a stage follows its last bank write.
  assign unload_go = unload_valid & unload_credit & transform_done[unload_half];
  assign butterfly_go = candidate_valid & (~candidate_first | stage_ready[candidate_half])
                        & ~load_busy & ~unload_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_release <= '0;
    end else begin
      half_release[0] <= unload_go & unload_last & ~unload_half;
      half_release[1] <= unload_go & unload_last & unload_half;
    end
  end

  // SLOT CONTENTS
  // A loader pair writes x[n] and x[n+N/2], which are two banks apart.
  assign load_bank = digit_sum(slot_pair);
  assign load_bank_high = load_bank + 2'd2;
  assign load_word_low = {slot_half, 1'b0, slot_pair[7:2]};
  assign load_word_high = {slot_half, 7'({1'b0, slot_pair[7:2]} + (7'd8 << slot_size))};

  always_comb begin
    read_next = '0;
    read_next.load = slot_valid;
    read_next.butterfly = butterfly_go;
    read_next.unload = unload_go;
    read_next.mode = slot_valid ? (slot_size[0] ? 2'd1 : 2'd2) : 2'd0;
    read_next.shift = shift_now;
    read_next.negate = butterfly_go & candidate_negate;
    read_next.rotation = candidate_rotation;
    read_next.bin_bank = unload_bank;
    read_next.group_last = unload_last;
    read_next.group_index = unload_index;
    read_next.group_resolution = unload_resolution;
    read_next.group_exponent = unload_exponent;
    read_next.group_bins_code = unload_bins;
    read_next.group_detector = unload_detector;

    write_next = '0;
    write_next.load = slot_valid;
    write_next.butterfly = butterfly_go;
    write_next.half = slot_valid ? slot_half : candidate_half;
    write_next.last = slot_valid ? slot_last : (butterfly_go & candidate_last);
    write_next.final_pass = butterfly_go & candidate_final;
    write_next.rotation = candidate_rotation;
    write_next.low_bank = load_bank;
    // Bank slots are selected by comparison, not by a variable part-select,
    // because synthesis front ends have read two variable part-selects of
    // one vector in a row differently from simulation.
    if (slot_valid) begin
      for (int m = 0; m < 4; m++) begin
        if (2'(m) == load_bank) begin
          write_next.address[8*m +: 8] = load_word_low;
        end else if (2'(m) == load_bank_high) begin
          write_next.address[8*m +: 8] = load_word_high;
        end
      end
    end else begin
      write_next.address = candidate_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 3; stage++) begin
        read_slot[stage] <= '0;
      end
      for (int stage = 0; stage <= WRITE_STAGE; stage++) begin
        write_slot[stage] <= '0;
      end
    end else begin
      read_slot[0] <= read_next;
      read_slot[1] <= read_slot[0];
      read_slot[2] <= read_slot[1];
      write_slot[0] <= write_next;
      for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
        write_slot[stage] <= write_slot[stage-1];
      end
    end
  end

  assign read_out = read_slot[2];
  assign write_out = write_slot[WRITE_STAGE];

  // READ PORTS
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_b_en <= '0;
      bank_b_addr <= '0;
      twiddle0_b_en <= 1'b0;
      twiddle0_b_addr <= '0;
      twiddle1_b_en <= 1'b0;
      twiddle1_b_addr <= '0;
    end else begin
      bank_b_en <= {4{unload_go | butterfly_go}};
      bank_b_addr <= unload_go ? unload_address : candidate_address;
      twiddle0_b_en <= butterfly_go | (slot_valid & slot_size[0]);
      twiddle0_b_addr <= slot_valid ? slot_twiddle : candidate_twiddle[7:0];
      twiddle1_b_en <= butterfly_go;
      twiddle1_b_addr <= candidate_twiddle[15:8];
    end
  end

  // Copy 1 port A reads the third twiddle, unless a table write takes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle1_a_en <= 1'b0;
      twiddle1_a_we <= 1'b0;
      twiddle1_a_addr <= '0;
      twiddle1_a_wdata <= '0;
    end else if (table_write) begin
      twiddle1_a_en <= 1'b1;
      twiddle1_a_we <= 1'b1;
      twiddle1_a_addr <= table_address;
      twiddle1_a_wdata <= table_data;
    end else begin
      twiddle1_a_en <= butterfly_go;
      twiddle1_a_we <= 1'b0;
      twiddle1_a_addr <= candidate_twiddle[23:16];
    end
  end

  // CAPTURE
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 4; m++) begin
      bank_capture[m] <= bank_b_rdata[32*m +: 32];
    end
    twiddle_capture[0] <= twiddle0_b_rdata;
    twiddle_capture[1] <= twiddle1_b_rdata;
    twiddle_capture[2] <= twiddle1_a_rdata;
  end

  // READ CROSSBAR
  // Each operand half-word has its own one-hot bank select register, and x0
  // and x1 one for the loader, because a single select bit would fan out to
  // 128 gates on the path into the butterfly.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        for (int part = 0; part < 2; part++) begin
          operand_select[k][part] <= '0;
        end
      end
      for (int k = 0; k < 2; k++) begin
        loader_select[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int part = 0; part < 2; part++) begin
          for (int m = 0; m < 4; m++) begin
            operand_select[k][part][m] <= read_slot[1].butterfly & (2'(m) == 2'(k) + read_slot[1].rotation);
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        loader_select[k] <= {2{read_slot[1].load}};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int part = 0; part < 2; part++) begin
        operand[k][16*part +: 16] = '0;
        for (int m = 0; m < 4; m++) begin
          operand[k][16*part +: 16] = operand[k][16*part +: 16]
                                      | (bank_capture[m][16*part +: 16] & {16{operand_select[k][part][m]}});
        end
      end
    end
    operand[0] = operand[0] | (load_x0 & {{16{loader_select[0][1]}}, {16{loader_select[0][0]}}});
    operand[1] = operand[1] | (load_x1 & {{16{loader_select[1][1]}}, {16{loader_select[1][0]}}});
  end

  spe_butterfly u_butterfly (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .active(datapath_enable),
    .in_valid(read_out.load | read_out.butterfly),
    .mode(read_out.mode),
    .shift(read_out.shift),
    .x0(operand[0]),
    .x1(operand[1]),
    .x2(operand[2]),
    .x3(operand[3]),
    .w1(twiddle_capture[0]),
    .w2(twiddle_capture[1]),
    .w3(twiddle_capture[2]),
    .w_negate({read_out.negate, 2'b00}),
    .out_valid(butterfly_valid),
    .y0(result[0]),
    .y1(result[1]),
    .y2(result[2]),
    .y3(result[3]),
    .magnitude(magnitude)
  );

  // GROUP TO THE DETECTOR
  // The lane crossbar gets a register of its own, because the detector
  // squares its inputs in its first stage. The credit loop is then nine
  // cycles for eight free groups, so an unload at four bins per point takes
  // nine cycles for eight groups.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
      group_index <= '0;
      group_resolution <= '0;
      group_exponent <= '0;
      group_bins_code <= '0;
      group_detector <= '0;
    end else begin
      group_valid <= read_out.unload;
      if (read_out.unload) begin
        group_last <= read_out.group_last;
        group_index <= read_out.group_index;
        group_resolution <= read_out.group_resolution;
        group_exponent <= read_out.group_exponent;
        group_bins_code <= read_out.group_bins_code;
        group_detector <= read_out.group_detector;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_out.unload) begin
      for (int k = 0; k < 4; k++) begin
        group_bins[32*k +: 32] <= bank_capture[read_out.bin_bank[2*k +: 2]];
      end
    end
  end

  // WRITE CROSSBAR
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_a_en <= '0;
      bank_a_we <= '0;
      bank_a_addr <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        logic write;
        write = write_out.butterfly
                | (write_out.load & ((2'(m) == write_out.low_bank) | (2'(m) == write_out.low_bank + 2'd2)));
        bank_a_en[m] <= write;
        bank_a_we[m] <= write;
        bank_a_addr[8*m +: 8] <= write_out.address[8*m +: 8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (write_out.load) begin
        bank_a_wdata[32*m +: 32] <= 2'(m) == write_out.low_bank ? result[0] : result[1];
      end else begin
        bank_a_wdata[32*m +: 32] <= result[2'(m) - write_out.rotation];
      end
    end
  end

  // CHECKS
  generate
    for (genvar m = 0; m < 4; m++) begin : g_write_check
      two_writes : assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(write_out.butterfly && write_out.load
          && ((2'(m) == write_out.low_bank) || (2'(m) == write_out.low_bank + 2'd2))));
    end
  endgenerate

  slot_taken_twice : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(slot_valid && butterfly_go));

  result_in_step : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    butterfly_valid == (write_out.load || write_out.butterfly));

  // BANK AND SHIFT FUNCTIONS
  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    return value[1:0] + value[3:2] + value[5:4] + value[7:6];
  endfunction

  // Next pass shift s = max(0, 3 - headroom), from the top three magnitude bits.
  function automatic logic [1:0] shift_from_mask(input logic [2:0] mask_top);
    if (mask_top[2]) begin
      return 2'd3;
    end else if (mask_top[1]) begin
      return 2'd2;
    end else if (mask_top[0]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

endmodule
