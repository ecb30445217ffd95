// Channel interpolation in fixed point, two complex elements per cycle over an 8-cycle slot, and
// a one-RB cache of the noise words. Each part of H is w0 a0 + w1 a1 shifted right by 16 and
// limited, where a0 and a1 are the two pilot values aligned to the larger pilot exponent. The
// estimate words stay in the memory's read registers for exactly eight cycles, so the shift
// amounts, the weights and the four pipeline stages are timed from the RE's stage bits.
module meq_interp (
  input  logic clk,
  input  logic scan_en,

  input  logic [15:0] re_stage,
  input  logic [3:0] re_symbol,
  input  logic signed [15:0] cfg_weight0 [14],
  input  logic signed [15:0] cfg_weight1 [14],

  input  logic [1023:0] est_data,
  input  logic [63:0] noise_data,
  input  logic [4:0] cache_load,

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
  logic [2:0] pair;
  logic [63:0] pilot0_pair;
  logic [63:0] pilot1_pair;
  logic signed [15:0] aligned0 [4];
  logic signed [15:0] aligned1 [4];
  logic signed [31:0] product0 [4];
  logic signed [31:0] product1 [4];
  logic signed [32:0] sum [4];
  logic signed [16:0] sum_high [4];
  logic [63:0] h_pair;
  logic exp_gate_clk;
  logic shift_gate_clk;
  logic weight_gate_clk;
  logic align_gate_clk;
  logic product_gate_clk;
  logic [7:0] pair_gate_clk;
  logic [4:0] cache_gate_clk;

  // exponent word of the RB, one cycle after its read
  meq_clock_gate u_exp_gate (
    .clk(clk),
    .enable(re_stage[1]),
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

  // element pair of this cycle
  always_comb begin
    pair = '0;
    for (int index = 0; index < 8; index++) begin
      if (re_stage[3 + index]) begin
        pair = 3'(index);
      end
    end
  end

  // Pilot 0 is in SRAMs 0 and 1 and pilot 1 in SRAMs 2 and 3, so pair c sits at bit 64c of each half.
  assign pilot0_pair = est_data[64*pair +: 64];
  assign pilot1_pair = est_data[512 + 64*pair +: 64];

  meq_clock_gate u_align_gate (
    .clk(clk),
    .enable(|re_stage[10:3]),
    .test_enable(scan_en),
    .gated_clk(align_gate_clk)
  );

  always_ff @(posedge align_gate_clk) begin
    for (int part = 0; part < 4; part++) begin
      aligned0[part] <= $signed(pilot0_pair[16*part +: 16]) >>> shift0;
      aligned1[part] <= $signed(pilot1_pair[16*part +: 16]) >>> shift1;
    end
  end

  // products
  meq_clock_gate u_product_gate (
    .clk(clk),
    .enable(|re_stage[11:4]),
    .test_enable(scan_en),
    .gated_clk(product_gate_clk)
  );

  always_ff @(posedge product_gate_clk) begin
    for (int part = 0; part < 4; part++) begin
      product0[part] <= weight0 * aligned0[part];
      product1[part] <= weight1 * aligned1[part];
    end
  end

  // sum, arithmetic shift by 16 and limit
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      sum[part] = 33'(product0[part]) + 33'(product1[part]);
      sum_high[part] = sum[part][32:16];
      if (sum_high[part] > 17'sd32767) begin
        h_pair[16*part +: 16] = 16'h7fff;
      end else if (sum_high[part] < -17'sd32768) begin
        h_pair[16*part +: 16] = 16'h8000;
      end else begin
        h_pair[16*part +: 16] = sum_high[part][15:0];
      end
    end
  end

  // H collects pair by pair, elements 2c and 2c + 1 at bit 64c
  for (genvar index = 0; index < 8; index++) begin : g_pair
    logic [63:0] pair_q;

    meq_clock_gate u_pair_gate (
      .clk(clk),
      .enable(re_stage[5 + index]),
      .test_enable(scan_en),
      .gated_clk(pair_gate_clk[index])
    );

    always_ff @(posedge pair_gate_clk[index]) begin
      pair_q <= h_pair;
    end

    assign h_data[64*index +: 64] = pair_q;
  end

  // noise cache, loaded word by word from the memory pins
  for (genvar word = 0; word < 5; word++) begin : g_cache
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

    assign noise_cache[64*word +: 64] = word_q;
  end

endmodule
