// Stand-in for the inversion pipeline in the partition bench: answers each start with the adjugate
// and r of the model's trace, with the real pipeline's ports and timing. The RE is found by its G,
// searching on from the last one, so REs dropped by a reset are skipped.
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

  localparam int DEPTH = 4096;

  logic [379:0] gram_trace [DEPTH];
  logic [379:0] adj_trace [DEPTH];
  logic [18:0] recip_trace [DEPTH];
  logic [INV_LATENCY:1] started;
  int start_count;
  int answer_queue [$];

  initial begin
    string directory;
    if (!$value$plusargs("trace=%s", directory)) begin
      directory = "tests/cases/re_trace";
    end
    $readmemh({directory, "/gram.hex"}, gram_trace);
    $readmemh({directory, "/adj.hex"}, adj_trace);
    $readmemh({directory, "/recip.hex"}, recip_trace);
    start_count = 0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= {started[INV_LATENCY-1:1], start};
    end
  end

  assign done = started[INV_LATENCY];

  function automatic logic [379:0] packed_gram();
    logic [379:0] value;
    for (int entry = 0; entry < 10; entry++) begin
      value[38*entry +: 38] = gram[entry];
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_queue.delete();
    end
    if (rst_n && start) begin
      int index;
      index = start_count;
      while (index < DEPTH && gram_trace[index] !== packed_gram()) begin
        index++;
      end
      if (index == DEPTH) begin
        index = start_count;
      end
      answer_queue.push_back(index);
      start_count = index + 1;
    end
    if (rst_n && started[INV_LATENCY-1]) begin
      int index;
      index = answer_queue.pop_front();
      for (int entry = 0; entry < 10; entry++) begin
        adj[entry] <= adj_trace[index][38*entry +: 38];
      end
      recip <= recip_trace[index];
    end
  end

endmodule
