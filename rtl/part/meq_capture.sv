// Input capture: registers the four beats of an RE, writes H and y into the partition memories on
// arrival and keeps N raw for the Gram array. The block exponents and the last flag of each RE wait
// in a small table until weight apply and the formatter need them.
module meq_capture
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [1:0] in_beat,
  input  logic [255:0] in_data,
  input  logic [5:0] in_exp,
  input  logic in_last,

  input  logic [2:0] info_slot,
  input  logic [2:0] apply_info_slot,
  input  logic [2:0] format_info_slot,

  output logic h_write,
  output logic h_write_word,
  output logic [255:0] h_write_data,
  output logic sample_write,
  output logic sample_write_word,
  output logic [63:0] sample_write_data,

  output logic [5:0] h_exp,
  output logic [319:0] noise_data,
  output logic [5:0] noise_exp,

  output logic [5:0] apply_h_exp,
  output logic [5:0] apply_sample_exp,
  output logic format_last
);

  localparam int INFO_DEPTH = 8;

  logic gated_clk;
  logic enable;
  logic beat_clk;
  logic noise_low_clk;
  logic beat3_clk;

  logic beat_valid;
  logic [1:0] beat;
  logic [255:0] beat_data;
  logic [5:0] beat_exp;
  logic beat_last;
  logic sample_high_valid;
  logic [63:0] sample_high;
  logic [255:0] noise_low;
  logic [63:0] noise_high;

  logic [5:0] info_h_exp [INFO_DEPTH];
  logic [5:0] info_sample_exp [INFO_DEPTH];
  logic info_last [INFO_DEPTH];

  // unit clock
  assign enable = in_valid | beat_valid | sample_high_valid | !rst_n;

  meq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // beat register, loaded by every beat
  meq_clock_gate u_beat_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat <= in_beat;
    beat_data <= in_data;
    beat_exp <= in_exp;
    beat_last <= in_last;
  end

  // H goes to memory straight from beats 0 and 1
  assign h_write = beat_valid && !beat[1];
  assign h_write_word = beat[0];
  assign h_write_data = beat_data;

  // y from beat 3 takes two writes, the upper antennas one cycle later
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sample_high_valid <= 1'b0;
    end else begin
      sample_high_valid <= beat_valid && (beat == 2'd3);
    end
  end

  assign sample_write = (beat_valid && (beat == 2'd3)) || sample_high_valid;
  assign sample_write_word = sample_high_valid;
  assign sample_write_data = sample_high_valid ? sample_high : beat_data[127:64];

  // N of beat 2 with its exponent, and of beat 3 with the upper y
  meq_clock_gate u_noise_low_gate (
    .clk(clk),
    .enable(beat_valid && (beat == 2'd2)),
    .test_enable(scan_en),
    .gated_clk(noise_low_clk)
  );

  always_ff @(posedge noise_low_clk) begin
    noise_low <= beat_data;
    noise_exp <= beat_exp;
  end

  meq_clock_gate u_beat3_gate (
    .clk(clk),
    .enable(beat_valid && (beat == 2'd3)),
    .test_enable(scan_en),
    .gated_clk(beat3_clk)
  );

  always_ff @(posedge beat3_clk) begin
    noise_high <= beat_data[63:0];
    sample_high <= beat_data[191:128];
  end

  assign noise_data = {noise_high, noise_low};

  // exponents and last flag of each RE
  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      case (beat)
        2'd0: begin
          h_exp <= beat_exp;
          info_h_exp[info_slot] <= beat_exp;
        end
        2'd3: begin
          info_sample_exp[info_slot] <= beat_exp;
          info_last[info_slot] <= beat_last;
        end
        default: begin
        end
      endcase
    end
  end

  assign apply_h_exp = info_h_exp[apply_info_slot];
  assign apply_sample_exp = info_sample_exp[apply_info_slot];
  assign format_last = info_last[format_info_slot];

endmodule
