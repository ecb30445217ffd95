// Reciprocal of the determinant by restoring division of 2^23 by its significand, one quotient bit
// per cycle over 13 cycles after load, then scaled by the normalization shift. The result register
// is written on capture, which must come at least 14 cycles after load.
module meq_inv_recip
  import meq_pkg::*;
(
  input  logic clk,
  input  logic load,
  input  mf_t divisor,
  input  logic signed [7:0] shift,
  input  logic capture,
  output mf_t recip
);

  localparam int QUOTIENT_BITS = 13;

  logic [11:0] divisor_man;
  logic divisor_sign;
  logic [5:0] divisor_exp;
  logic signed [7:0] divisor_shift;
  logic [12:1] remainder;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [3:0] remaining;

  // divide, keeping half the remainder, which the shift makes even
  logic fits;
  logic [12:0] difference;

  assign fits = {remainder, 1'b0} >= 13'(divisor_man);
  assign difference = {remainder, 1'b0} - 13'(divisor_man);

  always_ff @(posedge clk) begin
    if (load) begin
      divisor_man <= divisor.man;
      divisor_sign <= divisor.sign;
      divisor_exp <= divisor.exp;
      divisor_shift <= shift;
      remainder <= 12'd1024;
      remaining <= 4'(QUOTIENT_BITS);
    end else if (remaining != 4'd0) begin
      remainder <= fits ? difference[11:0] : {remainder[11:1], 1'b0};
      quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
      remaining <= remaining - 4'd1;
    end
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

  always_ff @(posedge clk) begin
    if (capture) begin
      recip <= mf_scale(unscaled, divisor_shift);
    end
  end

endmodule
