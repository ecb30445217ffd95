// BIST controller stand-in for the top unit test: never runs
module meq_bist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_start,
  output logic bist_busy,
  output logic bist_done,
  output logic [12:0] bist_fail,
  output logic bist_active,
  output logic bist_enable,
  output logic bist_write,
  output logic [7:0] bist_address,
  output logic bist_data_one,
  output logic bist_check_valid,
  output logic bist_check_one,
  output logic bist_clear,
  input  logic [4:0] memory_fail,
  output logic [3:0] part_bist_start,
  input  logic [3:0] part_bist_done,
  input  logic [1:0] part_bist_fail [4]
);

  assign bist_busy = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = '0;
  assign bist_active = 1'b0;
  assign bist_enable = 1'b0;
  assign bist_write = 1'b0;
  assign bist_address = '0;
  assign bist_data_one = 1'b0;
  assign bist_check_valid = 1'b0;
  assign bist_check_one = 1'b0;
  assign bist_clear = 1'b0;
  assign part_bist_start = '0;

endmodule
