// Weight apply: one complex multiply-accumulate forms z = H^H y and then x' = adj z. The z sums
// of an RE use the odd lane of the accumulate loop while the inversion runs, and the x' sums use
// the even lane from the inversion's done, so the z of the next RE overlaps the x' of this one.
// H is read again for every z(i) and only its column i is kept. Finished z sums wait in z_next
// and move to z_used at done.
module meq_apply
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] h_load,
  input  logic column_next,
  input  logic [255:0] h_read_data,
  input  logic [1:0] sample_load,
  input  logic [63:0] sample_read_data,
  input  logic z_start,
  input  logic [5:0] h_exp,
  input  logic [5:0] sample_exp,

  input  logic inv_done,
  input  cmf_t adj [10],

  output logic recip_load,
  output logic result_valid,
  output logic [1:0] result_layer,
  output cmf_t result
);

  localparam int LAST_COUNT = 30;

  logic gated_clk;
  logic enable;

  logic [31:0] h_column [4];
  logic [1:0] load_column;
  logic [31:0] sample_raw [4];
  logic [5:0] h_exp_q;
  logic [5:0] sample_exp_q;

  logic z_active;
  logic [4:0] z_count;
  logic x_active;
  logic [4:0] x_count;
  logic z_issue;
  logic x_issue;

  logic z_select_valid;
  logic z_select_first;
  logic z_select_last;
  logic [1:0] z_select_layer;
  logic [31:0] z_select_h;
  logic [31:0] z_select_sample;

  logic [1:0] x_row;
  logic [1:0] x_column;
  cmf_t x_weight;

  logic mac_valid;
  logic mac_first;
  logic mac_last;
  logic [2:0] mac_tag;
  cmf_t mac_a;
  cmf_t mac_b;

  logic mac_busy;
  logic mac_done;
  logic [2:0] mac_done_tag;
  cmf_t mac_sum;

  cmf_t z_next [4];
  cmf_t z_used [4];

  // Position of adj(i, j), i <= j, in the Arithmetic chapter's order
  function automatic logic [3:0] adj_index(input logic [1:0] row, input logic [1:0] column);
    case ({row, column})
      4'b0000: return 4'd0;
      4'b0001: return 4'd1;
      4'b0010: return 4'd2;
      4'b0011: return 4'd3;
      4'b0101: return 4'd4;
      4'b0110: return 4'd5;
      4'b0111: return 4'd6;
      4'b1010: return 4'd7;
      4'b1011: return 4'd8;
      default: return 4'd9;
    endcase
  endfunction

  // unit clock
  assign enable = (|h_load) | column_next | (|sample_load) | z_start | z_active | z_select_valid | inv_done |
                  x_active | mac_busy | !rst_n;

  meq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // H(k, i) of column i from the memory, both words once per z(i), and y once per RE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      load_column <= '0;
    end else if (column_next) begin
      load_column <= load_column + 2'd1;
    end
  end

  // Each half of the H column and of y, and the exponents, has its own gate.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic h_clk;
    logic sample_clk;
    logic [31:0] h_value [2];
    logic [31:0] sample_value [2];

    meq_clock_gate u_h_gate (
      .clk(clk),
      .enable(h_load[half]),
      .test_enable(scan_en),
      .gated_clk(h_clk)
    );

    always_ff @(posedge h_clk) begin
      h_value[0] <= h_read_data[32*load_column +: 32];
      h_value[1] <= h_read_data[32*{1'b1, load_column} +: 32];
    end

    meq_clock_gate u_sample_gate (
      .clk(clk),
      .enable(sample_load[half]),
      .test_enable(scan_en),
      .gated_clk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        sample_value[antenna] <= sample_read_data[32*antenna +: 32];
      end
    end

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      assign h_column[antenna + 2*half] = h_value[antenna];
      assign sample_raw[antenna + 2*half] = sample_value[antenna];
    end
  end

  logic exp_clk;

  meq_clock_gate u_exp_gate (
    .clk(clk),
    .enable(z_start),
    .test_enable(scan_en),
    .gated_clk(exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    h_exp_q <= h_exp;
    sample_exp_q <= sample_exp;
  end

  // issue counters, z on even counts from z_start, x' on even counts from done
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      z_active <= 1'b0;
      z_count <= '0;
      x_active <= 1'b0;
      x_count <= '0;
    end else begin
      if (z_start) begin
        z_active <= 1'b1;
        z_count <= '0;
      end else if (z_active) begin
        z_active <= (z_count != 5'(LAST_COUNT));
        z_count <= z_count + 5'd1;
      end
      if (inv_done) begin
        x_active <= 1'b1;
        x_count <= '0;
      end else if (x_active) begin
        x_active <= (x_count != 5'(LAST_COUNT));
        x_count <= x_count + 5'd1;
      end
    end
  end

  assign z_issue = z_active && !z_count[0];
  assign x_issue = x_active && !x_count[0];

  // z(i) term k: conj(H(k, i)) y(k), selected raw and converted in the next cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      z_select_valid <= 1'b0;
    end else begin
      z_select_valid <= z_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    z_select_first <= (z_count[2:1] == 2'd0);
    z_select_last <= (z_count[2:1] == 2'd3);
    z_select_layer <= z_count[4:3];
    z_select_h <= h_column[z_count[2:1]];
    z_select_sample <= sample_raw[z_count[2:1]];
  end

  // x'(i) term j: adj(i, j) z(j), with adj(i, j) = conj(adj(j, i)) below the diagonal
  assign x_row = x_count[4:3];
  assign x_column = x_count[2:1];

  always_comb begin
    if (x_row <= x_column) begin
      x_weight = adj[adj_index(x_row, x_column)];
    end else begin
      x_weight = cmf_conj(adj[adj_index(x_column, x_row)]);
    end
  end

  // The lanes never meet: z terms and x' terms reach the MAC on cycles of opposite parity.
  assert property (@(posedge clk) disable iff (!rst_n) !(z_select_valid && x_issue));

  always_comb begin
    if (z_select_valid) begin
      mac_valid = 1'b1;
      mac_first = z_select_first;
      mac_last = z_select_last;
      mac_tag = {1'b0, z_select_layer};
      mac_a.re = mf_from_int16(z_select_h[15:0], h_exp_q);
      mac_a.im = mf_neg(mf_from_int16(z_select_h[31:16], h_exp_q));
      mac_b.re = mf_from_int16(z_select_sample[15:0], sample_exp_q);
      mac_b.im = mf_from_int16(z_select_sample[31:16], sample_exp_q);
    end else begin
      mac_valid = x_issue;
      mac_first = (x_column == 2'd0);
      mac_last = (x_column == 2'd3);
      mac_tag = {1'b1, x_row};
      mac_a = x_weight;
      mac_b = z_used[x_column];
    end
  end

  meq_cmac #(.TAG_BITS(3)) u_mac (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(mac_valid),
    .in_first(mac_first),
    .in_last(mac_last),
    .in_tag(mac_tag),
    .in_a(mac_a),
    .in_b(mac_b),
    .init('0),
    .busy(mac_busy),
    .out_valid(mac_done),
    .out_tag(mac_done_tag),
    .out_sum(mac_sum)
  );

  // finished sums, each z(i) behind its own gate, and all four moved at done
  for (genvar layer = 0; layer < 4; layer++) begin : g_z
    logic next_clk;
    cmf_t next_value;

    meq_clock_gate u_gate (
      .clk(clk),
      .enable(mac_done && !mac_done_tag[2] && (mac_done_tag[1:0] == 2'(layer))),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_value <= mac_sum;
    end

    assign z_next[layer] = next_value;
  end

  logic used_clk;

  meq_clock_gate u_used_gate (
    .clk(clk),
    .enable(inv_done),
    .test_enable(scan_en),
    .gated_clk(used_clk)
  );

  always_ff @(posedge used_clk) begin
    z_used <= z_next;
  end

  assign result_valid = mac_done && mac_done_tag[2];
  assign result_layer = mac_done_tag[1:0];
  assign result = mac_sum;

  // The formatter takes r while x'(0) is under way and adj and r are still this RE's.
  assign recip_load = x_active && (x_count == 5'd12);

endmodule
