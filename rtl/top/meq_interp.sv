// Channel interpolation in fixed point, two complex elements per cycle over an 8-cycle slot, and
// a one-RB cache of the four packed noise words, which it spreads back into the ten noise elements
// with zero imaginary parts on the diagonal. Each part of H is w0 a0 + w1 a1 shifted right by 16 and
// limited, where a0 and a1 are the two pilot values aligned to the larger pilot exponent. The
// estimate halves stay in the memory's read register for four cycles each, so the shift amounts,
// the weights and the four pipeline stages are timed from the RE's stage bits. The aligned values
// leave the first stage already Booth coded, which keeps the coding out of the multiply stage.
module meq_interp (
  input  logic clk,
  input  logic scan_en,

  input  logic [15:0] re_stage,
  input  logic [3:0] re_symbol,
  input  logic signed [15:0] cfg_weight0 [14],
  input  logic signed [15:0] cfg_weight1 [14],

  input  logic [511:0] est_data,
  input  logic [63:0] noise_data,
  input  logic [3:0] cache_load,
  input  logic exp_load,

  output logic [511:0] h_data,
  output logic [5:0] h_exp,
  output logic [5:0] noise_exp,
  output logic [319:0] noise_cache
);

  logic [5:0] pilot0_exp;
  logic [5:0] pilot1_exp;
  logic [5:0] larger_exp;
  logic [5:0] difference0;
  logic [5:0] difference1;
  logic [3:0] shift0;
  logic [3:0] shift1;
  logic signed [15:0] weight0;
  logic signed [15:0] weight1;
  logic [1:0] pair;
  logic [63:0] pilot0_pair;
  logic [63:0] pilot1_pair;
  logic [23:0] digits0 [4];
  logic [23:0] digits1 [4];
  logic signed [23:0] half0 [4][2];
  logic signed [23:0] half1 [4][2];
  logic signed [32:0] sum [4];
  logic [67:0] sum_high;
  logic exp_gate_clk;
  logic shift_gate_clk;
  logic weight_gate_clk;
  logic align_gate_clk;
  logic product_gate_clk;
  logic [7:0] pair_gate_clk;
  logic [3:0] cache_gate_clk;
  logic [63:0] cache_word [4];

  // Radix-4 Booth digits of a signed value, {negative, two, one} each, lowest first
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [2:0] window;
    logic [23:0] digits;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      window = extended[2*digit +: 3];
      digits[3*digit] = window[1] ^ window[0];
      digits[3*digit + 1] = (window == 3'b011) || (window == 3'b100);
      digits[3*digit + 2] = window[2] && !(window[1] && window[0]);
    end
    return digits;
  endfunction

  // Sum of four partial products, digits 4h to 4h + 3, each a multiple of the multiplicand by
  // -2 to 2. A negative one is the complement plus one at its digit.
  function automatic logic signed [23:0] booth_half(input logic signed [15:0] multiplicand,
                                                    input logic [11:0] digits);
    logic signed [23:0] total;
    logic signed [17:0] magnitude;
    logic signed [17:0] partial;
    total = '0;
    for (int digit = 0; digit < 4; digit++) begin
      if (digits[3*digit]) begin
        magnitude = 18'(multiplicand);
      end else if (digits[3*digit + 1]) begin
        magnitude = 18'(multiplicand) <<< 1;
      end else begin
        magnitude = '0;
      end
      partial = digits[3*digit + 2] ? ~magnitude : magnitude;
      total = total + (24'(partial) <<< (2 * digit)) + (24'(digits[3*digit + 2]) << (2 * digit));
    end
    return total;
  endfunction

  // exponent word of the RB, one cycle after its read at the RB's first RE
  meq_clock_gate u_exp_gate (
    .clk(clk),
    .enable(exp_load),
    .test_enable(scan_en),
    .gated_clk(exp_gate_clk)
  );

  always_ff @(posedge exp_gate_clk) begin
    noise_exp <= noise_data[5:0];
    pilot0_exp <= noise_data[11:6];
    pilot1_exp <= noise_data[17:12];
  end

  // Shift amounts. Differences above 15 shift by 15.
  assign larger_exp = (pilot0_exp > pilot1_exp) ? pilot0_exp : pilot1_exp;
  assign difference0 = larger_exp - pilot0_exp;
  assign difference1 = larger_exp - pilot1_exp;

  meq_clock_gate u_shift_gate (
    .clk(clk),
    .enable(re_stage[2]),
    .test_enable(scan_en),
    .gated_clk(shift_gate_clk)
  );

  always_ff @(posedge shift_gate_clk) begin
    shift0 <= (difference0 > 6'd15) ? 4'd15 : difference0[3:0];
    shift1 <= (difference1 > 6'd15) ? 4'd15 : difference1[3:0];
    h_exp <= larger_exp + 6'd2;
  end

  // weights of the RE's symbol
  meq_clock_gate u_weight_gate (
    .clk(clk),
    .enable(re_stage[3]),
    .test_enable(scan_en),
    .gated_clk(weight_gate_clk)
  );

  always_ff @(posedge weight_gate_clk) begin
    weight0 <= cfg_weight0[re_symbol];
    weight1 <= cfg_weight1[re_symbol];
  end

  // element pair of this cycle, within the half in the read register
  always_comb begin
    pair = '0;
    for (int index = 0; index < 8; index++) begin
      if (re_stage[3 + index]) begin
        pair = 2'(index % 4);
      end
    end
  end

  // The register holds pilot 0 in its low half and pilot 1 in its high half, first elements 0 to 7
  // and then elements 8 to 15, so pair c sits at bit 64 (c mod 4) of each half.
  assign pilot0_pair = est_data[64*pair +: 64];
  assign pilot1_pair = est_data[256 + 64*pair +: 64];

  meq_clock_gate u_align_gate (
    .clk(clk),
    .enable(|re_stage[10:3]),
    .test_enable(scan_en),
    .gated_clk(align_gate_clk)
  );

  always_ff @(posedge align_gate_clk) begin
    for (int part = 0; part < 4; part++) begin
      digits0[part] <= booth_digits($signed(pilot0_pair[16*part +: 16]) >>> shift0);
      digits1[part] <= booth_digits($signed(pilot1_pair[16*part +: 16]) >>> shift1);
    end
  end

  // The products are formed as low and high halves of the Booth digits, each a four-term sum,
  // and the halves are added in the next stage.
  meq_clock_gate u_product_gate (
    .clk(clk),
    .enable(|re_stage[11:4]),
    .test_enable(scan_en),
    .gated_clk(product_gate_clk)
  );

  always_ff @(posedge product_gate_clk) begin
    for (int part = 0; part < 4; part++) begin
      for (int half = 0; half < 2; half++) begin
        half0[part][half] <= booth_half(weight0, digits0[part][12*half +: 12]);
        half1[part][half] <= booth_half(weight1, digits1[part][12*half +: 12]);
      end
    end
  end

  // sum and arithmetic shift by 16
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      sum[part] = 33'(half0[part][0]) + (33'(half0[part][1]) <<< 8)
                  + 33'(half1[part][0]) + (33'(half1[part][1]) <<< 8);
      sum_high[17*part +: 17] = sum[part][32:16];
    end
  end

  // H collects pair by pair, elements 2c and 2c + 1 at bit 68c, still 17 bits a part. The limit to
  // 16 bits is taken on the way out, where the beat select has time for it.
  for (genvar index = 0; index < 8; index++) begin : g_pair
    logic [67:0] pair_q;

    meq_clock_gate u_pair_gate (
      .clk(clk),
      .enable(re_stage[5 + index]),
      .test_enable(scan_en),
      .gated_clk(pair_gate_clk[index])
    );

    always_ff @(posedge pair_gate_clk[index]) begin
      pair_q <= sum_high;
    end

    for (genvar part = 0; part < 4; part++) begin : g_part
      logic signed [16:0] value;

      assign value = pair_q[17*part +: 17];
      assign h_data[64*index + 16*part +: 16] = (value > 17'sd32767) ? 16'h7fff
                                              : (value < -17'sd32768) ? 16'h8000 : value[15:0];
    end
  end

  // noise cache, loaded word by word from the memory pins
  for (genvar word = 0; word < 4; word++) begin : g_cache
    logic [63:0] word_q;

    meq_clock_gate u_cache_gate (
      .clk(clk),
      .enable(cache_load[word]),
      .test_enable(scan_en),
      .gated_clk(cache_gate_clk[word])
    );

    always_ff @(posedge cache_gate_clk[word]) begin
      word_q <= noise_data;
    end

    assign cache_word[word] = word_q;
  end

  // N00 N01 N02 N03 N11 N12 N13 N22, then N23 N33
  assign noise_cache = {16'd0, cache_word[3][47:32], cache_word[3][31:0],
                        16'd0, cache_word[3][63:48], cache_word[2], 16'd0, cache_word[0][31:16],
                        cache_word[1], cache_word[0][63:32], 16'd0, cache_word[0][15:0]};

endmodule
