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

  mf_aligned_t aligned_q;

  always_ff @(posedge clk) begin
    aligned_q <= mf_align(a, b);
  end

  always_ff @(posedge clk) begin
    sum <= mf_add_aligned(aligned_q);
  end

endmodule
