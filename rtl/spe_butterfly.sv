// Radix-4 butterfly with three complex multipliers, also used by the loader.
module spe_butterfly (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        active,
  input  logic        in_valid,
  input  logic [1:0]  mode,       // 0 radix-4 pass, 1 loader radix-2 stage, 2 loader pass-through
  input  logic [1:0]  shift,
  input  logic [31:0] x0,
  input  logic [31:0] x1,
  input  logic [31:0] x2,
  input  logic [31:0] x3,
  input  logic [31:0] w1,
  input  logic [31:0] w2,
  input  logic [31:0] w3,
  input  logic [2:0]  w_negate,
  output logic        out_valid,
  output logic [31:0] y0,
  output logic [31:0] y1,
  output logic [31:0] y2,
  output logic [31:0] y3,
  output logic [14:0] magnitude
);

  // The pass-through mode sends x1 through multiplier 1 as 2 x1 times 16384,
  // which returns x1 exactly after the 15-bit shift.
  localparam logic [31:0] PASS_TWIDDLE = {16'sd16384, 16'sd0};

  logic gated_clk;
  logic [4:0] valid_pipe;

  logic mode_radix4;
  logic mode_loader;
  logic mode_pass;

  logic signed [15:0] x0_re;
  logic signed [15:0] x0_im;
  logic signed [15:0] x1_re;
  logic signed [15:0] x1_im;
  logic signed [15:0] x2_re;
  logic signed [15:0] x2_im;
  logic signed [15:0] x3_re;
  logic signed [15:0] x3_im;
  logic signed [15:0] partner_re;
  logic signed [15:0] partner_im;
  logic signed [16:0] first_re;
  logic signed [16:0] first_im;

  logic signed [16:0] s0_re;
  logic signed [16:0] s0_im;
  logic signed [16:0] s1_re;
  logic signed [16:0] s1_im;
  logic signed [16:0] s2_re;
  logic signed [16:0] s2_im;
  logic signed [16:0] s3_re;
  logic signed [16:0] s3_im;
  logic [31:0] twiddle1_s1;
  logic [31:0] twiddle2_s1;
  logic [31:0] twiddle3_s1;
  logic [2:0]  negate_s1;
  logic [1:0]  shift_s1;

  logic signed [17:0] u0_re;
  logic signed [17:0] u0_im;
  logic signed [17:0] u1_re;
  logic signed [17:0] u1_im;
  logic signed [17:0] u2_re;
  logic signed [17:0] u2_im;
  logic signed [17:0] u3_re;
  logic signed [17:0] u3_im;
  logic [31:0] twiddle1_s2;
  logic [31:0] twiddle2_s2;
  logic [31:0] twiddle3_s2;
  logic [2:0]  negate_s2;
  logic [1:0]  shift_s2;

  logic signed [18:0] direct_rounding;
  logic signed [18:0] direct_re_s3;
  logic signed [18:0] direct_im_s3;
  logic [1:0]  shift_s3;
  logic signed [18:0] direct_re_s4;
  logic signed [18:0] direct_im_s4;
  logic [1:0]  shift_s4;
  logic signed [18:0] shifted_re;
  logic signed [18:0] shifted_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic [14:0] magnitude0;
  logic [14:0] magnitude1;
  logic [14:0] magnitude2;
  logic [14:0] magnitude3;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[4];

  // CLOCK GATE
  spe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(active | (|valid_pipe[3:0])),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // STAGE 1: SUMS AND DIFFERENCES
  assign mode_radix4 = mode == 2'd0;
  assign mode_loader = mode == 2'd1;
  assign mode_pass = mode[1];

  assign x0_re = x0[31:16];
  assign x0_im = x0[15:0];
  assign x1_re = x1[31:16];
  assign x1_im = x1[15:0];
  assign x2_re = x2[31:16];
  assign x2_im = x2[15:0];
  assign x3_re = x3[31:16];
  assign x3_im = x3[15:0];

  // The loader modes reuse s0 and s1 for a and d (or x0 and 2 x1), and clear s2 and s3.
  assign partner_re = mode_radix4 ? x2_re : (mode_loader ? x1_re : 16'sd0);
  assign partner_im = mode_radix4 ? x2_im : (mode_loader ? x1_im : 16'sd0);
  assign first_re = mode_pass ? {x1_re, 1'b0} : 17'(x0_re);
  assign first_im = mode_pass ? {x1_im, 1'b0} : 17'(x0_im);

  always_ff @(posedge gated_clk) begin
    s0_re <= x0_re + partner_re;
    s0_im <= x0_im + partner_im;
    s1_re <= first_re - partner_re;
    s1_im <= first_im - partner_im;
    s2_re <= mode_radix4 ? x1_re + x3_re : 17'sd0;
    s2_im <= mode_radix4 ? x1_im + x3_im : 17'sd0;
    s3_re <= mode_radix4 ? x1_re - x3_re : 17'sd0;
    s3_im <= mode_radix4 ? x1_im - x3_im : 17'sd0;
    twiddle1_s1 <= mode_pass ? PASS_TWIDDLE : w1;
    twiddle2_s1 <= mode_radix4 ? w2 : 32'd0;
    twiddle3_s1 <= mode_radix4 ? w3 : 32'd0;
    negate_s1 <= {w_negate[2] & mode_radix4, w_negate[1] & mode_radix4, w_negate[0] & ~mode_pass};
    shift_s1 <= mode_radix4 ? shift : (mode_loader ? 2'd2 : 2'd0);
  end

  // STAGE 2: RADIX-4 OUTPUTS BEFORE THE TWIDDLES
  always_ff @(posedge gated_clk) begin
    u0_re <= s0_re + s2_re;
    u0_im <= s0_im + s2_im;
    u2_re <= s0_re - s2_re;
    u2_im <= s0_im - s2_im;
    u1_re <= s1_re + s3_im;
    u1_im <= s1_im - s3_re;
    u3_re <= s1_re - s3_im;
    u3_im <= s1_im + s3_re;
    twiddle1_s2 <= twiddle1_s1;
    twiddle2_s2 <= twiddle2_s1;
    twiddle3_s2 <= twiddle3_s1;
    negate_s2 <= negate_s1;
    shift_s2 <= shift_s1;
  end

  // STAGES 3 TO 5: TWIDDLE PRODUCTS
  spe_complex_multiplier u_multiplier1 (
    .clk(gated_clk),
    .value_re(u1_re),
    .value_im(u1_im),
    .twiddle(twiddle1_s2),
    .negate(negate_s2[0]),
    .shift_select(shift_s2),
    .product(y1),
    .magnitude(magnitude1)
  );

  spe_complex_multiplier u_multiplier2 (
    .clk(gated_clk),
    .value_re(u2_re),
    .value_im(u2_im),
    .twiddle(twiddle2_s2),
    .negate(negate_s2[1]),
    .shift_select(shift_s2),
    .product(y2),
    .magnitude(magnitude2)
  );

  spe_complex_multiplier u_multiplier3 (
    .clk(gated_clk),
    .value_re(u3_re),
    .value_im(u3_im),
    .twiddle(twiddle3_s2),
    .negate(negate_s2[2]),
    .shift_select(shift_s2),
    .product(y3),
    .magnitude(magnitude3)
  );

  // STAGES 3 TO 5: DIRECT OUTPUT
  assign direct_rounding = shift_s2 == 2'd0 ? 19'sd0 : 19'sd1 <<< (shift_s2 - 2'd1);

  always_ff @(posedge gated_clk) begin
    direct_re_s3 <= u0_re + direct_rounding;
    direct_im_s3 <= u0_im + direct_rounding;
    shift_s3 <= shift_s2;
    direct_re_s4 <= direct_re_s3;
    direct_im_s4 <= direct_im_s3;
    shift_s4 <= shift_s3;
  end

  assign shifted_re = direct_re_s4 >>> shift_s4;
  assign shifted_im = direct_im_s4 >>> shift_s4;
  assign result_re = saturate(shifted_re);
  assign result_im = saturate(shifted_im);

  always_ff @(posedge gated_clk) begin
    y0 <= {result_re, result_im};
    magnitude0 <= (result_re[14:0] ^ {15{result_re[15]}}) | (result_im[14:0] ^ {15{result_im[15]}});
  end

  // Multipliers 2 and 3 return zero in the loader modes, so their bits drop out here.
  assign magnitude = magnitude0 | magnitude1 | magnitude2 | magnitude3;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
