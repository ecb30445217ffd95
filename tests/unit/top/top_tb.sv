// Top test: sets up the register block over the bus and pushes a prepared case's jobs, drives the
// west streams with random gaps, checks every partition beat against the reference model, the
// data, order and latency of every east result, the job tags, and the west stream rules of the
// Interface chapter at every handshake.
`timescale 1ns / 1ps

module top_tb;
  import meq_pkg::*;
  import meq_regs_pkg::*;

  localparam int MAX_JOBS = 256;
  localparam int MAX_EST = 16384;
  localparam int MAX_SMP = 32768;
  localparam int LATENCY = TOP_LATENCY + PART_LATENCY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic west_est_valid = 1'b0;
  logic west_est_ready;
  logic [255:0] west_est_data = '0;
  logic [5:0] west_est_exp = '0;
  logic west_est_last = 1'b0;
  logic west_smp_valid = 1'b0;
  logic west_smp_ready;
  logic [127:0] west_smp_data = '0;
  logic [5:0] west_smp_exp = '0;
  logic east_valid;
  logic [127:0] east_data;
  logic [5:0] east_exp;
  logic east_last;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic [19:0] scan_out;

  // case
  logic [63:0] jobs [MAX_JOBS];
  logic [262:0] est_words [MAX_EST];
  logic [133:0] smp_words [MAX_SMP];
  logic [264:0] beats [4 * MAX_SMP];
  logic [134:0] east_words [MAX_SMP];
  logic [31:0] weights [NUM_SYMBOLS];
  logic [31:0] counts [4];
  int job_count;
  int est_count;
  int smp_count;
  int rb_count [MAX_JOBS];
  int symbol_count [MAX_JOBS];
  int est_base [MAX_JOBS + 1];
  int smp_base [MAX_JOBS + 1];
  int est_job [MAX_EST];
  int smp_job [MAX_SMP];
  int smp_sub [MAX_SMP];

  // progress
  longint cycle = 0;
  int est_sent = 0;
  int smp_sent = 0;
  int beat_seen = 0;
  int east_seen = 0;
  int errors = 0;
  longint smp_edge [MAX_SMP];
  longint last_ready = -100;
  longint last_beat0 [4] = '{-1000, -1000, -1000, -1000};
  int last_part = 3;
  int part_mask = 15;
  int est_gap = 20;
  int smp_gap = 20;
  int pause = 40;
  int est_pause = 0;
  int smp_pause = 0;
  longint est_start = 0;
  longint smp_start = 0;
  int bad_last = -1;
  int bist_expected = 0;
  int corrupt = -1;
  int corrupt_east = -1;
  int bist_only;
  bit bist_finished = 1'b0;
  bit bist_window = 1'b0;
  bit jobs_pushed = 1'b0;
  logic [12:0] bist_result;
  int done_count = 0;
  int error_count = 0;
  logic [17:0] done_tags [$];
  longint last_progress = 0;
  string case_dir;

  meq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .west_est_valid(west_est_valid),
    .west_est_ready(west_est_ready),
    .west_est_data(west_est_data),
    .west_est_exp(west_est_exp),
    .west_est_last(west_est_last),
    .west_smp_valid(west_smp_valid),
    .west_smp_ready(west_smp_ready),
    .west_smp_data(west_smp_data),
    .west_smp_exp(west_smp_exp),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_exp(east_exp),
    .east_last(east_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = !clk;
  always #1.0 hclk = !hclk;

  // The bus has no other slave.
  assign ahb_hready = ahb_hreadyout;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("top_tb: cycle %0d: %s", cycle, text);
    end
  endtask

  // case tables
  initial begin
    int est_index;
    int smp_index;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "top_tb: no +case");
    end
    void'($value$plusargs("part_mask=%h", part_mask));
    void'($value$plusargs("est_gap=%d", est_gap));
    void'($value$plusargs("smp_gap=%d", smp_gap));
    void'($value$plusargs("bad_last=%d", bad_last));
    void'($value$plusargs("pause=%d", pause));
    void'($value$plusargs("bist_fail=%h", bist_expected));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("corrupt_east=%d", corrupt_east));
    bist_only = $test$plusargs("bist_only");
    void'($value$plusargs("est_start=%d", est_start));
    void'($value$plusargs("smp_start=%d", smp_start));
    $readmemh({case_dir, "/jobs.hex"}, jobs);
    $readmemh({case_dir, "/west_est.hex"}, est_words);
    $readmemh({case_dir, "/west_smp.hex"}, smp_words);
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh({case_dir, "/east.hex"}, east_words);
    $readmemh({case_dir, "/weights.hex"}, weights);
    $readmemh({case_dir, "/counts.hex"}, counts);
    if (corrupt >= 0) begin
      beats[corrupt][0] = !beats[corrupt][0];
    end
    if (corrupt_east >= 0) begin
      east_words[corrupt_east][0] = !east_words[corrupt_east][0];
    end
    job_count = counts[0];
    est_count = counts[1];
    smp_count = counts[2];
    est_base[0] = 0;
    smp_base[0] = 0;
    for (int job = 0; job < job_count; job++) begin
      rb_count[job] = jobs[job][36:32];
      symbol_count[job] = $countones(jobs[job][50:37]);
      est_base[job + 1] = est_base[job] + 50 * rb_count[job];
      smp_base[job + 1] = smp_base[job] + symbol_count[job] * 12 * rb_count[job];
      for (est_index = est_base[job]; est_index < est_base[job + 1]; est_index++) begin
        est_job[est_index] = job;
      end
      for (smp_index = smp_base[job]; smp_index < smp_base[job + 1]; smp_index++) begin
        smp_job[smp_index] = job;
        smp_sub[smp_index] = (smp_index - smp_base[job]) % (12 * rb_count[job]);
      end
    end
    if (est_base[job_count] != est_count || smp_base[job_count] != smp_count) begin
      $fatal(1, "top_tb: counts do not match the jobs");
    end
  end

  // resets
  initial begin
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
  end

  // One transfer at a time: the address phase, then the data phase until hreadyout. Signals change
  // 50 ps after the edge, because Verilator can commit a resumed task's nonblocking assignments
  // before the design's flops sample that same edge.
  task automatic bus(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                     output logic [31:0] read_data, output logic error);
    @(posedge hclk);
    #0.05;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    #0.05;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'd0;
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #0.05;
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bus(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write of %08x to 0x%03x answered ERROR", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bus(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03x answered ERROR", address));
    end
  endtask

  // register set-up, BIST and job pushes
  initial begin
    logic [31:0] word;
    logic error;
    wait (rst_n && hresetn);
    if ($test$plusargs("bist")) begin
      // Start once the partitions' clocks have stopped after the reset.
      repeat (400) @(posedge clk);
      bist_window = 1'b1;
      reg_write(12'h030, 32'd1);
      do begin
        reg_read(12'h034, word);
      end while (!word[0] && cycle < 200000);
      bist_window = 1'b0;
      if (!word[0]) begin
        fail("BIST never ended");
      end else if (word[1] != (word[16:4] != 13'd0)) begin
        fail($sformatf("BIST_STATUS %08x: FAIL does not match the fail bits", word));
      end
      bist_result = word[16:4];
      bist_finished = 1'b1;
    end
    if (!bist_only) begin
      for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
        reg_write(12'h040 + 12'(4 * symbol), weights[symbol]);
      end
      reg_write(12'h014, 32'(part_mask));
      reg_write(12'h004, 32'd1);
      for (int job = 0; job < job_count; job++) begin
        reg_write(12'h020, jobs[job][31:0]);
        // A full queue answers ERROR and pushes nothing, so the push is tried again.
        do begin
          logic [31:0] unused;
          bus(1'b1, 12'h024, jobs[job][63:32], unused, error);
        end while (error);
      end
      jobs_pushed = 1'b1;
    end
  end

  // completed jobs and stream errors as the register block sees them
  always @(posedge clk) begin
    if (dut.job_done) begin
      done_count++;
      done_tags.push_back(dut.job_done_tag);
    end
    if (dut.stream_error) begin
      error_count++;
    end
  end

  // Sample index of subcarrier s in the last symbol of a job.
  function automatic int last_symbol_sample(input int job, input int sub);
    return smp_base[job + 1] - 12 * rb_count[job] + sub;
  endfunction

  // west stream rules at each handshake, against the samples taken on earlier edges
  always @(posedge clk) begin
    if (west_est_valid && west_est_ready) begin
      int job;
      int word;
      int needed;
      job = est_job[est_sent];
      word = est_sent - est_base[job];
      needed = 0;
      if (word < 2 * rb_count[job]) begin
        if (job >= 2) begin
          needed = last_symbol_sample(job - 2, 12 * ((word / 2 < rb_count[job - 2]) ? word / 2 : rb_count[job - 2] - 1) + 2) + 1;
        end
      end else if (job >= 1) begin
        if ((word - 2 * rb_count[job]) / 4 < 12 * rb_count[job - 1]) begin
          needed = last_symbol_sample(job - 1, (word - 2 * rb_count[job]) / 4) + 1;
        end else begin
          needed = smp_base[job];
        end
      end
      if (smp_sent < needed) begin
        fail($sformatf("estimate word %0d of job %0d taken after %0d samples, needs %0d",
                       word, job, smp_sent, needed));
      end
    end
    if (west_smp_valid && west_smp_ready) begin
      int job;
      job = smp_job[smp_sent];
      if (est_sent < est_base[job] + 2 * rb_count[job] + 4 * smp_sub[smp_sent] + 4) begin
        fail($sformatf("sample %0d taken before its estimates (%0d words in)", smp_sent, est_sent));
      end
    end
    if (west_smp_ready) begin
      if (cycle - last_ready < SLOT_CYCLES) begin
        fail("west_smp_ready twice in one slot");
      end
      last_ready = cycle;
    end
  end

  // no unknown control output once the core has left reset
  always @(posedge clk) begin
    if (dut.core_rst_n === 1'b1
        && $isunknown({west_est_ready, west_smp_ready, east_valid, dut.in_valid, dut.job_take,
                       dut.job_done, dut.core_busy, dut.job_boundary, dut.stream_error, dut.part_rst_n})) begin
      fail("unknown control output");
    end
  end

  // west drivers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (west_est_valid && west_est_ready) begin
      est_sent <= est_sent + 1;
      last_progress <= cycle;
    end
    if (west_smp_valid && west_smp_ready) begin
      smp_edge[smp_sent] = cycle;
      smp_sent <= smp_sent + 1;
      last_progress <= cycle;
    end
  end

  // Each stream pauses now and then for up to PAUSE cycles. A word once offered stays until taken.
  always @(posedge clk) begin
    int next;
    next = est_sent + int'(west_est_valid && west_est_ready);
    if (est_pause > 0) begin
      est_pause <= est_pause - 1;
    end else if ($urandom_range(999) < est_gap) begin
      est_pause <= $urandom_range(pause);
    end
    if (!(west_est_valid && !west_est_ready)) begin
      if (next < est_count && est_pause == 0 && cycle >= est_start) begin
        west_est_valid <= 1'b1;
        {west_est_last, west_est_exp, west_est_data} <= est_words[next];
        if (next == bad_last) begin
          west_est_last <= !est_words[next][262];
        end
      end else begin
        west_est_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    int next;
    next = smp_sent + int'(west_smp_valid && west_smp_ready);
    if (smp_pause > 0) begin
      smp_pause <= smp_pause - 1;
    end else if ($urandom_range(999) < smp_gap) begin
      smp_pause <= $urandom_range(pause);
    end
    if (!(west_smp_valid && !west_smp_ready)) begin
      if (next < smp_count && smp_pause == 0 && cycle >= smp_start) begin
        west_smp_valid <= 1'b1;
        {west_smp_exp, west_smp_data} <= smp_words[next];
      end else begin
        west_smp_valid <= 1'b0;
      end
    end
  end

  // partition beats
  always @(posedge clk) begin
    if ($countones(dut.in_valid) > 1) begin
      fail("beat to more than one partition");
    end
    for (int part = 0; part < 4; part++) begin
      if (dut.in_valid[part]) begin
        if ({dut.in_last, dut.in_beat, dut.in_exp, dut.in_data} !== beats[beat_seen]) begin
          fail($sformatf("beat %0d of RE %0d to partition %0d differs", beat_seen % 4, beat_seen / 4, part));
        end
        if (dut.in_beat == 2'd0) begin
          int expected;
          expected = last_part;
          for (int step = 4; step >= 1; step--) begin
            if (part_mask[(last_part + step) % 4]) begin
              expected = (last_part + step) % 4;
            end
          end
          if (part != expected) begin
            fail($sformatf("RE %0d went to partition %0d, not %0d", beat_seen / 4, part, expected));
          end
          if (cycle - last_beat0[part] < RE_INTERVAL) begin
            fail($sformatf("partition %0d got REs %0d cycles apart", part, cycle - last_beat0[part]));
          end
          last_part = part;
          last_beat0[part] = cycle;
        end else if (cycle - last_beat0[part] != longint'(dut.in_beat)) begin
          fail("beats not on consecutive cycles");
        end
        beat_seen++;
      end
    end
  end

  // Partition clocks. A root gate opens at the sample handshake of its partition's
  // RE, at least four cycles before beat 0, and closes once the pipeline is empty, which the gate
  // takes as PART_LATENCY + 8 cycles after beat 0. In reset it stays open, and for the same
  // PART_LATENCY + 8 cycles after the core leaves reset, and it is open while BIST runs. The
  // retiming flop adds one edge to each hold. Each clock is sampled in the high phase of clk.
  localparam int GATE_HOLD = PART_LATENCY + 8 + 1;
  longint core_up_edge = -1;
  int part_run [4] = '{0, 0, 0, 0};
  longint part_ticks [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    longint edge_index;
    bit starting;
    #0.25;
    edge_index = cycle - 1;
    if (dut.core_rst_n !== 1'b1) begin
      core_up_edge = -1;
    end else if (core_up_edge < 0) begin
      core_up_edge = edge_index;
    end
    // an RE between its handshake and its beat 0
    starting = smp_sent > (beat_seen + 3) / 4;
    for (int part = 0; part < 4; part++) begin
      if (dut.part_clk[part] === 1'b1) begin
        part_ticks[part]++;
        part_run[part]++;
        if (core_up_edge >= 0 && edge_index > core_up_edge + GATE_HOLD && !bist_window && !starting
            && edge_index > last_beat0[part] + GATE_HOLD) begin
          fail($sformatf("partition %0d clocked with no RE pending, %0d cycles after its last beat 0 or reset",
                         part, edge_index - (last_beat0[part] > core_up_edge ? last_beat0[part] : core_up_edge)));
        end
      end else begin
        part_run[part] = 0;
      end
      if (last_beat0[part] == edge_index && part_run[part] < 5) begin
        fail($sformatf("partition %0d clocked for only %0d cycles up to its beat 0", part, part_run[part]));
      end
    end
  end

  // SRAM clock pins. Each macro sees an edge of its wrapper's clock exactly when the wrapper's
  // enable was high at that edge, in function and in BIST alike. The order is that of the BIST fail
  // bits: estimate SRAMs 0 to 3, the noise SRAM, then H and sample memory of each partition.
  localparam int SRAMS = 13;
  longint sram_edges [SRAMS];

  always @(posedge clk) begin
    logic [SRAMS-1:0] enabled;
    logic [SRAMS-1:0] wrapper_clk;
    logic [SRAMS-1:0] pin;
    enabled = {dut.u_part3.u_smem.enable, dut.u_part3.u_hmem.enable, dut.u_part2.u_smem.enable,
               dut.u_part2.u_hmem.enable, dut.u_part1.u_smem.enable, dut.u_part1.u_hmem.enable,
               dut.u_part0.u_smem.enable, dut.u_part0.u_hmem.enable, dut.u_noise_mem.u_sram.enable,
               dut.u_est_mem.g_sram[3].u_sram.enable, dut.u_est_mem.g_sram[2].u_sram.enable,
               dut.u_est_mem.g_sram[1].u_sram.enable, dut.u_est_mem.g_sram[0].u_sram.enable};
    #0.25;
    wrapper_clk = {dut.u_part3.u_smem.clk, dut.u_part3.u_hmem.clk, dut.u_part2.u_smem.clk,
                   dut.u_part2.u_hmem.clk, dut.u_part1.u_smem.clk, dut.u_part1.u_hmem.clk,
                   dut.u_part0.u_smem.clk, dut.u_part0.u_hmem.clk, dut.u_noise_mem.u_sram.clk,
                   dut.u_est_mem.g_sram[3].u_sram.clk, dut.u_est_mem.g_sram[2].u_sram.clk,
                   dut.u_est_mem.g_sram[1].u_sram.clk, dut.u_est_mem.g_sram[0].u_sram.clk};
    pin = {dut.u_part3.u_smem.u_ram.clk, dut.u_part3.u_hmem.u_ram.clk, dut.u_part2.u_smem.u_ram.clk,
           dut.u_part2.u_hmem.u_ram.clk, dut.u_part1.u_smem.u_ram.clk, dut.u_part1.u_hmem.u_ram.clk,
           dut.u_part0.u_smem.u_ram.clk, dut.u_part0.u_hmem.u_ram.clk, dut.u_noise_mem.u_sram.u_ram.clk,
           dut.u_est_mem.g_sram[3].u_sram.u_ram.clk, dut.u_est_mem.g_sram[2].u_sram.u_ram.clk,
           dut.u_est_mem.g_sram[1].u_sram.u_ram.clk, dut.u_est_mem.g_sram[0].u_sram.u_ram.clk};
    if (dut.core_rst_n === 1'b1) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        if (pin[sram] !== (wrapper_clk[sram] && enabled[sram] === 1'b1)) begin
          fail($sformatf("SRAM %0d clock pin %b with wrapper clock %b and enable %b", sram, pin[sram],
                         wrapper_clk[sram], enabled[sram]));
        end
        sram_edges[sram] += longint'(pin[sram] === 1'b1);
      end
    end
  end

  // east results
  always @(posedge clk) begin
    if (east_valid) begin
      logic [134:0] expected;
      expected = east_words[east_seen];
      if (east_seen >= smp_sent) begin
        fail("result without a sample");
      end else begin
        if ({east_last, east_exp, east_data} !== expected) begin
          fail($sformatf("result %0d differs", east_seen));
        end
        if (cycle - 1 - smp_edge[east_seen] != LATENCY) begin
          fail($sformatf("result %0d after %0d cycles, not %0d", east_seen,
                         cycle - 1 - smp_edge[east_seen], LATENCY));
        end
      end
      east_seen++;
      last_progress = cycle;
    end
  end

  // end of the run
  initial begin
    wait (rst_n);
    if ($test$plusargs("bist")) begin
      while (!bist_finished && cycle < 200000) begin
        @(posedge clk);
      end
      if (!bist_finished) begin
        fail("BIST never ended");
      end else if (bist_result != 13'(bist_expected)) begin
        fail($sformatf("BIST fail bits %04x, not %04x", bist_result, bist_expected));
      end
      $display("top_tb: BIST ended at cycle %0d with fail bits %04x", cycle, bist_result);
      if (bist_only) begin
        if (errors != 0) begin
          $error("top_tb: %s FAIL, %0d errors", case_dir, errors);
        end else begin
          $display("top_tb: %s PASS, BIST only", case_dir);
        end
        $finish;
      end
      last_progress = cycle;
    end
    while (east_seen < smp_count && cycle - last_progress < 20000) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    if (east_seen != smp_count) begin
      fail($sformatf("%0d of %0d results", east_seen, smp_count));
    end
    if (est_sent != est_count || smp_sent != smp_count) begin
      fail($sformatf("%0d of %0d estimate words and %0d of %0d samples taken",
                     est_sent, est_count, smp_sent, smp_count));
    end
    if (!jobs_pushed) begin
      fail("jobs still waiting to be pushed");
    end
    if (done_count != job_count) begin
      fail($sformatf("%0d jobs done, not %0d", done_count, job_count));
    end
    for (int job = 0; job < job_count && job < done_tags.size(); job++) begin
      if (done_tags[job] !== jobs[job][17:0]) begin
        fail($sformatf("job %0d done with tag %05x", job, done_tags[job]));
      end
    end
    if (error_count != int'(bad_last >= 0)) begin
      fail($sformatf("%0d stream errors", error_count));
    end
    begin
      logic [31:0] word;
      reg_read(12'h018, word);
      if (word[15:0] != 16'(job_count)) begin
        fail($sformatf("DONE_COUNT reads %0d, not %0d", word[15:0], job_count));
      end
      reg_read(12'h01c, word);
      if (word[17:0] !== jobs[job_count - 1][17:0]) begin
        fail($sformatf("LAST_TAG reads %05x, not %05x", word[17:0], jobs[job_count - 1][17:0]));
      end
      reg_read(12'h00c, word);
      if (word[2] != (bad_last >= 0)) begin
        fail($sformatf("IRQ_STATUS reads %x", word[2:0]));
      end
    end
    if (dut.core_busy || !dut.job_boundary) begin
      fail("core still busy");
    end
    if (dut.u_root_gates.g_part[0].enable_q || dut.u_root_gates.g_part[1].enable_q
        || dut.u_root_gates.g_part[2].enable_q || dut.u_root_gates.g_part[3].enable_q) begin
      fail("a partition clock still runs");
    end
    $display("top_tb: partition clock edges %0d %0d %0d %0d", part_ticks[0], part_ticks[1], part_ticks[2],
             part_ticks[3]);
    $display("top_tb: SRAM clock edges %0d %0d %0d %0d %0d, partitions %0d %0d %0d %0d %0d %0d %0d %0d of %0d cycles",
             sram_edges[0], sram_edges[1], sram_edges[2], sram_edges[3], sram_edges[4], sram_edges[5],
             sram_edges[6], sram_edges[7], sram_edges[8], sram_edges[9], sram_edges[10], sram_edges[11],
             sram_edges[12], cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE cycles_per_re %0.3f", real'(smp_edge[smp_count - 1] - smp_edge[0]) / real'(smp_count - 1));
    $display("FIGURE latency_cycles %0d", LATENCY);
    if (errors != 0) begin
      $error("top_tb: %s FAIL, %0d errors", case_dir, errors);
    end else begin
      $display("top_tb: %s PASS, %0d REs of %0d jobs", case_dir, smp_count, job_count);
    end
    $finish;
  end

endmodule
