// Float multiply in two stages, bit for bit mf_mul: two 12x6 partial products, then their sum,
// normalization and packing
module meq_fmul
  import meq_pkg::*;
(
  input  logic clk,
  input  mf_t a,
  input  mf_t b,
  output mf_t product
);

  logic [17:6] low;
  logic [17:0] high;
  logic sign;
  logic [6:0] exponent_sum;
  logic [17:0] low_full;

  // partial products
  assign low_full = 18'(a.man) * 18'(b.man[5:0]);

  // Bits 5:0 of the low product can't carry into the significand, so they are dropped
  always_ff @(posedge clk) begin
    low <= low_full[17:6];
    high <= 18'(a.man) * 18'(b.man[11:6]);
    sign <= a.sign ^ b.sign;
    exponent_sum <= 7'(a.exp) + 7'(b.exp);
  end

  // sum, normalize and pack
  always_ff @(posedge clk) begin
    product <= mf_mul_pack(sign, exponent_sum, {18'(low) + high, 6'd0});
  end

endmodule
