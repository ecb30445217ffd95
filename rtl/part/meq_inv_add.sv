// Float add in two stages: alignment with the add or subtract, then normalization and packing.
// sum_next is the second stage before its register, for writes that cannot wait a cycle.
module meq_inv_add
  import meq_pkg::*;
(
  input  logic clk,
  input  mf_t a,
  input  mf_t b,
  output mf_t sum_next,
  output mf_t sum
);

  // align and add
  mf_t larger;
  mf_t smaller;
  logic [5:0] distance;
  logic [14:0] smaller_aligned;
  logic [15:0] raw_sum;

  always_comb begin
    if ({a.exp, a.man} >= {b.exp, b.man}) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    distance = larger.exp - smaller.exp;
    smaller_aligned = (distance > 6'd14) ? 15'd0 : ({smaller.man, 3'b000} >> distance);
    if (larger.sign == smaller.sign) begin
      raw_sum = 16'({larger.man, 3'b000}) + 16'(smaller_aligned);
    end else begin
      raw_sum = 16'({larger.man, 3'b000}) - 16'(smaller_aligned);
    end
  end

  logic [15:0] aligned_sum;
  logic sum_sign;
  logic [5:0] sum_exp;

  always_ff @(posedge clk) begin
    aligned_sum <= raw_sum;
    sum_sign <= larger.sign;
    sum_exp <= larger.exp;
  end

  // normalize and pack
  logic [3:0] lead;
  logic signed [9:0] exponent;

  always_comb begin
    lead = lead_one16(aligned_sum);
    exponent = 10'(sum_exp) + 10'(lead) - 10'sd14;
    sum_next = mf_pack(sum_sign, exponent, (aligned_sum == 16'd0) ? 12'd0 : take12(aligned_sum, lead));
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

endmodule
