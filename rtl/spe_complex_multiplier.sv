// Three-stage complex multiply by a twiddle with rounding and saturation.
module spe_complex_multiplier (
  input  logic               clk,
  input  logic signed [17:0] value_re,
  input  logic signed [17:0] value_im,
  input  logic        [31:0] twiddle,       // {c, s}
  input  logic               negate,
  input  logic        [1:0]  shift_select,  // shift of 15 + shift_select bits
  output logic        [31:0] product,       // {re, im}
  output logic        [14:0] magnitude      // magnitude bits of both components of product
);

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  logic signed [33:0] product_rc;
  logic signed [33:0] product_is;
  logic signed [33:0] product_ic;
  logic signed [33:0] product_rs;
  logic               negate_products;
  logic        [1:0]  shift_products;

  logic signed [35:0] term_rc;
  logic signed [35:0] term_is;
  logic signed [35:0] term_ic;
  logic signed [35:0] term_rs;
  logic signed [35:0] rounding;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] sum_re_next;    // low 15 bits only carry into the rest
  logic signed [35:0] sum_im_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [1:0]  shift_sums;

  logic signed [20:0] high_re;
  logic signed [20:0] high_im;
  logic signed [20:0] shifted_re;
  logic signed [20:0] shifted_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign cosine = twiddle[31:16];
  assign sine = twiddle[15:0];

  // PRODUCTS
  always_ff @(posedge clk) begin
    product_rc <= value_re * cosine;
    product_is <= value_im * sine;
    product_ic <= value_im * cosine;
    product_rs <= value_re * sine;
    negate_products <= negate;
    shift_products <= shift_select;
  end

  // SUMS WITH ROUNDING
  // A negated twiddle is applied to the products as -p = ~p + 1, with the
  // two carries folded into the constant, so that c = -32768 stays exact.
  assign term_rc = negate_products ? ~36'(product_rc) : 36'(product_rc);
  assign term_is = negate_products ? ~36'(product_is) : 36'(product_is);
  assign term_ic = negate_products ? ~36'(product_ic) : 36'(product_ic);
  assign term_rs = negate_products ? 36'(product_rs) : ~36'(product_rs);
  assign rounding = 36'sd16384 <<< shift_products;
  assign sum_re_next = term_rc + term_is + rounding + (negate_products ? 36'sd2 : 36'sd0);
  assign sum_im_next = term_ic + term_rs + rounding + 36'sd1;

  // The bits below the 15-bit shift are not needed once the rounding constant is in.
  always_ff @(posedge clk) begin
    high_re <= sum_re_next[35:15];
    high_im <= sum_im_next[35:15];
    shift_sums <= shift_products;
  end

  // SHIFT AND SATURATE
  assign shifted_re = high_re >>> shift_sums;
  assign shifted_im = high_im >>> shift_sums;
  assign result_re = saturate(shifted_re);
  assign result_im = saturate(shifted_im);

  always_ff @(posedge clk) begin
    product <= {result_re, result_im};
    magnitude <= (result_re[14:0] ^ {15{result_re[15]}}) | (result_im[14:0] ^ {15{result_im[15]}});
  end

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
