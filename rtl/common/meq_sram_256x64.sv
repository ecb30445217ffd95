// 256-word by 64-bit single-port SRAM (fakeram_256x64); read data follows one cycle after a read
module meq_sram_256x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  // The macro charges every clock edge, so its clock passes only in access cycles. Read data
  // holds in between, as it does on an edge without an access.
  meq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  fakeram_256x64 u_ram (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
