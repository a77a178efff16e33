// Shared sizes and codes of the spectrum engine.
package spe_pkg;

  // SIZING
  localparam int COMPLEX_MULTIPLIERS = 3;
  localparam int RESOLUTIONS = 3;
  localparam int LOG2_MAX_POINTS = 9;

  // PIPELINE DEPTHS
  localparam int BUTTERFLY_LATENCY = 5;   // operands in to results out

  // FIELD CODES
  localparam logic [1:0] SIZE_64 = 2'd0;
  localparam logic [1:0] SIZE_128 = 2'd1;
  localparam logic [1:0] SIZE_256 = 2'd2;
  localparam logic [1:0] SIZE_512 = 2'd3;

  localparam logic [1:0] BINS_1 = 2'd0;
  localparam logic [1:0] BINS_2 = 2'd1;
  localparam logic [1:0] BINS_4 = 2'd2;

  localparam logic [1:0] DETECT_PEAK = 2'd0;
  localparam logic [1:0] DETECT_SAMPLE = 2'd1;
  localparam logic [1:0] DETECT_AVERAGE = 2'd2;

  // DECIMATOR COEFFICIENTS
  localparam logic signed [15:0] HALFBAND_C1 = 16'sd9560;
  localparam logic signed [15:0] HALFBAND_C3 = -16'sd1445;
  localparam logic signed [15:0] HALFBAND_C5 = 16'sd77;
  localparam logic signed [15:0] HALFBAND_CENTER = 16'sd16384;

endpackage
