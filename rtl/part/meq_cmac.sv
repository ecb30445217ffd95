// Complex multiply-accumulate. Operands are registered, multiplied in two stages, the two parts of
// each product summed in two more, and the product added to its sum in a two-stage loop, so two
// sums can run interleaved on alternate cycles. A term marked first starts from init, which must
// be valid in the cycle its product reaches the accumulator (four cycles after the operand stage).
module meq_cmac
  import meq_pkg::*;
#(
  parameter int TAG_BITS = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [TAG_BITS-1:0] in_tag,
  input  cmf_t in_a,
  input  cmf_t in_b,
  input  cmf_t init,

  output logic busy,
  output logic out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output cmf_t out_sum
);

  localparam int STAGES = 7;
  localparam int PRODUCT_STAGE = 4;

  logic [STAGES-1:0] valid;
  logic [PRODUCT_STAGE:0] first;
  logic [STAGES-1:0] last;
  logic [TAG_BITS-1:0] tag [STAGES];

  cmf_t a_q;
  cmf_t b_q;
  mf_t product_rr;
  mf_t product_ii;
  mf_t product_ri;
  mf_t product_ir;
  cmf_t product;
  cmf_t addend;

  // control alongside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[PRODUCT_STAGE-1:0], in_first};
    last <= {last[STAGES-2:0], in_last};
    tag[0] <= in_tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  assign busy = |valid;

  // operands
  always_ff @(posedge clk) begin
    a_q <= in_a;
    b_q <= in_b;
  end

  // products, the imaginary one negated through its operand
  meq_fmul u_mul_rr (
    .clk(clk),
    .a(a_q.re),
    .b(b_q.re),
    .product(product_rr)
  );

  meq_fmul u_mul_ii (
    .clk(clk),
    .a(a_q.im),
    .b(mf_neg(b_q.im)),
    .product(product_ii)
  );

  meq_fmul u_mul_ri (
    .clk(clk),
    .a(a_q.re),
    .b(b_q.im),
    .product(product_ri)
  );

  meq_fmul u_mul_ir (
    .clk(clk),
    .a(a_q.im),
    .b(b_q.re),
    .product(product_ir)
  );

  meq_fadd u_add_re (
    .clk(clk),
    .a(product_rr),
    .b(product_ii),
    .sum(product.re)
  );

  meq_fadd u_add_im (
    .clk(clk),
    .a(product_ri),
    .b(product_ir),
    .sum(product.im)
  );

  // accumulate loop
  assign addend = first[PRODUCT_STAGE] ? init : out_sum;

  meq_fadd u_acc_re (
    .clk(clk),
    .a(product.re),
    .b(addend.re),
    .sum(out_sum.re)
  );

  meq_fadd u_acc_im (
    .clk(clk),
    .a(product.im),
    .b(addend.im),
    .sum(out_sum.im)
  );

  assign out_valid = valid[STAGES-1] & last[STAGES-1];
  assign out_tag = tag[STAGES-1];

endmodule
