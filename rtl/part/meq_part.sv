// Equalizer partition: Gram array, inversion, weight apply and output formatter for one RE every
// RE_INTERVAL cycles. Beats arrive in the first four cycles of a dispatch slot, and each result
// leaves a fixed number of cycles after its beat 0.
module meq_part
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [1:0] in_beat,
  input  logic [255:0] in_data,
  input  logic [5:0] in_exp,
  input  logic in_last,

  output logic out_valid,
  output logic [127:0] out_data,
  output logic [5:0] out_exp,
  output logic out_last,

  input  logic bist_start,
  output logic bist_done,
  output logic [1:0] bist_fail,

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

endmodule
