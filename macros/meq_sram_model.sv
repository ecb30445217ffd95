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

  // Fault injection in every instance whose path contains the text of +sram_fault=TEXT.
  // +sram_fault_word=N and +sram_fault_bit=N pick the faulty cell (word 5, bit 0 by default) and
  // +sram_fault_value=0 makes it stuck at zero instead of one on reads. +sram_fault_aggressor=N
  // turns the stuck bit into a coupling fault: a write that raises the same bit of word N sets the
  // cell to the fault value. +sram_fault_reads=N ends the fault after N reads of the faulty word.
  logic fault_on;
  logic coupling;
  int fault_word;
  int fault_bit;
  logic fault_value;
  int aggressor;
  int reads_left;

  initial begin
    string pattern;
    string path;
    int value;
    fault_on = 1'b0;
    coupling = 1'b0;
    fault_word = 5;
    fault_bit = 0;
    fault_value = 1'b1;
    aggressor = 0;
    reads_left = -1;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      for (int start = 0; start + pattern.len() <= path.len(); start++) begin
        if (path.substr(start, start + pattern.len() - 1) == pattern) begin
          fault_on = 1'b1;
        end
      end
    end
    void'($value$plusargs("sram_fault_word=%d", fault_word));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    if ($value$plusargs("sram_fault_value=%d", value)) begin
      fault_value = value != 0;
    end
    if ($value$plusargs("sram_fault_aggressor=%d", aggressor)) begin
      coupling = 1'b1;
    end
    void'($value$plusargs("sram_fault_reads=%d", reads_left));
    if (fault_on && (fault_word >= DEPTH || fault_bit >= BITS || aggressor >= DEPTH)) begin
      $error("%m: fault cell outside the memory");
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_on && coupling && reads_left != 0 && int'(addr_in) == aggressor
            && !mem[addr_in][fault_bit] && wd_in[fault_bit]) begin
          mem[fault_word][fault_bit] <= fault_value;
        end
      end else begin
        rd_out <= mem[addr_in];
        if (fault_on && int'(addr_in) == fault_word && reads_left != 0) begin
          if (!coupling) begin
            rd_out[fault_bit] <= fault_value;
          end
          if (reads_left > 0) begin
            reads_left <= reads_left - 1;
          end
        end
      end
    end
  end

endmodule
