// East merge: results come from the partitions in dispatch order, one at a time, and are
// registered at the east pins. east_valid is masked by pin_rst_n, the core reset's copy for the pins.
module meq_east_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,

  input  logic [3:0] out_valid,
  input  logic [127:0] out_data [4],
  input  logic [5:0] out_exp [4],
  input  logic [3:0] out_last,

  output logic east_valid,
  output logic [127:0] east_data,
  output logic [5:0] east_exp,
  output logic east_last,
  output logic east_done
);

  logic any_valid;
  logic [127:0] merged_data;
  logic [5:0] merged_exp;
  logic merged_last;
  logic valid_q;
  logic east_gate_clk;

  assign any_valid = |out_valid;

  always_comb begin
    merged_data = '0;
    merged_exp = '0;
    merged_last = 1'b0;
    for (int part = 0; part < 4; part++) begin
      merged_data = merged_data | (out_data[part] & {128{out_valid[part]}});
      merged_exp = merged_exp | (out_exp[part] & {6{out_valid[part]}});
      merged_last = merged_last | (out_last[part] & out_valid[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= any_valid;
    end
  end

  // The gate also opens in reset, so that east_last leaves reset low.
  meq_clock_gate u_east_gate (
    .clk(clk),
    .enable(any_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(east_gate_clk)
  );

  always_ff @(posedge east_gate_clk) begin
    east_data <= merged_data;
    east_exp <= merged_exp;
  end

  always_ff @(posedge east_gate_clk) begin
    if (!rst_n) begin
      east_last <= 1'b0;
    end else begin
      east_last <= merged_last;
    end
  end

  assign east_valid = valid_q & pin_rst_n;
  assign east_done = east_valid & east_last;

  // The valid register is still clear when the pin mask releases, so the release never reaches
  // the pin in its own cycle and only the asynchronous assertion does.
  release_quiet: assert property (@(posedge clk) $rose(pin_rst_n) |-> !valid_q);

endmodule
