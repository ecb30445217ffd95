// Simulation model of the fakeram7_256x256 macro
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  meq_sram_model #(
    .BITS(256),
    .DEPTH(256),
    .ADDRESS_BITS(8)
  ) u_model (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule
