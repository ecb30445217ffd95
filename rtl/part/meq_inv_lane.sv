// One multiplier lane: a complex multiply in four stages after the operand registers, then a
// two-stage complex accumulate. The accumulator feeds back its own result two cycles later, so
// consecutive terms of one sum must be issued on one lane exactly two cycles apart, which lets two
// sums interleave. first starts a sum from zero and negate subtracts the product.
module meq_inv_lane
  import meq_pkg::*;
(
  input  logic clk,
  input  cmf_t x,
  input  cmf_t y,
  input  logic negate,
  input  logic first,
  output cmf_t result
);

  // operand registers
  cmf_t x_reg;
  cmf_t y_reg;

  always_ff @(posedge clk) begin
    x_reg <= x;
    y_reg <= y;
  end

  // partial products
  mf_t real_real;
  mf_t imag_imag;
  mf_t real_imag;
  mf_t imag_real;

  meq_fmul u_mul_real_real (.clk(clk), .a(x_reg.re), .b(y_reg.re), .product(real_real));
  meq_fmul u_mul_imag_imag (.clk(clk), .a(x_reg.im), .b(y_reg.im), .product(imag_imag));
  meq_fmul u_mul_real_imag (.clk(clk), .a(x_reg.re), .b(y_reg.im), .product(real_imag));
  meq_fmul u_mul_imag_real (.clk(clk), .a(x_reg.im), .b(y_reg.re), .product(imag_real));

  // product sums
  cmf_t product;

  meq_fadd u_add_product_re (
    .clk(clk),
    .a(real_real),
    .b(mf_neg(imag_imag)),
    .sum(product.re)
  );

  meq_fadd u_add_product_im (
    .clk(clk),
    .a(real_imag),
    .b(imag_real),
    .sum(product.im)
  );

  // accumulate
  cmf_t term;

  assign term.re = negate ? mf_neg(product.re) : product.re;
  assign term.im = negate ? mf_neg(product.im) : product.im;

  meq_fadd u_add_total_re (
    .clk(clk),
    .a(term.re),
    .b(first ? MF_ZERO : result.re),
    .sum(result.re)
  );

  meq_fadd u_add_total_im (
    .clk(clk),
    .a(term.im),
    .b(first ? MF_ZERO : result.im),
    .sum(result.im)
  );

endmodule
