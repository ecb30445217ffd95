// Partition bench: drives the model's per-RE trace into meq_part as beats, RE_INTERVAL cycles apart
// with random extra gaps of whole slots, and checks every result word and its latency. The
// partition's clock is gated as the top's root gate does it, so long gaps stop it. BIST runs
// first and must report the fail bits given by +bist_fail=N (0 unless a fault is injected). A reset
// in mid-traffic, 60 cycles after RE +reset_after=N (a third of the way by default, -1 for none),
// drops the REs in flight, and the rest must come out as usual. +corrupt=N spoils the expected word
// of RE N, +bist_only skips the traffic, +misalign=N sends RE N late by +misalign_cycles (4 by
// default), off its slot, and +stretch=N holds back beat +stretch_beat (1) of RE N by three cycles.
module part_tb;
  import meq_pkg::*;

  localparam int DEPTH = 4096;
  localparam int TIMEOUT_CYCLES = 400000;

  logic clk = 1'b0;
  logic part_clk;
  logic gate_q = 1'b1;
  logic gate_open;
  logic wake = 1'b0;
  logic bist_running = 1'b0;
  longint idle_cycles;
  longint reset_cycles;
  int gate_stops;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [1:0] in_beat = '0;
  logic [255:0] in_data = '0;
  logic [5:0] in_exp = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic [127:0] out_data;
  logic [5:0] out_exp;
  logic out_last;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [1:0] bist_fail;
  logic [3:0] scan_out;

  logic [264:0] beats [4*DEPTH];
  logic [134:0] expected [DEPTH];
  logic [379:0] gram_expected [DEPTH];
  logic [379:0] adj_expected [DEPTH];
  logic [18:0] recip_expected [DEPTH];
  logic [31:0] count_line [1];
  longint beat0_cycle [DEPTH];
  longint cycle;
  int total;
  int issued;
  int received;
  int gram_count;
  int done_count;
  int errors;
  int corrupt;
  int bist_expect;
  int seed;
  int reset_after;
  int misalign;
  int misalign_cycles;
  int stretch;
  int stretch_beat;
  int dropped;

  always #1 clk = ~clk;

  // root gate: open in reset and for PART_LATENCY + 8 cycles after it, during BIST, from a wake-up
  // slot before the first beat and until PART_LATENCY + 8 cycles after the last one
  assign gate_open = !rst_n || (reset_cycles <= PART_LATENCY + 8) || bist_running || wake
                     || (idle_cycles <= PART_LATENCY + 8);

  always @(posedge clk) begin
    idle_cycles <= in_valid ? 0 : idle_cycles + 1;
    reset_cycles <= rst_n ? reset_cycles + 1 : 0;
  end

  always @(negedge clk) begin
    if (gate_q && !gate_open) begin
      gate_stops++;
    end
    gate_q <= gate_open;
  end

  assign part_clk = clk & gate_q;

  meq_part dut (
    .clk(part_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_exp(in_exp),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_exp(out_exp),
    .out_last(out_last),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // G as the inversion takes it
  always @(posedge clk) begin
    if (rst_n && dut.inv_start) begin
      for (int entry = 0; entry < 10; entry++) begin
        if (dut.gram[entry] !== gram_expected[gram_count][38*entry +: 38]) begin
          errors++;
          if (errors <= 10) begin
            $display("part_tb: RE %0d G entry %0d expected %h got %h", gram_count, entry,
                     gram_expected[gram_count][38*entry +: 38], dut.gram[entry]);
          end
        end
      end
      gram_count++;
    end
  end

  // adjugate and r as weight apply takes them
  always @(posedge clk) begin
    if (rst_n && dut.inv_done) begin
      for (int entry = 0; entry < 10; entry++) begin
        if (dut.adj[entry] !== adj_expected[done_count][38*entry +: 38]) begin
          errors++;
          if (errors <= 10) begin
            $display("part_tb: RE %0d adj entry %0d expected %h got %h", done_count, entry,
                     adj_expected[done_count][38*entry +: 38], dut.adj[entry]);
          end
        end
      end
      if (dut.recip !== recip_expected[done_count]) begin
        errors++;
        if (errors <= 10) begin
          $display("part_tb: RE %0d r expected %h got %h", done_count, recip_expected[done_count],
                   dut.recip);
        end
      end
      done_count++;
    end
  end

  // no unknown control output once out of reset, and no unknown result bit
  always @(posedge clk) begin
    if (rst_n && cycle > 8) begin
      if ($isunknown({out_valid, out_last, bist_done, bist_fail}) ||
          (out_valid && $isunknown({out_exp, out_data}))) begin
        errors++;
        if (errors <= 10) begin
          $display("part_tb: unknown output at cycle %0d", cycle);
        end
      end
    end
  end

  // no beat on a stopped partition clock
  always @(posedge clk) begin
    if (in_valid && !gate_q) begin
      errors++;
      if (errors <= 10) begin
        $display("part_tb: beat %0d at cycle %0d on a stopped partition clock", in_beat, cycle);
      end
    end
  end

  // The Gram array gates its own clock. It may tick only while the partition is in reset and from
  // the H memory reads in the second half of an RE's first slot until the inversion takes G,
  // GRAM_DONE cycles after beat 0. REs come closer together than that, so the three latest count.
  // Each edge is judged at the falling edge of clk after it, from the times of both rising edges.
  localparam int GRAM_DONE = 38;
  longint gram_ticks = 0;
  time clk_rise_time = 0;
  time gram_rise_time = 0;
  logic reset_at_edge = 1'b1;

  always @(posedge clk) begin
    clk_rise_time = $time;
    reset_at_edge = !rst_n;
  end

  always @(posedge dut.u_gram.gated_clk) begin
    gram_rise_time = $time;
  end

  always @(negedge clk) begin
    longint edge_index;
    bit pending;
    edge_index = cycle - 1;
    if (gram_rise_time == clk_rise_time && clk_rise_time != 0) begin
      gram_ticks++;
      pending = 1'b0;
      for (int back = 1; back <= 3 && back <= issued; back++) begin
        if (edge_index >= beat0_cycle[issued - back] + SLOT_CYCLES / 2
            && edge_index <= beat0_cycle[issued - back] + GRAM_DONE) begin
          pending = 1'b1;
        end
      end
      if (!reset_at_edge && !pending) begin
        errors++;
        if (errors <= 10) begin
          $display("part_tb: Gram array clocked at cycle %0d with no G pending", edge_index);
        end
      end
    end
  end

  // The Gram array's N select has its own gate, which may open only in reset and in the cycles in
  // which the array selects an N entry: counts 4, 5, 12, 13 and 20 of its issue counter, which
  // starts 7 cycles after beat 0. REs come at least RE_INTERVAL cycles apart, so the latest beat 0
  // counts.
  localparam int NOISE_SELECTS = 5;
  localparam int NOISE_SELECT_CYCLE [NOISE_SELECTS] = '{11, 12, 19, 20, 27};
  longint noise_ticks = 0;
  time noise_rise_time = 0;

  always @(posedge dut.u_gram.noise_clk) begin
    noise_rise_time = $time;
  end

  always @(negedge clk) begin
    longint offset;
    bit expected_edge;
    if (noise_rise_time == clk_rise_time && clk_rise_time != 0) begin
      noise_ticks++;
      expected_edge = 1'b0;
      if (issued > 0) begin
        offset = cycle - 1 - beat0_cycle[issued - 1];
        for (int select = 0; select < NOISE_SELECTS; select++) begin
          expected_edge |= (offset == NOISE_SELECT_CYCLE[select]);
        end
      end
      if (!reset_at_edge && !expected_edge) begin
        errors++;
        if (errors <= 10) begin
          $display("part_tb: N select clocked at cycle %0d, not at a select of the latest RE", cycle - 1);
        end
      end
    end
  end

  // results
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= issued) begin
        errors++;
        $display("part_tb: result without an RE at cycle %0d", cycle);
      end else begin
        if (cycle - beat0_cycle[received] != PART_LATENCY) begin
          errors++;
          $display("part_tb: RE %0d latency %0d, expected %0d", received,
                   cycle - beat0_cycle[received], PART_LATENCY);
        end
        if ({out_last, out_exp, out_data} !== expected[received]) begin
          errors++;
          if (errors <= 10) begin
            $display("part_tb: RE %0d expected %h got %h", received, expected[received],
                     {out_last, out_exp, out_data});
          end
        end
      end
      received++;
    end
  end

  // The top starts a partition 14 cycles before beat 0 and opens its root gate from the next
  // cycle, open or not, so every RE wakes the gate a slot ahead. Waking it only when it reads closed
  // races the gate's own update at the same falling edge, which can let beat 0 into a stopped clock.
  task automatic send_re(input int index);
    wake = 1'b1;
    repeat (SLOT_CYCLES) @(negedge clk);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      if (index == stretch && beat == stretch_beat) begin
        in_valid = 1'b0;
        repeat (3) @(negedge clk);
      end
      in_valid = 1'b1;
      {in_last, in_beat, in_exp, in_data} = beats[4*index + beat];
      if (beat == 0) begin
        beat0_cycle[index] = cycle;
        issued++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    wake = 1'b0;
  endtask

  initial begin
    string directory;
    int gap;

    if (!$value$plusargs("trace=%s", directory)) begin
      directory = "tests/cases/re_trace";
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (!$value$plusargs("bist_fail=%d", bist_expect)) begin
      bist_expect = 0;
    end
    if (!$value$plusargs("reset_after=%d", reset_after)) begin
      reset_after = -2;
    end
    if (!$value$plusargs("misalign=%d", misalign)) begin
      misalign = -1;
    end
    if (!$value$plusargs("misalign_cycles=%d", misalign_cycles)) begin
      misalign_cycles = 4;
    end
    if (!$value$plusargs("stretch=%d", stretch)) begin
      stretch = -1;
    end
    if (!$value$plusargs("stretch_beat=%d", stretch_beat)) begin
      stretch_beat = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/out.hex"}, expected);
    $readmemh({directory, "/gram.hex"}, gram_expected);
    $readmemh({directory, "/adj.hex"}, adj_expected);
    $readmemh({directory, "/recip.hex"}, recip_expected);
    $readmemh({directory, "/count.hex"}, count_line);
    total = int'(count_line[0]);
    if (total <= 0 || total > DEPTH) begin
      $fatal(1, "part_tb: FAIL, no REs in %s", directory);
    end
    if (reset_after == -2) begin
      reset_after = total / 3;
    end
    if (corrupt >= 0) begin
      expected[corrupt][0] = ~expected[corrupt][0];
    end
    cycle = 0;
    idle_cycles = 0;
    gate_stops = 0;
    dropped = 0;
    issued = 0;
    received = 0;
    gram_count = 0;
    done_count = 0;
    errors = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // memory test
    bist_running = 1'b1;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    fork
      begin
        wait (bist_done);
      end
      begin
        repeat (5000) @(negedge clk);
      end
    join_any
    disable fork;
    bist_running = 1'b0;
    if (!bist_done) begin
      errors++;
      $display("part_tb: BIST did not finish");
    end else if (int'(bist_fail) != bist_expect) begin
      errors++;
      $display("part_tb: BIST fail bits %b, expected %b", bist_fail, 2'(bist_expect));
    end else begin
      $display("part_tb: BIST done, fail bits %b", bist_fail);
    end

    // traffic
    if (!$test$plusargs("bist_only")) begin
      repeat (5) @(negedge clk);
      for (int index = 0; index < total; index++) begin
        if (index == misalign) begin
          repeat (misalign_cycles) @(negedge clk);
        end
        send_re(index);
        gap = RE_INTERVAL - SLOT_CYCLES - 5;
        if (index == reset_after) begin
          repeat (60) @(negedge clk);
          rst_n = 1'b0;
          dropped = issued - received;
          received = issued;
          gram_count = issued;
          done_count = issued;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
          $display("part_tb: reset after RE %0d, %0d REs dropped", index, dropped);
        end
        if ($urandom_range(0, 3) == 0) begin
          gap += 8 * $urandom_range(1, 6);
        end
        if ($urandom_range(0, 15) == 0) begin
          gap += 8 * $urandom_range(20, 30);
        end
        repeat (gap) @(negedge clk);
      end
      fork
        begin
          wait (received == total);
        end
        begin
          repeat (TIMEOUT_CYCLES) @(negedge clk);
        end
      join_any
      disable fork;
      repeat (2 * PART_LATENCY) @(negedge clk);
      if (received != total) begin
        errors++;
        $display("part_tb: %0d results for %0d REs", received - dropped, total - dropped);
      end
    end

    if (errors != 0) begin
      $fatal(1, "part_tb: FAIL, %0d errors", errors);
    end
    $display("part_tb: PASS, %0d REs, %0d dropped by the reset, latency %0d, clock stopped %0d times, %0d Gram clock edges",
             received - dropped, dropped, PART_LATENCY, gate_stops, gram_ticks);
    $finish;
  end

endmodule
