// Core reset synchronizer: asserts with rst_n, releases on the second clk edge after rst_n rises
module meq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic first_stage;
  logic second_stage;

  // The only asynchronous reset of the design. Both flops stay off the scan chains, and test_mode
  // hands rst_n straight to the core so that the tester controls the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign core_rst_n = test_mode ? rst_n : second_stage;

endmodule
