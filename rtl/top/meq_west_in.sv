// West pin registers for both streams. Both readys come from flops, set by the loader and the
// dispatcher a cycle ahead, and are masked at the pins by pin_rst_n, a copy of the core reset from
// flops of its own. An estimate word stays in its pin register until the loader has written it.
module meq_west_in (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,

  input  logic west_est_valid,
  output logic west_est_ready,
  input  logic [255:0] west_est_data,
  input  logic [5:0] west_est_exp,
  input  logic west_est_last,

  input  logic west_smp_valid,
  output logic west_smp_ready,
  input  logic [127:0] west_smp_data,
  input  logic [5:0] west_smp_exp,

  // estimate words to the loader, oldest first
  input  logic est_ready_next,
  output logic est_taken,
  output logic est_taken_last,
  output logic est_head_valid,
  output logic [255:0] est_head_data,
  output logic [5:0] est_head_exp,
  input  logic est_pop,

  // samples to the dispatcher
  input  logic smp_ready_next,
  output logic smp_taken,
  output logic [127:0] smp_data,
  output logic [5:0] smp_exp
);

  logic est_ready_q;
  logic est_gate_clk;
  logic est_pin_valid;
  logic [255:0] est_pin_data;
  logic [5:0] est_pin_exp;
  logic smp_ready_q;
  logic smp_gate_clk;

  // pin handshakes
  assign west_est_ready = est_ready_q & pin_rst_n;
  assign west_smp_ready = smp_ready_q & pin_rst_n;
  assign est_taken = west_est_valid & west_est_ready;
  assign est_taken_last = west_est_last;

  // estimate pin register
  meq_clock_gate u_est_gate (
    .clk(clk),
    .enable(est_ready_q),
    .test_enable(scan_en),
    .gated_clk(est_gate_clk)
  );

  always_ff @(posedge est_gate_clk) begin
    est_pin_data <= west_est_data;
    est_pin_exp <= west_est_exp;
  end

  // The loader only raises the ready when the word held here is written by the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_pin_valid <= 1'b0;
      est_ready_q <= 1'b0;
    end else begin
      if (est_ready_q) begin
        est_pin_valid <= est_taken;
      end else if (est_pop) begin
        est_pin_valid <= 1'b0;
      end
      est_ready_q <= est_ready_next;
    end
  end

  assign est_head_valid = est_pin_valid;
  assign est_head_data = est_pin_data;
  assign est_head_exp = est_pin_exp;

  held_word_written: assert property (@(posedge clk) disable iff (!rst_n)
    est_ready_q && est_pin_valid |-> est_pop);

  // sample pin register
  meq_clock_gate u_smp_gate (
    .clk(clk),
    .enable(smp_ready_q),
    .test_enable(scan_en),
    .gated_clk(smp_gate_clk)
  );

  always_ff @(posedge smp_gate_clk) begin
    smp_data <= west_smp_data;
    smp_exp <= west_smp_exp;
  end

  // Both ready registers are still clear when the pin mask releases, so the release never reaches
  // the pins in its own cycle and only the asynchronous assertion does.
  release_quiet: assert property (@(posedge clk) $rose(pin_rst_n) |-> !est_ready_q && !smp_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready_q <= 1'b0;
      smp_taken <= 1'b0;
    end else begin
      smp_ready_q <= smp_ready_next;
      smp_taken <= west_smp_valid & west_smp_ready;
    end
  end

endmodule
