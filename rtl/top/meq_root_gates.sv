// Root clock gates of the four partitions, each with its enable retimed by a flop beside the gate
// and a retimed copy of the core reset. A partition's clock runs from its first RE until that RE's
// result has left it, and also while the core is in reset, for PART_LATENCY + 8 cycles after it,
// and during BIST, because its synchronous reset and its BIST engine need clock edges.
module meq_root_gates
  import meq_pkg::*;
#(
  parameter int BEAT_OFFSET = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bist_start,
  input  logic bist_busy,
  input  logic [3:0] part_start,

  output logic [3:0] part_clk,
  output logic [3:0] part_rst_n
);

  localparam logic [7:0] BUSY_HOLD = 8'(BEAT_OFFSET + PART_LATENCY + 8);
  localparam logic [7:0] RESET_HOLD = 8'(PART_LATENCY + 8);

  logic [7:0] reset_count;
  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= RESET_HOLD;
    end else if (reset_count != 8'd0) begin
      reset_count <= reset_count - 8'd1;
    end
  end

  // The partitions' start pulse leaves the BIST controller one cycle after bist_start, so the gates
  // open on bist_start itself to catch it.
  assign hold = (reset_count != 8'd0) || bist_start || bist_busy;

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic [7:0] busy_count;
    logic enable_q;
    logic reset_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_count <= '0;
      end else if (part_start[part]) begin
        busy_count <= BUSY_HOLD;
      end else if (busy_count != 8'd0) begin
        busy_count <= busy_count - 8'd1;
      end
    end

    // The enable flop resets to open.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b1;
      end else begin
        enable_q <= part_start[part] || (busy_count != 8'd0) || hold;
      end
    end

    // The partition's reset asserts with the core reset itself, not a cycle later, so that a
    // partition is never clocked out of reset while its state is still that of power-up.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reset_q <= 1'b0;
      end else begin
        reset_q <= 1'b1;
      end
    end

    meq_clock_gate u_gate (
      .clk(clk),
      .enable(enable_q),
      .test_enable(scan_en),
      .gated_clk(part_clk[part])
    );

    assign part_rst_n[part] = reset_q;
  end

endmodule
