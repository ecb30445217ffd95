// Gram array: forms the ten entries of G = H^H H + N on two complex multiply-accumulates. Each MAC
// takes five entries, two at a time interleaved in its accumulate loop and the fifth alone, so
// issue takes 24 cycles. H comes from the H memory, N from the capture registers, and both are
// converted to floats as they are selected. The last sum starts the inversion.
module meq_gram
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] h_load,
  input  logic [255:0] h_read_data,
  input  logic [5:0] h_exp,
  input  logic [319:0] noise_data,
  input  logic [5:0] noise_exp,
  input  logic issue_start,

  output logic start,
  output cmf_t gram [10]
);

  localparam int LAST_COUNT = 22;

  logic gated_clk;
  logic enable;
  logic [1:0] h_clk;
  logic noise_clk;
  logic init_clk;
  logic init_loaded;

  logic [31:0] h_raw [16];
  logic active;
  logic [4:0] count;

  logic issue;
  logic [1:0] group;
  logic [1:0] term;
  logic lane;
  logic [3:0] entry_a;
  logic [3:0] entry_b;
  logic init_select;
  logic [4:0] init_count;
  logic [3:0] init_entry_a;
  logic [3:0] init_entry_b;
  logic [31:0] noise [16];

  logic select_valid;
  logic select_first;
  logic select_last;
  logic [3:0] select_entry_a;
  logic [3:0] select_entry_b;
  logic [31:0] select_left_a;
  logic [31:0] select_right_a;
  logic [31:0] select_left_b;
  logic [31:0] select_right_b;

  logic [31:0] init_raw_a;
  logic [31:0] init_raw_b;
  logic init_diagonal_a;
  logic init_diagonal_b;
  cmf_t init_a;
  cmf_t init_b;

  cmf_t operand_left_a;
  cmf_t operand_right_a;
  cmf_t operand_left_b;
  cmf_t operand_right_b;

  logic busy_a;
  logic busy_b;
  logic done_a;
  logic done_b;
  logic [3:0] done_entry_a;
  logic [3:0] done_entry_b;
  cmf_t sum_a;
  cmf_t sum_b;

  // Row and column of each entry, in the Arithmetic chapter's order
  function automatic logic [1:0] entry_row(input logic [3:0] entry);
    case (entry)
      4'd0, 4'd1, 4'd2, 4'd3: return 2'd0;
      4'd4, 4'd5, 4'd6: return 2'd1;
      4'd7, 4'd8: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] entry_column(input logic [3:0] entry);
    case (entry)
      4'd0: return 2'd0;
      4'd1, 4'd4: return 2'd1;
      4'd2, 4'd5, 4'd7: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic entry_diagonal(input logic [3:0] entry);
    return (entry == 4'd0) || (entry == 4'd4) || (entry == 4'd7) || (entry == 4'd9);
  endfunction

  function automatic cmf_t convert(input logic [31:0] raw, input logic [5:0] block_exp,
                                   input logic conjugate, input logic real_only);
    cmf_t value;
    value.re = mf_from_int16(raw[15:0], block_exp);
    value.im = real_only ? MF_ZERO : mf_from_int16(raw[31:16], block_exp);
    if (conjugate) begin
      value.im = mf_neg(value.im);
    end
    return value;
  endfunction

  // unit clock
  assign enable = (|h_load) | issue_start | active | select_valid | busy_a | busy_b | start | !rst_n;

  meq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // H from the memory, element 4k + i is H(k, i), each word behind its own gate
  for (genvar word = 0; word < 2; word++) begin : g_h_word
    logic [255:0] value;

    meq_clock_gate u_gate (
      .clk(clk),
      .enable(h_load[word]),
      .test_enable(scan_en),
      .gated_clk(h_clk[word])
    );

    always_ff @(posedge h_clk[word]) begin
      value <= h_read_data;
    end

    for (genvar element = 0; element < 8; element++) begin : g_element
      assign h_raw[element + 8*word] = value[32*element +: 32];
    end
  end

  // issue counter
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (issue_start) begin
      active <= 1'b1;
      count <= '0;
    end else if (active) begin
      active <= (count != 5'(LAST_COUNT));
      count <= count + 5'd1;
    end
  end

  // Term k of entries 2g + l (MAC A) and 5 + 2g + l (MAC B) issues at count 8g + 2k + l. The
  // last group holds one entry per MAC.
  assign group = count[4:3];
  assign term = count[2:1];
  assign lane = count[0];
  assign issue = active && ((group != 2'd2) || !lane);
  assign entry_a = {1'b0, group, 1'b0} + 4'(lane);
  assign entry_b = entry_a + 4'd5;

  // operand selection
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    select_first <= (term == 2'd0);
    select_last <= (term == 2'd3);
    select_entry_a <= entry_a;
    select_entry_b <= entry_b;
    select_left_a <= h_raw[{term, entry_row(entry_a)}];
    select_right_a <= h_raw[{term, entry_column(entry_a)}];
    select_left_b <= h_raw[{term, entry_row(entry_b)}];
    select_right_b <= h_raw[{term, entry_column(entry_b)}];
  end

  assign operand_left_a = convert(select_left_a, h_exp, 1'b1, 1'b0);
  assign operand_right_a = convert(select_right_a, h_exp, 1'b0, 1'b0);
  assign operand_left_b = convert(select_left_b, h_exp, 1'b1, 1'b0);
  assign operand_right_b = convert(select_right_b, h_exp, 1'b0, 1'b0);

  // Noise as the start of each sum: selected four counts after the first term issues, so the
  // converted value is registered when that term's product reaches the accumulator.
  assign init_count = count - 5'd4;
  assign init_entry_a = {1'b0, init_count[4:3], 1'b0} + 4'(init_count[0]);
  assign init_entry_b = init_entry_a + 4'd5;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      noise[entry] = (entry < 10) ? noise_data[32*(entry % 10) +: 32] : 32'd0;
    end
  end

  assign init_select = active && (init_count[2:1] == 2'd0) && ((init_count[4:3] != 2'd2) || !init_count[0]);

  meq_clock_gate u_noise_gate (
    .clk(clk),
    .enable(init_select),
    .test_enable(scan_en),
    .gated_clk(noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    init_raw_a <= noise[init_entry_a];
    init_raw_b <= noise[init_entry_b];
    init_diagonal_a <= entry_diagonal(init_entry_a);
    init_diagonal_b <= entry_diagonal(init_entry_b);
  end

  // The start values load only in the cycle after a select, since nothing reads them otherwise.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      init_loaded <= 1'b0;
    end else begin
      init_loaded <= init_select;
    end
  end

  meq_clock_gate u_init_gate (
    .clk(clk),
    .enable(init_loaded),
    .test_enable(scan_en),
    .gated_clk(init_clk)
  );

  always_ff @(posedge init_clk) begin
    init_a <= convert(init_raw_a, noise_exp, 1'b0, init_diagonal_a);
    init_b <= convert(init_raw_b, noise_exp, 1'b0, init_diagonal_b);
  end

  meq_cmac #(.TAG_BITS(4)) u_mac_a (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(select_valid),
    .in_first(select_first),
    .in_last(select_last),
    .in_tag(select_entry_a),
    .in_a(operand_left_a),
    .in_b(operand_right_a),
    .init(init_a),
    .busy(busy_a),
    .out_valid(done_a),
    .out_tag(done_entry_a),
    .out_sum(sum_a)
  );

  meq_cmac #(.TAG_BITS(4)) u_mac_b (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(select_valid),
    .in_first(select_first),
    .in_last(select_last),
    .in_tag(select_entry_b),
    .in_a(operand_left_b),
    .in_b(operand_right_b),
    .init(init_b),
    .busy(busy_b),
    .out_valid(done_b),
    .out_tag(done_entry_b),
    .out_sum(sum_b)
  );

  // finished entries, diagonal imaginary parts cleared; MAC A holds entries 0 to 4, MAC B 5 to 9,
  // and each entry has its own gate
  for (genvar entry = 0; entry < 10; entry++) begin : g_entry
    logic entry_clk;
    logic written;
    cmf_t sum;
    cmf_t value;

    if (entry < 5) begin : g_mac_a
      assign written = done_a && (done_entry_a == 4'(entry));
      assign sum = sum_a;
    end else begin : g_mac_b
      assign written = done_b && (done_entry_b == 4'(entry));
      assign sum = sum_b;
    end

    meq_clock_gate u_gate (
      .clk(clk),
      .enable(written),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= '{re: sum.re, im: entry_diagonal(4'(entry)) ? MF_ZERO : sum.im};
    end

    assign gram[entry] = value;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= done_a && (done_entry_a == 4'd4);
    end
  end

endmodule
