// Estimate memory: four 256x256 SRAMs, SRAM k holding word k of every subcarrier. A subcarrier is
// read in two halves four cycles apart, SRAMs 0 and 2 (elements 0 to 7 of both pilots) and then
// SRAMs 1 and 3, into one 512-bit register the cycle after each read. The BIST port takes over
// the SRAM pins while BIST runs.
module meq_est_mem (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write,
  input  logic [1:0] write_index,
  input  logic [7:0] write_address,
  input  logic [255:0] write_data,
  input  logic read_low,
  input  logic read_high,
  input  logic [7:0] read_address,
  output logic [511:0] read_data,

  input  logic bist_active,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_address,
  input  logic bist_data_one,
  input  logic bist_check_valid,
  input  logic bist_check_one,
  input  logic bist_clear,
  output logic [3:0] bist_fail
);

  logic read_low_q;
  logic read_high_q;
  logic [255:0] data_out [4];
  logic read_gate_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_low_q <= 1'b0;
      read_high_q <= 1'b0;
    end else begin
      read_low_q <= read_low;
      read_high_q <= read_high;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_sram
    logic enable;
    logic write_enable;
    logic [7:0] address;
    logic read;
    logic [255:0] data_in;

    assign read = (index % 2 == 1) ? read_high : read_low;

    // functional port behind the BIST port
    always_comb begin
      if (bist_active) begin
        enable = bist_enable;
        write_enable = bist_write;
        address = bist_address;
        data_in = {256{bist_data_one}};
      end else begin
        enable = read || (write && write_index == 2'(index));
        write_enable = !read;
        address = read ? read_address : write_address;
        data_in = write_data;
      end
    end

    meq_sram_256x256 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(enable),
      .write(write_enable),
      .address(address),
      .write_data(data_in),
      .read_data(data_out[index])
    );

    meq_march_check #(
      .WIDTH(256)
    ) u_check (
      .clk(clk),
      .rst_n(rst_n),
      .clear(bist_clear),
      .check_valid(bist_check_valid),
      .check_one(bist_check_one),
      .read_data(data_out[index]),
      .fail(bist_fail[index])
    );
  end

  // read register, pilot 0 low and pilot 1 high
  meq_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_low_q || read_high_q),
    .test_enable(scan_en),
    .gated_clk(read_gate_clk)
  );

  always_ff @(posedge read_gate_clk) begin
    read_data <= read_high_q ? {data_out[3], data_out[1]} : {data_out[2], data_out[0]};
  end

endmodule
