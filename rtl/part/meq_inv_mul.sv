// Float multiply in two stages: the significand product, then normalization and packing
module meq_inv_mul
  import meq_pkg::*;
(
  input  logic clk,
  input  mf_t a,
  input  mf_t b,
  output mf_t product
);

  logic [23:0] full_product;
  logic [23:11] bits;
  logic sign;
  logic [6:0] exponent_sum;

  // product, whose low bits never reach the significand
  assign full_product = 24'(a.man) * 24'(b.man);

  always_ff @(posedge clk) begin
    bits <= full_product[23:11];
    sign <= a.sign ^ b.sign;
    exponent_sum <= 7'(a.exp) + 7'(b.exp);
  end

  // normalize and pack
  logic signed [9:0] exponent;
  logic [11:0] man;

  always_comb begin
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
