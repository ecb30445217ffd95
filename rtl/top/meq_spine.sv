// Beat assembly and the spine. Four beats leave on consecutive cycles: H low, H high, N elements
// 0 to 7, then N23 and N33 with the sample. The beat register and the spine stages are shared by
// the four partitions, and only the valid of the RE's partition is raised. The beat select feeds
// the first spine register, so the spine takes STAGES + 1 cycles.
module meq_spine #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [15:0] re_stage,
  input  logic [1:0] beat_part,
  input  logic beat_last,
  input  logic [511:0] h_data,
  input  logic [5:0] h_exp,
  input  logic [5:0] noise_exp,
  input  logic [319:0] noise_cache,
  input  logic [127:0] smp_data,
  input  logic [5:0] smp_exp,

  output logic [3:0] in_valid,
  output logic [1:0] in_beat,
  output logic [255:0] in_data,
  output logic [5:0] in_exp,
  output logic in_last
);

  logic staging_gate_clk;
  logic [127:0] staged_sample;
  logic [5:0] staged_smp_exp;
  logic [5:0] staged_noise_exp;
  logic [5:0] staged_h_exp;
  logic beat_any;
  logic [1:0] beat_number;
  logic [255:0] beat_data;
  logic [5:0] beat_exp;
  logic [3:0] beat_valid;

  logic [3:0] stage_valid [STAGES + 1];
  logic [1:0] stage_beat [STAGES + 1];
  logic [255:0] stage_data [STAGES + 1];
  logic [5:0] stage_exp [STAGES + 1];
  logic stage_last [STAGES + 1];
  logic [STAGES:0] stage_gate_clk;

  // The sample and exponents are held from the end of the RE's first slot until its beats.
  meq_clock_gate u_staging_gate (
    .clk(clk),
    .enable(re_stage[7]),
    .test_enable(scan_en),
    .gated_clk(staging_gate_clk)
  );

  always_ff @(posedge staging_gate_clk) begin
    staged_sample <= smp_data;
    staged_smp_exp <= smp_exp;
    staged_noise_exp <= noise_exp;
    staged_h_exp <= h_exp;
  end

  // beat select
  assign beat_any = |re_stage[15:12];

  always_comb begin
    beat_number = 2'd0;
    beat_data = h_data[255:0];
    beat_exp = staged_h_exp;
    if (re_stage[13]) begin
      beat_number = 2'd1;
      beat_data = h_data[511:256];
    end else if (re_stage[14]) begin
      beat_number = 2'd2;
      beat_data = noise_cache[255:0];
      beat_exp = staged_noise_exp;
    end else if (re_stage[15]) begin
      beat_number = 2'd3;
      beat_data = {64'd0, staged_sample, noise_cache[319:256]};
      beat_exp = staged_smp_exp;
    end
    for (int part = 0; part < 4; part++) begin
      beat_valid[part] = beat_any && (beat_part == 2'(part));
    end
  end

  // spine stages
  for (genvar index = 0; index <= STAGES; index++) begin : g_stage
    logic enable;
    logic [3:0] valid_in;
    logic [1:0] beat_in;
    logic [255:0] data_in;
    logic [5:0] exp_in;
    logic last_in;
    logic [3:0] valid_q;
    logic [1:0] beat_q;
    logic [255:0] data_q;
    logic [5:0] exp_q;
    logic last_q;

    if (index == 0) begin : g_first
      assign enable = beat_any;
      assign valid_in = beat_valid;
      assign beat_in = beat_number;
      assign data_in = beat_data;
      assign exp_in = beat_exp;
      assign last_in = beat_last && re_stage[15];
    end else begin : g_next
      assign enable = |stage_valid[index - 1];
      assign valid_in = stage_valid[index - 1];
      assign beat_in = stage_beat[index - 1];
      assign data_in = stage_data[index - 1];
      assign exp_in = stage_exp[index - 1];
      assign last_in = stage_last[index - 1];
    end

    meq_clock_gate u_stage_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(stage_gate_clk[index])
    );

    always_ff @(posedge stage_gate_clk[index]) begin
      beat_q <= beat_in;
      data_q <= data_in;
      exp_q <= exp_in;
      last_q <= last_in;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_in;
      end
    end

    assign stage_valid[index] = valid_q;
    assign stage_beat[index] = beat_q;
    assign stage_data[index] = data_q;
    assign stage_exp[index] = exp_q;
    assign stage_last[index] = last_q;
  end

  assign in_valid = stage_valid[STAGES];
  assign in_beat = stage_beat[STAGES];
  assign in_data = stage_data[STAGES];
  assign in_exp = stage_exp[STAGES];
  assign in_last = stage_last[STAGES];

endmodule
