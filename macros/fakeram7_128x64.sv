// Simulation model of the fakeram7_128x64 macro: one port, registered read, plain writes
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [0:127];
  logic fault_on;

  // +sram_fault=TEXT sticks bit 0 of word 5 at one in every instance whose path contains TEXT
  initial begin
    string pattern;
    string path;
    fault_on = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      for (int start = 0; start + pattern.len() <= path.len(); start++) begin
        if (path.substr(start, start + pattern.len() - 1) == pattern) begin
          fault_on = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault_on && addr_in == 7'd5) begin
          rd_out[0] <= 1'b1;
        end
      end
    end
  end

endmodule
