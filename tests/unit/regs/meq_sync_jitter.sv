// Stand-in for the two-flop synchronizer in unit tests. Every instance gets its own path delay of
// up to 1.0 ns (the crossings' bound), drawn per run, and each change a little jitter, so that
// the order in which two crossings are seen differs from run to run. A change that arrives just
// before the edge resolves either way, as a metastable first flop would. Same module name, so it
// replaces the real synchronizer in the file list.
module meq_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  timeunit 1ps;
  timeprecision 1ps;

  int path_delay;
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] first_stage;
  longint arrival_time;

  initial begin
    path_delay = $urandom_range(0, 900);
  end

  always @(async_in) begin
    arrived <= #(path_delay + $urandom_range(0, 100)) async_in;
  end

  always @(arrived) begin
    arrival_time = $time;
  end

  always @(posedge clk) begin
    if (($time - arrival_time) > 40 || $urandom_range(0, 1) == 1) begin
      first_stage <= arrived;
    end
    sync_out <= first_stage;
  end

endmodule
