// Inversion pipeline: normalizes G and forms the minors, the determinant, the adjugate and the
// reciprocal of the determinant on INV_MULTS shared complex multiplier lanes. Each of the 23 sums
// runs as a chain on one lane with its terms two cycles apart, placed before elaboration by a constant
// function so that every term waits for its minors. A delay line of the start pulse times every
// step, so REs may start at any spacing from RE_INTERVAL up, and done follows start by INV_LATENCY.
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

  // operand codes: 0 to 9 the entries of G', 10 to 15 the minors A, 16 to 21 the minors B
  localparam int NUM_OPERANDS = 22;
  localparam int MINOR_BASE = 10;
  localparam int NUM_MINORS = 12;

  // sums in placement order: 0 to 11 the minors, 12 the determinant, the others the adjugate
  localparam int NUM_SUMS = 23;
  localparam int DET_SUM = 12;

  // destinations: 0 to 11 the minors, 12 to 21 the adjugate in output order, 22 the determinant
  localparam int NUM_DESTS = 23;
  localparam int DET_DEST = 22;

  // The first issue waits for the normalization shift, a cycle after capture
  localparam int FIRST_ISSUE = 2;

  // issue to result: operands, multiply, product sum, accumulate
  localparam int ACCUMULATE_DELAY = 5;
  localparam int WRITE_DELAY = 7;
  localparam int RECIP_DELAY = 9;

  typedef struct packed {
    logic [4:0] x;
    logic x_conj;
    logic [4:0] y;
    logic y_conj;
    logic negate;
  } term_t;

  // Entry g(row, column) of G' as an operand code, conjugated below the diagonal
  function automatic logic [5:0] g_entry(input int row, input int column);
    int low;
    int high;
    int code;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    case (low)
      0: code = high;
      1: code = 3 + high;
      2: code = 5 + high;
      default: code = 9;
    endcase
    return {5'(code), row > column};
  endfunction

  function automatic int pair_first(input int pair);
    return (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
  endfunction

  function automatic int pair_second(input int pair);
    case (pair)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int sum_terms(input int sum);
    if (sum < NUM_MINORS) begin
      return 2;
    end else if (sum == DET_SUM) begin
      return 6;
    end
    return 3;
  endfunction

  // This placement order came from trying many orders: it gave the shortest latency at two lanes
  // among those that fit RE_INTERVAL at one, two and three. Minors 0 to 5 are A, 6 to 11 are B.
  function automatic int minor_of_sum(input int sum);
    case (sum)
      0: return 4;
      1: return 0;
      2: return 6;
      3: return 11;
      4: return 10;
      5: return 1;
      6: return 2;
      7: return 9;
      8: return 5;
      9: return 7;
      10: return 3;
      default: return 8;
    endcase
  endfunction

  // Adjugate sums as output positions
  function automatic int adj_position(input int sum);
    case (sum)
      13: return 0;
      14: return 2;
      15: return 8;
      16: return 7;
      17: return 4;
      18: return 5;
      19: return 6;
      20: return 3;
      21: return 9;
      default: return 1;
    endcase
  endfunction

  function automatic logic is_adj(input int sum);
    return sum >= NUM_MINORS && sum != DET_SUM;
  endfunction

  function automatic int sum_dest(input int sum);
    if (sum < NUM_MINORS) begin
      return minor_of_sum(sum);
    end else if (sum == DET_SUM) begin
      return DET_DEST;
    end
    return NUM_MINORS + adj_position(sum);
  endfunction

  function automatic term_t make_term(input logic [5:0] x, input logic [5:0] y, input logic negate);
    term_t term;
    term.x = x[5:1];
    term.x_conj = x[0];
    term.y = y[5:1];
    term.y_conj = y[0];
    term.negate = negate;
    return term;
  endfunction

  function automatic logic [5:0] minor_a(input int pair);
    return {5'(MINOR_BASE + pair), 1'b0};
  endfunction

  function automatic logic [5:0] minor_b(input int pair);
    return {5'(MINOR_BASE + 6 + pair), 1'b0};
  endfunction

  // Term j of a sum, as the Arithmetic chapter writes it
  function automatic term_t sum_term(input int sum, input int j);
    int minor;
    int row;
    int a;
    int b;
    term_t term;
    term = '0;
    if (sum < NUM_MINORS) begin
      minor = minor_of_sum(sum);
      row = (minor < 6) ? 0 : 2;
      a = pair_first(minor % 6);
      b = pair_second(minor % 6);
      if (j == 0) begin
        term = make_term(g_entry(row, a), g_entry(row + 1, b), 1'b0);
      end else begin
        term = make_term(g_entry(row, b), g_entry(row + 1, a), 1'b1);
      end
    end else if (sum == DET_SUM) begin
      term = make_term(minor_a(j), minor_b(5 - j), j == 1 || j == 4);
    end else begin
      case ((adj_position(sum) * 3) + j)
        // (0,0)
        0: term = make_term(g_entry(1, 1), minor_b(5), 1'b0);
        1: term = make_term(g_entry(1, 2), minor_b(4), 1'b1);
        2: term = make_term(g_entry(1, 3), minor_b(3), 1'b0);
        // (0,1)
        3: term = make_term(g_entry(0, 1), minor_b(5), 1'b1);
        4: term = make_term(g_entry(0, 2), minor_b(4), 1'b0);
        5: term = make_term(g_entry(0, 3), minor_b(3), 1'b1);
        // (0,2)
        6: term = make_term(g_entry(3, 1), minor_a(5), 1'b0);
        7: term = make_term(g_entry(3, 2), minor_a(4), 1'b1);
        8: term = make_term(g_entry(3, 3), minor_a(3), 1'b0);
        // (0,3)
        9: term = make_term(g_entry(2, 1), minor_a(5), 1'b1);
        10: term = make_term(g_entry(2, 2), minor_a(4), 1'b0);
        11: term = make_term(g_entry(2, 3), minor_a(3), 1'b1);
        // (1,1)
        12: term = make_term(g_entry(0, 0), minor_b(5), 1'b0);
        13: term = make_term(g_entry(0, 2), minor_b(2), 1'b1);
        14: term = make_term(g_entry(0, 3), minor_b(1), 1'b0);
        // (1,2)
        15: term = make_term(g_entry(3, 0), minor_a(5), 1'b1);
        16: term = make_term(g_entry(3, 2), minor_a(2), 1'b0);
        17: term = make_term(g_entry(3, 3), minor_a(1), 1'b1);
        // (1,3)
        18: term = make_term(g_entry(2, 0), minor_a(5), 1'b0);
        19: term = make_term(g_entry(2, 2), minor_a(2), 1'b1);
        20: term = make_term(g_entry(2, 3), minor_a(1), 1'b0);
        // (2,2)
        21: term = make_term(g_entry(3, 0), minor_a(4), 1'b0);
        22: term = make_term(g_entry(3, 1), minor_a(2), 1'b1);
        23: term = make_term(g_entry(3, 3), minor_a(0), 1'b0);
        // (2,3)
        24: term = make_term(g_entry(2, 0), minor_a(4), 1'b1);
        25: term = make_term(g_entry(2, 1), minor_a(2), 1'b0);
        26: term = make_term(g_entry(2, 3), minor_a(0), 1'b1);
        // (3,3)
        27: term = make_term(g_entry(2, 0), minor_a(3), 1'b0);
        28: term = make_term(g_entry(2, 1), minor_a(1), 1'b1);
        default: term = make_term(g_entry(2, 2), minor_a(0), 1'b0);
      endcase
    end
    return term;
  endfunction

  // Greedy placement: each sum in order goes to the lane and cycle parity where its first term can
  // issue soonest, no earlier than its minors are written. Issue offsets count from start.
  typedef struct packed {
    logic [NUM_SUMS-1:0][7:0] issue;
    logic [NUM_SUMS-1:0][1:0] lane;
  } schedule_t;

  function automatic schedule_t make_schedule(input int lanes);
    schedule_t schedule;
    int free_at [6];
    int ready [NUM_MINORS];
    int best_issue;
    int best_thread;
    int issue;
    int wait_for;
    term_t term;
    for (int thread = 0; thread < 6; thread++) begin
      free_at[thread] = FIRST_ISSUE + thread % 2;
    end
    for (int minor = 0; minor < NUM_MINORS; minor++) begin
      ready[minor] = 0;
    end
    schedule = '0;
    for (int sum = 0; sum < NUM_SUMS; sum++) begin
      best_issue = 1 << 20;
      best_thread = 0;
      for (int thread = 0; thread < 2 * lanes; thread++) begin
        issue = free_at[thread];
        for (int j = 0; j < sum_terms(sum); j++) begin
          term = sum_term(sum, j);
          wait_for = 0;
          if (term.x >= MINOR_BASE) begin
            wait_for = ready[term.x - MINOR_BASE];
          end
          if (term.y >= MINOR_BASE && ready[term.y - MINOR_BASE] > wait_for) begin
            wait_for = ready[term.y - MINOR_BASE];
          end
          while (issue + 2 * j < wait_for) begin
            issue += 2;
          end
        end
        if (issue < best_issue) begin
          best_issue = issue;
          best_thread = thread;
        end
      end
      schedule.issue[sum] = 8'(best_issue);
      schedule.lane[sum] = 2'(best_thread / 2);
      free_at[best_thread] = best_issue + 2 * sum_terms(sum);
      if (sum < NUM_MINORS) begin
        ready[minor_of_sum(sum)] = best_issue + 2 + WRITE_DELAY + 1;
      end
    end
    return schedule;
  endfunction

  localparam schedule_t SCHEDULE = make_schedule(INV_MULTS);

  function automatic int last_issue(input int sum);
    return SCHEDULE.issue[sum] + 2 * (sum_terms(sum) - 1);
  endfunction

  function automatic int schedule_span();
    int span;
    span = 0;
    for (int sum = 0; sum < NUM_SUMS; sum++) begin
      if (last_issue(sum) > span) begin
        span = last_issue(sum);
      end
    end
    return span;
  endfunction

  function automatic int first_adj_write();
    int first;
    first = 1 << 20;
    for (int sum = NUM_MINORS; sum < NUM_SUMS; sum++) begin
      if (is_adj(sum) && last_issue(sum) + WRITE_DELAY < first) begin
        first = last_issue(sum) + WRITE_DELAY;
      end
    end
    return first;
  endfunction

  function automatic int needed_latency();
    int latency;
    latency = last_issue(DET_SUM) + WRITE_DELAY + RECIP_DELAY;
    for (int sum = NUM_MINORS; sum < NUM_SUMS; sum++) begin
      if (is_adj(sum) && last_issue(sum) + WRITE_DELAY + 2 > latency) begin
        latency = last_issue(sum) + WRITE_DELAY + 2;
      end
    end
    return latency;
  endfunction

  // Every issue reads G' and the shift of its own RE, so it must come before the next start
  // overwrites them, and so must the determinant load, which takes the shift along. The next RE's
  // first adjugate write and determinant load must not come before this RE's results are copied out.
  if (schedule_span() > RE_INTERVAL) begin : g_interval_short
    $error("meq_inv: the schedule needs %0d issue cycles, RE_INTERVAL is %0d", schedule_span(),
           RE_INTERVAL);
  end
  if (last_issue(DET_SUM) + WRITE_DELAY > RE_INTERVAL) begin : g_determinant_late
    $error("meq_inv: the determinant is loaded after the next start");
  end
  if (INV_LATENCY < needed_latency()) begin : g_latency_short
    $error("meq_inv: the schedule needs INV_LATENCY of at least %0d", needed_latency());
  end
  if (INV_LATENCY > RE_INTERVAL + first_adj_write() + 1) begin : g_latency_long
    $error("meq_inv: INV_LATENCY of more than %0d overwrites held results",
           RE_INTERVAL + first_adj_write() + 1);
  end
  if (INV_LATENCY > RE_INTERVAL + last_issue(DET_SUM) + WRITE_DELAY + 1) begin : g_divider_busy
    $error("meq_inv: INV_LATENCY of more than %0d reloads the divider before its result is taken",
           RE_INTERVAL + last_issue(DET_SUM) + WRITE_DELAY + 1);
  end

  // clock gate and start delay line
  logic gated_clk;
  logic [INV_LATENCY:1] started;
  logic [INV_LATENCY:0] since_start;

  meq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || (|started) || !rst_n),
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

  assign since_start = {started, start};
  assign done = started[INV_LATENCY];

  // input capture, without the imaginary parts of the diagonal, which are zero
  logic capture_clk;
  mf_t entry_re [10];
  mf_t entry_im [10];

  meq_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  for (genvar entry = 0; entry < 10; entry++) begin : g_capture
    mf_t captured_re;

    always_ff @(posedge capture_clk) begin
      captured_re <= gram[entry].re;
    end

    assign entry_re[entry] = captured_re;

    if (entry == 0 || entry == 4 || entry == 7 || entry == 9) begin : g_diagonal
      assign entry_im[entry] = MF_ZERO;
    end else begin : g_off_diagonal
      mf_t captured_im;

      always_ff @(posedge capture_clk) begin
        captured_im <= gram[entry].im;
      end

      assign entry_im[entry] = captured_im;
    end
  end

  // normalization shift
  logic [5:0] top_exp [2];
  logic signed [7:0] shift;

  assign top_exp[0] = (entry_re[0].exp > entry_re[4].exp) ? entry_re[0].exp : entry_re[4].exp;
  assign top_exp[1] = (entry_re[7].exp > entry_re[9].exp) ? entry_re[7].exp : entry_re[9].exp;

  logic shift_clk;

  meq_clock_gate u_shift_gate (
    .clk(clk),
    .enable(started[1]),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (entry_re[0] == MF_ZERO && entry_re[4] == MF_ZERO && entry_re[7] == MF_ZERO &&
        entry_re[9] == MF_ZERO) begin
      shift <= 8'sd0;
    end else begin
      shift <= 8'sd32 - 8'((top_exp[0] > top_exp[1]) ? top_exp[0] : top_exp[1]);
    end
  end

  // schedule decode
  logic [NUM_OPERANDS-1:0] x_select [INV_MULTS];
  logic [NUM_OPERANDS-1:0] y_select [INV_MULTS];
  logic x_conj [INV_MULTS];
  logic y_conj [INV_MULTS];
  logic negate [INV_MULTS];
  logic first [INV_MULTS];
  logic [NUM_DESTS-1:0] write [INV_MULTS];

  always_comb begin
    term_t term;
    int issue;
    int lane;
    for (int index = 0; index < INV_MULTS; index++) begin
      x_select[index] = '0;
      y_select[index] = '0;
      x_conj[index] = 1'b0;
      y_conj[index] = 1'b0;
      negate[index] = 1'b0;
      first[index] = 1'b0;
      write[index] = '0;
    end
    for (int sum = 0; sum < NUM_SUMS; sum++) begin
      lane = SCHEDULE.lane[sum];
      for (int j = 0; j < sum_terms(sum); j++) begin
        term = sum_term(sum, j);
        issue = SCHEDULE.issue[sum] + 2 * j;
        if (since_start[issue]) begin
          x_select[lane][term.x] = 1'b1;
          y_select[lane][term.y] = 1'b1;
          x_conj[lane] |= term.x_conj;
          y_conj[lane] |= term.y_conj;
        end
        if (since_start[issue + ACCUMULATE_DELAY]) begin
          negate[lane] |= term.negate;
          first[lane] |= (j == 0);
        end
        if (j == sum_terms(sum) - 1 && since_start[issue + WRITE_DELAY]) begin
          write[lane][sum_dest(sum)] = 1'b1;
        end
      end
    end
  end

  // operands and lanes
  cmf_t minors [NUM_MINORS];
  cmf_t lane_result [INV_MULTS];

  function automatic cmf_t select_operand(input logic [NUM_OPERANDS-1:0] select, input logic conj,
                                          input mf_t entries_re [10], input mf_t entries_im [10],
                                          input cmf_t minor_values [NUM_MINORS],
                                          input logic signed [7:0] scale);
    cmf_t entry;
    cmf_t operand;
    entry = '0;
    operand = '0;
    for (int code = 0; code < 10; code++) begin
      entry.re |= select[code] ? entries_re[code] : MF_ZERO;
      entry.im |= select[code] ? entries_im[code] : MF_ZERO;
    end
    operand.re = mf_scale(entry.re, scale);
    operand.im = mf_scale(entry.im, scale);
    if (conj) begin
      operand.im = mf_neg(operand.im);
    end
    for (int code = MINOR_BASE; code < NUM_OPERANDS; code++) begin
      operand |= select[code] ? minor_values[code - MINOR_BASE] : '0;
    end
    return operand;
  endfunction

  for (genvar index = 0; index < INV_MULTS; index++) begin : g_lane
    cmf_t x;
    cmf_t y;

    assign x = select_operand(x_select[index], x_conj[index], entry_re, entry_im, minors, shift);
    assign y = select_operand(y_select[index], y_conj[index], entry_re, entry_im, minors, shift);

    meq_inv_lane u_lane (
      .clk(gated_clk),
      .x(x),
      .y(y),
      .negate(negate[index]),
      .first(first[index]),
      .result(lane_result[index])
    );
  end

  // results
  cmf_t written [NUM_DESTS];
  logic [NUM_DESTS-1:0] write_any;

  always_comb begin
    for (int dest = 0; dest < NUM_DESTS; dest++) begin
      written[dest] = '0;
      write_any[dest] = 1'b0;
      for (int index = 0; index < INV_MULTS; index++) begin
        written[dest] |= write[index][dest] ? lane_result[index] : '0;
        write_any[dest] |= write[index][dest];
      end
    end
  end

  // Each minor and adjugate entry is written once per RE, so each has its own clock gate.
  for (genvar minor = 0; minor < NUM_MINORS; minor++) begin : g_minor
    logic minor_clk;
    cmf_t value;

    meq_clock_gate u_gate (
      .clk(clk),
      .enable(write_any[minor]),
      .test_enable(scan_en),
      .gated_clk(minor_clk)
    );

    always_ff @(posedge minor_clk) begin
      value <= written[minor];
    end

    assign minors[minor] = value;
  end

  logic hold_clk;

  meq_clock_gate u_hold_gate (
    .clk(clk),
    .enable(started[INV_LATENCY - 1]),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  // The imaginary parts of the diagonal are zero by definition, so they are not stored
  for (genvar entry = 0; entry < 10; entry++) begin : g_adj
    logic next_clk;
    mf_t next_re;
    mf_t held_re;

    meq_clock_gate u_gate (
      .clk(clk),
      .enable(write_any[NUM_MINORS + entry]),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_re <= written[NUM_MINORS + entry].re;
    end

    always_ff @(posedge hold_clk) begin
      held_re <= next_re;
    end

    assign adj[entry].re = held_re;

    if (entry == 0 || entry == 4 || entry == 7 || entry == 9) begin : g_diagonal
      assign adj[entry].im = MF_ZERO;
    end else begin : g_off_diagonal
      mf_t next_im;
      mf_t held_im;

      always_ff @(posedge next_clk) begin
        next_im <= written[NUM_MINORS + entry].im;
      end

      always_ff @(posedge hold_clk) begin
        held_im <= next_im;
      end

      assign adj[entry].im = held_im;
    end
  end

  // reciprocal, taken out with the held adjugate
  meq_inv_recip u_recip (
    .clk(gated_clk),
    .scan_en(scan_en),
    .load(write_any[DET_DEST]),
    .divisor(written[DET_DEST].re),
    .shift(shift),
    .capture_clk(hold_clk),
    .recip(recip)
  );

  // schedule invariants
  start_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !(|started[RE_INTERVAL-1:1]));

  for (genvar index = 0; index < INV_MULTS; index++) begin : g_lane_check
    x_one_operand: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(x_select[index]));
    y_one_operand: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(y_select[index]));
    one_result: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(write[index]));
  end

endmodule
