// Partition memory test: March C- on the H memory and the sample memory at once, one sequencer per
// depth and one checker per memory
module meq_part_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic bist_start,
  input  logic [255:0] h_read_data,
  input  logic [63:0] sample_read_data,

  output logic h_active,
  output logic h_enable,
  output logic h_write,
  output logic [5:0] h_address,
  output logic h_data_one,

  output logic sample_active,
  output logic sample_enable,
  output logic sample_write,
  output logic [6:0] sample_address,
  output logic sample_data_one,

  output logic bist_done,
  output logic [1:0] bist_fail
);

  logic gated_clk;
  logic enable;

  logic h_done;
  logic h_clear;
  logic h_check_valid;
  logic h_check_one;
  logic sample_done;
  logic sample_clear;
  logic sample_check_valid;
  logic sample_check_one;

  // unit clock
  assign enable = bist_start | h_active | sample_active | !rst_n;

  meq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // H memory
  meq_march #(.ADDRESS_BITS(6), .DEPTH(64)) u_h_march (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(h_active),
    .done(h_done),
    .clear(h_clear),
    .enable(h_enable),
    .write(h_write),
    .address(h_address),
    .data_one(h_data_one),
    .check_valid(h_check_valid),
    .check_one(h_check_one)
  );

  meq_march_check #(.WIDTH(256)) u_h_check (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clear(h_clear),
    .check_valid(h_check_valid),
    .check_one(h_check_one),
    .read_data(h_read_data),
    .fail(bist_fail[0])
  );

  // sample memory
  meq_march #(.ADDRESS_BITS(7), .DEPTH(128)) u_sample_march (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(sample_active),
    .done(sample_done),
    .clear(sample_clear),
    .enable(sample_enable),
    .write(sample_write),
    .address(sample_address),
    .data_one(sample_data_one),
    .check_valid(sample_check_valid),
    .check_one(sample_check_one)
  );

  meq_march_check #(.WIDTH(64)) u_sample_check (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clear(sample_clear),
    .check_valid(sample_check_valid),
    .check_one(sample_check_one),
    .read_data(sample_read_data),
    .fail(bist_fail[1])
  );

  assign bist_done = h_done && sample_done;

endmodule
