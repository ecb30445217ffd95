// SRAM clock edges and accesses under the top's testbench, bound into the SRAM wrappers
`timescale 1ns/1ps
module sram_duty (
  input logic clk,
  input logic enable
);

  longint from_ns = 20000;
  longint to_ns = 22000;
  longint edges;
  longint accesses;
  longint window_edges;
  longint window_accesses;

  initial begin
    void'($value$plusargs("activity_from_ns=%d", from_ns));
    void'($value$plusargs("activity_to_ns=%d", to_ns));
  end

  // Every edge of the wrapper's clock reached the macro before its gate; now only the accesses do.
  always @(posedge clk) begin
    edges++;
    accesses += (enable === 1'b1);
    if ($realtime >= from_ns && $realtime < to_ns) begin
      window_edges++;
      window_accesses += (enable === 1'b1);
    end
  end

  final begin
    $display("SRAM %m edges %0d accesses %0d window_edges %0d window_accesses %0d",
             edges, accesses, window_edges, window_accesses);
  end

endmodule

// core clock cycles, over the run and in the window
module activity_clock (
  input logic clk
);

  longint from_ns = 20000;
  longint to_ns = 22000;
  longint cycles;
  longint window_cycles;

  initial begin
    void'($value$plusargs("activity_from_ns=%d", from_ns));
    void'($value$plusargs("activity_to_ns=%d", to_ns));
  end

  always @(posedge clk) begin
    cycles++;
    if ($realtime >= from_ns && $realtime < to_ns) begin
      window_cycles++;
    end
  end

  final begin
    $display("CLOCK %m cycles %0d window_cycles %0d window_ns %0d %0d", cycles, window_cycles, from_ns, to_ns);
  end

endmodule

bind meq_top activity_clock u_activity_clock (.clk(clk));
bind meq_sram_256x256 sram_duty u_duty (.clk(clk), .enable(enable));
bind meq_sram_256x64 sram_duty u_duty (.clk(clk), .enable(enable));
bind meq_sram_64x256 sram_duty u_duty (.clk(clk), .enable(enable));
bind meq_sram_128x64 sram_duty u_duty (.clk(clk), .enable(enable));
