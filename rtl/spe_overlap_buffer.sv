// Circular sample buffer and frame boundary counter of one resolution.
module spe_overlap_buffer #(
  parameter int RESOLUTION = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        running,
  input  logic        start,
  input  logic [1:0]  run_size,         // settings taken at the start
  input  logic [2:0]  run_overlap,
  input  logic [11:0] run_phase,
  input  logic        run_enable,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        read_a_en,        // loader read of x[n], never in a cycle with sample_valid
  input  logic [8:0]  read_a_addr,
  input  logic        read_b_en,        // loader read of x[n+N/2]
  input  logic [8:0]  read_b_addr,
  output logic        ram_a_en,
  output logic        ram_a_we,
  output logic [8:0]  ram_a_addr,
  output logic [31:0] ram_a_wdata,
  output logic        ram_b_en,
  output logic [8:0]  ram_b_addr,
  output logic        frame_due,        // the last sample of a frame is accepted in this cycle
  output logic [8:0]  frame_base,       // word of the frame's first sample
  output logic        sample_accepted,
  output logic [18:0] boundary_cycles   // cycles to the next frame end at the highest input rate, at least
);

  logic        gated_clk;
  logic        datapath_enable;
  logic        accept;
  logic [8:0]  write_pointer;
  logic [12:0] countdown;
  logic        countdown_zero;
  logic [12:0] countdown_start;
  logic [9:0]  points;
  logic [9:0]  hop;
  logic [15:0] countdown_periods;

  // CLOCK GATE
  always_ff @(posedge clk) begin
    if (reset) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= running & run_enable;
    end
  end

  spe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // FRAME GEOMETRY
  assign points = 10'd64 << run_size;
  assign hop = 10'(4'd8 - {1'b0, run_overlap}) << (3'(run_size) + 3'd3);
  assign countdown_start = 13'(run_phase >> (2 * RESOLUTION)) + 13'(points) - 13'd1;

  // SAMPLE WRITE
  assign accept = sample_valid & running & run_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_a_en <= 1'b0;
      ram_a_we <= 1'b0;
      ram_a_addr <= '0;
    end else if (accept) begin
      ram_a_en <= 1'b1;
      ram_a_we <= 1'b1;
      ram_a_addr <= write_pointer;
    end else begin
      ram_a_en <= read_a_en;
      ram_a_we <= 1'b0;
      ram_a_addr <= read_a_addr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      ram_a_wdata <= sample_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_b_en <= 1'b0;
      ram_b_addr <= '0;
    end else begin
      ram_b_en <= read_b_en;
      ram_b_addr <= read_b_addr;
    end
  end

  // FRAME BOUNDARIES
  // A frame is reported due in the cycle its last sample is accepted, one
  // cycle before that sample is written. The loader reads that sample last.
  assign sample_accepted = accept;
  assign frame_due = accept & countdown_zero;
  assign frame_base = write_pointer - 9'(points - 10'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      countdown <= '0;
      countdown_zero <= 1'b0;
    end else if (start) begin
      write_pointer <= '0;
      countdown <= countdown_start;
      countdown_zero <= 1'b0;
    end else if (accept) begin
      write_pointer <= write_pointer + 9'd1;
      countdown <= countdown_zero ? 13'(hop) - 13'd1 : countdown - 13'd1;
      countdown_zero <= ~countdown_zero & (countdown == 13'd1);
    end
  end

  // Six cycles per R0 sample and four R0 samples per step of resolution.
  assign countdown_periods = 16'(countdown) * 16'd6;

  always_ff @(posedge clk) begin
    if (reset) begin
      boundary_cycles <= '0;
    end else begin
      boundary_cycles <= 19'(countdown_periods) << (2 * RESOLUTION);
    end
  end

  // CHECKS
  read_during_write : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(accept && read_a_en));

endmodule
