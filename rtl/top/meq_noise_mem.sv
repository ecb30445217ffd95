// Noise memory: one 256x64 SRAM with two banks of 21 RBs by six words (four packed noise words, a
// spare word, then the exponent word). Reads come out straight from the macro, for the caller to
// register. The BIST port takes over the SRAM pins while BIST runs.
module meq_noise_mem (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,
  input  logic read,
  input  logic [7:0] read_address,
  output logic [63:0] read_data,

  input  logic bist_active,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_address,
  input  logic bist_data_one,
  input  logic bist_check_valid,
  input  logic bist_check_one,
  input  logic bist_clear,
  output logic bist_fail
);

  logic enable;
  logic write_enable;
  logic [7:0] address;
  logic [63:0] data_in;

  always_comb begin
    if (bist_active) begin
      enable = bist_enable;
      write_enable = bist_write;
      address = bist_address;
      data_in = {64{bist_data_one}};
    end else begin
      enable = read || write;
      write_enable = !read;
      address = read ? read_address : write_address;
      data_in = write_data;
    end
  end

  meq_sram_256x64 u_sram (
    .clk(clk),
    .test_enable(scan_en),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(data_in),
    .read_data(read_data)
  );

  meq_march_check #(
    .WIDTH(64)
  ) u_check (
    .clk(clk),
    .rst_n(rst_n),
    .clear(bist_clear),
    .check_valid(bist_check_valid),
    .check_one(bist_check_one),
    .read_data(read_data),
    .fail(bist_fail)
  );

endmodule
