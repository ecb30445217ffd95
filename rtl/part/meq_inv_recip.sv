// Reciprocal of the determinant by restoring division of 2^23 by its significand, two quotient bits
// per cycle over seven cycles after load, then scaled by the normalization shift. The result register
// is written on every edge of capture_clk, which must come at least eight cycles after load.
module meq_inv_recip
  import meq_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  mf_t divisor,
  input  logic signed [7:0] shift,
  input  logic capture_clk,
  output mf_t recip
);

  localparam int STEPS = 7;

  logic [11:0] divisor_man;
  logic divisor_sign;
  logic [5:0] divisor_exp;
  logic signed [7:0] divisor_shift;
  logic [11:0] half_remainder;
  logic [12:0] quotient;
  logic [2:0] remaining;
  logic load_clk;
  logic step_clk;

  // One bit of restoring division. The remainder is even after every shift, so half of it is kept.
  function automatic logic [12:0] divide_step(input logic [11:0] half, input logic [11:0] man);
    logic [12:0] remainder;
    logic fits;
    logic [12:0] difference;
    remainder = {half, 1'b0};
    fits = remainder >= 13'(man);
    difference = remainder - 13'(man);
    return {fits, fits ? difference[11:0] : remainder[11:0]};
  endfunction

  // divide
  logic [12:0] first_step;
  logic [12:0] second_step;

  assign first_step = divide_step(half_remainder, divisor_man);
  assign second_step = divide_step(first_step[11:0], divisor_man);

  // load
  meq_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    divisor_man <= divisor.man;
    divisor_sign <= divisor.sign;
    divisor_exp <= divisor.exp;
    divisor_shift <= shift;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      half_remainder <= 12'd512;
      remaining <= 3'(STEPS);
    end else if (remaining != 3'd0) begin
      half_remainder <= second_step[11:0];
      remaining <= remaining - 3'd1;
    end
  end

  // Loads come RE_INTERVAL cycles apart and a division takes seven, so no load meets a running
  // division, and the quotient steps whenever steps remain.
  meq_clock_gate u_step_gate (
    .clk(clk),
    .enable(remaining != 3'd0),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  // The first step finds quotient bit 13, which is always clear and falls off the top
  always_ff @(posedge step_clk) begin
    quotient <= {quotient[10:0], first_step[12], second_step[12]};
  end

  // pack and scale
  mf_t unscaled;

  always_comb begin
    if (divisor_man == 12'd0) begin
      unscaled = MF_MAX;
    end else if (quotient[12]) begin
      unscaled = mf_pack(divisor_sign, 10'sd64 - 10'(divisor_exp), quotient[12:1]);
    end else begin
      unscaled = mf_pack(divisor_sign, 10'sd63 - 10'(divisor_exp), quotient[11:0]);
    end
  end

  always_ff @(posedge capture_clk) begin
    recip <= mf_scale(unscaled, divisor_shift);
  end

endmodule
