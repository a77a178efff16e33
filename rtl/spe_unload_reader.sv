// Unload reader: four bins per read in natural order, paced by the detector's free groups.
module spe_unload_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        take,               // start the unload of a transformed frame
  input  logic        take_half,
  input  logic [1:0]  take_size,
  input  logic [1:0]  take_bins,
  input  logic [1:0]  take_detector,
  input  logic [1:0]  take_resolution,
  input  logic [4:0]  take_exponent,
  input  logic        issue,              // the candidate got its read slot
  input  logic        group_arrived,      // a group reaches the detector in this cycle
  input  logic [3:0]  free_groups,
  output logic        idle,
  output logic [7:0]  groups_left,        // reads of the frame still to issue
  output logic        credit,             // the detector can take one more group
  output logic        candidate_valid,
  output logic        candidate_half,
  output logic        candidate_last,
  output logic [6:0]  candidate_index,
  output logic [31:0] candidate_address,  // word of bank m in bits 8m+7:8m
  output logic [7:0]  candidate_bank,     // bank of bin 4q+k in bits 2k+1:2k
  output logic [1:0]  frame_bins,
  output logic [1:0]  frame_detector,
  output logic [1:0]  frame_resolution,
  output logic [4:0]  frame_exponent
);

  logic       active;
  logic [1:0] size;
  logic [6:0] index;
  logic [3:0] in_flight;

  logic       active_next;
  logic       half_next;
  logic [1:0] size_next;
  logic [6:0] index_next;
  logic [6:0] index_last;

  // CREDIT
  // Reads issued and not yet arrived, including one arriving now, stay below
  // the detector's registered count of free groups.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(issue) - 4'(group_arrived);
    end
  end

  assign credit = in_flight < free_groups;

  // SEQUENCE
  assign index_last = 7'((8'd16 << size) - 8'd1);

  always_comb begin
    active_next = active;
    half_next = candidate_half;
    size_next = size;
    index_next = index;
    if (take && !active) begin
      active_next = 1'b1;
      half_next = take_half;
      size_next = take_size;
      index_next = '0;
    end else if (issue) begin
      if (index == index_last) begin
        active_next = 1'b0;
      end
      index_next = index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      size <= '0;
      index <= '0;
      frame_bins <= '0;
      frame_detector <= '0;
      frame_resolution <= '0;
      frame_exponent <= '0;
    end else begin
      active <= active_next;
      size <= size_next;
      index <= index_next;
      if (take && !active) begin
        frame_bins <= take_bins;
        frame_detector <= take_detector;
        frame_resolution <= take_resolution;
        frame_exponent <= take_exponent;
      end
    end
  end

  assign idle = ~active;
  assign groups_left = 8'(index_last) - 8'(index) + 8'd1;

  // CANDIDATE
  // Bin k sits at rev4(k) for even log2(N). For odd log2(N) bin 2m + b sits in
  // sub-transform b at rev4(m). The four bins of a group differ in the top
  // digit (and in the sub-transform), so they fall in four banks.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_half <= 1'b0;
      candidate_last <= 1'b0;
      candidate_index <= '0;
      candidate_address <= '0;
      candidate_bank <= '0;
    end else begin
      logic [5:0] low_digits;
      logic [3:0] reversed_high;
      logic [1:0] base_sum;
      logic [1:0] bank [4];
      logic [7:0] word [4];
      logic [7:0] address [4];

      if (size_next[0]) begin
        low_digits = size_next[1] ? index_next[6:1] : {2'b00, index_next[4:1]};
      end else begin
        low_digits = size_next[1] ? index_next[5:0] : {2'b00, index_next[3:0]};
      end
      // rev4 of the low digits, less the lowest digit that the word address drops
      reversed_high = size_next[1] ? {low_digits[1:0], low_digits[3:2]} : {2'b00, low_digits[1:0]};
      base_sum = digit_sum(low_digits);

      for (int k = 0; k < 4; k++) begin
        logic [1:0] top;
        logic       upper;
        if (size_next[0]) begin
          top = {index_next[0], 1'(k >> 1)};
          upper = 1'(k);
        end else begin
          top = 2'(k);
          upper = 1'b0;
        end
        bank[k] = base_sum + top + {upper, 1'b0};
        word[k] = {half_next, 7'(size_next[1] ? {upper, top, reversed_high} : {2'b00, upper, top, reversed_high[1:0]})};
      end

      for (int m = 0; m < 4; m++) begin
        address[m] = '0;
        for (int k = 0; k < 4; k++) begin
          if (bank[k] == 2'(m)) begin
            address[m] = word[k];
          end
        end
      end

      candidate_valid <= active_next;
      candidate_half <= half_next;
      candidate_last <= index_next == 7'((8'd16 << size_next) - 8'd1);
      candidate_index <= index_next;
      for (int m = 0; m < 4; m++) begin
        candidate_address[8*m +: 8] <= address[m];
        candidate_bank[2*m +: 2] <= bank[m];
      end
    end
  end

  function automatic logic [1:0] digit_sum(input logic [5:0] value);
    return value[1:0] + value[3:2] + value[5:4];
  endfunction

endmodule
