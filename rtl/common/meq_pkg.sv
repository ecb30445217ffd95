// Engine-wide sizes, the internal float format and its operations
package meq_pkg;

  // sizing
  localparam int INV_MULTS = 2;
  localparam int NUM_PARTS = 4;
  localparam int SLOT_CYCLES = 8;
  localparam int RE_INTERVAL = (INV_MULTS == 1) ? 64 : 32;

  // pipeline depths in cycles
  localparam int INV_LATENCY = (INV_MULTS == 1) ? 70 : (INV_MULTS == 2) ? 41 : 39;
  localparam int PART_LATENCY = INV_LATENCY + 80;
  localparam int TOP_LATENCY = 15;

  // internal float: value = (-1)^sign * man * 2^(exp - 43), man[11] set unless zero
  localparam int MF_EXP_BIAS = 32;
  localparam int MF_MAN_BITS = 12;

  typedef struct packed {
    logic       sign;
    logic [5:0] exp;
    logic [11:0] man;
  } mf_t;

  typedef struct packed {
    mf_t re;
    mf_t im;
  } cmf_t;

  localparam mf_t MF_ZERO = '0;
  localparam mf_t MF_MAX = '{sign: 1'b0, exp: 6'd63, man: 12'hfff};

  // Position of the highest set bit of a 16-bit value (0 when none is set)
  function automatic logic [3:0] lead_one16(input logic [15:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        position = 4'(bit_index);
      end
    end
    return position;
  endfunction

  // Range rules: below exponent 0 flushes to zero, above 63 saturates
  function automatic mf_t mf_pack(input logic sign, input logic signed [9:0] exponent,
                                  input logic [11:0] man);
    mf_t result;
    if (man == 12'd0 || exponent < 0) begin
      result = MF_ZERO;
    end else if (exponent > 10'sd63) begin
      result = MF_MAX;
      result.sign = sign;
    end else begin
      result.sign = sign;
      result.exp = exponent[5:0];
      result.man = man;
    end
    return result;
  endfunction

  // Take 12 bits below the leading one at position lead, truncating
  function automatic logic [11:0] take12(input logic [15:0] value, input logic [3:0] lead);
    logic [15:0] shifted;
    if (lead >= 4'd11) begin
      shifted = value >> (lead - 4'd11);
    end else begin
      shifted = value << (4'd11 - lead);
    end
    return shifted[11:0];
  endfunction

  function automatic mf_t mf_neg(input mf_t value);
    mf_t result;
    result = value;
    if (value.man != 12'd0) begin
      result.sign = ~value.sign;
    end
    return result;
  endfunction

  // Normalize and pack a significand product, given the sum of the biased exponents
  function automatic mf_t mf_mul_pack(input logic sign, input logic [6:0] exponent_sum,
                                      input logic [23:0] product);
    logic signed [9:0] exponent;
    logic [11:0] man;
    exponent = 10'(exponent_sum) - 10'sd32;
    if (product[23]) begin
      man = product[23:12];
      exponent = exponent + 10'sd1;
    end else begin
      man = product[22:11];
    end
    return mf_pack(sign, exponent, man);
  endfunction

  function automatic mf_t mf_mul(input mf_t a, input mf_t b);
    return mf_mul_pack(a.sign ^ b.sign, 7'(a.exp) + 7'(b.exp), a.man * b.man);
  endfunction

  // mf_add in two steps, so that a pipeline can register between them
  typedef struct packed {
    logic sign;
    logic [5:0] exp;
    logic [11:0] larger_man;
    logic [14:0] smaller_aligned;
    logic subtract;
  } mf_aligned_t;

  // Order by magnitude and align the smaller operand, with three guard bits; it is truncated
  // before the add
  function automatic mf_aligned_t mf_align(input mf_t a, input mf_t b);
    mf_t larger;
    mf_t smaller;
    logic [5:0] distance;
    mf_aligned_t result;
    if ({a.exp, a.man} >= {b.exp, b.man}) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    distance = larger.exp - smaller.exp;
    result.sign = larger.sign;
    result.exp = larger.exp;
    result.larger_man = larger.man;
    result.smaller_aligned = (distance > 6'd14) ? 15'd0 : ({smaller.man, 3'b000} >> distance);
    result.subtract = larger.sign != smaller.sign;
    return result;
  endfunction

  // Add or subtract the aligned significands, normalize and pack
  function automatic mf_t mf_add_aligned(input mf_aligned_t aligned);
    logic [15:0] sum;
    logic [3:0] lead;
    logic signed [9:0] exponent;
    if (aligned.subtract) begin
      sum = 16'({aligned.larger_man, 3'b000}) - 16'(aligned.smaller_aligned);
    end else begin
      sum = 16'({aligned.larger_man, 3'b000}) + 16'(aligned.smaller_aligned);
    end
    lead = lead_one16(sum);
    exponent = 10'(aligned.exp) + 10'(lead) - 10'sd14;
    return mf_pack(aligned.sign, exponent, (sum == 16'd0) ? 12'd0 : take12(sum, lead));
  endfunction

  function automatic mf_t mf_add(input mf_t a, input mf_t b);
    return mf_add_aligned(mf_align(a, b));
  endfunction

  // Block-floating input: value = v * 2^(block_exp - 47)
  function automatic mf_t mf_from_int16(input logic signed [15:0] v, input logic [5:0] block_exp);
    logic [15:0] magnitude;
    logic [3:0] lead;
    logic signed [9:0] exponent;
    magnitude = v[15] ? 16'(-v) : 16'(v);
    lead = lead_one16(magnitude);
    exponent = 10'(block_exp) + 10'(lead) - 10'sd15;
    return mf_pack(v[15], exponent, (magnitude == 16'd0) ? 12'd0 : take12(magnitude, lead));
  endfunction

  // Exact scaling by a power of two, with the range rules
  function automatic mf_t mf_scale(input mf_t value, input logic signed [7:0] shift);
    return mf_pack(value.sign, 10'(value.exp) + 10'(shift), value.man);
  endfunction

  // Reciprocal significand: floor(2^23 / man)
  function automatic mf_t mf_recip(input mf_t d);
    logic [23:0] quotient;
    logic signed [9:0] exponent;
    mf_t result;
    if (d.man == 12'd0) begin
      result = MF_MAX;
    end else begin
      quotient = 24'h800000 / 24'(d.man);
      if (quotient[12]) begin
        result = mf_pack(d.sign, 10'sd64 - 10'(d.exp), quotient[12:1]);
      end else begin
        result = mf_pack(d.sign, 10'sd63 - 10'(d.exp), quotient[11:0]);
      end
    end
    return result;
  endfunction

  function automatic cmf_t cmf_conj(input cmf_t value);
    return '{re: value.re, im: mf_neg(value.im)};
  endfunction

  function automatic cmf_t cmf_add(input cmf_t a, input cmf_t b);
    return '{re: mf_add(a.re, b.re), im: mf_add(a.im, b.im)};
  endfunction

  // a * b, each part one add of two rounded products
  function automatic cmf_t cmf_mul(input cmf_t a, input cmf_t b);
    cmf_t result;
    result.re = mf_add(mf_mul(a.re, b.re), mf_neg(mf_mul(a.im, b.im)));
    result.im = mf_add(mf_mul(a.re, b.im), mf_mul(a.im, b.re));
    return result;
  endfunction

endpackage
