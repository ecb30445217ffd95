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

  // partial products
  logic [17:0] low_full;
  logic [17:6] low;
  logic [17:0] high;
  logic sign;
  logic [6:0] exponent_sum;

  assign low_full = 18'(a.man) * 18'(b.man[5:0]);

  // Bits 5:0 of the low product can't carry into the significand, so they are dropped
  always_ff @(posedge clk) begin
    low <= low_full[17:6];
    high <= 18'(a.man) * 18'(b.man[11:6]);
    sign <= a.sign ^ b.sign;
    exponent_sum <= 7'(a.exp) + 7'(b.exp);
  end

  // sum, normalize and pack
  logic [23:6] bits;
  logic signed [9:0] exponent;
  logic [11:0] man;

  always_comb begin
    bits = 18'(low) + high;
    exponent = 10'(exponent_sum) - 10'sd32;
    if (bits[23]) begin
      man = bits[23:12];
      exponent = exponent + 10'sd1;
    end else begin
      man = bits[22:11];
    end
  end

  always_ff @(posedge clk) begin
    product <= mf_pack(sign, exponent, man);
  end

endmodule
