// Behaviour shared by the SRAM macro models: one port, registered read, plain writes.
// rd_out holds its value in cycles without a read.
module meq_sram_model #(
  parameter int BITS = 64,
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = 8
) (
  output logic [BITS-1:0] rd_out,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [BITS-1:0] mem [0:DEPTH-1];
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
        if (fault_on && addr_in == ADDRESS_BITS'(5)) begin
          rd_out[0] <= 1'b1;
        end
      end
    end
  end

endmodule
