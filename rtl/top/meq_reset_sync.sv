// Core reset synchronizer: asserts with rst_n, releases on the second clk edge after rst_n rises
module meq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic pin_rst_n
);

  // Two flop pairs, bit 0 for the core and bit 1 for the pins. The pins' pair drives only the three
  // handshake masks, so that those output paths start at a flop with a small load rather than at
  // the core reset tree.
  logic [1:0] first_stage;
  logic [1:0] second_stage;

  // The only asynchronous reset of the design. Both pairs stay off the scan chains, and test_mode
  // hands rst_n straight to the core and the pins so that the tester controls the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 2'b00;
      second_stage <= 2'b00;
    end else begin
      first_stage <= 2'b11;
      second_stage <= first_stage;
    end
  end

  // The bypass is built from the kit's AND-OR gate. As a plain mux, synthesis added a consensus
  // term through which rst_n still reached the core reset with test_mode low, and the crossing
  // check then found the raw reset in the logic.
  logic functional;

  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_core_bypass (
    .A1(test_mode),
    .A2(rst_n),
    .B1(functional),
    .B2(second_stage[0]),
    .Y(core_rst_n)
  );

  AO22x1_ASAP7_75t_R u_pin_bypass (
    .A1(test_mode),
    .A2(rst_n),
    .B1(functional),
    .B2(second_stage[1]),
    .Y(pin_rst_n)
  );

endmodule
