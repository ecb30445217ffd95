// Self-checking testbench of meq_top, one test per run (+test=NAME)
module meq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import meq_pkg::RE_INTERVAL;

  // limits and sizes
  localparam int LATENCY = 137;
  localparam int LATENCY_LIMIT = 192;
  localparam int MAX_EST_WORDS = 8192;
  localparam int MAX_SMP_WORDS = 20480;
  localparam int MAX_JOBS = 32;
  localparam int HCLK_HALF_PS = 1000;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_PART_MASK = 12'h014;
  localparam logic [11:0] ADDR_DONE_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LAST_TAG = 12'h01c;
  localparam logic [11:0] ADDR_DESC_LO = 12'h020;
  localparam logic [11:0] ADDR_DESC_HI = 12'h024;
  localparam logic [11:0] ADDR_IRQ_COALESCE = 12'h028;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
  localparam logic [11:0] ADDR_WEIGHT = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4d455103;
  localparam logic [31:0] IRQ_COALESCE_RESET = 32'h00000001;

  // STATUS fields
  localparam int ST_CORE_RESET = 0;
  localparam int ST_HALTED = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_CONFIG_PENDING = 4;
  localparam int ST_QUEUE_FULL = 5;
  localparam int ST_QUEUE_EMPTY = 6;

  localparam logic [31:0] RESET_WEIGHTS [14] = '{
    32'he4925b6e, 32'hedb75249, 32'hf6db4925, 32'h00004000, 32'h092536db, 32'h12492db7, 32'h1b6e2492,
    32'h24921b6e, 32'h2db71249, 32'h36db0925, 32'h40000000, 32'h4925f6db, 32'h5249edb7, 32'h5b6ee492
  };

  // ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic west_est_valid;
  logic west_est_ready;
  logic [255:0] west_est_data;
  logic [5:0] west_est_exp;
  logic west_est_last;
  logic west_smp_valid;
  logic west_smp_ready;
  logic [127:0] west_smp_data;
  logic [5:0] west_smp_exp;
  logic east_valid;
  logic [127:0] east_data;
  logic [5:0] east_exp;
  logic east_last;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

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
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint clk_cycle = 0;
  longint hclk_edge = 0;

  // error reporting
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", clk_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  int clk_high_ps = 508;
  int clk_low_ps = 509;

  initial begin
    real period_ns;
    int period_ps;
    period_ns = 1.01725;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    clk = 1'b0;
    #0.211;
    forever begin
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      #(clk_low_ps / 1000.0);
    end
  end

  initial begin
    hclk = 1'b0;
    #0.733;
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_PS / 1000.0);
      hclk = 1'b0;
      #(HCLK_HALF_PS / 1000.0);
    end
  end

  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    clk_rise_time = $realtime;
  end

  // First rising clk edge after time t, from the last one seen
  function automatic realtime next_clk_rise(realtime t);
    realtime rise;
    rise = clk_rise_time;
    while (rise <= t) begin
      rise += (clk_high_ps + clk_low_ps) / 1000.0;
    end
    return rise;
  endfunction

  always @(posedge hclk) begin
    hclk_edge <= hclk_edge + 1;
  end

  // Number of the last rising hclk edge at or before t, the first edge being 0
  function automatic longint hclk_index(realtime t);
    return longint'($floor((t - 0.733 + 0.0005) / (2 * HCLK_HALF_PS / 1000.0)));
  endfunction

  // A time in whole ps
  function automatic longint time_ps(realtime t);
    return longint'($floor(t * 1000.0 + 0.5));
  endfunction

  // vectors

  logic [262:0] est_mem [MAX_EST_WORDS];
  logic [133:0] smp_mem [MAX_SMP_WORDS];
  logic [134:0] east_mem [MAX_SMP_WORDS];

  int job_count = 0;
  logic [31:0] job_lo [MAX_JOBS];
  logic [31:0] job_hi [MAX_JOBS];
  int job_est_base [MAX_JOBS];
  int job_smp_base [MAX_JOBS];
  int est_loaded = 0;
  int smp_loaded = 0;

  localparam int MAX_CASES = 3;
  int case_count = 0;
  logic [31:0] case_weights [MAX_CASES][14];
  int case_first_job [MAX_CASES];
  int case_jobs [MAX_CASES];

  function automatic int job_rbs(int job);
    return int'(job_hi[job][4:0]);
  endfunction

  function automatic logic [13:0] job_mask(int job);
    return job_hi[job][18:5];
  endfunction

  function automatic int popcount14(logic [13:0] mask);
    int count;
    count = 0;
    for (int l = 0; l < 14; l++) begin
      count += int'(mask[l]);
    end
    return count;
  endfunction

  // Reads one case directory and returns its slot
  task automatic load_case(string name, output int slot);
    string dir;
    logic [31:0] counts [4];
    logic [63:0] descriptors [MAX_JOBS];
    logic [31:0] weights [14];
    int jobs;
    int fd;
    int est_words;
    int smp_words;
    dir = {"tests/cases/", name, "/"};
    slot = -1;
    if (case_count >= MAX_CASES) begin
      fail("too many cases");
      return;
    end
    fd = $fopen({dir, "counts.hex"}, "r");
    if (fd == 0) begin
      fail({"missing vectors of case ", name});
      return;
    end
    $fclose(fd);
    for (int n = 0; n < 4; n++) begin
      counts[n] = '0;
    end
    $readmemh({dir, "counts.hex"}, counts);
    jobs = int'(counts[0]);
    if (jobs < 1 || job_count + jobs > MAX_JOBS) begin
      fail($sformatf("case %s: bad job count %0d", name, jobs));
      return;
    end
    $readmemh({dir, "jobs.hex"}, descriptors, 0, jobs - 1);
    for (int l = 0; l < 14; l++) begin
      weights[l] = RESET_WEIGHTS[l];
    end
    fd = $fopen({dir, "weights.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({dir, "weights.hex"}, weights);
    end
    slot = case_count;
    case_first_job[slot] = job_count;
    case_jobs[slot] = jobs;
    for (int l = 0; l < 14; l++) begin
      case_weights[slot][l] = weights[l];
    end
    est_words = 0;
    smp_words = 0;
    for (int j = 0; j < jobs; j++) begin
      int job;
      job = job_count + j;
      job_hi[job] = descriptors[j][63:32];
      job_lo[job] = descriptors[j][31:0];
      job_est_base[job] = est_loaded + est_words;
      job_smp_base[job] = smp_loaded + smp_words;
      est_words += 50 * job_rbs(job);
      smp_words += 12 * job_rbs(job) * popcount14(job_mask(job));
    end
    if (est_words != int'(counts[1]) || smp_words != int'(counts[2]) || smp_words != int'(counts[3])) begin
      fail($sformatf("case %s: descriptors give %0d and %0d words, counts.hex %0d, %0d and %0d",
                     name, est_words, smp_words, counts[1], counts[2], counts[3]));
      slot = -1;
      return;
    end
    if (est_loaded + est_words > MAX_EST_WORDS || smp_loaded + smp_words > MAX_SMP_WORDS) begin
      fail($sformatf("case %s too large for the bench", name));
      slot = -1;
      return;
    end
    $readmemh({dir, "west_est.hex"}, est_mem, est_loaded, est_loaded + est_words - 1);
    $readmemh({dir, "west_smp.hex"}, smp_mem, smp_loaded, smp_loaded + smp_words - 1);
    $readmemh({dir, "east.hex"}, east_mem, smp_loaded, smp_loaded + smp_words - 1);
    for (int j = 0; j < jobs; j++) begin
      int job;
      int res;
      job = job_count + j;
      res = 12 * job_rbs(job) * popcount14(job_mask(job));
      for (int re = 0; re < res; re++) begin
        if (east_mem[job_smp_base[job] + re][134] !== (re == res - 1)) begin
          fail($sformatf("case %s job %0d: east_last of RE %0d in the vectors", name, j, re));
          break;
        end
      end
    end
    est_loaded += est_words;
    smp_loaded += smp_words;
    job_count += jobs;
    case_count++;
    $display("case %s: %0d jobs, %0d estimate words, %0d REs", name, jobs, est_words, smp_words);
  endtask

  // First job of a slot with the fewest RBs
  function automatic int smallest_job(int slot);
    int best;
    best = case_first_job[slot];
    for (int j = case_first_job[slot]; j < case_first_job[slot] + case_jobs[slot]; j++) begin
      if (job_rbs(j) < job_rbs(best)) begin
        best = j;
      end
    end
    return best;
  endfunction

  // Lowest symbol of a mask
  function automatic logic [13:0] lowest_symbol(logic [13:0] mask);
    for (int l = 0; l < 14; l++) begin
      if (mask[l]) begin
        return 14'(1 << l);
      end
    end
    return 14'd0;
  endfunction

  // reset monitor

  // The core leaves reset on the second clk edge after rst_n rises.
  int rst_rise_edges = 0;
  bit core_reset_seen = 1'b0;
  longint core_leave_hclk_edge = 0;
  longint core_leave_ps = 0;

  function automatic bit core_in_reset();
    return !rst_n || rst_rise_edges < 2;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_rise_edges <= 0;
      core_reset_seen <= 1'b1;
    end else if (rst_rise_edges < 1000) begin
      rst_rise_edges <= rst_rise_edges + 1;
      if (rst_rise_edges == 1) begin
        core_leave_hclk_edge = hclk_edge;
        core_leave_ps = time_ps($realtime);
      end
    end
  end

  // Readys and east_valid must fall with rst_n itself
  always @(negedge rst_n) begin
    if (core_reset_seen) begin
      #0.05;
      if (!rst_n && (west_est_ready !== 1'b0 || west_smp_ready !== 1'b0 || east_valid !== 1'b0)) begin
        fail("west ready or east_valid not low right after rst_n fell");
      end
    end
  end

  always @(posedge clk or negedge clk) begin
    if (core_reset_seen) begin
      if (core_in_reset()) begin
        if (west_est_ready !== 1'b0 || west_smp_ready !== 1'b0 || east_valid !== 1'b0) begin
          fail("west ready or east_valid not low while the core is in reset");
        end
      end else begin
        if ($isunknown({west_est_ready, west_smp_ready, east_valid})) begin
          fail("unknown west ready or east_valid");
        end
      end
    end
  end

  // west sources

  // Queue entries are word indices; bit 30 of an estimate entry inverts west_est_last, and bit 28
  // marks a word whose take time is kept.
  localparam int FLIP_LAST = 1 << 30;
  localparam int WATCH_TAKE = 1 << 28;

  // Result entries carry the expected east_last and the start of a job beside the index
  localparam int EXPECT_LAST = 1 << 30;
  localparam int JOB_START = 1 << 29;
  localparam int INDEX_MASK = (1 << 24) - 1;

  int est_q[$];
  int smp_q[$];
  bit est_pause = 1'b0;
  bit smp_pause = 1'b0;
  int est_stall_pct = 0;
  int smp_stall_pct = 0;
  int flush_request = 0;
  int flush_done = 0;
  longint est_taken = 0;
  longint smp_taken = 0;
  longint last_smp_take_cycle = 0;
  realtime last_smp_take_time = 0.0;
  realtime last_est_take_time = 0.0;
  longint smp_time_q[$];
  longint jobs_started = 0;
  longint watch_take_ps[$];

  // A partition takes an RE at most every RE_INTERVAL cycles, so with k partitions enabled
  // no k + 1 samples fit in fewer cycles, whatever the order of the partitions.
  int spacing_parts = 0;
  longint smp_history[$];

  // With pace_track set, every sample must follow the one before it by exactly one slot.
  bit pace_track = 1'b0;
  string pace_name = "";
  longint pace_samples = 0;
  longint pace_first_cycle = 0;
  longint pace_last_cycle = 0;
  longint pace_misses = 0;
  longint pace_changes = 0;
  longint pace_change_misses = 0;
  longint pace_job_base = 0;

  // With start_track set, the gap before each job's first RE, counted from the first RE after a start
  bit start_track = 1'b0;
  longint start_samples = 0;
  longint start_gaps[$];
  longint start_inside_misses = 0;
  longint start_gap_worst = 8;
  string start_gap_worst_what = "";

  // spacing of sample handshakes
  longint smp_gap_min = 0;
  longint smp_gap_max = 0;
  longint smp_gap_count = 0;
  bit smp_gap_track = 1'b0;
  bit smp_gap_first = 1'b1;

  always @(posedge clk) begin
    bit est_fire;
    bit smp_fire;
    bit job_start_now;
    job_start_now = 1'b0;
    est_fire = west_est_valid && west_est_ready;
    smp_fire = west_smp_valid && west_smp_ready;
    if (core_in_reset()) begin
      smp_history.delete();
    end

    if (est_fire) begin
      if (core_in_reset()) begin
        fail("estimate word taken while the core is in reset");
      end
      if (est_q.size() > 0) begin
        if ((est_q.pop_front() & WATCH_TAKE) != 0) begin
          watch_take_ps.push_back(time_ps($realtime));
        end
      end
      est_taken++;
      last_est_take_time = $realtime;
    end

    if (smp_fire) begin
      if (core_in_reset()) begin
        fail("sample word taken while the core is in reset");
      end
      if (smp_q.size() > 0) begin
        if ((smp_q.pop_front() & JOB_START) != 0) begin
          jobs_started++;
          job_start_now = 1'b1;
        end
      end
      smp_time_q.push_back(clk_cycle);
      if (spacing_parts > 0) begin
        if (smp_history.size() >= spacing_parts
            && clk_cycle - smp_history[smp_history.size() - spacing_parts] < RE_INTERVAL) begin
          fail($sformatf("sample taken %0d cycles after the one %0d before it, with %0d partitions",
                         clk_cycle - smp_history[smp_history.size() - spacing_parts], spacing_parts,
                         spacing_parts));
        end
        smp_history.push_back(clk_cycle);
        if (smp_history.size() > 4) begin
          void'(smp_history.pop_front());
        end
      end
      if (smp_gap_track) begin
        if (!smp_gap_first) begin
          longint gap;
          gap = clk_cycle - last_smp_take_cycle;
          if (smp_gap_count == 0 || gap < smp_gap_min) begin
            smp_gap_min = gap;
          end
          if (smp_gap_count == 0 || gap > smp_gap_max) begin
            smp_gap_max = gap;
          end
          smp_gap_count++;
        end
        smp_gap_first = 1'b0;
      end
      if (pace_track) begin
        if (pace_samples > 0 && clk_cycle - last_smp_take_cycle != 8) begin
          pace_misses++;
          if (job_start_now) begin
            pace_change_misses++;
          end
          fail($sformatf("%s: sample taken %0d cycles after the one before it, %s",
                         pace_name, clk_cycle - last_smp_take_cycle,
                         job_start_now ? $sformatf("at the first RE of job %0d", jobs_started - pace_job_base)
                                       : "inside a job"));
        end
        if (pace_samples == 0) begin
          pace_first_cycle = clk_cycle;
        end
        if (job_start_now && pace_samples > 0) begin
          pace_changes++;
        end
        pace_samples++;
        pace_last_cycle = clk_cycle;
      end
      if (start_track) begin
        if (start_samples > 0 && job_start_now) begin
          start_gaps.push_back(clk_cycle - last_smp_take_cycle);
        end else if (start_samples > 0 && clk_cycle - last_smp_take_cycle != 8) begin
          start_inside_misses++;
        end
        start_samples++;
      end
      smp_taken++;
      last_smp_take_cycle = clk_cycle;
      last_smp_take_time = $realtime;
    end

    if (flush_request != flush_done) begin
      flush_done = flush_request;
      est_q.delete();
      smp_q.delete();
      west_est_valid <= 1'b0;
      west_smp_valid <= 1'b0;
    end else begin
      // a word once offered stays until taken
      if (!west_est_valid || est_fire) begin
        if (est_q.size() > 0 && !est_pause && $urandom_range(99) >= est_stall_pct) begin
          int entry;
          entry = est_q[0];
          west_est_valid <= 1'b1;
          west_est_data <= est_mem[entry & INDEX_MASK][255:0];
          west_est_exp <= est_mem[entry & INDEX_MASK][261:256];
          west_est_last <= est_mem[entry & INDEX_MASK][262] ^ ((entry & FLIP_LAST) != 0);
        end else begin
          west_est_valid <= 1'b0;
        end
      end
      if (!west_smp_valid || smp_fire) begin
        if (smp_q.size() > 0 && !smp_pause && $urandom_range(99) >= smp_stall_pct) begin
          west_smp_valid <= 1'b1;
          west_smp_data <= smp_mem[smp_q[0] & INDEX_MASK][127:0];
          west_smp_exp <= smp_mem[smp_q[0] & INDEX_MASK][133:128];
        end else begin
          west_smp_valid <= 1'b0;
        end
      end
    end
  end

  task automatic flush_streams();
    flush_request++;
    @(posedge clk);
    @(posedge clk);
  endtask

  // east checker

  // Latency is measured from the edge that takes a sample word to the edge that sees its
  // east_valid, and must be one constant in every run.
  int exp_q[$];
  longint results = 0;
  longint first_result_cycle = 0;
  longint last_result_cycle = 0;
  int latency_ref = -1;
  int latency_max = 0;
  bit east_hold_valid = 1'b0;
  logic [134:0] east_hold;
  bit last_result_was_last = 1'b0;
  longint east_last_ps = 0;
  longint east_last_seen = 0;

  always @(posedge clk) begin
    if (core_reset_seen && !rst_n) begin
      east_hold_valid <= 1'b0;
    end
    if (core_reset_seen && !core_in_reset()) begin
      if (east_valid === 1'b1) begin
        if (exp_q.size() == 0) begin
          fail("east result with none expected");
        end else begin
          int entry;
          int index;
          longint taken;
          int latency;
          logic [134:0] expected;
          entry = exp_q.pop_front();
          index = entry & INDEX_MASK;
          expected = east_mem[index];
          expected[134] = (entry & EXPECT_LAST) != 0;
          taken = smp_time_q.size() > 0 ? smp_time_q.pop_front() : clk_cycle;
          latency = int'(clk_cycle - taken);
          if ({east_last, east_exp, east_data} !== expected) begin
            fail($sformatf("result %0d (vector %0d): got last %b exp %0d data %h, expected last %b exp %0d data %h",
                           results, index, east_last, east_exp, east_data, expected[134],
                           expected[133:128], expected[127:0]));
          end
          if (latency_ref < 0) begin
            latency_ref = latency;
            $display("latency %0d cycles", latency);
            if (latency != LATENCY) begin
              fail($sformatf("latency %0d cycles, the specification gives %0d", latency, LATENCY));
            end
          end else if (latency != latency_ref) begin
            fail($sformatf("result %0d: latency %0d, expected %0d", results, latency, latency_ref));
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("result %0d: latency %0d above %0d", results, latency, LATENCY_LIMIT));
          end
          if (results == 0) begin
            first_result_cycle = clk_cycle;
          end
          last_result_cycle = clk_cycle;
          last_result_was_last = east_last;
          if (east_last === 1'b1) begin
            east_last_ps = time_ps($realtime);
            east_last_seen++;
          end
          results++;
        end
        east_hold <= {east_last, east_exp, east_data};
        east_hold_valid <= 1'b1;
      end else if (east_valid === 1'b0) begin
        if (east_hold_valid && {east_last, east_exp, east_data} !== east_hold) begin
          fail("east outputs changed without east_valid");
        end
      end
    end
  end

  function automatic void clear_result_stats();
    results = 0;
  endfunction

  // Drop everything in flight, as a core reset does
  function automatic void drop_in_flight();
    exp_q.delete();
    smp_time_q.delete();
  endfunction

  // AHB-Lite master

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    bit expect_error;
    bit check;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    bit any_answer;
    logic [31:0] rdata;
    bit error;
    longint addr_edge;
    longint data_end;
  } bus_item_t;

  bus_item_t bus_items[$];
  bus_item_t bus_done[$];
  bit bus_pin_core_reset = 1'b0;
  logic [11:0] bus_pin_address = 12'd0;
  bit hready_block = 1'b0;
  logic [3:0] irq_enable_shadow = 4'd0;

  assign ahb_hready = ahb_hreadyout && !hready_block;

  task automatic bus_idle();
    ahb_htrans = 2'b00;
    ahb_hsel = 1'($urandom_range(1));
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom_range(1));
    ahb_hsize = 3'd2;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  task automatic bus_address(int index, bit follows);
    ahb_hsel = 1'b1;
    ahb_htrans = follows && $urandom_range(1) == 1 ? 2'b11 : 2'b10;
    ahb_haddr = bus_items[index].addr;
    ahb_hwrite = bus_items[index].write;
    ahb_hsize = bus_items[index].size;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  function automatic void bus_add(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                  bit expect_error = 1'b0, bit check = 1'b0,
                                  logic [31:0] expect_data = 32'd0,
                                  logic [31:0] expect_mask = 32'hffffffff,
                                  logic [2:0] size = 3'd2, bit any_answer = 1'b0);
    bus_item_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.size = size;
    // QUEUE_SPACE is left to its monitor, since a pop from a full queue sets it at a time that the
    // bench does not choose
    if (!write && addr == ADDR_IRQ_STATUS) begin
      expect_mask[3] = 1'b0;
    end
    item.expect_error = expect_error;
    item.check = check;
    item.expect_data = expect_data;
    item.expect_mask = expect_mask;
    item.any_answer = any_answer;
    item.rdata = 32'd0;
    item.error = 1'b0;
    item.addr_edge = 0;
    item.data_end = 0;
    bus_items.push_back(item);
  endfunction

  // Waits for a rising hclk edge and samples the bus as the design saw it there. Tasks drive
  // 50 ps after the edge, because Verilator can commit a resumed task's nonblocking assignments
  // before the design's flops sample that same edge.
  logic tick_ready = 1'b1;
  logic tick_resp = 1'b0;
  logic [31:0] tick_rdata = '0;
  longint tick_edge = 0;
  longint tick_index = 0;

  task automatic hclk_tick();
    @(posedge hclk);
    tick_index = hclk_index($realtime);
    tick_ready = ahb_hready;
    tick_resp = ahb_hresp;
    tick_rdata = ahb_hrdata;
    tick_edge = hclk_edge;
    #0.05;
  endtask

  // Runs the queued transfers back to back. With aligned set the caller has just called
  // hclk_tick, so the first address phase goes into the very next cycle.
  task automatic bus_run(bit aligned = 1'b0);
    int total;
    int next_issue;
    int in_address;
    int in_data;
    int done;
    bit core_reset_read;
    total = bus_items.size();
    bus_done.delete();
    core_reset_read = 1'b0;
    if (total == 0) begin
      return;
    end
    if (!aligned) begin
      hclk_tick();
    end
    next_issue = 1;
    in_address = 0;
    in_data = -1;
    done = 0;
    bus_address(0, 1'b0);
    while (done < total) begin
      hclk_tick();
      if (in_data >= 0 && tick_ready) begin
        bus_items[in_data].rdata = tick_rdata;
        bus_items[in_data].error = tick_resp;
        bus_items[in_data].data_end = tick_index;
        if (!bus_items[in_data].write && bus_items[in_data].addr == ADDR_STATUS && !tick_resp
            && tick_rdata[ST_CORE_RESET]) begin
          core_reset_read = 1'b1;
        end
        if (bus_items[in_data].write && !tick_resp && bus_items[in_data].addr == ADDR_IRQ_ENABLE
            && bus_items[in_data].size == 3'd2) begin
          irq_enable_shadow = bus_items[in_data].wdata[3:0];
        end
        done++;
        in_data = -1;
      end
      if (tick_ready && in_address >= 0) begin
        in_data = in_address;
        in_address = -1;
        bus_items[in_data].addr_edge = tick_edge;
        ahb_hwdata = bus_items[in_data].write ? bus_items[in_data].wdata : 32'($urandom);
      end
      if (tick_ready) begin
        if (next_issue < total) begin
          // STATUS reads give way to the pinned address from the first one issued after a read
          // that shows CORE_RESET
          if (bus_pin_core_reset && core_reset_read && !bus_items[next_issue].write
              && bus_items[next_issue].addr == ADDR_STATUS) begin
            bus_items[next_issue].addr = bus_pin_address;
          end
          bus_address(next_issue, 1'b1);
          in_address = next_issue;
          next_issue++;
        end else begin
          bus_idle();
        end
      end
    end

    foreach (bus_items[i]) begin
      bus_item_t item;
      item = bus_items[i];
      if (item.error != item.expect_error && !item.any_answer) begin
        fail($sformatf("%s of 0x%03h size %0d answered %s", item.write ? "write" : "read", item.addr,
                       item.size, item.error ? "ERROR" : "OKAY"));
      end
      if (!item.write && item.check && !item.error
          && ((item.rdata ^ item.expect_data) & item.expect_mask) != 0) begin
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", item.addr,
                       item.rdata, item.expect_data, item.expect_mask));
      end
      bus_done.push_back(item);
    end
    bus_items.delete();
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    bus_add(1'b1, addr, data, expect_error);
    bus_run();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bus_add(1'b0, addr);
    bus_run();
    data = bus_done[0].rdata;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expect_data,
                            logic [31:0] mask = 32'hffffffff);
    bus_add(1'b0, addr, 32'd0, 1'b0, 1'b1, expect_data, mask);
    bus_run();
  endtask

  task automatic reg_error(bit write, logic [11:0] addr, logic [2:0] size = 3'd2);
    bus_add(write, addr, 32'($urandom), 1'b1, 1'b0, 32'd0, 32'd0, size);
    bus_run();
  endtask

  // Reads addr back to back, a data phase in every cycle, until a read gives value under mask or
  // limit reads are made. The reads are left in bus_done, and hit is the first that matched or -1.
  task automatic bus_poll(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, int limit,
                          output int hit);
    int issued;
    int in_address;
    int in_data;
    bit stop;
    bus_items.delete();
    bus_done.delete();
    hit = -1;
    stop = 1'b0;
    hclk_tick();
    bus_add(1'b0, addr);
    bus_address(0, 1'b0);
    issued = 1;
    in_address = 0;
    in_data = -1;
    while (in_address >= 0 || in_data >= 0) begin
      hclk_tick();
      if (in_data >= 0 && tick_ready) begin
        bus_items[in_data].rdata = tick_rdata;
        bus_items[in_data].error = tick_resp;
        bus_items[in_data].data_end = tick_index;
        if (!stop && ((tick_rdata ^ value) & mask) == 0) begin
          hit = in_data;
          stop = 1'b1;
        end
        in_data = -1;
      end
      if (tick_ready && in_address >= 0) begin
        in_data = in_address;
        in_address = -1;
        bus_items[in_data].addr_edge = tick_edge;
        ahb_hwdata = 32'($urandom);
      end
      if (tick_ready) begin
        if (!stop && issued < limit) begin
          bus_add(1'b0, addr);
          bus_address(issued, 1'b1);
          in_address = issued;
          issued++;
        end else begin
          bus_idle();
        end
      end
    end
    foreach (bus_items[i]) begin
      if (bus_items[i].error) begin
        fail($sformatf("read of 0x%03h answered ERROR", addr));
      end
      bus_done.push_back(bus_items[i]);
    end
    bus_items.delete();
  endtask

  // Polls DONE_COUNT until it reads count and returns the edge that ended the completion's
  // cycle, or -1 when the reads did not see the step from count - 1 in adjacent cycles
  task automatic poll_completion(logic [15:0] count, output longint completion, input int limit = 2000);
    int hit;
    completion = -1;
    bus_poll(ADDR_DONE_COUNT, {16'd0, count}, 32'h0000ffff, limit, hit);
    if (hit < 0) begin
      fail($sformatf("DONE_COUNT did not reach %0d", count));
    end else if (hit > 0 && bus_done[hit - 1].rdata[15:0] == count - 16'd1
                 && bus_done[hit - 1].data_end + 1 == bus_done[hit].data_end) begin
      completion = bus_done[hit - 1].data_end;
    end
  endtask

  // Waits for the results, then for DONE_COUNT to show every completion
  task automatic wait_done_count(logic [15:0] count);
    int hit;
    wait_drained();
    bus_poll(ADDR_DONE_COUNT, {16'd0, count}, 32'h0000ffff, 200, hit);
    if (hit < 0) begin
      fail($sformatf("DONE_COUNT did not reach %0d", count));
    end
  endtask

  // Ticks until the data phase of a transfer started with bus_run(1'b1) after skip others would
  // end at edge target
  task automatic tick_until(longint target, int skip = 0);
    hclk_tick();
    if (tick_index > target - 2 - skip) begin
      fail($sformatf("edge %0d already passed", target));
    end
    while (tick_index < target - 2 - skip) begin
      hclk_tick();
    end
  endtask

  // The transfers of the last bus_run ended their data phases in consecutive cycles
  function automatic void expect_back_to_back();
    for (int i = 1; i < bus_done.size(); i++) begin
      if (bus_done[i].data_end != bus_done[i - 1].data_end + 1) begin
        fail($sformatf("transfer %0d ended %0d cycles after the one before it", i,
                       bus_done[i].data_end - bus_done[i - 1].data_end));
      end
    end
  endfunction

  function automatic logic [31:0] coalesce_word(int pending, int timeout, int count);
    return {12'd0, 4'(pending), 8'(timeout), 4'd0, 4'(count)};
  endfunction

  // STATUS bits that a quiet engine shows, with its queue level
  function automatic logic [31:0] status_word(bit busy, int level, bit halted = 1'b0);
    logic [31:0] word;
    word = '0;
    word[ST_HALTED] = halted;
    word[ST_BUSY] = busy;
    word[ST_QUEUE_FULL] = level == 8;
    word[ST_QUEUE_EMPTY] = level == 0;
    word[11:8] = 4'(level);
    return word;
  endfunction

  // every STATUS field
  localparam logic [31:0] STATUS_MASK = 32'h00000f7f;

  // Polls until CONFIG_PENDING clears
  task automatic wait_config();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[ST_CONFIG_PENDING] && polls < 200);
    if (status[ST_CONFIG_PENDING]) begin
      fail("CONFIG_PENDING stays high");
    end
  endtask

  // bus monitor and irq

  bit bus_trace = 1'b0;
  initial bus_trace = $test$plusargs("bus_trace");

  always @(posedge hclk) begin
    if (bus_trace) begin
      $display("%0.3f hresetn %b sel %b trans %0d addr %03h write %b size %0d wdata %08h | hready %b readyout %b resp %b rdata %08h irq %b",
               $realtime, hresetn, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata,
               ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, irq);
    end
  end

  bit bus_reset_seen = 1'b0;
  bit mon_data_phase = 1'b0;
  bit mon_data_write = 1'b0;
  bit mon_error_first = 1'b0;
  bit mon_waited = 1'b0;
  bit mon_data_decided = 1'b0;
  logic [11:0] mon_data_addr = '0;
  logic [2:0] mon_data_size = 3'd2;
  int irq_quiet_edges = 0;

  always @(posedge hclk) begin
    if (bus_reset_seen) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
        fail("unknown ahb_hreadyout, ahb_hresp or irq");
      end
      if (mon_data_phase) begin
        // Zero wait states, except one on a write to DESC_HI or BIST_CTRL, whose answer depends
        // on the write data. ERROR takes one low and one high hreadyout cycle.
        if (!mon_error_first) begin
          if (!ahb_hreadyout && !ahb_hresp && (mon_waited || !mon_data_decided)) begin
            fail($sformatf("wait state in the data phase of 0x%03h", mon_data_addr));
          end
          if (ahb_hreadyout && !mon_waited && mon_data_decided && mon_data_size == 3'd2) begin
            fail($sformatf("no wait state on a write to 0x%03h", mon_data_addr));
          end
          if (ahb_hreadyout && ahb_hresp) begin
            fail("ERROR response without its first cycle");
          end
        end else if (!ahb_hreadyout || !ahb_hresp) begin
          fail("ERROR response not of two cycles");
        end
        if (mon_data_write && ahb_hrdata !== 32'd0) begin
          fail("ahb_hrdata not zero in a write data phase");
        end
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail("response outside a data phase");
        end
        if (ahb_hrdata !== 32'd0) begin
          fail("ahb_hrdata not zero outside a read data phase");
        end
      end
    end

    if (!hresetn) begin
      bus_reset_seen <= 1'b1;
      mon_data_phase <= 1'b0;
      mon_error_first <= 1'b0;
      mon_waited <= 1'b0;
      irq_enable_shadow = 4'd0;
    end else begin
      if (ahb_hready) begin
        mon_data_phase <= ahb_hsel && ahb_htrans[1];
        mon_data_write <= ahb_hwrite;
        mon_data_addr <= ahb_haddr;
        mon_data_size <= ahb_hsize;
        mon_data_decided <= ahb_hwrite && (ahb_haddr == ADDR_DESC_HI || ahb_haddr == ADDR_BIST_CTRL);
        mon_error_first <= 1'b0;
        mon_waited <= 1'b0;
      end else if (mon_data_phase) begin
        mon_error_first <= ahb_hresp;
        mon_waited <= 1'b1;
      end
    end

    // irq must stay low while no IRQ_ENABLE bit is set
    if (irq_enable_shadow == 4'd0 && hresetn) begin
      if (irq_quiet_edges >= 2 && irq !== 1'b0) begin
        fail("irq high with IRQ_ENABLE zero");
      end
      irq_quiet_edges <= irq_quiet_edges + 1;
    end else begin
      irq_quiet_edges <= 0;
    end
  end

  // Reads IRQ_STATUS while nothing is happening and checks irq against it
  task automatic check_irq(logic [2:0] expect_status, logic [2:0] mask = 3'b111);
    logic [31:0] status;
    logic level;
    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, {29'd0, expect_status}, {29'h1fffffff, mask});
    bus_run();
    status = bus_done[0].rdata;
    level = irq;
    if (level !== |(status[3:0] & irq_enable_shadow)) begin
      fail($sformatf("irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", level, status[3:0],
                     irq_enable_shadow));
    end
  endtask

  // interrupt coalescing model

  // A completion crosses from clk through synchronizers, so its hclk cycle is not read at the
  // ports. In simulation the crossing has one fixed delay: a job's completion ends at the first hclk
  // edge at or after its east_last edge plus that delay. The model starts with the delay anywhere
  // from 1 ps to 16 hclk cycles and narrows it with every observation, so that after a few
  // completions pinned by DONE_COUNT reads each completion has one cycle, checked exactly. Each
  // state carries its own range of the delay, split where the range spans an edge. The model keeps
  // every state that some timing allows and drops each one that irq or a read contradicts.
  // CORE_RESET is known from STATUS reads alone, so its start is branched on as well. A core reset
  // still takes completions in its first three quiet cycles, each firing at once, and every job
  // whose last result left before it must have been counted by then. DONE_COUNT and LAST_TAG
  // restart at the edge that ends the fourth quiet cycle. States that differ in the timer alone are
  // kept as one, with the timer's least and greatest value.
  localparam longint DELAY_FIRST_PS = 1;
  localparam longint DELAY_LAST_PS = 16 * 2 * HCLK_HALF_PS;
  localparam int MAX_MODEL_STATES = 64;
  localparam logic [18:0] TAG_UNKNOWN = 19'h40000;

  typedef struct packed {
    logic [3:0] pending;
    logic [13:0] timer_low;
    logic [13:0] timer_high;
    logic job_done;
    logic [15:0] done_count;
    logic [31:0] done_index;
    logic quiet;
    logic [2:0] quiet_cycles;
    logic tag_known;
    logic [17:0] last_tag;
    logic [31:0] delay_low;
    logic [31:0] delay_high;
  } coalesce_state_t;

  coalesce_state_t model_states[$];
  logic [3:0] model_count = 4'd1;
  logic [7:0] model_timeout = 8'd0;
  logic [3:0] model_irq_enable = 4'd0;
  longint arrival_edges[$];
  longint arrival_ps[$];
  logic [18:0] arrival_tags[$];
  logic [18:0] next_arrival_tag = TAG_UNKNOWN;
  longint delay_low = DELAY_FIRST_PS;
  longint delay_high = DELAY_LAST_PS;
  bit arrival_hold = 1'b0;
  bit fabric_in_reset = 1'b0;
  bit fabric_reset_alone = 1'b0;
  int core_reset_age = 1000;
  bit irq_previous = 1'b0;
  longint irq_set_edges[$];
  longint irq_clear_edges[$];
  int model_state_peak = 0;

  // Jobs that a fabric reset alone finds in the core finish uncounted; the hold ends with
  // CTRL.RESTART or a core reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      arrival_hold = 1'b0;
    end else if (!core_in_reset() && east_valid === 1'b1 && east_last === 1'b1 && !arrival_hold) begin
      arrival_edges.push_back(hclk_index($realtime));
      arrival_ps.push_back(time_ps($realtime));
      arrival_tags.push_back(next_arrival_tag);
      next_arrival_tag = TAG_UNKNOWN;
    end
  end

  // Time of rising hclk edge n in ps
  function automatic longint edge_ps(longint n);
    return 733 + n * 2 * HCLK_HALF_PS;
  endfunction

  // First hclk edge at or after t ps
  function automatic longint edge_from_ps(longint t);
    longint n;
    n = (t - 733) / (2 * HCLK_HALF_PS);
    while (edge_ps(n) < t) begin
      n++;
    end
    while (edge_ps(n - 1) >= t) begin
      n--;
    end
    return n;
  endfunction

  // The edge that ends the completion of a job whose last result left at t ps, with the delay
  // learnt so far. exact is clear while that delay still allows two edges; the earlier is given.
  function automatic longint predict_completion(longint t, output bit exact);
    longint first;
    longint last;
    first = edge_from_ps(t + delay_low);
    last = edge_from_ps(t + delay_high);
    if (edge_ps(last) == t + delay_high) begin
      last++;
    end
    exact = first == last;
    return first;
  endfunction

  // Whether a state agrees with irq and with a read that ends in this cycle
  function automatic bit coalesce_agrees(coalesce_state_t state, bit read_end);
    if (model_irq_enable[0] && state.job_done && irq !== 1'b1) begin
      return 1'b0;
    end
    if (model_irq_enable == 4'b0001 && irq !== state.job_done) begin
      return 1'b0;
    end
    if (read_end) begin
      case (mon_data_addr)
        ADDR_IRQ_STATUS: return ahb_hrdata[0] === state.job_done;
        ADDR_DONE_COUNT: return ahb_hrdata[15:0] === state.done_count;
        ADDR_LAST_TAG: return !state.tag_known || ahb_hrdata === {14'd0, state.last_tag};
        ADDR_IRQ_COALESCE: return ahb_hrdata[19:16] === state.pending;
        ADDR_STATUS: return ahb_hrdata[ST_CORE_RESET] === 1'b1 || !state.quiet || rst_n;
        default: ;
      endcase
    end
    return 1'b1;
  endfunction

  // States alike but for the timer and with touching delay ranges merge into one
  function automatic void add_state(ref coalesce_state_t states[$], input coalesce_state_t state);
    foreach (states[i]) begin
      coalesce_state_t other;
      other = states[i];
      other.timer_low = state.timer_low;
      other.timer_high = state.timer_high;
      other.delay_low = state.delay_low;
      other.delay_high = state.delay_high;
      if (other == state && state.delay_low <= states[i].delay_high + 1
          && states[i].delay_low <= state.delay_high + 1) begin
        if (state.timer_low < states[i].timer_low) begin
          states[i].timer_low = state.timer_low;
        end
        if (state.timer_high > states[i].timer_high) begin
          states[i].timer_high = state.timer_high;
        end
        if (state.delay_low < states[i].delay_low) begin
          states[i].delay_low = state.delay_low;
        end
        if (state.delay_high > states[i].delay_high) begin
          states[i].delay_high = state.delay_high;
        end
        return;
      end
    end
    states.push_back(state);
  endfunction

  // The states after an edge, with a completion or the start of CORE_RESET in its cycle or not
  function automatic void coalesce_step(ref coalesce_state_t states[$], input coalesce_state_t state,
                                        input bit completion, input bit quiet_start, input bit clear);
    coalesce_state_t next;
    int sum;
    int limit;
    bit run;
    bit fire;
    sum = int'(state.pending) + int'(completion);
    limit = 64 * int'(model_timeout);
    run = model_timeout != 8'd0 && state.pending != 4'd0;
    fire = sum >= (model_count == 4'd0 ? 1 : int'(model_count))
           || (run && int'(state.timer_low) >= limit)
           || ((state.quiet || quiet_start) && sum != 0);
    next = state;
    if (completion) begin
      logic [18:0] tag;
      tag = arrival_tags[state.done_index];
      next.done_count = state.done_count + 16'd1;
      next.done_index = state.done_index + 1;
      next.tag_known = !tag[18];
      next.last_tag = tag[17:0];
    end
    if (quiet_start) begin
      next.quiet = 1'b1;
      next.quiet_cycles = 3'd1;
    end else if (state.quiet && state.quiet_cycles < 3'd4) begin
      next.quiet_cycles = state.quiet_cycles + 3'd1;
      if (state.quiet_cycles == 3'd3) begin
        next.done_count = 16'd0;
        next.done_index = 32'(arrival_edges.size());
        next.tag_known = 1'b1;
        next.last_tag = 18'd0;
      end
    end
    if (fire || (run && int'(state.timer_high) >= limit)) begin
      next.pending = 4'd0;
      next.timer_low = 14'd0;
      next.timer_high = 14'd0;
      next.job_done = 1'b1;
      add_state(states, next);
    end
    if (!fire) begin
      next.pending = 4'(sum);
      next.job_done = state.job_done && !clear;
      if (run) begin
        next.timer_low = state.timer_low + 14'd1;
        next.timer_high = int'(state.timer_high) >= limit ? 14'(limit) : state.timer_high + 14'd1;
      end else begin
        next.timer_low = 14'd0;
        next.timer_high = 14'd0;
      end
      add_state(states, next);
    end
  endfunction


  // The states after an edge, split where the delay range allows the next completion to end in this
  // cycle or later
  function automatic void coalesce_branch(ref coalesce_state_t states[$], input coalesce_state_t state,
                                          input longint edge_now, input bit completion_open,
                                          input bit quiet_start, input bit clear);
    coalesce_state_t split;
    longint arrival;
    longint now_low;
    longint now_high;
    if (!completion_open || state.done_index >= arrival_ps.size()) begin
      coalesce_step(states, state, 1'b0, quiet_start, clear);
      return;
    end
    arrival = arrival_ps[state.done_index];
    now_low = edge_ps(edge_now - 1) - arrival;
    now_high = edge_ps(edge_now) - arrival;
    split = state;
    if (now_low > longint'(split.delay_low)) begin
      split.delay_low = 32'(now_low);
    end
    if (now_high < longint'(split.delay_high)) begin
      split.delay_high = 32'(now_high);
    end
    if (split.delay_low <= split.delay_high) begin
      coalesce_step(states, split, 1'b1, quiet_start, clear);
    end
    split = state;
    if (now_high > longint'(split.delay_low)) begin
      split.delay_low = 32'(now_high);
    end
    if (split.delay_low <= split.delay_high) begin
      coalesce_step(states, split, 1'b0, quiet_start, clear);
    end
  endfunction

  function automatic string describe_states(coalesce_state_t states[$]);
    string text;
    text = "";
    foreach (states[i]) begin
      if (i < 4) begin
        text = {text, $sformatf(" {pending %0d timer %0d to %0d job_done %b done_count %0d last_tag %s quiet %b quiet_edges %0d delay %0d to %0d ps}",
                                states[i].pending, states[i].timer_low, states[i].timer_high, states[i].job_done,
                                states[i].done_count, states[i].tag_known ? $sformatf("0x%0h", states[i].last_tag) : "?",
                                states[i].quiet, states[i].quiet_cycles, states[i].delay_low, states[i].delay_high)};
      end
    end
    return text;
  endfunction

  always @(posedge hclk) begin
    longint edge_now;
    bit data_end;
    bit write_end;
    bit read_end;
    bit clear;
    bit status_read;
    coalesce_state_t kept[$];
    coalesce_state_t next_states[$];
    coalesce_state_t fallback[$];
    edge_now = hclk_index($realtime);
    kept.delete();
    next_states.delete();
    fallback.delete();
    if (!rst_n) begin
      core_reset_age = 0;
    end else if (core_reset_age < 1000) begin
      core_reset_age++;
    end

    if (!hresetn) begin
      if (!fabric_in_reset) begin
        fabric_reset_alone = 1'b1;
      end
      fabric_in_reset = 1'b1;
      if (!rst_n) begin
        fabric_reset_alone = 1'b0;
      end
      arrival_hold = fabric_reset_alone;
      model_count = 4'd1;
      model_timeout = 8'd0;
      model_irq_enable = 4'd0;
      model_states.delete();
      model_states.push_back('{pending: 4'd0, timer_low: 14'd0, timer_high: 14'd0, job_done: 1'b0, done_count: 16'd0,
                               done_index: 32'(arrival_edges.size()), quiet: 1'b0, quiet_cycles: 3'd0,
                               tag_known: 1'b1, last_tag: 18'd0, delay_low: 32'(delay_low),
                               delay_high: 32'(delay_high)});
      irq_previous = 1'b0;
    end else if (model_states.size() > 0) begin
      fabric_in_reset = 1'b0;
      if (irq === 1'b1 && !irq_previous) begin
        irq_set_edges.push_back(edge_now - 1);
      end
      if (irq !== 1'b1 && irq_previous) begin
        irq_clear_edges.push_back(edge_now - 1);
      end
      irq_previous = irq === 1'b1;

      // what the cycle showed
      data_end = mon_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && mon_data_size == 3'd2;
      write_end = data_end && mon_data_write;
      read_end = data_end && !mon_data_write;
      clear = write_end && mon_data_addr == ADDR_IRQ_STATUS && ahb_hwdata[0];
      status_read = read_end && mon_data_addr == ADDR_STATUS;
      if (read_end && mon_data_addr == ADDR_IRQ_COALESCE
          && {ahb_hrdata[31:20], ahb_hrdata[15:0]} !== {12'd0, model_timeout, 4'd0, model_count}) begin
        fail($sformatf("IRQ_COALESCE read 0x%08h, expected TIMEOUT %0d and COUNT %0d", ahb_hrdata,
                       model_timeout, model_count));
      end
      foreach (model_states[i]) begin
        if (coalesce_agrees(model_states[i], read_end)) begin
          kept.push_back(model_states[i]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("coalescing model: irq %b%s disagrees with every state:%s", irq,
                       read_end ? $sformatf(" and read of 0x%03h giving 0x%08h", mon_data_addr, ahb_hrdata) : "",
                       describe_states(model_states)));
        kept = model_states;
      end

      // Every timing of completions and of the core reset that is still open. A state that is not
      // quiet in a cycle whose STATUS read shows CORE_RESET must be in its first quiet cycle. Both
      // ends of a delay range are closed, so a delay that puts a completion exactly on an edge
      // allows either cycle, whichever way the simulator orders the two clocks there.
      foreach (kept[i]) begin
        coalesce_state_t state;
        state = kept[i];
        coalesce_step(fallback, state, 1'b0, 1'b0, clear);
        if (state.quiet && state.quiet_cycles == 3'd3 && state.done_index < arrival_ps.size()) begin
          continue;
        end
        if (state.quiet || !status_read || ahb_hrdata[ST_CORE_RESET] !== 1'b1) begin
          coalesce_branch(next_states, state, edge_now, !state.quiet || state.quiet_cycles < 3'd3, 1'b0, clear);
        end
        if (!state.quiet && core_reset_age <= 8 && (!status_read || ahb_hrdata[ST_CORE_RESET] === 1'b1)) begin
          coalesce_branch(next_states, state, edge_now, 1'b1, 1'b1, clear);
        end
      end
      if (next_states.size() == 0) begin
        fail($sformatf("coalescing model: no state left, a completion off the crossing delay of %0d to %0d ps, a job left uncounted by a core reset or CORE_RESET out of place:%s",
                       delay_low, delay_high, describe_states(model_states)));
        next_states = fallback;
      end
      if (core_reset_age >= 48) begin
        kept = next_states;
        next_states.delete();
        foreach (kept[i]) begin
          coalesce_state_t state;
          state = kept[i];
          state.quiet = 1'b0;
          state.quiet_cycles = 3'd0;
          add_state(next_states, state);
        end
      end
      if (next_states.size() > MAX_MODEL_STATES) begin
        fail($sformatf("coalescing model: %0d open states", next_states.size()));
        next_states = next_states[0:MAX_MODEL_STATES - 1];
      end
      if (next_states.size() > model_state_peak) begin
        model_state_peak = next_states.size();
      end
      model_states = next_states;
      delay_low = DELAY_LAST_PS;
      delay_high = DELAY_FIRST_PS;
      foreach (model_states[i]) begin
        if (longint'(model_states[i].delay_low) < delay_low) begin
          delay_low = model_states[i].delay_low;
        end
        if (longint'(model_states[i].delay_high) > delay_high) begin
          delay_high = model_states[i].delay_high;
        end
      end
      if ($test$plusargs("model_trace") && (model_states.size() > 1 || edge_now % 50 == 0)) begin
        $display("TRACE edge %0d arrivals %0d states %0d:%s", edge_now, arrival_edges.size(), model_states.size(), describe_states(model_states));
      end

      // register writes take effect at the edge that ends their data phase
      if (write_end && mon_data_addr == ADDR_IRQ_COALESCE) begin
        model_count = ahb_hwdata[3:0];
        model_timeout = ahb_hwdata[15:8];
      end
      if (write_end && mon_data_addr == ADDR_IRQ_ENABLE) begin
        model_irq_enable = ahb_hwdata[3:0];
      end
      if (write_end && mon_data_addr == ADDR_CTRL && ahb_hwdata[1]) begin
        arrival_hold = 1'b0;
      end
    end
  end

  // queue-space model

  // The fabric side's queue level and CORE_RESET show at the ports only through STATUS reads, DESC_HI
  // answers and QUEUE_SPACE itself. The model keeps every view that the rules allow: a pop in any
  // cycle once CTRL.ENABLE has been set, CORE_RESET rising while rst_n is low or just after and
  // falling once the core has left reset, and the queue emptied while CORE_RESET reads one. Each
  // state holds the view in the cycle that the next edge ends. Reads, DESC_HI answers and irq drop
  // the states that they contradict, so with STATUS read in every cycle around a pop or the end of
  // a core reset one state is left and the event is checked to the exact cycle.
  localparam int MAX_SPACE_STATES = 128;
  localparam logic [1:0] ANSWER_NONE = 2'd0;
  localparam logic [1:0] ANSWER_OKAY = 2'd1;
  localparam logic [1:0] ANSWER_ERROR = 2'd2;

  typedef struct packed {
    logic [3:0] level;
    logic core_reset;
    logic was_full;
    logic queue_space;
    logic [1:0] answer;
  } space_state_t;

  space_state_t space_states[$];
  logic [3:0] space_irq_enable = 4'd0;
  bit pops_possible = 1'b0;
  int rst_low_edges = 0;
  int space_state_peak = 0;

  function automatic void add_space_state(ref space_state_t states[$], input space_state_t state);
    foreach (states[i]) begin
      if (states[i] == state) begin
        return;
      end
    end
    states.push_back(state);
  endfunction

  function automatic bit space_agrees(space_state_t state, bit read_end);
    if (state.answer != ANSWER_NONE && (state.answer == ANSWER_ERROR) !== (ahb_hresp === 1'b1)) begin
      return 1'b0;
    end
    if (space_irq_enable[3] && state.queue_space && irq !== 1'b1) begin
      return 1'b0;
    end
    if (space_irq_enable == 4'b1000 && irq !== state.queue_space) begin
      return 1'b0;
    end
    if (read_end) begin
      case (mon_data_addr)
        ADDR_IRQ_STATUS: return ahb_hrdata[3] === state.queue_space;
        ADDR_STATUS: return ahb_hrdata[11:8] === state.level && ahb_hrdata[ST_QUEUE_FULL] === (state.level == 4'd8)
                            && ahb_hrdata[ST_QUEUE_EMPTY] === (state.level == 4'd0)
                            && ahb_hrdata[ST_CORE_RESET] === state.core_reset;
        default: ;
      endcase
    end
    return 1'b1;
  endfunction

  function automatic string describe_space(space_state_t states[$]);
    string text;
    text = "";
    foreach (states[i]) begin
      if (i < 6) begin
        text = {text, $sformatf(" {level %0d core_reset %b was_full %b queue_space %b answer %0d}", states[i].level,
                                states[i].core_reset, states[i].was_full, states[i].queue_space, states[i].answer)};
      end
    end
    return text;
  endfunction

  always @(posedge hclk) begin
    bit data_end;
    bit write_end;
    bit read_end;
    bit check_end;
    bit valid;
    bit clear;
    bit rise_allowed;
    bit rise_forced;
    bit fall_allowed;
    bit fall_forced;
    space_state_t kept[$];
    space_state_t next_states[$];
    kept.delete();
    next_states.delete();
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;

    if (!hresetn) begin
      // a fabric reset clears both bits and the record and empties the queue
      pops_possible = 1'b0;
      space_irq_enable = 4'd0;
      foreach (space_states[i]) begin
        add_space_state(next_states, '{level: 4'd0, core_reset: space_states[i].core_reset, was_full: 1'b0,
                                       queue_space: 1'b0, answer: ANSWER_NONE});
      end
      if (next_states.size() == 0) begin
        add_space_state(next_states, '{level: 4'd0, core_reset: !rst_n, was_full: 1'b0, queue_space: 1'b0,
                                       answer: ANSWER_NONE});
      end
      space_states = next_states;
    end else if (space_states.size() > 0) begin
      data_end = mon_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && mon_data_size == 3'd2;
      write_end = data_end && mon_data_write;
      read_end = data_end && !mon_data_write;
      clear = write_end && mon_data_addr == ADDR_IRQ_STATUS && ahb_hwdata[3];
      check_end = mon_data_phase && mon_data_write && mon_data_decided && !mon_waited && mon_data_size == 3'd2
                  && mon_data_addr == ADDR_DESC_HI;
      valid = ahb_hwdata[4:0] != 5'd0 && ahb_hwdata[4:0] <= 5'd21 && ahb_hwdata[18:5] != 14'd0;
      if (read_end && mon_data_addr == ADDR_IRQ_ENABLE && ahb_hrdata !== {28'd0, space_irq_enable}) begin
        fail($sformatf("IRQ_ENABLE read 0x%08h, expected 0x%0h", ahb_hrdata, space_irq_enable));
      end
      foreach (space_states[i]) begin
        if (space_agrees(space_states[i], read_end)) begin
          kept.push_back(space_states[i]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("queue-space model: irq %b%s%s disagrees with every state:%s", irq,
                       read_end ? $sformatf(", read of 0x%03h giving 0x%08h", mon_data_addr, ahb_hrdata) : "",
                       ahb_hresp === 1'b1 ? ", ERROR" : "", describe_space(space_states)));
        kept = space_states;
      end

      // CORE_RESET reads one from at most four cycles after rst_n falls until at most five after the
      // core leaves reset; both bounds are taken with margin.
      rise_allowed = !rst_n || core_reset_age <= 8;
      rise_forced = rst_low_edges >= 6;
      fall_allowed = !core_in_reset();
      fall_forced = !core_in_reset() && hclk_edge - core_leave_hclk_edge > 8;
      foreach (kept[i]) begin
        space_state_t state;
        space_state_t next;
        bit full;
        bit taken;
        state = kept[i];
        full = state.level == 4'd8;
        taken = check_end && valid && !full && !state.core_reset;
        next.was_full = full || (state.was_full && state.core_reset);
        next.queue_space = (state.queue_space && !clear) || (state.was_full && !full && !state.core_reset);
        next.answer = !check_end ? ANSWER_NONE : (taken ? ANSWER_OKAY : ANSWER_ERROR);
        for (int reset_next = 0; reset_next < 2; reset_next++) begin
          if (reset_next == 1 && (state.core_reset ? fall_forced : (!rise_allowed && !rise_forced))) begin
            continue;
          end
          if (reset_next == 0 && (state.core_reset ? !fall_allowed : rise_forced)) begin
            continue;
          end
          next.core_reset = 1'(reset_next);
          for (int pop = 0; pop < 2; pop++) begin
            if (pop == 1 && (!pops_possible || state.level == 4'd0)) begin
              continue;
            end
            next.level = state.level + 4'(taken) - 4'(pop);
            if (!state.core_reset || reset_next == 1) begin
              add_space_state(next_states, next);
            end
            if (state.core_reset) begin
              next.level = 4'd0;
              add_space_state(next_states, next);
            end
          end
        end
      end
      if (next_states.size() == 0) begin
        fail($sformatf("queue-space model: no state left, CORE_RESET out of place:%s", describe_space(kept)));
        next_states = kept;
      end
      if (next_states.size() > MAX_SPACE_STATES) begin
        fail($sformatf("queue-space model: %0d open states", next_states.size()));
        next_states = next_states[0:MAX_SPACE_STATES - 1];
      end
      if (next_states.size() > space_state_peak) begin
        space_state_peak = next_states.size();
      end
      space_states = next_states;
      if ($test$plusargs("space_trace")) begin
        $display("SPACE %0.3f rst_n %b hresp %b check %b states %0d:%s", $realtime, rst_n, ahb_hresp, check_end, space_states.size(), describe_space(space_states));
      end
      if (write_end && mon_data_addr == ADDR_CTRL && ahb_hwdata[0]) begin
        pops_possible = 1'b1;
      end
      if (write_end && mon_data_addr == ADDR_IRQ_ENABLE) begin
        space_irq_enable = ahb_hwdata[3:0];
      end
    end
  end

  // Whether the model has settled on one state
  function automatic bit model_exact();
    return model_states.size() == 1;
  endfunction

  // bring-up, configuration and jobs

  logic [17:0] last_pushed_lo = '0;

  // Both resets from the start; the fabric leaves reset first, so the core does not halt
  task automatic power_up();
    repeat (8) hclk_tick();
    hresetn = 1'b1;
    repeat (6) hclk_tick();
    #0.37;
    rst_n = 1'b1;
    wait (rst_rise_edges >= 2);
    repeat (4) @(posedge hclk);
  endtask

  task automatic write_weights(int slot);
    for (int l = 0; l < 14; l++) begin
      bus_add(1'b1, ADDR_WEIGHT + 12'(4 * l), slot < 0 ? RESET_WEIGHTS[l] : case_weights[slot][l]);
    end
    bus_run();
  endtask

  task automatic configure(int weight_slot, logic [3:0] part_mask, logic [2:0] irq_enable,
                           bit enable = 1'b1);
    if (weight_slot >= 0) begin
      write_weights(weight_slot);
    end
    bus_add(1'b1, ADDR_PART_MASK, {28'd0, part_mask});
    bus_add(1'b1, ADDR_IRQ_ENABLE, {29'd0, irq_enable});
    bus_add(1'b1, ADDR_CTRL, {31'd0, enable});
    bus_run();
    smp_history.delete();
    spacing_parts = popcount14({10'd0, part_mask});
  endtask

  // Queues the words of a job for the sources and its results for the checker. Mask selects
  // symbols of the job's own mask, so a short job can be cut from a long one; the bench then
  // expects east_last on the last RE that it queued. A non-zero cut keeps the job's first cut RBs
  // alone, since every RE depends only on its own RB's noise and its own subcarrier.
  // bad_last 1 drops west_est_last from the job's last word, and 2 moves it one word early,
  // which gives two wrong words in a row.
  function automatic void queue_job(int job, logic [13:0] mask, int bad_last = 0,
                                    bit expect_results = 1'b1, int cut = 0);
    int rbs;
    int kept;
    int rank;
    int words;
    int first;
    int queued;
    rbs = job_rbs(job);
    kept = cut > 0 && cut < rbs ? cut : rbs;
    words = 50 * kept;
    for (int w = 0; w < words; w++) begin
      int entry;
      bit last;
      entry = job_est_base[job] + (w < 2 * kept ? w : w - 2 * kept + 2 * rbs);
      case (bad_last)
        1: last = 1'b0;
        2: last = w == words - 2;
        default: last = w == words - 1;
      endcase
      if (last != est_mem[entry][262]) begin
        entry |= FLIP_LAST;
      end
      if ((bad_last == 1 && w == words - 1) || (bad_last == 2 && w >= words - 2)) begin
        entry |= WATCH_TAKE;
      end
      est_q.push_back(entry);
    end
    rank = 0;
    queued = 0;
    first = exp_q.size();
    for (int l = 0; l < 14; l++) begin
      if (job_mask(job)[l]) begin
        if (mask[l]) begin
          for (int re = 0; re < 12 * kept; re++) begin
            int index;
            index = job_smp_base[job] + 12 * rbs * rank + re;
            smp_q.push_back(queued == 0 ? index | JOB_START : index);
            queued++;
            if (expect_results) begin
              exp_q.push_back(index);
            end
          end
        end
        rank++;
      end
    end
    if (expect_results && exp_q.size() > first) begin
      int final_entry;
      final_entry = exp_q.size() - 1;
      exp_q[first] = exp_q[first] | JOB_START;
      exp_q[final_entry] = exp_q[final_entry] | EXPECT_LAST;
    end
  endfunction

  function automatic logic [31:0] desc_lo_of(int job, logic [7:0] tag);
    return {job_lo[job][31:8], tag};
  endfunction

  function automatic logic [31:0] desc_hi_of(int job, logic [13:0] mask, int cut = 0);
    return {13'd0, mask, cut > 0 && cut < job_rbs(job) ? 5'(cut) : job_hi[job][4:0]};
  endfunction

  task automatic push_job(int job, logic [13:0] mask, logic [7:0] tag, int bad_last = 0, int cut = 0);
    logic [31:0] lo;
    lo = desc_lo_of(job, tag);
    bus_add(1'b1, ADDR_DESC_LO, lo);
    bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, mask, cut));
    bus_run();
    queue_job(job, mask, bad_last, 1'b1, cut);
    last_pushed_lo = lo[17:0];
  endtask

  // Waits until every queued word is taken and every expected result has left
  task automatic wait_drained(longint limit_cycles = 100000);
    longint start;
    start = clk_cycle;
    while ((exp_q.size() > 0 || est_q.size() > 0 || smp_q.size() > 0)
           && clk_cycle - start < limit_cycles) begin
      @(posedge clk);
    end
    if (exp_q.size() > 0 || est_q.size() > 0 || smp_q.size() > 0) begin
      fail($sformatf("stalled: %0d estimate words, %0d sample words and %0d results outstanding",
                     est_q.size(), smp_q.size(), exp_q.size()));
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_results(longint count, longint limit_cycles = 200000);
    longint start;
    start = clk_cycle;
    while (results < count && clk_cycle - start < limit_cycles) begin
      @(posedge clk);
    end
  endtask

  // Queue level now, from STATUS
  task automatic queue_level(output int level);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    level = int'(status[11:8]);
  endtask


  // Waits until no west word is taken and no result leaves for a while
  task automatic wait_quiet(int quiet_cycles, longint limit_cycles = 200000);
    longint start;
    longint mark;
    start = clk_cycle;
    mark = clk_cycle;
    while (clk_cycle - mark < quiet_cycles && clk_cycle - start < limit_cycles) begin
      longint est_before;
      longint smp_before;
      longint results_before;
      est_before = est_taken;
      smp_before = smp_taken;
      results_before = results;
      @(posedge clk);
      if (est_taken != est_before || smp_taken != smp_before || results != results_before) begin
        mark = clk_cycle;
      end
    end
  endtask

  // dispatch slots

  // west_smp_ready may rise only at the first cycle of an 8-cycle slot
  longint last_smp_ready_cycle = -1;

  always @(posedge clk) begin
    if (core_in_reset()) begin
      last_smp_ready_cycle <= -1;
    end else if (west_smp_ready === 1'b1) begin
      if (last_smp_ready_cycle >= 0 && (clk_cycle - last_smp_ready_cycle) % 8 != 0) begin
        fail($sformatf("west_smp_ready high %0d cycles after its last high cycle",
                       clk_cycle - last_smp_ready_cycle));
      end
      last_smp_ready_cycle <= clk_cycle;
    end
  end

  // tests

  int main_slot = -1;
  int other_slot = -1;

  // Back-to-back jobs of the main case with no source stalls
  task automatic test_workload();
    longint span;
    real cycles_per_re;
    configure(-1, 4'hf, 3'b001, 1'b0);
    for (int j = 0; j < case_jobs[main_slot]; j++) begin
      int job;
      job = case_first_job[main_slot] + j;
      push_job(job, job_mask(job), 8'(j + 1));
    end
    reg_expect(ADDR_STATUS, status_word(1'b0, case_jobs[main_slot]), STATUS_MASK);
    if (est_taken != 0 || smp_taken != 0) begin
      fail("words taken with CTRL.ENABLE clear");
    end
    clear_result_stats();
    reg_write(ADDR_CTRL, 32'd1);
    wait_results(1);
    reg_expect(ADDR_STATUS, 32'(1 << ST_BUSY), 32'((1 << ST_BUSY) | (1 << ST_HALTED) | (1 << ST_CORE_RESET)));
    wait_drained();
    span = last_result_cycle - first_result_cycle;
    cycles_per_re = results > 1 ? real'(span) / real'(results - 1) : 0.0;
    $display("FIGURE cycles_per_re %0.3f", cycles_per_re);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (cycles_per_re > 8.0) begin
      fail($sformatf("%0.3f cycles per RE, more than 8", cycles_per_re));
    end
    reg_expect(ADDR_DONE_COUNT, 32'(case_jobs[main_slot]));
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    check_irq(3'b001);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(3'b000);
  endtask

  // Configured and enabled, with words waiting on both streams but no job
  task automatic test_idle();
    int job;
    configure(-1, 4'hf, 3'b111);
    wait_config();
    job = case_first_job[main_slot];
    queue_job(job, job_mask(job), 0, 1'b0);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (3000) @(posedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (est_taken != 0 || smp_taken != 0) begin
      fail($sformatf("idle engine took %0d estimate and %0d sample words", est_taken, smp_taken));
    end
    if (results != 0) begin
      fail("idle engine sent results");
    end
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    reg_expect(ADDR_DONE_COUNT, 32'd0);
    reg_expect(ADDR_LAST_TAG, 32'd0);
    reg_expect(ADDR_BIST_STATUS, 32'd0);
    check_irq(3'b000);
    flush_streams();
  endtask

  // One partition, then two, then none
  task automatic test_one_part();
    int job;
    real cycles_per_re;
    job = case_first_job[main_slot];

    configure(-1, 4'b0001, 3'b000);
    smp_gap_track = 1'b1;
    smp_gap_first = 1'b1;
    smp_gap_count = 0;
    spacing_parts = 1;
    clear_result_stats();
    push_job(job, job_mask(job), 8'h11);
    $display("FIGURE one_part_start_ns %0d", longint'($realtime));
    wait_drained();
    $display("FIGURE one_part_end_ns %0d", longint'($realtime));
    cycles_per_re = results > 1 ? real'(last_result_cycle - first_result_cycle) / real'(results - 1) : 0.0;
    $display("FIGURE one_part_cycles_per_re %0.3f", cycles_per_re);
    if (smp_gap_min != RE_INTERVAL || smp_gap_max != RE_INTERVAL) begin
      fail($sformatf("one partition: samples %0d to %0d cycles apart, expected %0d", smp_gap_min,
                     smp_gap_max, RE_INTERVAL));
    end

    // partitions 1 and 3
    reg_write(ADDR_PART_MASK, 32'b1010);
    smp_history.delete();
    spacing_parts = 2;
    clear_result_stats();
    push_job(job, job_mask(job), 8'h12);
    wait_drained();
    cycles_per_re = results > 1 ? real'(last_result_cycle - first_result_cycle) / real'(results - 1) : 0.0;
    if (cycles_per_re > RE_INTERVAL / 2 + 0.5) begin
      fail($sformatf("two partitions: %0.3f cycles per RE, expected %0d", cycles_per_re, RE_INTERVAL / 2));
    end
    spacing_parts = 0;
    smp_gap_track = 1'b0;
    reg_expect(ADDR_DONE_COUNT, 32'd2);
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});

    // an empty mask stops dispatch
    reg_write(ADDR_PART_MASK, 32'd0);
    push_job(job, job_mask(job), 8'h13);
    repeat (2000) @(posedge clk);
    if (smp_q.size() != 12 * job_rbs(job) * popcount14(job_mask(job))) begin
      fail("sample words taken with PART_MASK zero");
    end
    reg_expect(ADDR_DONE_COUNT, 32'd2);
    flush_streams();
    drop_in_flight();
  endtask

  // Core reset in mid-traffic, with non-default weights and partition mask
  task automatic test_core_reset();
    int job;
    int level;
    int hit;
    longint fall_edge;
    longint est_before;
    longint smp_before;
    job = case_first_job[main_slot];
    configure(main_slot, 4'b0101, 3'b001);

    // eleven short jobs: queue pointers wrapped and a count of several Gray bits
    for (int n = 0; n < 11; n++) begin
      push_job(job, lowest_symbol(job_mask(job)), 8'(8'h10 + n));
      if (n == 5) begin
        wait_drained();
      end
    end
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'd11);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(3'b000);

    // two completions pending when the core reset comes
    reg_write(ADDR_IRQ_COALESCE, 32'h8);
    for (int n = 0; n < 2; n++) begin
      push_job(job, lowest_symbol(job_mask(job)), 8'(8'h1b + n));
    end
    wait_done_count(16'd13);
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(2, 0, 8));
    check_irq(3'b000);

    for (int n = 0; n < 4; n++) begin
      push_job(job, job_mask(job), 8'(8'h21 + n));
    end

    // REs in flight and a queue behind them
    wait_results(results + 20);
    queue_level(level);
    if (level < 1) begin
      fail("queue empty before the core reset");
    end
    if (smp_time_q.size() == 0) begin
      fail("no RE in flight before the core reset");
    end

    // STATUS read in every cycle while rst_n falls
    irq_set_edges.delete();
    fork
      bus_poll(ADDR_STATUS, 32'h1, 32'h1, 16, hit);
      begin
        repeat (3) @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        fall_edge = hclk_edge;
        drop_in_flight();
        est_before = est_taken;
        smp_before = smp_taken;
      end
    join

    // JOB_DONE for the pending completions at the end of the first cycle with CORE_RESET
    if (hit <= 0 || bus_done[hit - 1].data_end + 1 != bus_done[hit].data_end) begin
      fail("first cycle with CORE_RESET not seen");
    end else if (irq_set_edges.size() != 1 || irq_set_edges[0] != bus_done[hit].data_end) begin
      fail("core reset with two pending: JOB_DONE not set at the end of the first CORE_RESET cycle");
    end
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 0, 8));

    // CORE_RESET within four hclk cycles, then a push and a BIST start answer ERROR
    for (int n = 0; n < 8; n++) begin
      bus_add(1'b0, ADDR_STATUS);
    end
    bus_run();
    foreach (bus_done[i]) begin
      if (bus_done[i].addr_edge >= fall_edge + 4 && !bus_done[i].rdata[ST_CORE_RESET]) begin
        fail($sformatf("CORE_RESET low %0d hclk edges after rst_n fell",
                       bus_done[i].addr_edge - fall_edge + 1));
      end
    end
    bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, 8'h2f));
    bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, job_mask(job)), 1'b1);
    bus_add(1'b1, ADDR_BIST_CTRL, 32'h1, 1'b1);
    bus_run();
    reg_expect(ADDR_PART_MASK, 32'b0101);
    repeat (10) @(posedge clk);

    // rst_n holds the core in reset in test mode too
    test_mode = 1'b1;
    repeat (10) @(posedge clk);
    test_mode = 1'b0;
    repeat (20) @(posedge clk);

    // release, with STATUS reads from the first hclk cycle on
    hclk_tick();
    rst_n = 1'b1;
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 8));
    for (int n = 0; n < 10; n++) begin
      bus_add(1'b0, ADDR_STATUS);
    end
    bus_run(1'b1);
    foreach (bus_done[i]) begin
      if (bus_done[i].addr_edge >= core_leave_hclk_edge + 5 && bus_done[i].rdata[ST_CORE_RESET]) begin
        fail($sformatf("CORE_RESET high %0d hclk edges after the core left reset",
                       bus_done[i].addr_edge - core_leave_hclk_edge + 1));
      end
    end
    wait_config();
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    reg_expect(ADDR_DONE_COUNT, 32'd0);
    reg_expect(ADDR_LAST_TAG, 32'd0);
    reg_expect(ADDR_PART_MASK, 32'b0101);
    check_irq(3'b001);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(3'b000);
    bus_add(1'b1, ADDR_IRQ_COALESCE, IRQ_COALESCE_RESET);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, IRQ_COALESCE_RESET);
    bus_run();
    for (int l = 0; l < 14; l++) begin
      bus_add(1'b0, ADDR_WEIGHT + 12'(4 * l), 32'd0, 1'b0, 1'b1, case_weights[main_slot][l]);
    end
    bus_run();

    // words of the dropped jobs still wait on the streams and must not be taken
    repeat (100) @(posedge clk);
    if (est_taken != est_before || smp_taken != smp_before) begin
      fail("west words taken after the core reset with no job pushed");
    end
    flush_streams();

    // a new job, exact with the kept weights and at the pace of two partitions
    clear_result_stats();
    smp_history.delete();
    spacing_parts = 2;
    push_job(job, job_mask(job), 8'h30);
    wait_drained();
    spacing_parts = 0;
    if (real'(last_result_cycle - first_result_cycle) / real'(results - 1) < RE_INTERVAL / 2 - 0.5) begin
      fail($sformatf("after the core reset, %0.3f cycles per RE with PART_MASK 0101",
                     real'(last_result_cycle - first_result_cycle) / real'(results - 1)));
    end
    reg_expect(ADDR_DONE_COUNT, 32'd1);
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
    check_irq(3'b001);
    test_space_core_reset(job);
  endtask

  // Registers at their reset values, apart from those listed in skip
  task automatic expect_reset_registers(bit halted, logic [15:0] skip_weights = '0);
    wait_config();
    bus_add(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE);
    bus_add(1'b0, ADDR_CTRL, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b0, ADDR_STATUS, 32'd0, 1'b0, 1'b1, status_word(1'b0, 0, halted), STATUS_MASK);
    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b0, ADDR_PART_MASK, 32'd0, 1'b0, 1'b1, 32'hf);
    bus_add(1'b0, ADDR_DONE_COUNT, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b0, ADDR_LAST_TAG, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b0, ADDR_DESC_LO, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b0, ADDR_DESC_HI, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, IRQ_COALESCE_RESET);
    bus_add(1'b0, ADDR_BIST_CTRL, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b0, ADDR_BIST_STATUS, 32'd0, 1'b0, 1'b1, 32'd0);
    for (int l = 0; l < 14; l++) begin
      if (!skip_weights[l]) begin
        bus_add(1'b0, ADDR_WEIGHT + 12'(4 * l), 32'd0, 1'b0, 1'b1, RESET_WEIGHTS[l]);
      end
    end
    bus_run();
  endtask

  // Fabric reset in mid-traffic, with the queue pointers wrapped
  task automatic test_fabric_reset();
    int job;
    int level;
    logic [13:0] one_symbol;
    longint est_before;
    longint smp_before;
    longint results_before;
    job = smallest_job(main_slot);
    one_symbol = lowest_symbol(job_mask(job));
    configure(-1, 4'hf, 3'b001);

    // short jobs move both queue pointers past two turns, the last six held by coalescing
    for (int batch = 0; batch < 3; batch++) begin
      if (batch == 2) begin
        reg_write(ADDR_IRQ_COALESCE, 32'h0000a50f);
      end
      for (int n = 0; n < 6; n++) begin
        push_job(job, one_symbol, 8'(6 * batch + n + 1));
      end
      wait_drained();
    end
    reg_expect(ADDR_DONE_COUNT, 32'd18);
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(6, 8'ha5, 15));

    // one long job taken and three behind it
    push_job(job, job_mask(job), 8'h40);
    for (int n = 0; n < 3; n++) begin
      push_job(job, one_symbol, 8'(8'h41 + n));
    end
    wait_results(results + 10);
    queue_level(level);
    if (level < 1) begin
      fail("queue empty before the fabric reset");
    end
    hclk_tick();
    hresetn = 1'b0;
    repeat (4) hclk_tick();

    // a write and a read from the first hclk cycle after the reset
    hresetn = 1'b1;
    bus_add(1'b1, ADDR_WEIGHT + 12'd20, 32'h0bad0123);
    bus_add(1'b0, ADDR_WEIGHT + 12'd20, 32'd0, 1'b0, 1'b1, 32'h0bad0123);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, IRQ_COALESCE_RESET);
    bus_run(1'b1);
    reg_expect(ADDR_DONE_COUNT, 32'd0);

    // the taken jobs run to their end uncounted, then the core halts
    wait_quiet(1500);
    if (!last_result_was_last) begin
      fail("results after the fabric reset stopped inside a job");
    end
    if (exp_q.size() > 0 && (exp_q[0] & JOB_START) == 0) begin
      fail("a job was cut short by the fabric reset");
    end
    $display("fabric reset: %0d results of dropped jobs not sent", exp_q.size());
    drop_in_flight();
    expect_reset_registers(1'b1, 16'h0020);
    est_before = est_taken;
    smp_before = smp_taken;
    results_before = results;
    repeat (300) @(posedge clk);
    if (est_taken != est_before || smp_taken != smp_before || results != results_before) begin
      fail("halted core took words or sent results");
    end

    // restart with fresh sources
    reg_write(ADDR_WEIGHT + 12'd20, RESET_WEIGHTS[5]);
    flush_streams();
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h1);
    wait_config();
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    reg_write(ADDR_IRQ_COALESCE, 32'h00003304);
    push_job(job, job_mask(job), 8'h50);
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'd1);
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(1, 8'h33, 4));

    // a second fabric reset on an idle core, with a read in the first cycle after it
    hclk_tick();
    hresetn = 1'b0;
    repeat (3) hclk_tick();
    hresetn = 1'b1;
    bus_add(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE);
    bus_add(1'b0, ADDR_DONE_COUNT, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_run(1'b1);
    expect_reset_registers(1'b1);
    reg_write(ADDR_CTRL, 32'h3);
    push_job(job, one_symbol, 8'h51);
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'd1);

    // a fabric reset that overlaps a core reset does not halt the core
    hclk_tick();
    hresetn = 1'b0;
    repeat (2) hclk_tick();
    #0.4;
    rst_n = 1'b0;
    drop_in_flight();
    repeat (3) hclk_tick();
    hresetn = 1'b1;
    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h00000305);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 3, 5));
    bus_add(1'b1, ADDR_IRQ_COALESCE, IRQ_COALESCE_RESET);
    bus_run(1'b1);
    repeat (2) hclk_tick();
    #0.3;
    rst_n = 1'b1;
    wait (rst_rise_edges >= 2);
    repeat (6) hclk_tick();
    expect_reset_registers(1'b0);
    reg_write(ADDR_CTRL, 32'h1);
    push_job(job, one_symbol, 8'h52);
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'd1);

    // Nor does one that hclk first samples 0.3 ns before rst_n rises. We pick an hclk edge with
    // no clk edge in the 0.45 ns after it, so that one clk edge takes both, and the core leaves
    // reset on the edge that brings the fabric reset through its synchronizer.
    hclk_tick();
    rst_n = 1'b0;
    drop_in_flight();
    repeat (6) hclk_tick();
    while (next_clk_rise($realtime + 1.95) < $realtime + 2.4) begin
      hclk_tick();
    end
    hresetn = 1'b0;
    #2.25;
    rst_n = 1'b1;
    repeat (4) hclk_tick();
    hresetn = 1'b1;
    wait (rst_rise_edges >= 2);
    repeat (6) hclk_tick();
    expect_reset_registers(1'b0);
    reg_write(ADDR_CTRL, 32'h1);
    push_job(job, one_symbol, 8'h53);
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'd1);
    test_space_fabric_reset(job, one_symbol);
  endtask

  // A transfer that must be ignored: not selected, IDLE or BUSY, or hready low
  task automatic bus_ignored(bit select, logic [1:0] trans, bit block_ready, logic [11:0] addr,
                             logic [31:0] data);
    hclk_tick();
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hready_block = block_ready;
    hclk_tick();
    ahb_hwdata = data;
    hready_block = 1'b0;
    bus_idle();
    hclk_tick();
  endtask

  // Register access, error responses, descriptors, W1C and irq
  task automatic test_bus();
    int job;
    logic [13:0] one_symbol;
    logic [11:0] unmapped [10] = '{12'h02a, 12'h02c, 12'h038, 12'h03c, 12'h078, 12'h07c, 12'h080,
                                   12'h400, 12'hffc, 12'h042};
    logic [11:0] sized [5] = '{ADDR_ID, ADDR_CTRL, ADDR_WEIGHT + 12'd12, ADDR_DESC_HI, ADDR_IRQ_COALESCE};
    job = smallest_job(main_slot);
    one_symbol = lowest_symbol(job_mask(job));

    // reset values
    wait_config();
    expect_reset_registers(1'b0);

    // read-only registers ignore writes
    bus_add(1'b1, ADDR_ID, 32'hffffffff);
    bus_add(1'b1, ADDR_STATUS, 32'hffffffff);
    bus_add(1'b1, ADDR_DONE_COUNT, 32'hffffffff);
    bus_add(1'b1, ADDR_LAST_TAG, 32'hffffffff);
    bus_add(1'b1, ADDR_BIST_STATUS, 32'hffffffff);
    bus_add(1'b1, ADDR_IRQ_STATUS, 32'hffffffff);
    bus_run();
    expect_reset_registers(1'b0);

    // read-write fields and write-only registers
    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'hfffffff0);
    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'hffffffff);
    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'hf);
    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'h00000008);
    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'h8);
    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'h0);
    bus_add(1'b1, ADDR_PART_MASK, 32'hfffffff5);
    bus_add(1'b0, ADDR_PART_MASK, 32'd0, 1'b0, 1'b1, 32'h5);
    bus_add(1'b1, ADDR_PART_MASK, 32'h0000000a);
    bus_add(1'b0, ADDR_PART_MASK, 32'd0, 1'b0, 1'b1, 32'ha);
    bus_add(1'b1, ADDR_PART_MASK, 32'hf);
    bus_add(1'b1, ADDR_DESC_LO, 32'hffffffff);
    bus_add(1'b0, ADDR_DESC_LO, 32'd0, 1'b0, 1'b1, 32'h3ffff);
    bus_add(1'b1, ADDR_DESC_LO, 32'h00012345);
    bus_add(1'b0, ADDR_DESC_LO, 32'd0, 1'b0, 1'b1, 32'h12345);
    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'hffffffff);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 8'hff, 4'hf));
    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h123456f0);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 8'h56, 0));
    bus_add(1'b1, ADDR_IRQ_COALESCE, IRQ_COALESCE_RESET);
    bus_add(1'b1, ADDR_CTRL, 32'hfffffffc);
    bus_add(1'b0, ADDR_CTRL, 32'd0, 1'b0, 1'b1, 32'h0);
    bus_add(1'b1, ADDR_CTRL, 32'h00000001);
    bus_add(1'b0, ADDR_CTRL, 32'd0, 1'b0, 1'b1, 32'h1);
    bus_add(1'b1, ADDR_CTRL, 32'h00000003);
    bus_add(1'b0, ADDR_CTRL, 32'd0, 1'b0, 1'b1, 32'h1);
    bus_add(1'b1, ADDR_CTRL, 32'h00000000);
    bus_add(1'b0, ADDR_CTRL, 32'd0, 1'b0, 1'b1, 32'h0);
    bus_add(1'b1, ADDR_DESC_LO, 32'h00000000);
    bus_run();
    for (int l = 0; l < 14; l++) begin
      bus_add(1'b1, ADDR_WEIGHT + 12'(4 * l), ~RESET_WEIGHTS[l] ^ 32'(l));
    end
    for (int l = 0; l < 14; l++) begin
      bus_add(1'b0, ADDR_WEIGHT + 12'(4 * l), 32'd0, 1'b0, 1'b1, ~RESET_WEIGHTS[l] ^ 32'(l));
    end
    bus_run();
    write_weights(-1);

    // error responses change nothing
    foreach (sized[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          reg_error(1'b1, sized[i], 3'(size));
          reg_error(1'b0, sized[i], 3'(size));
        end
      end
    end
    foreach (unmapped[i]) begin
      reg_error(1'b1, unmapped[i]);
      reg_error(1'b0, unmapped[i]);
    end
    bus_add(1'b1, ADDR_WEIGHT, 32'h11111111, 1'b1, 1'b0, 32'd0, 32'd0, 3'd1);
    bus_add(1'b1, ADDR_WEIGHT + 12'd4, 32'h22222222);
    bus_add(1'b1, ADDR_WEIGHT + 12'd1, 32'h33333333, 1'b1);
    bus_add(1'b0, ADDR_WEIGHT + 12'd4, 32'd0, 1'b0, 1'b1, 32'h22222222);
    bus_add(1'b1, ADDR_WEIGHT + 12'd4, RESET_WEIGHTS[1]);
    bus_run();
    wait_config();
    expect_reset_registers(1'b0);

    // transfers that are not taken
    bus_ignored(1'b0, 2'b10, 1'b0, ADDR_WEIGHT, 32'h12345678);
    bus_ignored(1'b1, 2'b00, 1'b0, ADDR_WEIGHT, 32'h12345678);
    bus_ignored(1'b1, 2'b01, 1'b0, ADDR_WEIGHT, 32'h12345678);
    bus_ignored(1'b1, 2'b10, 1'b1, ADDR_WEIGHT, 32'h12345678);
    bus_ignored(1'b1, 2'b10, 1'b1, ADDR_DESC_HI, desc_hi_of(job, one_symbol));
    wait_config();
    expect_reset_registers(1'b0);

    // bad descriptors
    bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, 8'h60));
    bus_add(1'b1, ADDR_DESC_HI, {13'd0, one_symbol, 5'd0}, 1'b1);
    bus_add(1'b1, ADDR_DESC_HI, {13'd0, one_symbol, 5'd22}, 1'b1);
    bus_add(1'b1, ADDR_DESC_HI, {13'd0, one_symbol, 5'd31}, 1'b1);
    bus_add(1'b1, ADDR_DESC_HI, {13'd0, 14'd0, 5'd1}, 1'b1);
    bus_add(1'b1, ADDR_DESC_HI, {13'h1fff, 14'd0, 5'd21}, 1'b1);
    bus_run();
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);

    // a full queue refuses a push and BIST
    for (int n = 0; n < 8; n++) begin
      push_job(job, one_symbol, 8'(8'h61 + n));
      reg_expect(ADDR_STATUS, status_word(1'b0, n + 1), STATUS_MASK);
    end
    bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, 8'h6f));
    bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, one_symbol), 1'b1);
    bus_add(1'b1, ADDR_BIST_CTRL, 32'h1, 1'b1);
    bus_run();
    reg_expect(ADDR_STATUS, status_word(1'b0, 8), STATUS_MASK);
    if (est_taken != 0 || smp_taken != 0) begin
      fail("words taken with CTRL.ENABLE clear");
    end
    reg_write(ADDR_CTRL, 32'h1);
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'd8);
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});

    // JOB_DONE with irq masked, then W1C bit by bit
    check_irq(3'b001);
    bus_add(1'b1, ADDR_IRQ_STATUS, 32'h0);
    bus_add(1'b1, ADDR_IRQ_STATUS, 32'hfffffffe);
    bus_run();
    check_irq(3'b001);
    reg_write(ADDR_IRQ_ENABLE, 32'h6);
    check_irq(3'b001);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(3'b001);
    if (irq !== 1'b1) begin
      fail("irq low with JOB_DONE set and enabled");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(3'b000);

    // a wrong west_est_last gives STREAM_ERROR, and the job still counts by its descriptor
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    for (int bad = 1; bad <= 2; bad++) begin
      push_job(job, one_symbol, 8'(8'h70 + bad), bad);
      wait_drained();
      check_irq(3'b101);
      if (irq !== 1'b1) begin
        fail("irq low with STREAM_ERROR set and enabled");
      end
      reg_write(ADDR_IRQ_STATUS, 32'h4);
      check_irq(3'b001);
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      check_irq(3'b000);
    end
    push_job(job, one_symbol, 8'h73);
    wait_drained();
    check_irq(3'b001);
    reg_expect(ADDR_DONE_COUNT, 32'd11);
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
    test_coalesce(job, one_symbol, 16'd11);
    test_queue_space(job, one_symbol);
  endtask

  // queue space

  // Pushes a descriptor without queueing its words
  task automatic push_descriptor(int job, logic [13:0] mask, logic [7:0] tag);
    bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, tag));
    bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, mask));
    bus_run();
  endtask

  // Clears CTRL.ENABLE and pushes short jobs until the queue reads full, with their words for the
  // sources or without them
  task automatic fill_queue(int job, logic [13:0] one_symbol, logic [7:0] tag, bit with_words);
    int level;
    reg_write(ADDR_CTRL, 32'h0);
    wait_config();
    queue_level(level);
    for (int n = level; n < 8; n++) begin
      if (with_words) begin
        push_job(job, one_symbol, 8'(tag + n));
      end else begin
        push_descriptor(job, one_symbol, 8'(tag + n));
      end
    end
    reg_expect(ADDR_STATUS, status_word(1'b0, 8), STATUS_MASK);
  endtask

  // Two more edges, so that the irq monitor has seen the edge that ended the last transfer
  task automatic settle();
    repeat (2) hclk_tick();
  endtask

  task automatic expect_queue_space(bit value, string what);
    logic [31:0] status;
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[3] !== value) begin
      fail($sformatf("%s: QUEUE_SPACE reads %b", what, status[3]));
    end
  endtask

  // Pops from a full queue: the event, pops below full, a push in the pop's cycle, a W1C and writes
  // of IRQ_ENABLE in the event's cycle, with JOB_DONE left off irq
  task automatic test_queue_space(int job, logic [13:0] one_symbol);
    int hit;
    int lead;
    int taken;
    int first_taken;
    longint write_edge;
    longint event_edge;
    longint check_edge;
    longint space_delay;
    bit reached;
    $display("queue space: pops");
    wait_drained();
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    reg_write(ADDR_IRQ_STATUS, 32'hf);

    // the first pop from a full queue, with STATUS read in every cycle
    fill_queue(job, one_symbol, 8'h20, 1'b1);
    expect_queue_space(1'b0, "full queue before the pop");
    irq_set_edges.delete();
    reg_write(ADDR_CTRL, 32'h1);
    write_edge = bus_done[0].data_end;
    bus_poll(ADDR_STATUS, 32'h0, 32'(1 << ST_QUEUE_FULL), 400, hit);
    space_delay = 20;
    if (hit <= 0) begin
      fail("QUEUE_FULL not seen to fall in adjacent STATUS reads");
    end else begin
      event_edge = bus_done[hit].data_end;
      space_delay = event_edge - write_edge;
      if (irq_set_edges.size() != 1 || irq_set_edges[0] != event_edge) begin
        fail("pop from a full queue: QUEUE_SPACE not set at the end of the first cycle with QUEUE_FULL zero");
      end
    end
    expect_queue_space(1'b1, "after the pop from a full queue");
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    settle();
    if (irq_clear_edges.size() == 0 || irq_clear_edges[$] != bus_done[0].data_end) begin
      fail("W1C of QUEUE_SPACE: irq not cleared at the write's edge");
    end

    // the pops below full give no event
    wait_drained();
    expect_queue_space(1'b0, "after pops below full");
    if (irq_set_edges.size() != 1) begin
      fail("QUEUE_SPACE set by a pop from a queue below full");
    end

    // A push whose wait state falls in the first cycle in which QUEUE_FULL reads zero is taken, and
    // that cycle still sets QUEUE_SPACE. DESC_HI writes follow each other every third cycle while
    // they answer ERROR, from a few cycles before the pop that the first case timed; the start
    // moves by one cycle for each attempt that missed.
    reached = 1'b0;
    for (int attempt = 0; attempt < 8 && !reached; attempt++) begin
      fill_queue(job, one_symbol, 8'h30, 1'b1);
      reg_write(ADDR_IRQ_STATUS, 32'h8);
      irq_set_edges.delete();
      lead = int'(space_delay) - 10 + attempt % 3;
      bus_add(1'b1, ADDR_CTRL, 32'h1);
      for (int n = 0; n < lead; n++) begin
        bus_add(1'b0, ADDR_ID);
      end
      bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, 8'h40));
      for (int n = 0; n < 6; n++) begin
        bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, one_symbol), 1'b0, 1'b0, 32'd0, 32'hffffffff, 3'd2, 1'b1);
      end
      bus_run();
      taken = 0;
      first_taken = -1;
      foreach (bus_done[i]) begin
        if (bus_done[i].addr == ADDR_DESC_HI && !bus_done[i].error) begin
          taken++;
          if (first_taken < 0) begin
            first_taken = i;
          end
        end
      end
      for (int n = 0; n < taken; n++) begin
        queue_job(job, one_symbol);
      end
      if (first_taken < 0 || irq_set_edges.size() == 0) begin
        $display("queue space: no push taken by the pop");
      end else begin
        check_edge = bus_done[first_taken].data_end - 1;
        if (irq_set_edges[0] > check_edge) begin
          fail("a push was taken from a full queue before QUEUE_SPACE was set");
        end else if (first_taken > 0 && bus_done[first_taken - 1].addr == ADDR_DESC_HI
                     && irq_set_edges[0] <= bus_done[first_taken - 1].data_end - 2) begin
          fail("a push answered ERROR after QUEUE_SPACE was set");
        end
        reached = irq_set_edges[0] == check_edge;
        $display("queue space: push %0d cycles after the pop's cycle", check_edge - irq_set_edges[0]);
      end
      wait_drained();
      expect_queue_space(1'b1, "after a pop and a push at a full queue");
    end
    if (!reached) begin
      fail("no push came in the cycle of a pop from a full queue");
    end

    // the event with bit 3 of IRQ_ENABLE clear, then irq raised by the enable and lowered by W1C
    fill_queue(job, one_symbol, 8'h50, 1'b1);
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    irq_set_edges.delete();
    reg_write(ADDR_CTRL, 32'h1);
    bus_poll(ADDR_STATUS, 32'h0, 32'(1 << ST_QUEUE_FULL), 400, hit);
    expect_queue_space(1'b1, "event with IRQ_ENABLE bit 3 clear");
    if (irq_set_edges.size() != 0) begin
      fail("irq raised by QUEUE_SPACE with IRQ_ENABLE bit 3 clear");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    settle();
    if (irq_set_edges.size() != 1 || irq_set_edges[0] != bus_done[0].data_end) begin
      fail("irq not raised at the edge of the IRQ_ENABLE write over a set QUEUE_SPACE");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    settle();
    if (irq_clear_edges.size() == 0 || irq_clear_edges[$] != bus_done[0].data_end) begin
      fail("irq not cleared at the edge of the W1C of QUEUE_SPACE");
    end
    wait_drained();

    // W1C of QUEUE_SPACE in every cycle across the pop: the bit stays set in the event's cycle, so
    // irq is high for that one cycle
    fill_queue(job, one_symbol, 8'h60, 1'b1);
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    irq_set_edges.delete();
    irq_clear_edges.delete();
    bus_add(1'b1, ADDR_CTRL, 32'h1);
    for (int n = 0; n < space_delay + 12; n++) begin
      bus_add(1'b1, ADDR_IRQ_STATUS, 32'h8);
    end
    bus_run();
    expect_back_to_back();
    settle();
    if (irq_set_edges.size() != 1 || irq_clear_edges.size() != 1 || irq_clear_edges[0] != irq_set_edges[0] + 1
        || irq_set_edges[0] <= bus_done[0].data_end || irq_set_edges[0] >= bus_done[$].data_end) begin
      fail("event in the cycle of a W1C of QUEUE_SPACE: irq not high for exactly that cycle");
    end
    expect_queue_space(1'b0, "after W1C in every cycle");
    wait_drained();

    // IRQ_ENABLE written 8 and 0 in turn across the pop: from the event on, irq follows the value
    // written in each cycle
    fill_queue(job, one_symbol, 8'h70, 1'b1);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    irq_set_edges.delete();
    irq_clear_edges.delete();
    bus_add(1'b1, ADDR_CTRL, 32'h1);
    for (int n = 0; n < space_delay + 12; n++) begin
      bus_add(1'b1, ADDR_IRQ_ENABLE, n % 2 == 0 ? 32'h8 : 32'h0);
    end
    bus_run();
    expect_back_to_back();
    settle();
    if (irq_set_edges.size() == 0) begin
      fail("irq never raised while IRQ_ENABLE bit 3 was written in turn across the event");
    end
    foreach (irq_set_edges[i]) begin
      if ((irq_set_edges[i] - bus_done[1].data_end) % 2 != 0) begin
        fail("irq raised at the end of a write that cleared IRQ_ENABLE bit 3");
      end
    end
    foreach (irq_clear_edges[i]) begin
      if ((irq_clear_edges[i] - bus_done[1].data_end) % 2 != 1) begin
        fail("irq lowered at the end of a write that set IRQ_ENABLE bit 3");
      end
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_queue_space(1'b1, "after writes of IRQ_ENABLE across the event");
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    wait_drained();
  endtask

  // A core reset alone with a full queue keeps the record, and the event comes in the first cycle in
  // which CORE_RESET reads zero. STATUS is read in every cycle as the core leaves reset once. The
  // later attempts raise rst_n a multiple of 59 clk cycles after the first, which moves the hclk
  // phase by 3 ps, and time a push's wait state for the cycle that the first attempt found, with
  // another push three cycles earlier.
  task automatic test_space_core_reset(int job);
    logic [13:0] one_symbol;
    longint rise_first;
    longint leave_first;
    longint fall_first;
    longint rise;
    longint target;
    longint event_edge;
    int hit;
    bit reached;
    one_symbol = lowest_symbol(job_mask(job));
    $display("queue space: core reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    reg_write(ADDR_IRQ_STATUS, 32'hf);
    reached = 1'b0;
    fall_first = -1;
    rise_first = 0;
    leave_first = 0;
    for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
      fill_queue(job, one_symbol, 8'h80, 1'b0);
      reg_write(ADDR_IRQ_STATUS, 32'h8);
      irq_set_edges.delete();
      hclk_tick();
      rst_n = 1'b0;
      for (int n = 0; n < 16; n++) begin
        bus_add(1'b0, ADDR_STATUS);
      end
      bus_add(1'b0, ADDR_IRQ_STATUS);
      bus_run();
      if (!bus_done[15].rdata[ST_CORE_RESET] || bus_done[15].rdata[11:8] != 4'd0 || bus_done[16].rdata[3]) begin
        fail("core reset with a full queue: not emptied, or QUEUE_SPACE set, while CORE_RESET reads one");
      end
      repeat (10) hclk_tick();
      if (fall_first < 0) begin
        // STATUS in every cycle from before rst_n rises
        rise = time_ps($realtime) + 7300;
        fork
          bus_poll(ADDR_STATUS, 32'h0, 32'(1 << ST_CORE_RESET), 40, hit);
          begin
            #((rise - time_ps($realtime)) / 1000.0);
            rst_n = 1'b1;
          end
        join
        if (hit <= 0) begin
          fail("CORE_RESET not seen to fall in adjacent STATUS reads");
        end else begin
          fall_first = bus_done[hit].data_end;
          rise_first = rise;
          leave_first = core_leave_ps;
          if (bus_done[hit].rdata[ST_QUEUE_FULL] || irq_set_edges.size() != 1 || irq_set_edges[0] != fall_first) begin
            fail("core reset with a full queue: QUEUE_SPACE not set at the end of the first cycle with CORE_RESET zero");
          end
        end
      end else begin
        // pushes with their wait states three cycles before that cycle and in it
        rise = rise_first;
        while (rise < time_ps($realtime) + 20000) begin
          rise += 59 * longint'(clk_high_ps + clk_low_ps);
        end
        target = fall_first + (rise - rise_first) / (2 * HCLK_HALF_PS);
        fork
          begin
            #((rise - time_ps($realtime)) / 1000.0);
            rst_n = 1'b1;
          end
          begin
            tick_until(target - 4);
            bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, 8'h8f));
            bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, one_symbol), 1'b0, 1'b0, 32'd0, 32'hffffffff, 3'd2, 1'b1);
            bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, one_symbol), 1'b0, 1'b0, 32'd0, 32'hffffffff, 3'd2, 1'b1);
            bus_run(1'b1);
          end
        join
        event_edge = irq_set_edges.size() == 1 ? irq_set_edges[0] : -1;
        if (event_edge < 0) begin
          fail("core reset with a full queue: no single QUEUE_SPACE event");
        end
        for (int i = 1; i < 3 && event_edge >= 0; i++) begin
          longint wait_edge;
          wait_edge = bus_done[i].data_end - (bus_done[i].error ? 2 : 1);
          if (bus_done[i].error != (wait_edge < event_edge)) begin
            fail($sformatf("DESC_HI with its wait state %0d cycles after the queue-space event answered %s",
                           wait_edge - event_edge, bus_done[i].error ? "ERROR" : "OKAY"));
          end
          if (i == 2 && wait_edge == event_edge && bus_done[1].error) begin
            reached = 1'b1;
          end
        end
        $display("queue space: push %0d cycles after the end of CORE_RESET", bus_done[2].data_end - 1 - event_edge);
      end
      wait (rst_n && rst_rise_edges >= 2);
      repeat (12) hclk_tick();
      expect_queue_space(1'b1, "after a core reset with a full queue");
    end
    if (!reached) begin
      fail("no push came in the first cycle after CORE_RESET with a full queue before it");
    end

    // a core reset with the queue below full gives no event
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    irq_set_edges.delete();
    hclk_tick();
    rst_n = 1'b0;
    repeat (20) hclk_tick();
    rst_n = 1'b1;
    wait (rst_n && rst_rise_edges >= 2);
    repeat (12) hclk_tick();
    wait_config();
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    expect_queue_space(1'b0, "after a core reset with the queue below full");
    if (irq_set_edges.size() != 0) begin
      fail("irq raised by a core reset with the queue below full");
    end
  endtask

  // A fabric reset clears QUEUE_SPACE, its enable and the record with the queue full, and no event
  // follows it
  task automatic test_space_fabric_reset(int job, logic [13:0] one_symbol);
    $display("queue space: fabric reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    reg_write(ADDR_IRQ_STATUS, 32'hf);

    // QUEUE_SPACE set by a core reset of a full queue, then the queue full again
    fill_queue(job, one_symbol, 8'h90, 1'b0);
    hclk_tick();
    rst_n = 1'b0;
    repeat (20) hclk_tick();
    rst_n = 1'b1;
    wait (rst_n && rst_rise_edges >= 2);
    repeat (12) hclk_tick();
    expect_queue_space(1'b1, "after a core reset of a full queue");
    fill_queue(job, one_symbol, 8'h98, 1'b0);
    if (irq !== 1'b1) begin
      fail("irq low with QUEUE_SPACE set and enabled");
    end

    // IRQ_STATUS in every cycle from the first cycle after the reset
    irq_set_edges.delete();
    hclk_tick();
    hresetn = 1'b0;
    repeat (3) hclk_tick();
    hresetn = 1'b1;
    for (int n = 0; n < 24; n++) begin
      bus_add(1'b0, ADDR_IRQ_STATUS);
    end
    bus_run(1'b1);
    foreach (bus_done[i]) begin
      if (bus_done[i].rdata[3] !== 1'b0) begin
        fail("QUEUE_SPACE set after a fabric reset with the queue full");
      end
    end
    expect_reset_registers(1'b1);
    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'h8);
    for (int n = 0; n < 24; n++) begin
      bus_add(1'b0, ADDR_IRQ_STATUS);
    end
    bus_run();
    foreach (bus_done[i]) begin
      if (i > 0 && bus_done[i].rdata[3] !== 1'b0) begin
        fail("QUEUE_SPACE set after a fabric reset with the queue full");
      end
    end
    if (irq_set_edges.size() != 0) begin
      fail("irq raised after a fabric reset with the queue full");
    end
    reg_write(ADDR_CTRL, 32'h3);
  endtask

  // Interrupt coalescing on short jobs, with JOB_DONE alone enabled on irq and the count at done
  task automatic test_coalesce(int job, logic [13:0] one_symbol, logic [15:0] done);
    longint completion;
    longint write_edge;
    longint quarter [3];
    int hit;
    int level;
    int pushed;
    bit reached;
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 0, 1));

    // COUNT 0 with nothing pending fires nothing, then fires at the completion
    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h0);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 0));
    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
    bus_run();
    repeat (100) hclk_tick();
    check_irq(3'b000);
    push_job(job, one_symbol, 8'he0);
    done += 16'd1;
    poll_completion(done, completion);
    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h1);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 0));
    bus_run();
    if (completion < 0 || irq_set_edges.size() == 0 || irq_set_edges[$] != completion) begin
      fail("COUNT 0: JOB_DONE not set at the edge of the completion");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1);

    // COUNT lowered to PENDING fires in the cycle after the write
    reg_write(ADDR_IRQ_COALESCE, 32'h8);
    for (int n = 0; n < 3; n++) begin
      push_job(job, one_symbol, 8'(8'he1 + n));
    end
    done += 16'd3;
    wait_done_count(done);
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(3, 0, 8));
    check_irq(3'b000);
    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h3);
    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h1);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 3));
    bus_run();
    expect_back_to_back();

    // COUNT lowered below PENDING fires in the cycle of a W1C of JOB_DONE, which stays set
    reg_write(ADDR_IRQ_COALESCE, 32'h8);
    for (int n = 0; n < 2; n++) begin
      push_job(job, one_symbol, 8'(8'he4 + n));
    end
    done += 16'd2;
    wait_done_count(done);
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(2, 0, 8));
    check_irq(3'b001);
    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h1);
    bus_add(1'b1, ADDR_IRQ_STATUS, 32'h1);
    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h1);
    bus_add(1'b1, ADDR_IRQ_STATUS, 32'h1);
    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 1));
    bus_run();
    expect_back_to_back();

    // TIMEOUT 0 holds two completions; TIMEOUT 1 starts the timer at its write
    reg_write(ADDR_IRQ_COALESCE, 32'h4);
    for (int n = 0; n < 2; n++) begin
      push_job(job, one_symbol, 8'(8'he6 + n));
    end
    done += 16'd2;
    wait_done_count(done);
    repeat (100) hclk_tick();
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(2, 0, 4));
    check_irq(3'b000);
    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h104);
    for (int n = 0; n < 68; n++) begin
      bus_add(1'b0, ADDR_IRQ_STATUS);
    end
    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 1, 4));
    bus_run();
    expect_back_to_back();
    write_edge = bus_done[0].data_end;
    for (int i = 1; i < bus_done.size() - 1; i++) begin
      if (bus_done[i].rdata[0] !== (bus_done[i].data_end > write_edge + 65)) begin
        fail($sformatf("TIMEOUT 1 written with two pending: JOB_DONE %b %0d cycles after the write",
                       bus_done[i].rdata[0], bus_done[i].data_end - write_edge));
      end
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1);

    // TIMEOUT lowered, first above and then below the running count
    reg_write(ADDR_IRQ_COALESCE, 32'h404);
    push_job(job, one_symbol, 8'he8);
    done += 16'd1;
    poll_completion(done, completion);
    if (completion < 0) begin
      fail("completion not seen in adjacent DONE_COUNT reads");
    end else begin
      // the timer reads 0 in the cycle after the completion
      tick_until(completion + 100);
      bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h304);
      bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
      bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
      bus_run(1'b1);
      tick_until(completion + 160);
      bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h104);
      bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
      bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h1);
      bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 1, 4));
      bus_run(1'b1);
      expect_back_to_back();
      if (bus_done[0].data_end != completion + 160) begin
        fail("TIMEOUT write not placed");
      end
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1);

    // A write of IRQ_COALESCE in the cycle of a completion: the completion counts against the old
    // COUNT 2 and fires with one pending. The write is aimed at the completion's cycle from the
    // last sample word of the job and from the delay of the job before it, and tried again when
    // the completion falls elsewhere. The second job's completion came up to two cycles after the
    // prediction, varying with the phase of hclk, so the tries step through those offsets.
    reached = 1'b0;
    for (int attempt = 0; attempt < 10 && !reached; attempt++) begin
      longint delay;
      longint target;
      int offset;
      int offsets [10] = '{0, 1, 2, -1, 1, 2, 0, 1, 2, 3};
      offset = offsets[attempt];
      reg_write(ADDR_IRQ_COALESCE, 32'h2);
      push_job(job, one_symbol, 8'(8'hf0 + 2 * attempt));
      push_job(job, one_symbol, 8'(8'hf1 + 2 * attempt));
      done += 16'd1;
      poll_completion(done, completion);
      delay = completion - arrival_edges[$];
      reg_expect(ADDR_IRQ_COALESCE, coalesce_word(1, 0, 2));
      check_irq(3'b000);
      while (smp_q.size() > 0) begin
        @(posedge clk);
      end
      target = hclk_index(last_smp_take_time + LATENCY * (clk_high_ps + clk_low_ps) / 1000.0) + delay + offset;
      tick_until(target, 2);
      irq_set_edges.delete();
      bus_add(1'b0, ADDR_DONE_COUNT);
      bus_add(1'b0, ADDR_DONE_COUNT);
      bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h8);
      bus_add(1'b0, ADDR_DONE_COUNT);
      bus_add(1'b0, ADDR_DONE_COUNT);
      bus_run(1'b1);
      expect_back_to_back();
      done += 16'd1;
      if (bus_done[2].data_end != target) begin
        fail("IRQ_COALESCE write not placed");
      end else if (bus_done[1].rdata[15:0] == done - 16'd1 && bus_done[3].rdata[15:0] == done) begin
        // the completion came in the write's cycle or the one before it, and fired in either
        if (irq_set_edges.size() == 1 && irq_set_edges[0] == target) begin
          reached = 1'b1;
          reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 0, 8));
        end else if (irq_set_edges.size() != 1 || irq_set_edges[0] != target - 1) begin
          fail("completion next to a write of COUNT 8 over COUNT 2 with one pending set no JOB_DONE");
        end
      end
      $display("coalescing: write %0d cycles after the predicted completion, %s", offset,
               reached ? "in its cycle" : "not in its cycle");
      wait_done_count(done);
      reg_write(ADDR_IRQ_COALESCE, 32'h1);
      reg_write(ADDR_IRQ_STATUS, 32'h1);
    end
    if (!reached) begin
      fail("no write of IRQ_COALESCE came in the cycle of a completion");
    end

    // COUNT 4 and TIMEOUT 6 with ten jobs back to back: JOB_DONE at the fourth and the eighth
    // completion, then 385 edges after the ninth
    reg_write(ADDR_IRQ_COALESCE, 32'h604);
    pushed = 0;
    while (pushed < 10) begin
      queue_level(level);
      if (level < 8) begin
        push_job(job, one_symbol, 8'(8'hc0 + pushed));
        pushed++;
      end
    end
    irq_set_edges.delete();
    for (int n = 0; n < 2; n++) begin
      poll_completion(done + 16'(4 * n + 4), quarter[n]);
      if (quarter[n] < 0 || irq_set_edges.size() != n + 1 || irq_set_edges[n] != quarter[n]) begin
        fail($sformatf("COUNT 4: JOB_DONE not set at exactly completion %0d", 4 * n + 4));
      end
      reg_write(ADDR_IRQ_STATUS, 32'h1);
    end
    poll_completion(done + 16'd9, quarter[2]);
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(1, 6, 4));
    poll_completion(done + 16'd10, completion);
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(2, 6, 4));
    done += 16'd10;
    bus_poll(ADDR_IRQ_STATUS, 32'h1, 32'h1, 500, hit);
    if (quarter[2] < 0 || hit <= 0 || bus_done[hit].data_end != quarter[2] + 64 * 6 + 2
        || irq_set_edges.size() != 3 || irq_set_edges[2] != quarter[2] + 64 * 6 + 1) begin
      fail("TIMEOUT 6: JOB_DONE not set 385 edges after the ninth completion");
    end
    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 6, 4));
    reg_expect(ADDR_DONE_COUNT, {16'd0, done});
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    test_timeout_completion(job, one_symbol, done);
    test_long_timeout(job, one_symbol, done);
    $display("coalescing: at most %0d model states", model_state_peak);
    reg_write(ADDR_IRQ_COALESCE, IRQ_COALESCE_RESET);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
  endtask

  // A completion in the cycle of a time-out. With COUNT 4 and one completion pending, a write of
  // TIMEOUT 1 starts the timer, which fires 65 edges after the write's data phase. The write is
  // placed so that the next job's completion, predicted from its last sample and the crossing
  // delay learnt so far, ends on that edge. DONE_COUNT is read in every cycle from the write on,
  // which shows where the completion came, and the attempt is made again when it missed the edge.
  task automatic test_timeout_completion(int job, logic [13:0] one_symbol, inout logic [15:0] done);
    longint target;
    longint completion;
    bit exact;
    bit reached;
    reached = 1'b0;
    for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
      reg_write(ADDR_IRQ_COALESCE, 32'h4);
      push_job(job, one_symbol, 8'(8'h90 + 2 * attempt));
      done += 16'd1;
      wait_done_count(done);
      reg_expect(ADDR_IRQ_COALESCE, coalesce_word(1, 0, 4));
      check_irq(3'b000);
      push_job(job, one_symbol, 8'(8'h91 + 2 * attempt));
      done += 16'd1;
      while (smp_q.size() > 0) begin
        @(posedge clk);
      end
      target = predict_completion(time_ps(last_smp_take_time) + LATENCY * (clk_high_ps + clk_low_ps), exact);
      tick_until(target - 65);
      irq_set_edges.delete();
      bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h104);
      for (int n = 0; n < 70; n++) begin
        bus_add(1'b0, ADDR_DONE_COUNT);
      end
      bus_run(1'b1);
      expect_back_to_back();
      completion = -1;
      for (int i = 2; i < bus_done.size(); i++) begin
        if (bus_done[i].rdata[15:0] == done && bus_done[i - 1].rdata[15:0] == done - 16'd1) begin
          completion = bus_done[i - 1].data_end;
        end
      end
      if (bus_done[0].data_end != target - 65) begin
        fail("TIMEOUT write not placed 65 edges before the predicted completion");
      end else if (completion < 0) begin
        fail("completion after the TIMEOUT write not seen in adjacent DONE_COUNT reads");
      end else if (completion == target) begin
        // one event on the shared edge, and nothing left pending to fire again
        reached = 1'b1;
        if (irq_set_edges.size() != 1 || irq_set_edges[0] != target) begin
          fail("completion on the time-out edge: JOB_DONE not set at exactly that edge");
        end
        reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 1, 4));
        reg_write(ADDR_IRQ_STATUS, 32'h1);
        for (int n = 0; n < 80; n++) begin
          bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
        end
        bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 1, 4));
        bus_run();
        if (irq_set_edges.size() != 1) begin
          fail("completion on the time-out edge: a second JOB_DONE after it");
        end
      end
      $display("coalescing: completion %0d cycles after the time-out edge, predicted %s", completion - target,
               exact ? "exactly" : "between two edges");
      wait_done_count(done);
      reg_write(ADDR_IRQ_COALESCE, 32'h4);
      reg_write(ADDR_IRQ_STATUS, 32'h1);
    end
    if (!reached) begin
      fail("no completion came in the cycle of a time-out");
    end
  endtask

  // TIMEOUT 255 and 254 with COUNT 15. The first completion starts the timer, and JOB_DONE is set
  // 64 T + 1 edges after it, with fourteen completions pending for 255 and one for 254.
  task automatic test_long_timeout(int job, logic [13:0] one_symbol, inout logic [15:0] done);
    longint first;
    longint fire;
    int pending;
    int pushed;
    int level;
    int hit;
    for (int timeout = 255; timeout >= 254; timeout--) begin
      pending = timeout == 255 ? 14 : 1;
      reg_write(ADDR_IRQ_COALESCE, 32'(timeout << 8 | 15));
      pushed = 0;
      while (pushed < 8 && pushed < pending) begin
        push_job(job, one_symbol, 8'(8'ha0 + pushed));
        pushed++;
      end
      poll_completion(done + 16'd1, first);
      while (pushed < pending) begin
        queue_level(level);
        if (level < 8) begin
          push_job(job, one_symbol, 8'(8'ha0 + pushed));
          pushed++;
        end
      end
      done += 16'(pending);
      wait_done_count(done);
      reg_expect(ADDR_IRQ_COALESCE, coalesce_word(pending, timeout, 15));
      check_irq(3'b000);
      irq_set_edges.delete();
      fire = first + 64 * timeout + 1;
      while (tick_index < fire - 40) begin
        hclk_tick();
      end
      bus_poll(ADDR_IRQ_STATUS, 32'h1, 32'h1, 80, hit);
      if (first < 0 || hit <= 0 || bus_done[hit].data_end != fire + 1 || irq_set_edges.size() != 1
          || irq_set_edges[0] != fire) begin
        fail($sformatf("TIMEOUT %0d: JOB_DONE not set %0d edges after the first completion", timeout,
                       64 * timeout + 1));
      end
      reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, timeout, 15));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
    end
  endtask

  // West stalls, estimates lagging the samples, and a sample gap
  task automatic test_stalls();
    int first;
    int jobs;
    longint smp_before;
    first = case_first_job[main_slot];
    jobs = case_jobs[main_slot];
    configure(-1, 4'hf, 3'b000);

    // another job leaves its own estimates and noise in the memories
    push_job(first + jobs - 1, job_mask(first + jobs - 1), 8'h7f);
    wait_drained();
    repeat (100) @(posedge clk);

    // first job after idle, its estimates held back
    smp_before = smp_taken;
    est_pause = 1'b1;
    push_job(first, job_mask(first), 8'h80);
    repeat (400) @(posedge clk);
    if (smp_taken != smp_before) begin
      fail("sample taken before any estimate word of its job");
    end
    est_stall_pct = 60;
    est_pause = 1'b0;
    wait_drained();

    // random stalls on both streams over every job
    est_stall_pct = 30;
    smp_stall_pct = 40;
    for (int j = 0; j < jobs; j++) begin
      push_job(first + j, job_mask(first + j), 8'(8'h81 + j));
    end
    wait_drained();

    // a 40-cycle sample gap, then back-to-back samples with the estimates already in
    est_stall_pct = 0;
    smp_stall_pct = 0;
    smp_pause = 1'b1;
    push_job(first, job_mask(first), 8'h90);
    while (est_q.size() > 0) begin
      @(posedge clk);
    end
    smp_pause = 1'b0;
    wait_results(results + 12);
    smp_pause = 1'b1;
    repeat (40) @(posedge clk);
    smp_pause = 1'b0;
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'(jobs + 3));
  endtask

  // Memory test, then jobs around it
  // Starts a BIST and returns BIST_STATUS once it reads done
  task automatic bist_result(output logic [31:0] status);
    int polls;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    polls = 0;
    do begin
      repeat (50) hclk_tick();
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end while (!status[0] && polls < 400);
  endtask

  function automatic logic [31:0] bist_status_word(logic [12:0] fail_bits);
    return {15'd0, fail_bits, 2'b00, fail_bits != 0, 1'b1};
  endfunction

  task automatic test_bist(logic [12:0] expect_fail, logic [12:0] expect_fail_again = expect_fail);
    int job;
    logic [31:0] status;
    int polls;
    logic [31:0] expect_status;
    job = smallest_job(main_slot);
    configure(-1, 4'hf, 3'b010);
    wait_config();

    // words wait on both streams during the test
    queue_job(job, job_mask(job), 0, 1'b0);
    reg_write(ADDR_BIST_CTRL, 32'h0);
    repeat (20) hclk_tick();
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    reg_expect(ADDR_BIST_STATUS, 32'd0);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    for (int n = 0; n < 8; n++) begin
      bus_add(1'b0, ADDR_STATUS);
    end
    bus_run();
    if (!bus_done[7].rdata[ST_BIST_BUSY]) begin
      fail("STATUS.BIST_BUSY low 16 hclk cycles after the start");
    end
    reg_write(ADDR_BIST_CTRL, 32'h1, 1'b1);
    polls = 0;
    do begin
      repeat (50) hclk_tick();
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end while (!status[0] && polls < 400);
    expect_status = bist_status_word(expect_fail);
    $display("bist status 0x%08h", status);
    if (status !== expect_status) begin
      fail($sformatf("BIST_STATUS 0x%08h, expected 0x%08h", status, expect_status));
    end
    if (est_taken != 0 || smp_taken != 0 || results != 0) begin
      fail("west words taken or results sent during BIST");
    end
    flush_streams();
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    check_irq(3'b010);
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    check_irq(3'b000);
    reg_expect(ADDR_BIST_STATUS, expect_status);

    // Repeat a failed test. A fault that has ended since (+sram_fault_reads) must leave no fail
    // bit behind.
    if (expect_fail != 0) begin
      bist_result(status);
      if (status !== bist_status_word(expect_fail_again)) begin
        fail($sformatf("second BIST_STATUS 0x%08h, expected 0x%08h", status,
                       bist_status_word(expect_fail_again)));
      end
      check_irq(3'b010);
      reg_write(ADDR_IRQ_STATUS, 32'h2);
      check_irq(3'b000);
    end

    // refused with a job queued or running
    reg_write(ADDR_CTRL, 32'h0);
    push_job(job, job_mask(job), 8'ha0);
    reg_write(ADDR_BIST_CTRL, 32'h1, 1'b1);
    reg_write(ADDR_CTRL, 32'h1);
    if (expect_fail == 0) begin
      wait_results(1);
      reg_write(ADDR_BIST_CTRL, 32'h1, 1'b1);
      wait_drained();
      reg_expect(ADDR_DONE_COUNT, 32'd1);

      // a second test after traffic
      bist_result(status);
      if (status !== 32'h1) begin
        fail($sformatf("second BIST_STATUS 0x%08h", status));
      end
      push_job(job, job_mask(job), 8'ha1);
      wait_drained();
      reg_expect(ADDR_DONE_COUNT, 32'd2);
    end else begin
      flush_streams();
      drop_in_flight();
    end
  endtask

  // Every job of the loaded cases, with light stalls
  task automatic test_exponents();
    int total;
    configure(main_slot, 4'hf, 3'b000);
    est_stall_pct = 20;
    smp_stall_pct = 10;
    total = 0;
    foreach (case_jobs[slot]) begin
      if (slot < case_count) begin
        for (int j = 0; j < case_jobs[slot]; j++) begin
          int job;
          job = case_first_job[slot] + j;
          push_job(job, job_mask(job), 8'(8'hb0 + total));
          total++;
        end
      end
    end
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'(total));
    check_irq(3'b001);
  endtask

  // Weights written by software take effect for the next job only
  task automatic test_weights();
    int job;
    int level;
    longint first_count;
    int pushed;
    job = case_first_job[main_slot];
    configure(main_slot, 4'hf, 3'b000);
    push_job(job, job_mask(job), 8'hc0);
    first_count = exp_q.size();
    wait_results(1);
    queue_level(level);
    if (level != 0) begin
      fail("first job not taken");
    end

    // reset weights for the next jobs while the first one runs
    write_weights(-1);
    pushed = 1;
    for (int j = 0; j < case_jobs[other_slot]; j++) begin
      int other;
      other = case_first_job[other_slot] + j;
      push_job(other, job_mask(other), 8'(8'hc1 + j));
      pushed++;
      if (j == 0) begin
        wait_results(first_count + 1);
      end else begin
        // keep the queue within its eight descriptors
        queue_level(level);
        while (level >= 6) begin
          repeat (200) @(posedge clk);
          queue_level(level);
        end
      end
    end
    wait_drained();

    // and the case's weights again
    write_weights(main_slot);
    push_job(job, job_mask(job), 8'hd0);
    pushed++;
    wait_drained();
    for (int l = 0; l < 14; l++) begin
      bus_add(1'b0, ADDR_WEIGHT + 12'(4 * l), 32'd0, 1'b0, 1'b1, case_weights[main_slot][l]);
    end
    bus_run();
    reg_expect(ADDR_DONE_COUNT, 32'(pushed));
  endtask

  // partition mask zero

  // Waits for the queued words and results, and returns whether they all went within the limit
  task automatic drain_within(longint limit_cycles, output bit drained);
    longint start;
    start = clk_cycle;
    while ((exp_q.size() > 0 || est_q.size() > 0 || smp_q.size() > 0) && clk_cycle - start < limit_cycles) begin
      @(posedge clk);
    end
    drained = exp_q.size() == 0 && est_q.size() == 0 && smp_q.size() == 0;
    repeat (8) @(posedge clk);
  endtask

  // A job that waits under PART_MASK zero must run once a non-zero mask is written, and the engine
  // must go back to idle and take later jobs.
  task automatic release_mask(int job, int done, string what);
    bit drained;
    logic [31:0] status;
    reg_write(ADDR_PART_MASK, 32'hf);
    smp_history.delete();
    spacing_parts = 4;
    drain_within(40000, drained);
    if (!drained) begin
      reg_read(ADDR_STATUS, status);
      fail($sformatf("%s: %0d of the waiting job's samples still not taken 40 us after PART_MASK was written 0xF, STATUS 0x%02h",
                     what, smp_q.size(), status));
      flush_streams();
      drop_in_flight();
      return;
    end
    wait_config();
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    reg_expect(ADDR_DONE_COUNT, 32'(done));
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
    push_job(job, 14'h0018, 8'h7e, 0, 2);
    drain_within(20000, drained);
    if (!drained) begin
      fail($sformatf("%s: a later job did not run", what));
    end
    reg_expect(ADDR_DONE_COUNT, 32'(done + 1));
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
  endtask

  // A one-RB job pushed under PART_MASK zero, and the mask written 0xF 1,500 hclk cycles later
  task automatic test_mask_zero();
    int job;
    job = case_first_job[main_slot];
    configure(main_slot, 4'h0, 3'b000);
    wait_config();
    push_job(job, 14'h0008, 8'h01, 0, 1);
    repeat (1500) hclk_tick();
    $display("mask zero: %0d of 50 estimate words taken", est_taken);
    if (smp_taken != 0) begin
      fail("sample words taken with PART_MASK zero");
    end
    release_mask(job, 1, "job pushed under PART_MASK zero");
  endtask

  // PART_MASK written zero while a job runs: that job ends with its own mask, the next one waits,
  // and the mask written 0xF 1,500 hclk cycles later lets it run
  task automatic test_mask_zero_running();
    int job;
    longint smp_before;
    longint first_results;
    job = case_first_job[main_slot];
    configure(main_slot, 4'hf, 3'b000);
    wait_config();
    push_job(job, 14'h0030, 8'h01, 0, 3);
    first_results = exp_q.size();
    wait_results(1);
    reg_write(ADDR_PART_MASK, 32'h0);
    push_job(job, 14'h0008, 8'h02, 0, 1);
    wait_results(first_results, 20000);
    if (results != first_results) begin
      fail($sformatf("the job running when PART_MASK was written zero sent %0d of its %0d results", results,
                     first_results));
    end
    smp_before = smp_taken;
    repeat (1500) hclk_tick();
    if (smp_taken != smp_before) begin
      fail("sample words of a job pushed after PART_MASK was written zero taken under that mask");
    end
    release_mask(job, 2, "job pushed after PART_MASK was written zero in a job");
  endtask

  // throughput at job changes

  function automatic void pace_start(string name);
    pace_name = name;
    pace_samples = 0;
    pace_misses = 0;
    pace_changes = 0;
    pace_change_misses = 0;
    pace_job_base = jobs_started;
    pace_track = 1'b1;
  endfunction

  function automatic void pace_report();
    real cycles_per_re;
    pace_track = 1'b0;
    cycles_per_re = pace_samples > 1 ? real'(pace_last_cycle - pace_first_cycle) / real'(pace_samples - 1) : 0.0;
    $display("%s: %0d samples, %0d job changes, %0d gaps (%0d at a job change), %0.3f cycles per RE", pace_name,
             pace_samples, pace_changes, pace_misses, pace_change_misses, cycles_per_re);
  endfunction

  // A random symbol of a non-zero mask
  function automatic int random_symbol(logic [13:0] mask);
    int l;
    do begin
      l = $urandom_range(13);
    end while (!mask[l]);
    return l;
  endfunction

  // One or two symbols of a mask, the first of them preferred when it is in the mask
  function automatic logic [13:0] pick_symbols(logic [13:0] allowed, int preferred);
    logic [13:0] mask;
    mask = '0;
    if (preferred >= 0 && allowed[preferred]) begin
      mask[preferred] = 1'b1;
    end else begin
      mask[random_symbol(allowed)] = 1'b1;
    end
    if ($urandom_range(1) == 1 && (allowed & ~mask) != 0) begin
      mask[random_symbol(allowed & ~mask)] = 1'b1;
    end
    return mask;
  endfunction

  // Full load with a configuration write every 20 to 60 hclk cycles. A write changes the weights of
  // a symbol that no waiting job uses, so that every job has one set of weights that it must use:
  // a job running at the write keeps the old ones and a job pushed after it takes the new ones. The
  // next job pushed uses that symbol when it can. Other writes give a weight, CTRL or PART_MASK
  // the value that it holds.
  task automatic test_config_traffic();
    localparam int JOBS = 40;
    logic [13:0] pushed_masks [JOBS];
    logic [13:0] case_weight;
    logic [13:0] alike;
    int pushed;
    int started_base;
    int finished_base;
    int recent;
    int writes [4];
    int follow_pushes;
    int running_changes;
    longint next_write;
    for (int l = 0; l < 14; l++) begin
      case_weight[l] = 1'b0;
      alike[l] = case_weights[main_slot][l] == RESET_WEIGHTS[l];
    end
    writes = '{0, 0, 0, 0};
    configure(-1, 4'hf, 3'b000, 1'b0);
    wait_config();
    started_base = int'(jobs_started);
    finished_base = int'(east_last_seen);
    follow_pushes = 0;
    running_changes = 0;
    pace_start("configuration writes in traffic");
    pushed = 0;
    recent = -1;
    next_write = -1;
    while (jobs_started - started_base < JOBS) begin
      int started;
      started = int'(jobs_started) - started_base;
      if (pushed < JOBS && pushed - started < 5) begin
        bit from_case;
        logic [13:0] allowed;
        int job;
        int cut;
        from_case = recent >= 0 ? case_weight[recent] : 1'($urandom_range(1));
        allowed = from_case ? (case_weight | alike) : (~case_weight | alike) & 14'h3bf7;
        if (allowed == 0) begin
          from_case = !from_case;
          allowed = from_case ? (case_weight | alike) : (~case_weight | alike) & 14'h3bf7;
        end
        cut = $urandom_range(1, 3);
        if (from_case) begin
          job = case_first_job[main_slot];
        end else begin
          job = case_first_job[other_slot] + $urandom_range(case_jobs[other_slot] - 1);
        end
        pushed_masks[pushed] = pick_symbols(allowed, recent);
        if (recent >= 0 && pushed_masks[pushed][recent]) begin
          follow_pushes++;
        end
        recent = -1;
        push_job(job, pushed_masks[pushed], 8'(pushed + 1), 0, cut);
        pushed++;
        if (pushed == 5) begin
          reg_write(ADDR_CTRL, 32'h1);
          next_write = bus_done[0].data_end + $urandom_range(20, 60);
        end
      end else if (next_write >= 0 && tick_index >= next_write) begin
        int kind;
        logic [13:0] waiting;
        logic [13:0] running;
        int l;
        waiting = '0;
        running = '0;
        for (int n = started; n < pushed; n++) begin
          waiting |= pushed_masks[n];
        end
        for (int n = int'(east_last_seen) - finished_base; n < started; n++) begin
          running |= pushed_masks[n];
        end
        kind = $urandom_range(9);
        if (kind < 4 && (~waiting & ~alike) != 0) begin
          l = random_symbol(~waiting & ~alike);
          case_weight[l] = !case_weight[l];
          recent = l;
          writes[0]++;
          running_changes += int'(running[l]);
          reg_write(ADDR_WEIGHT + 12'(4 * l), case_weight[l] ? case_weights[main_slot][l] : RESET_WEIGHTS[l]);
        end else if (kind < 6) begin
          l = $urandom_range(13);
          writes[1]++;
          reg_write(ADDR_WEIGHT + 12'(4 * l), case_weight[l] ? case_weights[main_slot][l] : RESET_WEIGHTS[l]);
        end else if (kind < 8) begin
          writes[2]++;
          reg_write(ADDR_CTRL, 32'h1);
        end else begin
          writes[3]++;
          reg_write(ADDR_PART_MASK, 32'hf);
        end
        next_write = bus_done[0].data_end + $urandom_range(20, 60);
      end else begin
        hclk_tick();
      end
    end
    wait_drained();
    $display("configuration writes: %0d weight changes, %0d weights, %0d CTRL and %0d PART_MASK with held values",
             writes[0], writes[1], writes[2], writes[3]);
    $display("configuration writes: %0d changes of a symbol that a running job uses, %0d jobs pushed next with the changed symbol",
             running_changes, follow_pushes);
    pace_report();
    reg_expect(ADDR_DONE_COUNT, 32'(JOBS));
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
  endtask

  // A random job of the main case with at least size RBs
  function automatic int job_of_size(int size);
    int job;
    job = case_first_job[main_slot] + $urandom_range(case_jobs[main_slot] - 1);
    while (job_rbs(job) < size) begin
      job = case_first_job[main_slot] + $urandom_range(case_jobs[main_slot] - 1);
    end
    return job;
  endfunction

  // Pushes jobs of the given sizes in one or two symbols each, with at most five waiting to start
  task automatic push_sizes(int sizes[$], ref int tag);
    int started_base;
    started_base = int'(jobs_started);
    foreach (sizes[n]) begin
      int job;
      while (n - (int'(jobs_started) - started_base) >= 5) begin
        hclk_tick();
      end
      job = job_of_size(sizes[n]);
      push_job(job, pick_symbols(job_mask(job), -1), 8'(tag), 0, sizes[n]);
      tag++;
    end
  endtask

  // A one-RB job between two of 21 RBs, then a repeating mix of sizes, all at 8 cycles per RE
  task automatic test_short_job();
    int first;
    int tag;
    int mix[$];
    first = case_first_job[main_slot];
    configure(-1, 4'hf, 3'b000);
    wait_config();
    pace_start("21, 1 and 21 RBs in symbols 5, 6 and 7");
    push_job(first, 14'h0020, 8'h01);
    push_job(first + 2, 14'h0040, 8'h02);
    push_job(first + 3, 14'h0080, 8'h03);
    wait_drained();
    pace_report();
    tag = 4;
    mix.delete();
    for (int round = 0; round < 2; round++) begin
      mix = {mix, 21, 1, 21, 1, 1, 21, 2, 20, 1, 3};
    end
    pace_start("a mix of 21, 1, 21, 1, 1, 21, 2, 20, 1 and 3 RBs");
    push_sizes(mix, tag);
    wait_drained();
    pace_report();
    reg_expect(ADDR_DONE_COUNT, 32'(tag - 1));
  endtask

  // Starts of the engine. Each mix of one-symbol jobs is pushed back to back to an idle engine.
  // Then a 1-RB and a 21-RB job are pushed 1,200 to 2,200 cycles after the first RE of a running
  // 21-RB job, late in its last symbol. Among a start's jobs, each job's first RE must come 8
  // cycles after the RE before it, except at one job change, where it may come up to
  // +start_gap_limit (64 by default) cycles after. The gap before the job pushed late is the push's
  // and is not counted. No gap inside a job. +start_sweep replaces the list of mixes with 1 to 3
  // RBs then 8 to 21, and 1, 1 and 16 to 21 RBs.
  task automatic start_check(string what, int skip);
    string line;
    int losses;
    longint limit;
    limit = 64;
    void'($value$plusargs("start_gap_limit=%d", limit));
    line = "";
    losses = 0;
    foreach (start_gaps[g]) begin
      line = {line, $sformatf(" %0d", start_gaps[g])};
      if (g >= skip && start_gaps[g] != 8) begin
        losses++;
        if (start_gaps[g] > start_gap_worst) begin
          start_gap_worst = start_gaps[g];
          start_gap_worst_what = what;
        end
        if (start_gaps[g] > limit) begin
          fail($sformatf("%s: a job started %0d cycles after the RE before it, more than %0d", what,
                         start_gaps[g], limit));
        end
      end
    end
    $display("start: %s: gaps%s", what, line);
    if (losses > 1) begin
      fail($sformatf("%s: %0d job changes lost slots, more than one", what, losses));
    end
    if (start_inside_misses != 0) begin
      fail($sformatf("%s: %0d samples inside a job came later than 8 cycles", what, start_inside_misses));
    end
  endtask

  // Pushes a job of size RBs in one symbol of its mask, at random
  task automatic push_in_one_symbol(int size, ref int tag);
    int job;
    logic [13:0] mask;
    job = job_of_size(size);
    mask = '0;
    mask[random_symbol(job_mask(job))] = 1'b1;
    push_job(job, mask, 8'(tag), 0, size);
    tag++;
  endtask

  task automatic start_track_begin();
    repeat ($urandom_range(0, 40)) hclk_tick();
    start_gaps.delete();
    start_samples = 0;
    start_inside_misses = 0;
    start_track = 1'b1;
  endtask

  task automatic test_starts();
    int tag;
    int mixes[$][$];
    string what;
    configure(-1, 4'hf, 3'b000);
    wait_config();
    start_gap_worst = 8;
    start_gap_worst_what = "none";
    mixes = '{'{1, 21}, '{1, 18}, '{1, 13}, '{1, 1, 21}, '{2, 21}, '{3, 21}, '{21, 1, 21},
              '{1, 1, 1, 21}, '{1, 2, 21}, '{2, 1, 21}, '{1, 21, 1, 21}, '{1, 1, 1, 1, 1, 21, 1, 21},
              '{1, 3, 21}, '{1, 20, 1, 21}, '{1, 21, 21}, '{1, 1, 2, 21}};
    if ($test$plusargs("start_sweep")) begin
      mixes.delete();
      for (int a = 1; a <= 3; a++) begin
        for (int b = 8; b <= 21; b++) begin
          mixes.push_back('{a, b});
        end
      end
      for (int b = 16; b <= 21; b++) begin
        mixes.push_back('{1, 1, b});
      end
    end
    tag = 1;
    foreach (mixes[m]) begin
      start_track_begin();
      what = "idle engine,";
      for (int n = 0; n < mixes[m].size(); n++) begin
        push_in_one_symbol(mixes[m][n], tag);
        what = {what, $sformatf(" %0d", mixes[m][n])};
      end
      wait_drained();
      start_track = 1'b0;
      start_check({what, " RBs"}, 0);
    end

    for (int late = 1200; late <= 2200; late += 100) begin
      longint smp_base;
      start_track_begin();
      smp_base = smp_taken;
      push_in_one_symbol(21, tag);
      wait (smp_taken > smp_base);
      repeat (late) @(posedge clk);
      push_in_one_symbol(1, tag);
      push_in_one_symbol(21, tag);
      wait_drained();
      start_track = 1'b0;
      // the gap before the job pushed late is the push's; +start_count_push counts it, which must fail
      start_check($sformatf("1 and 21 RBs pushed %0d cycles into 21 RBs", late),
                  $test$plusargs("start_count_push") ? 0 : 1);
    end
    $display("start: the largest gap was %0d cycles (%s)", start_gap_worst, start_gap_worst_what);
    reg_expect(ADDR_DONE_COUNT, 32'(tag - 1));
  endtask

  // fabric reset with a job in the core

  // A 6-RB job whose estimates come in about 30% of cycles, and a fabric reset of two hclk cycles
  // once 46 of its words are taken. STATUS is then read in every cycle. HALTED may read one only
  // after the job has taken its last west word and its last result has left, and must read one
  // then.
  task automatic test_halt_after_jobs();
    int job;
    int hit;
    longint est_before;
    longint est_at_read;
    longint smp_at_read;
    longint halted_ps;
    longint words_end_ps;
    longint reset_ps;
    job = case_first_job[main_slot];
    configure(-1, 4'hf, 3'b000);
    wait_config();
    est_stall_pct = 70;
    est_before = est_taken;
    push_job(job, 14'h0010, 8'h01, 0, 6);
    wait (est_taken - est_before >= 46);
    hclk_tick();
    hresetn = 1'b0;
    reset_ps = time_ps($realtime);
    repeat (2) hclk_tick();
    hresetn = 1'b1;
    bus_poll(ADDR_STATUS, 32'(1 << ST_HALTED), 32'(1 << ST_HALTED), 4000, hit);
    est_at_read = est_taken;
    smp_at_read = smp_taken;
    wait_quiet(1500);
    est_stall_pct = 0;
    if (est_q.size() != 0 || smp_q.size() != 0 || exp_q.size() != 0) begin
      fail($sformatf("the job taken before the fabric reset stopped with %0d estimate words, %0d samples and %0d results left",
                     est_q.size(), smp_q.size(), exp_q.size()));
    end
    words_end_ps = time_ps(last_est_take_time > last_smp_take_time ? last_est_take_time : last_smp_take_time);
    if (hit < 0) begin
      fail("STATUS.HALTED never read one after the fabric reset");
    end else begin
      halted_ps = edge_ps(bus_done[hit].data_end);
      $display("halt: after the fabric reset, the last west word taken at %0d ns, the last result at %0d ns and the first HALTED read at %0d ns",
               (words_end_ps - reset_ps) / 1000, (east_last_ps - reset_ps) / 1000, (halted_ps - reset_ps) / 1000);
      if (halted_ps < words_end_ps) begin
        fail($sformatf("STATUS.HALTED read one %0.3f us after the fabric reset while the job taken before it still took %0d estimate and %0d sample words, the last %0.3f us later",
                       real'(halted_ps - reset_ps) / 1.0e6, est_taken - est_at_read, smp_taken - smp_at_read,
                       real'(words_end_ps - halted_ps) / 1.0e6));
      end else if (halted_ps < east_last_ps) begin
        fail($sformatf("STATUS.HALTED read one %0d ns before the last result of the job taken before the fabric reset left",
                       (east_last_ps - halted_ps) / 1000));
      end
    end
    reg_expect(ADDR_STATUS, status_word(1'b0, 0, 1'b1), STATUS_MASK);
    reg_expect(ADDR_DONE_COUNT, 32'd0);

    // restart with fresh sources
    flush_streams();
    reg_write(ADDR_CTRL, 32'h3);
    wait_config();
    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
    push_job(job, 14'h0010, 8'h02, 0, 2);
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'd1);
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
  endtask

  // core reset right after a job's last result

  // Phase of a time against the hclk edges, in ps from the last rising edge
  function automatic longint hclk_phase_ps(longint t);
    return (t - 733) % (2 * HCLK_HALF_PS);
  endfunction

  // One job of twelve REs, and rst_n falling offset_ps after the edge that samples its last result.
  // DONE_COUNT or LAST_TAG is read in every cycle from before that edge until after the core reset,
  // and must show the job before it restarts at zero. JOB_DONE must be set and irq must rise. With
  // pin set, STATUS is read in every cycle until CORE_RESET shows, which pins the first quiet cycle
  // for the coalescing model, and the register from the third quiet cycle on.
  task automatic reset_after_done(int job, int offset_ps, int count, bit read_tag, bit pin, logic [7:0] tag,
                                  output longint phase_ps, output bit missed);
    longint seen;
    longint last_ps;
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] status;
    bit shown;
    string what;
    address = read_tag ? ADDR_LAST_TAG : ADDR_DONE_COUNT;
    mask = read_tag ? 32'h0003ffff : 32'h0000ffff;
    reg_write(ADDR_IRQ_COALESCE, 32'(count));
    reg_write(ADDR_IRQ_STATUS, 32'hf);
    wait_config();
    repeat ($urandom_range(0, 40)) hclk_tick();
    irq_set_edges.delete();
    seen = east_last_seen;
    push_job(job, 14'h0001, tag, 0, 1);
    next_arrival_tag = {1'b0, last_pushed_lo};
    expected = read_tag ? {14'd0, last_pushed_lo} : 32'd1;
    last_ps = 0;
    fork
      begin
        while (smp_q.size() > 0) begin
          @(posedge clk);
        end
        bus_pin_core_reset = pin;
        bus_pin_address = address;
        for (int n = 0; n < 120; n++) begin
          bus_add(1'b0, pin ? ADDR_STATUS : address);
        end
        bus_run();
        bus_pin_core_reset = 1'b0;
      end
      begin
        wait (east_last_seen > seen);
        last_ps = east_last_ps;
        #((last_ps + offset_ps - time_ps($realtime)) / 1000.0);
        rst_n = 1'b0;
        drop_in_flight();
        repeat (3) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join
    phase_ps = hclk_phase_ps(last_ps);
    what = $sformatf("rst_n %0.1f ns after the last result (hclk phase %0.3f ns, COUNT %0d%s)", offset_ps / 1000.0,
                     phase_ps / 1000.0, count, pin ? ", STATUS first" : "");
    if (bus_done[bus_done.size() - 1].addr != address) begin
      fail($sformatf("%s: no STATUS read showed CORE_RESET", what));
    end
    shown = 1'b0;
    foreach (bus_done[i]) begin
      if (bus_done[i].addr == address && ((bus_done[i].rdata ^ expected) & mask) == 0) begin
        shown = 1'b1;
      end
    end
    missed = !shown;
    if (!shown) begin
      fail($sformatf("%s: %s never read %0d before it restarted", what, read_tag ? "LAST_TAG" : "DONE_COUNT",
                     expected));
    end
    if ((bus_done[bus_done.size() - 1].rdata & mask) != 0) begin
      fail($sformatf("%s: %s did not restart at zero", what, read_tag ? "LAST_TAG" : "DONE_COUNT"));
    end
    wait (rst_n && rst_rise_edges >= 2);
    repeat (12) hclk_tick();
    wait_config();
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[0]) begin
      missed = 1'b1;
      fail($sformatf("%s: JOB_DONE not set", what));
    end
    if (irq_set_edges.size() == 0) begin
      missed = 1'b1;
      fail($sformatf("%s: irq never rose", what));
    end
    check_irq(3'b000, 3'b000);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
  endtask

  // Offsets of 0.4 to 3.9 ns, each at every eighth of the hclk period
  task automatic test_done_before_reset();
    int offsets_ps [5] = '{400, 1000, 2000, 3000, 3900};
    int job;
    int point;
    job = case_first_job[main_slot];
    configure(-1, 4'hf, 3'b001);
    wait_config();
    point = 0;
    foreach (offsets_ps[o]) begin
      bit covered [8];
      int tries;
      int missing;
      int missed_jobs;
      covered = '{default: 1'b0};
      tries = 0;
      missing = 8;
      missed_jobs = 0;
      while (missing > 0 && tries < 48) begin
        longint phase_ps;
        bit missed;
        reset_after_done(job, offsets_ps[o], point % 2 == 1 ? 3 : 1, (point / 2) % 2 == 1, (point / 4) % 2 == 1,
                         8'(8'h20 + point),
                         phase_ps, missed);
        missed_jobs += int'(missed);
        if (!covered[phase_ps / 250]) begin
          covered[phase_ps / 250] = 1'b1;
          missing--;
        end
        tries++;
        point++;
      end
      $display("core reset %0.1f ns after the last result: %0d jobs, %0d of 8 hclk phases, %0d jobs not reported",
               offsets_ps[o] / 1000.0, tries, 8 - missing, missed_jobs);
      if (missing > 0) begin
        fail($sformatf("core reset %0.1f ns after the last result: %0d hclk phases not reached", offsets_ps[o] / 1000.0,
                       missing));
      end
    end
  endtask

  // two disagreeing words in a row

  // One-RB jobs with west_est_last on word 48 in place of word 49, until the two words have been
  // taken on consecutive edges twice at every eighth of the hclk period. IRQ_STATUS is read and
  // cleared after each job, and STREAM_ERROR must be set every time.
  task automatic test_error_pair();
    int job;
    int jobs;
    int missing;
    int misses;
    int covered [8];
    logic [31:0] status;
    job = case_first_job[main_slot];
    configure(-1, 4'hf, 3'b101);
    wait_config();
    covered = '{default: 0};
    missing = 16;
    jobs = 0;
    misses = 0;
    while (missing > 0 && jobs < 256) begin
      longint phase_ps;
      repeat ($urandom_range(0, 24)) hclk_tick();
      watch_take_ps.delete();
      push_job(job, 14'h0001, 8'(jobs + 1), 2, 1);
      wait_drained();
      jobs++;
      if (watch_take_ps.size() != 2) begin
        fail($sformatf("job %0d: %0d of words 48 and 49 seen taken", jobs, watch_take_ps.size()));
        continue;
      end
      phase_ps = hclk_phase_ps(watch_take_ps[0]);
      if (watch_take_ps[1] - watch_take_ps[0] != clk_high_ps + clk_low_ps) begin
        $display("stream error: words 48 and 49 of job %0d taken %0d ps apart", jobs, watch_take_ps[1] - watch_take_ps[0]);
      end else if (covered[phase_ps / 250] < 2) begin
        covered[phase_ps / 250]++;
        missing--;
      end
      reg_read(ADDR_IRQ_STATUS, status);
      if (!status[2]) begin
        misses++;
        fail($sformatf("job %0d: STREAM_ERROR clear after words 48 and 49 disagreed with the descriptor, taken %0d ps apart at hclk phase %0.3f ns",
                       jobs, watch_take_ps[1] - watch_take_ps[0], phase_ps / 1000.0));
      end
      check_irq(3'b001, 3'b001);
      reg_write(ADDR_IRQ_STATUS, 32'h5);
      check_irq(3'b000);
    end
    $display("stream error: %0d jobs, STREAM_ERROR missed %0d times", jobs, misses);
    if (missing > 0) begin
      fail($sformatf("stream error: %0d of the 16 word pairs on consecutive edges, two in each eighth of the hclk period, not reached",
                     missing));
    end
    reg_expect(ADDR_DONE_COUNT, 32'(jobs));
  endtask

  // run selection

  // A run takes one test or several, separated by commas (+test=bus,error_pair). Each test after the
  // first starts from both resets, with fresh sources, queues, models and vectors.
  string run_tests[$];

  function automatic void split_tests(string text);
    int start;
    run_tests.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        run_tests.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Loads the vectors that a test uses and returns whether they all loaded
  task automatic load_test_cases(string name, output bit loaded);
    string main_case;
    string other_case;
    int range_slot;
    case_count = 0;
    job_count = 0;
    est_loaded = 0;
    smp_loaded = 0;
    main_slot = -1;
    other_slot = -1;
    case (name)
      "workload": main_case = "workload";
      "exponents": main_case = "exponents";
      "weights": main_case = "weights";
      "core_reset": main_case = "weights";
      "stalls": main_case = "exponents";
      "mask_zero": main_case = "weights";
      "mask_zero_running": main_case = "weights";
      "config_traffic": main_case = "weights";
      "short_job": main_case = "workload";
      "starts": main_case = "workload";
      "halt_after_jobs": main_case = "workload";
      default: main_case = "smoke";
    endcase
    case (name)
      "exponents": other_case = "ignored_fields";
      "weights": other_case = "edges";
      "config_traffic": other_case = "workload";
      default: other_case = "";
    endcase
    void'($value$plusargs("case=%s", main_case));
    load_case(main_case, main_slot);
    if (other_case != "") begin
      load_case(other_case, other_slot);
    end

    // both ends of the float range ride along with the exponents
    range_slot = 0;
    if (name == "exponents") begin
      load_case("range_ends", range_slot);
    end
    loaded = main_slot >= 0 && (other_case == "" || other_slot >= 0) && range_slot >= 0;
  endtask

  // Both domains into reset together, so that the core does not halt, and the bench back to its start
  task automatic restart_run();
    flush_streams();
    drop_in_flight();
    est_stall_pct = 0;
    smp_stall_pct = 0;
    est_pause = 1'b0;
    smp_pause = 1'b0;
    spacing_parts = 0;
    smp_gap_track = 1'b0;
    pace_track = 1'b0;
    hclk_tick();
    rst_n = 1'b0;
    #0.3;
    hresetn = 1'b0;
    power_up();
    est_taken = 0;
    smp_taken = 0;
    results = 0;
  endtask

  task automatic run_test(string name);
    logic [12:0] fail_bits;
    logic [12:0] fail_bits_again;
    $display("test %s", name);
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "one_part": test_one_part();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "bus": test_bus();
      "stalls": test_stalls();
      "bist": test_bist(13'd0);
      "bist_fault": begin
        fail_bits = 13'd0;
        if (!$value$plusargs("fail_bits=%h", fail_bits) || fail_bits == 0) begin
          fail("bist_fault needs +fail_bits=HEX, the expected BIST_STATUS bits 16:4");
        end
        fail_bits_again = fail_bits;
        void'($value$plusargs("fail_bits_again=%h", fail_bits_again));
        test_bist(fail_bits, fail_bits_again);
      end
      "exponents": test_exponents();
      "weights": test_weights();
      "mask_zero": test_mask_zero();
      "mask_zero_running": test_mask_zero_running();
      "config_traffic": test_config_traffic();
      "short_job": test_short_job();
      "starts": test_starts();
      "halt_after_jobs": test_halt_after_jobs();
      "done_before_reset": test_done_before_reset();
      "error_pair": test_error_pair();
      default: fail({"unknown test ", name});
    endcase
    repeat (200) @(posedge clk);
    if (exp_q.size() != 0) begin
      fail($sformatf("%s: %0d results never came", name, exp_q.size()));
    end
  endtask

  initial begin
    int seed;
    bit loaded;
    rst_n = 1'b1;
    hresetn = 1'b0;
    west_est_valid = 1'b0;
    west_est_data = '0;
    west_est_exp = '0;
    west_est_last = 1'b0;
    west_smp_valid = 1'b0;
    west_smp_data = '0;
    west_smp_exp = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #0.1;
    rst_n = 1'b0;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    foreach (run_tests[i]) begin
      if (i > 0) begin
        restart_run();
      end
      load_test_cases(run_tests[i], loaded);
      if (!loaded) begin
        finish_run();
      end
      if (i == 0) begin
        power_up();
      end
      run_test(run_tests[i]);
    end
    $display("completions: %0d, crossing delay %0d to %0d ps, at most %0d model states", arrival_ps.size(),
             delay_low, delay_high, model_state_peak);
    $display("queue space: at most %0d model states", space_state_peak);
    finish_run();
  end

  // watchdog, from the tests of the run
  initial begin
    longint limit_ns;
    #0.2;
    limit_ns = 0;
    foreach (run_tests[i]) begin
      case (run_tests[i])
        "workload", "bus", "done_before_reset", "starts": limit_ns += 200000;
        default: limit_ns += 100000;
      endcase
    end
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail("watchdog expired");
    finish_run();
  end

endmodule
