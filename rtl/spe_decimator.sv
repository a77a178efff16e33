// Input spacing check and four time-shared half-band stages for R1 and R2.
module spe_decimator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        running,
  input  logic        closing,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        overrun,
  output logic [2:0]  sample_valid,
  output logic [95:0] sample_data
);

  import spe_pkg::*;

  localparam int STAGES = 4;
  localparam int MINIMUM_GAP = 6;

  logic gated_clk;

  logic        input_valid;
  logic [31:0] input_data;
  logic        first_pending;
  logic [2:0]  gap_count;
  logic        accept;
  logic        cleared;

  logic [31:0] odd_line [STAGES][6];     // x[n], x[n-2] .. x[n-10] after an odd input
  logic [31:0] even_line [STAGES][3];    // x[n-1], x[n-3], x[n-5]
  logic [STAGES-1:0] next_odd;

  logic        request_valid;
  logic [1:0]  request_stage;
  logic        sum_valid;
  logic [1:0]  sum_stage;
  logic        product_valid;
  logic [1:0]  product_stage;

  logic signed [16:0] outer_next [2];
  logic signed [16:0] middle_next [2];
  logic signed [16:0] inner_next [2];
  logic signed [16:0] outer [2];
  logic signed [16:0] middle [2];
  logic signed [16:0] inner [2];
  logic signed [15:0] center [2];

  logic signed [23:0] product_outer [2];
  logic signed [27:0] product_middle [2];
  logic signed [30:0] product_inner [2];
  logic signed [15:0] product_center [2];

  logic signed [31:0] filter_sum [2];
  logic signed [16:0] filter_high [2];
  logic [31:0] result;
  logic        result_next_odd;

  // CLOCK GATE
  // The gate also runs for one cycle after running falls, to clear the delay lines.
  spe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(accept | request_valid | sum_valid | product_valid | (~running & ~cleared)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // INPUT REGISTER AND SPACING CHECK
  // A sample counts only if the engine runs in the cycle it is at the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid & running & ~closing;
    end
    input_data <= in_data;
  end

  assign accept = input_valid & running & ~closing & (first_pending | gap_count == 3'(MINIMUM_GAP));

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      first_pending <= 1'b1;
      gap_count <= '0;
      overrun <= 1'b0;
    end else begin
      if (accept) begin
        first_pending <= 1'b0;
        gap_count <= 3'd1;
      end else if (gap_count != 3'(MINIMUM_GAP)) begin
        gap_count <= gap_count + 3'd1;
      end
      overrun <= input_valid & ~closing & ~accept;
    end
  end

  // REQUEST PIPELINE
  // A stage computes one output per odd input. Its output enters the next
  // stage three cycles after the request, so a chain through all four stages
  // ends before the next odd R0 sample, which comes at least 12 cycles later.
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      request_valid <= 1'b0;
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      next_odd <= '0;
    end else begin
      request_valid <= (accept & next_odd[0]) | (product_valid & product_stage != 2'd3 & result_next_odd);
      request_stage <= (accept & next_odd[0]) ? 2'd0 : product_stage + 2'd1;
      sum_valid <= request_valid;
      sum_stage <= request_stage;
      product_valid <= sum_valid;
      product_stage <= sum_stage;
      if (accept) begin
        next_odd[0] <= ~next_odd[0];
      end
      if (product_valid && product_stage != 2'd3) begin
        next_odd[product_stage + 2'd1] <= ~next_odd[product_stage + 2'd1];
      end
    end
  end

  assign result_next_odd = next_odd[product_stage + 2'd1];

  always_ff @(posedge clk) begin
    if (reset) begin
      cleared <= 1'b0;
    end else begin
      cleared <= ~running;
    end
  end

  // DELAY LINES
  always_ff @(posedge gated_clk) begin
    if (!running) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int tap = 0; tap < 6; tap++) begin
          odd_line[stage][tap] <= '0;
        end
        for (int tap = 0; tap < 3; tap++) begin
          even_line[stage][tap] <= '0;
        end
      end
    end else begin
      if (accept) begin
        shift_in(0, next_odd[0], input_data);
      end
      if (product_valid && product_stage != 2'd3) begin
        shift_in(product_stage + 2'd1, result_next_odd, result);
      end
    end
  end

  // STAGE A: SYMMETRIC PAIRS
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      outer_next[part] = 17'(component(odd_line[request_stage][0], part)) + 17'(component(odd_line[request_stage][5], part));
      middle_next[part] = 17'(component(odd_line[request_stage][1], part)) + 17'(component(odd_line[request_stage][4], part));
      inner_next[part] = 17'(component(odd_line[request_stage][2], part)) + 17'(component(odd_line[request_stage][3], part));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      outer[part] <= outer_next[part];
      middle[part] <= middle_next[part];
      inner[part] <= inner_next[part];
      center[part] <= component(even_line[request_stage][2], part);
    end
  end

  // STAGE B: COEFFICIENT PRODUCTS
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      product_outer[part] <= outer[part] * 24'(HALFBAND_C5);
      product_middle[part] <= middle[part] * 28'(HALFBAND_C3);
      product_inner[part] <= inner[part] * 31'(HALFBAND_C1);
      product_center[part] <= center[part];
    end
  end

  // STAGE C: SUM, ROUND AND SATURATE
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      filter_sum[part] = 32'(product_outer[part]) + 32'(product_middle[part]) + 32'(product_inner[part])
                       + (32'(product_center[part]) <<< 14) + 32'sd16384;
      filter_high[part] = filter_sum[part][31:15];
    end
    result = {saturate(filter_high[0]), saturate(filter_high[1])};
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      sample_valid <= '0;
    end else begin
      sample_valid[0] <= accept;
      sample_valid[1] <= product_valid & product_stage == 2'd1;
      sample_valid[2] <= product_valid & product_stage == 2'd3;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      sample_data[31:0] <= input_data;
    end
    if (product_valid && product_stage == 2'd1) begin
      sample_data[63:32] <= result;
    end
    if (product_valid && product_stage == 2'd3) begin
      sample_data[95:64] <= result;
    end
  end

  // CHECKS
  request_collision: assert property (@(posedge clk) disable iff (reset !== 1'b0 || running !== 1'b1)
    !(accept && next_odd[0] && product_valid && product_stage != 2'd3 && result_next_odd))
    else $error("decimator requests collide");

  task automatic shift_in(input logic [1:0] stage, input logic odd, input logic [31:0] value);
    if (odd) begin
      for (int tap = 5; tap > 0; tap--) begin
        odd_line[stage][tap] <= odd_line[stage][tap-1];
      end
      odd_line[stage][0] <= value;
    end else begin
      for (int tap = 2; tap > 0; tap--) begin
        even_line[stage][tap] <= even_line[stage][tap-1];
      end
      even_line[stage][0] <= value;
    end
  endtask

  function automatic logic signed [15:0] component(input logic [31:0] word, input int part);
    return part == 0 ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
