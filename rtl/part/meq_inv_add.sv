// Float add in two stages: ordering and alignment, then the add or subtract, normalization and
// packing
module meq_inv_add
  import meq_pkg::*;
(
  input  logic clk,
  input  mf_t a,
  input  mf_t b,
  output mf_t sum
);

  // order and align
  mf_t larger;
  mf_t smaller;
  logic [5:0] distance;
  logic [14:0] smaller_aligned;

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
  end

  logic [11:0] larger_man;
  logic [14:0] smaller_man;
  logic subtract;
  logic sum_sign;
  logic [5:0] sum_exp;

  always_ff @(posedge clk) begin
    larger_man <= larger.man;
    smaller_man <= smaller_aligned;
    subtract <= larger.sign != smaller.sign;
    sum_sign <= larger.sign;
    sum_exp <= larger.exp;
  end

  // add, normalize and pack
  logic [15:0] aligned_sum;
  logic [3:0] lead;
  logic signed [9:0] exponent;
  mf_t sum_next;

  always_comb begin
    if (subtract) begin
      aligned_sum = 16'({larger_man, 3'b000}) - 16'(smaller_man);
    end else begin
      aligned_sum = 16'({larger_man, 3'b000}) + 16'(smaller_man);
    end
    lead = lead_one16(aligned_sum);
    exponent = 10'(sum_exp) + 10'(lead) - 10'sd14;
    sum_next = mf_pack(sum_sign, exponent, (aligned_sum == 16'd0) ? 12'd0 : take12(aligned_sum, lead));
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

endmodule
