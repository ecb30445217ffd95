// Partition bench for the scan flush (+shift=CYCLES) and the reset from unknown (+reset)
`timescale 1ps/1ps
module gate_part_tb;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [1:0] in_beat;
  logic [255:0] in_data;
  logic [5:0] in_exp;
  logic in_last;
  logic out_valid;
  logic [127:0] out_data;
  logic [5:0] out_exp;
  logic out_last;
  logic bist_start;
  logic bist_done;
  logic [1:0] bist_fail;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  meq_part dut (.*);

  int shift_cycles;
  int half_period;
  logic [31:0] pattern [4];

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    {in_valid, in_beat, in_data, in_exp, in_last, bist_start} = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // shift at 10 ns: one pseudo-random stream a chain, shown beside the chain outputs
    if ($value$plusargs("shift=%d", shift_cycles)) begin
      half_period = 5000;
      scan_en = 1'b1;
      foreach (pattern[chain]) pattern[chain] = 32'h1234_5678 * (chain + 3);
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        foreach (pattern[chain]) begin
          pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
          scan_in[chain] = pattern[chain][0];
        end
        #(half_period) clk = 1'b1;
        #(half_period) clk = 1'b0;
        $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      end
      $display("SHIFT END");
      $finish;
    end

    // functional clock, reset held for 16 cycles, outputs shown from the last reset cycle on
    if ($test$plusargs("reset")) begin
      half_period = 509;
      rst_n = 1'b0;
      for (int cycle = 0; cycle < 32; cycle++) begin
        if (cycle == 16) rst_n = 1'b1;
        #(half_period) clk = 1'b1;
        #(half_period) clk = 1'b0;
        if (cycle >= 15) begin
          // scan_out is left out: in functional mode it shows whatever data register ends a chain,
          // and it carries no function while scan_en is low
          $display("RESET %0d out_valid=%b out_last=%b bist_done=%b bist_fail=%b",
                   cycle, out_valid, out_last, bist_done, bist_fail);
        end
      end
      $display("RESET END");
      $finish;
    end

    $display("gate_part_tb: neither +shift=CYCLES nor +reset");
    $finish;
  end

endmodule
