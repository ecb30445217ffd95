// Two-stage float multiply, bit for bit mf_mul
module meq_fmul
  import meq_pkg::*;
(
  input  logic clk,
  input  mf_t a,
  input  mf_t b,
  output mf_t product
);

  logic sign_q;
  logic signed [9:0] exponent_q;
  logic [23:0] significand_q;

  // significand product
  always_ff @(posedge clk) begin
    sign_q <= a.sign ^ b.sign;
    exponent_q <= 10'(a.exp) + 10'(b.exp) - 10'sd32;
    significand_q <= a.man * b.man;
  end

  // normalize and pack
  always_ff @(posedge clk) begin
    if (significand_q[23]) begin
      product <= mf_pack(sign_q, exponent_q + 10'sd1, significand_q[23:12]);
    end else begin
      product <= mf_pack(sign_q, exponent_q, significand_q[22:11]);
    end
  end

endmodule
