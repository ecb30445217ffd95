// Net activity of the design under the top's testbench, dumped between +dump_from_ns and +dump_to_ns
`timescale 1ns/1ps
module power_dump;

  longint from_ns;
  longint to_ns;
  string path;
  bit dumping;
  int cycles;
  int results;

  initial begin
    if (!$value$plusargs("dump_from_ns=%d", from_ns) || !$value$plusargs("dump_to_ns=%d", to_ns) ||
        !$value$plusargs("dump_file=%s", path)) begin
      $display("POWER DUMP FAIL: +dump_from_ns, +dump_to_ns and +dump_file are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(path);
    $dumpvars(1, meq_tb.dut, meq_tb.dut.u_part0, meq_tb.dut.u_part1, meq_tb.dut.u_part2, meq_tb.dut.u_part3);
    dumping = 1'b1;
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER DUMP END %0d %0d ns, %0d cycles, %0d results", from_ns, to_ns, cycles, results);
    $finish;
  end

  // results in the window, to show the load that it holds
  always @(posedge meq_tb.clk) begin
    if (dumping) begin
      cycles <= cycles + 1;
      results <= results + (meq_tb.east_valid === 1'b1);
    end
  end

endmodule

bind meq_tb power_dump u_power_dump ();
