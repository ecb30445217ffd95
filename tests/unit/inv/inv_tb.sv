// Unit testbench of meq_inv: the model's per-RE trace back to back (+trace=DIR), or random REs with
// random gaps against the Arithmetic chapter written out with the package functions, checked bit for
// bit with the latency and the hold between done pulses. +corrupt=N spoils the reciprocal of RE N,
// and +early=N starts RE N of the trace a cycle too soon.
module inv_tb;
  import meq_pkg::*;

  localparam int RANDOM_RES = 3000;
  localparam int TRACE_DEPTH = 4096;
  localparam int DIAGONALS [6][4] = '{'{32, 32, 32, 32}, '{40, 35, 30, 25}, '{63, 32, 32, 32},
                                     '{63, 63, 63, 63}, '{1, 0, 2, 0}, '{50, 10, 50, 10}};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  cmf_t gram [10];
  logic done;
  cmf_t adj [10];
  mf_t recip;

  always #5 clk = ~clk;

  meq_inv dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .gram(gram),
    .done(done),
    .adj(adj),
    .recip(recip)
  );

  // reference
  function automatic cmf_t cneg(input cmf_t value);
    return '{re: mf_neg(value.re), im: mf_neg(value.im)};
  endfunction

  function automatic int entry_index(input int row, input int column);
    int table_index [4][4] = '{'{0, 1, 2, 3}, '{1, 4, 5, 6}, '{2, 5, 7, 8}, '{3, 6, 8, 9}};
    return table_index[row][column];
  endfunction

  function automatic cmf_t term(input cmf_t total, input int sign, input cmf_t a, input cmf_t b);
    cmf_t product;
    product = cmf_mul(a, b);
    return cmf_add(total, (sign > 0) ? product : cneg(product));
  endfunction

  typedef struct {
    cmf_t adj [10];
    mf_t recip;
  } result_t;

  function automatic result_t reference(input cmf_t g_in [10]);
    result_t result;
    cmf_t g [4][4];
    cmf_t minor_a [4][4];
    cmf_t minor_b [4][4];
    cmf_t total;
    int top;
    int shift;
    int any_nonzero;
    int pairs [6][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
    int det_signs [6] = '{1, -1, 1, 1, -1, 1};
    // adjugate: minor set (0 for A, 1 for B), then per term sign, row, column, pair
    int adj_set [10] = '{1, 1, 0, 0, 1, 0, 0, 0, 0, 0};
    int adj_terms [10][3][4] = '{
      '{'{1, 1, 1, 5}, '{-1, 1, 2, 4}, '{1, 1, 3, 3}},
      '{'{-1, 0, 1, 5}, '{1, 0, 2, 4}, '{-1, 0, 3, 3}},
      '{'{1, 3, 1, 5}, '{-1, 3, 2, 4}, '{1, 3, 3, 3}},
      '{'{-1, 2, 1, 5}, '{1, 2, 2, 4}, '{-1, 2, 3, 3}},
      '{'{1, 0, 0, 5}, '{-1, 0, 2, 2}, '{1, 0, 3, 1}},
      '{'{-1, 3, 0, 5}, '{1, 3, 2, 2}, '{-1, 3, 3, 1}},
      '{'{1, 2, 0, 5}, '{-1, 2, 2, 2}, '{1, 2, 3, 1}},
      '{'{1, 3, 0, 4}, '{-1, 3, 1, 2}, '{1, 3, 3, 0}},
      '{'{-1, 2, 0, 4}, '{1, 2, 1, 2}, '{-1, 2, 3, 0}},
      '{'{1, 2, 0, 3}, '{-1, 2, 1, 1}, '{1, 2, 2, 0}}};

    top = 0;
    any_nonzero = 0;
    for (int i = 0; i < 4; i++) begin
      if (g_in[entry_index(i, i)].re != MF_ZERO) begin
        any_nonzero = 1;
        if (int'(g_in[entry_index(i, i)].re.exp) > top) begin
          top = g_in[entry_index(i, i)].re.exp;
        end
      end
    end
    shift = any_nonzero ? 32 - top : 0;

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        cmf_t value;
        value = g_in[entry_index(i, j)];
        value.re = mf_scale(value.re, 8'(shift));
        value.im = mf_scale(value.im, 8'(shift));
        g[i][j] = (i <= j) ? value : cmf_conj(value);
      end
    end

    for (int p = 0; p < 6; p++) begin
      int a;
      int b;
      a = pairs[p][0];
      b = pairs[p][1];
      minor_a[a][b] = term(term('0, 1, g[0][a], g[1][b]), -1, g[0][b], g[1][a]);
      minor_b[a][b] = term(term('0, 1, g[2][a], g[3][b]), -1, g[2][b], g[3][a]);
    end

    total = '0;
    for (int p = 0; p < 6; p++) begin
      total = term(total, det_signs[p], minor_a[pairs[p][0]][pairs[p][1]],
                   minor_b[pairs[5 - p][0]][pairs[5 - p][1]]);
    end
    result.recip = mf_scale(mf_recip(total.re), 8'(shift));

    for (int e = 0; e < 10; e++) begin
      total = '0;
      for (int t = 0; t < 3; t++) begin
        int pair;
        cmf_t minor;
        pair = adj_terms[e][t][3];
        minor = adj_set[e] ? minor_b[pairs[pair][0]][pairs[pair][1]] :
                             minor_a[pairs[pair][0]][pairs[pair][1]];
        total = term(total, adj_terms[e][t][0], g[adj_terms[e][t][1]][adj_terms[e][t][2]], minor);
      end
      if (e == 0 || e == 4 || e == 7 || e == 9) begin
        total.im = MF_ZERO;
      end
      result.adj[e] = total;
    end
    return result;
  endfunction

  // stimulus
  function automatic mf_t random_float(input int low_exp, input int high_exp);
    mf_t value;
    value.sign = 1'($urandom);
    value.exp = 6'($urandom_range(high_exp, low_exp));
    value.man = 12'($urandom) | 12'h800;
    return value;
  endfunction

  // G as the Gram array forms it, from a random H and noise
  function automatic void gram_like(output cmf_t g [10]);
    cmf_t h [4][4];
    int base;
    int spread;
    base = $urandom_range(40, 16);
    spread = $urandom_range(12, 0);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        h[k][i].re = random_float(base - spread, base);
        h[k][i].im = random_float(base - spread, base);
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i; j < 4; j++) begin
        cmf_t total;
        total.re = (i == j) ? random_float(base - 20, base) : random_float(base - 24, base - 8);
        total.im = (i == j) ? MF_ZERO : random_float(base - 24, base - 8);
        for (int k = 0; k < 4; k++) begin
          total = cmf_add(total, cmf_mul(cmf_conj(h[k][i]), h[k][j]));
        end
        if (i == j) begin
          total.im = MF_ZERO;
        end
        g[entry_index(i, j)] = total;
      end
    end
  endfunction

  // Any entries, with zeros and extreme exponents mixed in
  function automatic void gram_wild(output cmf_t g [10]);
    int mode;
    mode = $urandom_range(9, 0);
    for (int e = 0; e < 10; e++) begin
      g[e].re = random_float(0, 63);
      g[e].im = random_float(0, 63);
      if (mode == 0 && $urandom_range(3, 0) == 0) begin
        g[e].re = MF_ZERO;
      end
      if (mode == 1 && $urandom_range(3, 0) == 0) begin
        g[e].im = MF_ZERO;
      end
      if (mode == 2) begin
        g[e].re.exp = 6'($urandom_range(40, 28));
        g[e].im.exp = 6'($urandom_range(40, 28));
      end
      if (mode == 3 && $urandom_range(1, 0) == 0) begin
        g[e] = '0;
      end
    end
    for (int e = 0; e < 10; e++) begin
      if (e == 0 || e == 4 || e == 7 || e == 9) begin
        g[e].im = MF_ZERO;
        if (mode == 4) begin
          g[e].re = MF_ZERO;
        end
        if (mode == 5) begin
          g[e].re.exp = 6'(e == 9 ? 0 : $urandom_range(2, 0));
        end
      end
    end
    if (mode == 6) begin
      g = '{default: '0};
    end
  endfunction

  // Diagonal G with the given exponents: det is a power of two, so r takes the divider's top bit
  function automatic void gram_diagonal(input int exps [4], output cmf_t g [10]);
    g = '{default: '0};
    for (int i = 0; i < 4; i++) begin
      g[entry_index(i, i)].re = '{sign: 1'b0, exp: 6'(exps[i]), man: 12'h800};
    end
  endfunction

  // trace vectors: per RE the ten G entries and the expected adjugate and reciprocal
  logic [38*10-1:0] trace_gram [TRACE_DEPTH];
  logic [38*10-1:0] trace_adj [TRACE_DEPTH];
  logic [18:0] trace_recip [TRACE_DEPTH];
  logic [31:0] trace_count [1];

  result_t expected [$];
  int start_times [$];
  int cycle;
  int errors;
  int checked;
  int corrupt;
  int early;
  int saturated;
  int flushed;
  int powers;
  result_t held;
  logic holding;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // checker
  always @(posedge clk) begin
    if (rst_n && done) begin
      result_t want;
      int started_at;
      if (expected.size() == 0) begin
        $display("inv_tb: done without a start at cycle %0d", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        started_at = start_times.pop_front();
        if (cycle - started_at != INV_LATENCY) begin
          $display("inv_tb: RE %0d done after %0d cycles, INV_LATENCY is %0d", checked,
                   cycle - started_at, INV_LATENCY);
          errors++;
        end
        for (int e = 0; e < 10; e++) begin
          if (adj[e] !== want.adj[e]) begin
            $display("inv_tb: RE %0d adj[%0d] is %h, expected %h", checked, e, adj[e], want.adj[e]);
            errors++;
          end
        end
        if (recip !== want.recip) begin
          $display("inv_tb: RE %0d recip is %h, expected %h", checked, recip, want.recip);
          errors++;
        end
        if (recip.exp == 6'd63 && recip.man == 12'hfff) begin
          saturated++;
        end
        if (recip == MF_ZERO) begin
          flushed++;
        end
        if (recip.man == 12'h800) begin
          powers++;
        end
        held.adj = adj;
        held.recip = recip;
        holding = 1'b1;
        checked++;
      end
    end else if (rst_n && holding) begin
      if (adj != held.adj || recip != held.recip) begin
        $display("inv_tb: results changed between done pulses at cycle %0d", cycle);
        errors++;
        holding = 1'b0;
      end
    end
  end

  task automatic issue(input cmf_t g [10], input result_t want, input int gap);
    @(negedge clk);
    gram = g;
    start = 1'b1;
    expected.push_back(want);
    start_times.push_back(cycle);
    @(negedge clk);
    start = 1'b0;
    gram = '{default: 'x};
    repeat (RE_INTERVAL - 2 + gap) @(negedge clk);
  endtask

  initial begin
    string trace;
    int count;
    int gap;
    cmf_t g [10];
    result_t want;

    errors = 0;
    saturated = 0;
    flushed = 0;
    powers = 0;
    checked = 0;
    cycle = 0;
    holding = 1'b0;
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (!$value$plusargs("early=%d", early)) begin
      early = -1;
    end
    gram = '{default: '0};
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    count = 0;
    if ($value$plusargs("trace=%s", trace)) begin
      trace_count[0] = '0;
      $readmemh({trace, "/count.hex"}, trace_count);
      $readmemh({trace, "/gram.hex"}, trace_gram);
      $readmemh({trace, "/adj.hex"}, trace_adj);
      $readmemh({trace, "/recip.hex"}, trace_recip);
      for (int index = 0; index < int'(trace_count[0]) && index < TRACE_DEPTH; index++) begin
        for (int e = 0; e < 10; e++) begin
          g[e] = trace_gram[index][38 * e +: 38];
          want.adj[e] = trace_adj[index][38 * e +: 38];
        end
        want.recip = trace_recip[index];
        if (count == corrupt) begin
          want.recip[0] = ~want.recip[0];
        end
        issue(g, want, (count + 1 == early) ? -1 : 0);
        count++;
      end
      if (count == 0) begin
        $display("inv_tb: no REs in the trace %s", trace);
        errors++;
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        gram_diagonal(DIAGONALS[index], g);
        issue(g, reference(g), 0);
        count++;
      end
      for (int index = 0; index < RANDOM_RES; index++) begin
        if (index % 3 == 2) begin
          gram_wild(g);
        end else begin
          gram_like(g);
        end
        want = reference(g);
        if (index == corrupt) begin
          want.recip[0] = ~want.recip[0];
        end
        gap = ($urandom_range(7, 0) == 0) ? $urandom_range(20, 1) : 0;
        issue(g, want, gap);
        count++;
      end
    end

    repeat (INV_LATENCY + 4) @(negedge clk);
    if (checked != count) begin
      $display("inv_tb: %0d REs started, %0d finished", count, checked);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "inv_tb: FAIL, %0d errors in %0d REs", errors, checked);
    end
    $display("inv_tb: reciprocals %0d saturated, %0d flushed, %0d powers of two", saturated, flushed,
             powers);
    $display("inv_tb: PASS, %0d REs, INV_MULTS %0d, RE_INTERVAL %0d, INV_LATENCY %0d", checked,
             INV_MULTS, RE_INTERVAL, INV_LATENCY);
    $finish;
  end

endmodule
