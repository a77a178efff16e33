// Bin power, point detector and trace word output.
module spe_detector (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         closing,
  input  logic         group_valid,
  input  logic [127:0] group_bins,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         group_last,       // not needed, points are numbered from group_index
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   group_index,
  input  logic [1:0]   group_resolution,
  input  logic [4:0]   group_exponent,
  input  logic [1:0]   group_bins_code,
  input  logic [1:0]   group_detector,
  output logic [3:0]   free_groups,
  output logic         idle,
  output logic         trace_valid,
  output logic [47:0]  trace_data,
  input  logic         trace_ready
);

  localparam int QUEUE_DEPTH = 8;

  // Group settings carried along the pipeline and through the queue.
  typedef struct packed {
    logic [6:0] index;
    logic [1:0] resolution;
    logic [4:0] exponent;
    logic [1:0] bins_code;
    logic [1:0] detector;
  } group_info_t;

  typedef struct packed {
    logic [6:0] index;
    logic [1:0] resolution;
    logic [4:0] exponent;
    logic [1:0] bins_code;
  } point_info_t;

  logic gated_clk;

  logic        accept;
  group_info_t info_in;

  logic        square_valid;
  group_info_t square_info;
  logic [30:0] square_re [4];
  logic [30:0] square_im [4];

  logic        power_valid;
  group_info_t power_info;
  logic [31:0] power [4];

  logic        pair_valid;
  group_info_t pair_info;
  logic [32:0] pair_value [2];
  logic [31:0] upper_value [2];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] group_sum;         // bits 1:0 drop out of the average
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] group_peak;
  logic [31:0] point_value [4];

  logic [127:0]  queue_points [QUEUE_DEPTH];
  point_info_t   queue_info [QUEUE_DEPTH];
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [3:0]    queue_count;
  logic [1:0]    point_count;

  point_info_t   head_info;
  logic [127:0]  head_points;
  logic [31:0]   head_power;
  logic [8:0]    head_point_index;
  logic          head_last_point;
  logic          trace_valid_reg;
  logic          load;
  logic          pop;

  // CLOCK GATE
  spe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(group_valid | square_valid | power_valid | pair_valid | (queue_count != 4'd0)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // STAGE 1: SQUARES
  assign accept = group_valid & ~closing;
  assign info_in = '{index: group_index, resolution: group_resolution, exponent: group_exponent,
                     bins_code: group_bins_code, detector: group_detector};

  always_ff @(posedge clk) begin
    if (reset || closing) begin
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      square_valid <= accept;
      power_valid <= square_valid;
      pair_valid <= power_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    square_info <= info_in;
    for (int bin = 0; bin < 4; bin++) begin
      square_re[bin] <= square(group_bins[32*bin+16 +: 16]);
      square_im[bin] <= square(group_bins[32*bin +: 16]);
    end
  end

  // STAGE 2: POWERS
  always_ff @(posedge gated_clk) begin
    power_info <= square_info;
    for (int bin = 0; bin < 4; bin++) begin
      power[bin] <= 32'(square_re[bin]) + 32'(square_im[bin]);
    end
  end

  // STAGE 3: PAIRS
  // Slots 0 and 1 hold the combined pairs (bins 0-1 and 2-3) for two and four
  // bins per point, with the full 33-bit sum for the average. With one bin per
  // point they hold bins 0 and 1, and the upper slots bins 2 and 3.
  always_ff @(posedge gated_clk) begin
    pair_info <= power_info;
    for (int pair = 0; pair < 2; pair++) begin
      if (power_info.bins_code == 2'd0) begin
        pair_value[pair] <= 33'(power[pair]);
      end else if (power_info.detector == 2'd0) begin
        pair_value[pair] <= 33'(power[2*pair] > power[2*pair+1] ? power[2*pair] : power[2*pair+1]);
      end else if (power_info.detector == 2'd1) begin
        pair_value[pair] <= 33'(power[2*pair]);
      end else begin
        pair_value[pair] <= 33'(power[2*pair]) + 33'(power[2*pair+1]);
      end
      upper_value[pair] <= power[pair+2];
    end
  end

  // POINTS OF THE GROUP
  assign group_sum = 34'(pair_value[0]) + 34'(pair_value[1]);
  assign group_peak = pair_value[0] > pair_value[1] ? pair_value[0][31:0] : pair_value[1][31:0];

  always_comb begin
    point_value[2] = upper_value[0];
    point_value[3] = upper_value[1];
    if (pair_info.bins_code == 2'd0) begin
      point_value[0] = pair_value[0][31:0];
      point_value[1] = pair_value[1][31:0];
    end else if (pair_info.bins_code == 2'd1) begin
      point_value[0] = pair_info.detector[1] ? pair_value[0][32:1] : pair_value[0][31:0];
      point_value[1] = pair_info.detector[1] ? pair_value[1][32:1] : pair_value[1][31:0];
    end else begin
      point_value[1] = pair_value[1][31:0];
      if (pair_info.detector == 2'd0) begin
        point_value[0] = group_peak;
      end else if (pair_info.detector == 2'd1) begin
        point_value[0] = pair_value[0][31:0];
      end else begin
        point_value[0] = group_sum[33:2];
      end
    end
  end

  // GROUP QUEUE
  always_ff @(posedge gated_clk) begin
    if (pair_valid) begin
      queue_points[write_pointer] <= {point_value[3], point_value[2], point_value[1], point_value[0]};
      queue_info[write_pointer] <= '{index: pair_info.index, resolution: pair_info.resolution,
                                     exponent: pair_info.exponent, bins_code: pair_info.bins_code};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || closing) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      point_count <= '0;
      free_groups <= 4'(QUEUE_DEPTH);
    end else begin
      if (pair_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(pair_valid) - 4'(pop);
      free_groups <= free_groups - 4'(accept) + 4'(pop);
      if (pop) begin
        point_count <= '0;
      end else if (load) begin
        point_count <= point_count + 2'd1;
      end
    end
  end

  // TRACE OUTPUT
  assign head_info = queue_info[read_pointer];
  assign head_points = queue_points[read_pointer];
  assign head_power = head_points[32*point_count +: 32];

  always_comb begin
    if (head_info.bins_code == 2'd0) begin
      head_point_index = {head_info.index, point_count};
      head_last_point = point_count == 2'd3;
    end else if (head_info.bins_code == 2'd1) begin
      head_point_index = {1'b0, head_info.index, point_count[0]};
      head_last_point = point_count[0];
    end else begin
      head_point_index = {2'b00, head_info.index};
      head_last_point = 1'b1;
    end
  end

  // trace_ready arrives late in the cycle, so it only selects the register
  // enables below.
  assign load = (queue_count != 4'd0) & (~trace_valid_reg | trace_ready);
  assign pop = load & head_last_point;

  always_ff @(posedge clk) begin
    if (reset || closing) begin
      trace_valid_reg <= 1'b0;
    end else if (load) begin
      trace_valid_reg <= 1'b1;
    end else if (trace_ready) begin
      trace_valid_reg <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      trace_data <= {head_info.resolution, head_info.exponent, head_point_index, head_power};
    end
  end

  // Closing is a register and drops the word on hold in the cycle it rises.
  assign trace_valid = trace_valid_reg & ~closing;
  assign idle = (free_groups == 4'(QUEUE_DEPTH)) & ~trace_valid_reg;

  // CHECKS
  queue_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || closing !== 1'b0) !(pair_valid && queue_count == 4'(QUEUE_DEPTH)))
    else $error("detector queue overflow: the group credit was not kept");

  function automatic logic [30:0] square(input logic signed [15:0] value);
    logic [30:0] product;
    product = value * value;
    return product;
  endfunction

endmodule
