// Sticky March compare of one SRAM's read data against the replicated background
module meq_march_check #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic check_valid,
  input  logic check_one,
  input  logic [WIDTH-1:0] read_data,
  output logic fail
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic [WIDTH-1:0] mismatch;
  logic [GROUPS-1:0] group_mismatch;
  logic [GROUPS-1:0] group_mismatch_q;

  // The read data comes straight from the macro pins, so the first stage only folds it into
  // 16-bit groups and the second stage sets the sticky bit.
  assign mismatch = read_data ^ {WIDTH{check_one}};

  always_comb begin
    group_mismatch = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      group_mismatch[bit_index / GROUP_BITS] = group_mismatch[bit_index / GROUP_BITS] | mismatch[bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      group_mismatch_q <= '0;
      fail <= 1'b0;
    end else begin
      group_mismatch_q <= check_valid ? group_mismatch : '0;
      fail <= fail || (|group_mismatch_q);
    end
  end

endmodule
