// Partition stand-in for the top unit test: returns each RE's sample word, sample exponent and
// last flag PART_LATENCY of its own clock cycles after beat 0, and ends a BIST run 300 of its own
// cycles after the start, so a closed root gate shows up as a late or missing result or a BIST
// run that never ends.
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

  longint cycle;
  longint due [$];
  logic [134:0] result [$];

  int bist_count;

  assign bist_fail = '0;
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_count <= 0;
      bist_done <= 1'b0;
    end else if (bist_start) begin
      bist_count <= 300;
      bist_done <= 1'b0;
    end else if (bist_count == 1) begin
      bist_count <= 0;
      bist_done <= 1'b1;
    end else if (bist_count != 0) begin
      bist_count <= bist_count - 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      due.delete();
      result.delete();
      out_valid <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      if (in_valid && in_beat == 2'd0) begin
        due.push_back(cycle + PART_LATENCY - 1);
      end
      if (in_valid && in_beat == 2'd3) begin
        result.push_back({in_last, in_exp, in_data[191:64]});
      end
      out_valid <= 1'b0;
      if (due.size() != 0 && due[0] == cycle) begin
        void'(due.pop_front());
        out_valid <= 1'b1;
        {out_last, out_exp, out_data} <= result.pop_front();
      end
    end
  end

endmodule
