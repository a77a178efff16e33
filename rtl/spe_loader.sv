// Frame loader: overlap buffer reads, window and the slot requests of the pairs.
module spe_loader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  load_start,
  input  logic [3:0]  half_resolution,
  input  logic [3:0]  half_size,
  input  logic [17:0] half_base,
  input  logic [2:0]  sample_valid,      // the buffer's port A is written in the next cycle
  output logic [2:0]  read_a_en,
  output logic [8:0]  read_a_addr,
  output logic [2:0]  read_b_en,
  output logic [8:0]  read_b_addr,
  input  logic [95:0] overlap_a_rdata,
  input  logic [95:0] overlap_b_rdata,
  output logic        window_b_en,
  output logic [8:0]  window_b_addr,
  input  logic [31:0] window_b_rdata,
  output logic        load_busy,         // a pair may still take a slot
  output logic        slot_valid,        // the pair takes the next slot
  output logic        slot_half,
  output logic [7:0]  slot_pair,
  output logic [1:0]  slot_size,
  output logic        slot_last,
  output logic [7:0]  slot_twiddle,
  output logic [31:0] load_x0,           // windowed x[n], two cycles into the slot
  output logic [31:0] load_x1            // windowed x[n+N/2]
);

  typedef struct packed {
    logic       valid;
    logic       half;
    logic [7:0] pair;
    logic [1:0] size;
    logic [1:0] resolution;
    logic       swap;
    logic       last;
  } stage_t;

  logic        gated_clk;
  logic        datapath_enable;

  logic [1:0]  active;
  logic [1:0]  resolution [2];
  logic [1:0]  size [2];
  logic [7:0]  pair [2];
  logic [8:0]  pointer_low [2];
  logic [8:0]  pointer_high [2];
  logic [6:0]  window_index [2];
  logic [1:0]  descending;
  logic        turn;

  logic [1:0]  current_active;
  logic [1:0]  current_resolution [2];
  logic [1:0]  current_size [2];
  logic [7:0]  current_pair [2];
  logic [8:0]  current_low [2];
  logic [8:0]  current_high [2];
  logic [6:0]  current_window [2];
  logic [1:0]  current_descending;
  logic        current_turn;

  logic [3:0]  sample_valid_padded;
  logic [1:0]  eligible;
  logic        issue;
  logic        chosen;
  logic [7:0]  pair_last;
  logic [6:0]  quarter_last;

  stage_t      issue_stage;
  stage_t      first_stage;
  stage_t      second_stage;
  logic        third_valid;
  logic [2:0]  third_select [2];         // one-hot resolution, one copy for each sample
  logic        third_swap;

  logic [31:0] capture_low [3];
  logic [31:0] capture_high [3];
  logic [31:0] capture_window;
  logic [31:0] sample_low;
  logic [31:0] sample_high;
  logic [15:0] coefficient_low;
  logic [15:0] coefficient_high;
  logic signed [24:0] partial_low [2][2];   // [component][coefficient byte]
  logic signed [24:0] partial_high [2][2];

  // CLOCK GATE
  always_ff @(posedge clk) begin
    if (reset) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= (active != '0) | first_stage.valid | second_stage.valid | third_valid;
    end
  end

  spe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // CURRENT CONTEXTS
  // A load takes its first pair in the cycle of its grant.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      current_active[h] = active[h] | load_start[h];
      if (load_start[h]) begin
        current_resolution[h] = half_resolution[2*h +: 2];
        current_size[h] = half_size[2*h +: 2];
        current_pair[h] = '0;
        current_low[h] = half_base[9*h +: 9];
        current_high[h] = half_base[9*h +: 9] + 9'(10'd32 << half_size[2*h +: 2]);
        current_window[h] = '0;
        current_descending[h] = 1'b0;
      end else begin
        current_resolution[h] = resolution[h];
        current_size[h] = size[h];
        current_pair[h] = pair[h];
        current_low[h] = pointer_low[h];
        current_high[h] = pointer_high[h];
        current_window[h] = window_index[h];
        current_descending[h] = descending[h];
      end
    end
    // A new load takes the turn, so its first pair is read before the next
    // sample of its resolution can overwrite x[0].
    if (load_start[0]) begin
      current_turn = 1'b0;
    end else if (load_start[1]) begin
      current_turn = 1'b1;
    end else begin
      current_turn = turn;
    end
  end

  // PAIR CHOICE
  assign sample_valid_padded = {1'b0, sample_valid};

  // Two loads alternate cycle by cycle. A load whose buffer takes a sample in
  // the next cycle gives its turn to the other one.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      eligible[h] = current_active[h] & ~sample_valid_padded[current_resolution[h]];
    end
  end

  assign issue = eligible != '0;
  assign chosen = eligible[current_turn] ? current_turn : ~current_turn;
  assign pair_last = 8'((10'd32 << current_size[chosen]) - 10'd1);
  assign quarter_last = 7'((8'd16 << current_size[chosen]) - 8'd1);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      read_a_en[r] = issue & (current_resolution[chosen] == 2'(r));
      read_b_en[r] = issue & (current_resolution[chosen] == 2'(r));
    end
  end

  assign read_a_addr = current_low[chosen];
  assign read_b_addr = current_high[chosen];

  assign issue_stage = '{valid: issue, half: chosen, pair: current_pair[chosen], size: current_size[chosen],
                         resolution: current_resolution[chosen], swap: current_descending[chosen],
                         last: current_pair[chosen] == pair_last};

  // LOAD CONTEXTS
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      turn <= 1'b0;
      descending <= '0;
      for (int h = 0; h < 2; h++) begin
        resolution[h] <= '0;
        size[h] <= '0;
        pair[h] <= '0;
        pointer_low[h] <= '0;
        pointer_high[h] <= '0;
        window_index[h] <= '0;
      end
    end else begin
      turn <= issue ? ~chosen : current_turn;
      for (int h = 0; h < 2; h++) begin
        active[h] <= current_active[h];
        resolution[h] <= current_resolution[h];
        size[h] <= current_size[h];
        pair[h] <= current_pair[h];
        pointer_low[h] <= current_low[h];
        pointer_high[h] <= current_high[h];
        window_index[h] <= current_window[h];
        descending[h] <= current_descending[h];
        if (issue && chosen == 1'(h)) begin
          pair[h] <= current_pair[h] + 8'd1;
          pointer_low[h] <= current_low[h] + 9'd1;
          pointer_high[h] <= current_high[h] + 9'd1;
          if (issue_stage.last) begin
            active[h] <= 1'b0;
          end
          if (current_descending[h]) begin
            window_index[h] <= current_window[h] - 7'd1;
          end else if (current_window[h] == quarter_last) begin
            descending[h] <= 1'b1;
          end else begin
            window_index[h] <= current_window[h] + 7'd1;
          end
        end
      end
    end
  end

  // WINDOW READ
  always_ff @(posedge clk) begin
    if (reset) begin
      window_b_en <= 1'b0;
      window_b_addr <= '0;
    end else begin
      window_b_en <= issue;
      window_b_addr <= {current_resolution[chosen], current_window[chosen]};
    end
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= '0;
      second_stage <= '0;
      third_valid <= 1'b0;
      third_select[0] <= '0;
      third_select[1] <= '0;
      third_swap <= 1'b0;
    end else begin
      first_stage <= issue_stage;
      second_stage <= first_stage;
      third_valid <= second_stage.valid;
      for (int part = 0; part < 2; part++) begin
        for (int r = 0; r < 3; r++) begin
          third_select[part][r] <= second_stage.resolution == 2'(r);
        end
      end
      third_swap <= second_stage.swap;
    end
  end

  assign load_busy = (active != '0) | first_stage.valid | second_stage.valid;

  // The second stage asks for the slot that follows it.
  assign slot_valid = second_stage.valid;
  assign slot_half = second_stage.half;
  assign slot_pair = second_stage.pair;
  assign slot_size = second_stage.size;
  assign slot_last = second_stage.last;
  assign slot_twiddle = second_stage.size[0] ? second_stage.pair << (2'd3 - second_stage.size) : 8'd0;

  // CAPTURE
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 3; r++) begin
      capture_low[r] <= overlap_a_rdata[32*r +: 32];
      capture_high[r] <= overlap_b_rdata[32*r +: 32];
    end
    capture_window <= window_b_rdata;
  end

  // PARTIAL PRODUCTS
  // Past N/4 the loader reads the mirrored window word, so the halves swap.
  // Each 16x16 product is split by coefficient byte over two stages.
  always_comb begin
    sample_low = '0;
    sample_high = '0;
    for (int r = 0; r < 3; r++) begin
      sample_low = sample_low | (capture_low[r] & {32{third_select[0][r]}});
      sample_high = sample_high | (capture_high[r] & {32{third_select[1][r]}});
    end
    coefficient_low = third_swap ? capture_window[15:0] : capture_window[31:16];
    coefficient_high = third_swap ? capture_window[31:16] : capture_window[15:0];
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      partial_low[part][0] <= byte_product(sample_low[16*part +: 16], coefficient_low[7:0]);
      partial_low[part][1] <= byte_product(sample_low[16*part +: 16], coefficient_low[15:8]);
      partial_high[part][0] <= byte_product(sample_high[16*part +: 16], coefficient_high[7:0]);
      partial_high[part][1] <= byte_product(sample_high[16*part +: 16], coefficient_high[15:8]);
    end
  end

  // WINDOW PRODUCTS
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      load_x0[16*part +: 16] <= rounded_product(partial_low[part][1], partial_low[part][0]);
      load_x1[16*part +: 16] <= rounded_product(partial_high[part][1], partial_high[part][0]);
    end
  end

  function automatic logic signed [24:0] byte_product(input logic signed [15:0] sample,
                                                      input logic [7:0] coefficient);
    return sample * $signed({1'b0, coefficient});
  endfunction

  // xw = rnd(x * w, 16), which always fits 16 bits.
  function automatic logic [15:0] rounded_product(input logic signed [24:0] upper,
                                                  input logic signed [24:0] lower);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] product;    // the sign bits and the rounded-off half drop out
    /* verilator lint_on UNUSEDSIGNAL */
    product = (34'(upper) <<< 8) + 34'(lower) + 34'sd32768;
    return product[31:16];
  endfunction

endmodule
