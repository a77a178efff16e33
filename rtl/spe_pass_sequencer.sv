// Radix-4 pass sequencer: the next butterfly of the frame in transform, with its bank addresses.
module spe_pass_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        take,               // start the transform of a loaded frame
  input  logic        take_half,
  input  logic [1:0]  take_size,
  input  logic        issue,              // the candidate got its slot
  output logic        idle,
  output logic        busy_half,          // half in transform while not idle
  output logic [9:0]  cycles_left,        // butterflies and drains left in its passes
  output logic        candidate_valid,
  output logic        candidate_half,
  output logic        candidate_first,    // first butterfly of a pass
  output logic        candidate_last,     // last butterfly of a pass
  output logic        candidate_final,    // last butterfly of the last pass
  output logic [31:0] candidate_address,  // word of bank m in bits 8m+7:8m
  output logic [1:0]  candidate_rotation, // bank of x0; xk sits in bank (rotation + k) mod 4
  output logic [23:0] candidate_twiddle,  // table entries of W(e), W(2e), W(3e)
  output logic        candidate_negate    // W(3e) is the negated entry; e and 2e stay below 256
);

  logic       active;
  logic       half;
  logic [1:0] size;
  logic [1:0] pass;
  logic [6:0] counter;

  logic       active_next;
  logic       half_next;
  logic [1:0] size_next;
  logic [1:0] pass_next;
  logic [6:0] counter_next;
  logic [6:0] counter_last;
  logic [1:0] pass_last;

  // SEQUENCE
  assign counter_last = 7'((8'd16 << size) - 8'd1);
  assign pass_last = size[1] ? 2'd3 : 2'd2;

  always_comb begin
    active_next = active;
    half_next = half;
    size_next = size;
    pass_next = pass;
    counter_next = counter;
    if (take && !active) begin
      active_next = 1'b1;
      half_next = take_half;
      size_next = take_size;
      pass_next = '0;
      counter_next = '0;
    end else if (issue) begin
      if (counter != counter_last) begin
        counter_next = counter + 7'd1;
      end else if (pass != pass_last) begin
        counter_next = '0;
        pass_next = pass + 2'd1;
      end else begin
        active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      half <= 1'b0;
      size <= '0;
      pass <= '0;
      counter <= '0;
    end else begin
      active <= active_next;
      half <= half_next;
      size <= size_next;
      pass <= pass_next;
      counter <= counter_next;
    end
  end

  assign idle = ~active;
  assign busy_half = half;

  // PROGRESS
  // Each later pass costs N/4 butterflies and the drain of eight cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_left <= '0;
    end else begin
      logic [7:0] pass_cycles;
      logic [1:0] passes_after;
      pass_cycles = (8'd16 << size) + 8'd8;
      passes_after = pass_last - pass;
      cycles_left <= 10'(passes_after) * 10'(pass_cycles) + 10'(counter_last - counter) + 10'd9;
    end
  end

  // CANDIDATE
  // The butterfly digit sits at digit P-1-pass of the position. The counter
  // holds the other digits, and for odd log2(N) its top bit picks the
  // sub-transform.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_half <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last <= 1'b0;
      candidate_final <= 1'b0;
      candidate_address <= '0;
      candidate_rotation <= '0;
      candidate_twiddle <= '0;
      candidate_negate <= '0;
    end else begin
      logic [1:0] digits;
      logic [1:0] position;
      logic       odd;
      logic       upper;
      logic [5:0] inner;
      logic [1:0] rotation;
      logic [7:0] word [4];
      logic [5:0] low_mask;
      logic [7:0] exponent;
      logic [8:0] exponent3;
      logic [6:0] last_count;

      digits = size_next[1] ? 2'd3 : 2'd2;
      position = digits - pass_next;
      odd = size_next[0];
      inner = size_next[1] ? counter_next[5:0] : {2'b00, counter_next[3:0]};
      upper = odd & (size_next[1] ? counter_next[6] : counter_next[4]);
      rotation = digit_sum(8'(inner)) + {upper, 1'b0};
      last_count = 7'((8'd16 << size_next) - 8'd1);

      for (int k = 0; k < 4; k++) begin
        logic [7:0] spread;
        spread = insert_digit(inner, 2'(k), position);
        word[k] = {half_next, 7'(spread >> 2)};
        if (upper) begin
          word[k] = word[k] | (size_next[1] ? 8'd64 : 8'd16);
        end
      end

      low_mask = 6'((7'd1 << (2 * position)) - 7'd1);
      exponent = 8'(inner & low_mask) << (3'd7 - 3'(2 * position));
      exponent3 = 9'(exponent) + 9'({exponent, 1'b0});

      candidate_valid <= active_next;
      candidate_half <= half_next;
      candidate_first <= counter_next == '0;
      candidate_last <= counter_next == last_count;
      candidate_final <= (counter_next == last_count) & (pass_next == (size_next[1] ? 2'd3 : 2'd2));
      for (int m = 0; m < 4; m++) begin
        candidate_address[8*m +: 8] <= word[2'(m) - rotation];
      end
      candidate_rotation <= rotation;
      candidate_twiddle <= {exponent3[7:0], exponent[6:0], 1'b0, exponent};
      candidate_negate <= exponent3[8];
    end
  end

  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    return value[1:0] + value[3:2] + value[5:4] + value[7:6];
  endfunction

  // Input k of a butterfly: digit k inserted among the counter digits.
  function automatic logic [7:0] insert_digit(input logic [5:0] value, input logic [1:0] digit,
                                              input logic [1:0] position);
    case (position)
      2'd0: return {value, digit};
      2'd1: return {value[5:2], digit, value[1:0]};
      2'd2: return {value[5:4], digit, value[3:0]};
      default: return {digit, value[5:0]};
    endcase
  endfunction

endmodule
