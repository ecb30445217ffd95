// Two-stage float add, bit for bit mf_add. The first stage orders and aligns the operands, the
// second adds, normalizes and packs, so an accumulator can close its loop through both stages.
module meq_fadd
  import meq_pkg::*;
(
  input  logic clk,
  input  mf_t a,
  input  mf_t b,
  output mf_t sum
);

  mf_t larger;
  mf_t smaller;
  logic [5:0] distance;
  logic [14:0] smaller_aligned;

  logic sign_q;
  logic [5:0] exponent_q;
  logic [11:0] larger_man_q;
  logic [14:0] smaller_aligned_q;
  logic subtract_q;

  logic [15:0] total;
  logic [3:0] lead;

  // order and align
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

  always_ff @(posedge clk) begin
    sign_q <= larger.sign;
    exponent_q <= larger.exp;
    larger_man_q <= larger.man;
    smaller_aligned_q <= smaller_aligned;
    subtract_q <= larger.sign ^ smaller.sign;
  end

  // add, normalize and pack
  always_comb begin
    if (subtract_q) begin
      total = {1'b0, larger_man_q, 3'b000} - {1'b0, smaller_aligned_q};
    end else begin
      total = {1'b0, larger_man_q, 3'b000} + {1'b0, smaller_aligned_q};
    end
    lead = lead_one16(total);
  end

  always_ff @(posedge clk) begin
    if (total == 16'd0) begin
      sum <= MF_ZERO;
    end else begin
      sum <= mf_pack(sign_q, 10'(exponent_q) + 10'(lead) - 10'sd14, take12(total, lead));
    end
  end

endmodule
