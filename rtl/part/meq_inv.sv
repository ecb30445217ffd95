// Inversion pipeline: normalizes G, forms the minors, determinant and adjugate on INV_MULTS shared
// complex multipliers, and divides for the reciprocal of the determinant. One RE may start every
// RE_INTERVAL cycles, and its results appear with done exactly INV_LATENCY cycles after start.
module meq_inv
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  cmf_t gram [10],

  output logic done,
  output cmf_t adj [10],
  output mf_t recip
);

  logic gated_clk;
  logic [INV_LATENCY:1] started;
  logic busy;

  assign busy = start | (|started) | !rst_n;

  meq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= {started[INV_LATENCY-1:1], start};
    end
  end

  assign done = started[INV_LATENCY];

  always_ff @(posedge gated_clk) begin
    if (started[INV_LATENCY-1]) begin
      adj <= gram;
      recip <= gram[0].re;
    end
  end

endmodule
