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
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
  localparam logic [11:0] ADDR_WEIGHT = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4d455101;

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

  // Queue entries are word indices; bit 30 of an estimate entry inverts west_est_last.
  localparam int FLIP_LAST = 1 << 30;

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
  longint smp_time_q[$];

  // A partition takes an RE at most every RE_INTERVAL cycles, so with k partitions enabled
  // no k + 1 samples fit in fewer cycles, whatever the order of the partitions.
  int spacing_parts = 0;
  longint smp_history[$];

  // spacing of sample handshakes
  longint smp_gap_min = 0;
  longint smp_gap_max = 0;
  longint smp_gap_count = 0;
  bit smp_gap_track = 1'b0;
  bit smp_gap_first = 1'b1;

  always @(posedge clk) begin
    bit est_fire;
    bit smp_fire;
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
        void'(est_q.pop_front());
      end
      est_taken++;
    end

    if (smp_fire) begin
      if (core_in_reset()) begin
        fail("sample word taken while the core is in reset");
      end
      if (smp_q.size() > 0) begin
        void'(smp_q.pop_front());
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
      smp_taken++;
      last_smp_take_cycle = clk_cycle;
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
          west_smp_data <= smp_mem[smp_q[0]][127:0];
          west_smp_exp <= smp_mem[smp_q[0]][133:128];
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
    logic [31:0] rdata;
    bit error;
    longint addr_edge;
  } bus_item_t;

  bus_item_t bus_items[$];
  bus_item_t bus_done[$];
  bit hready_block = 1'b0;
  logic [2:0] irq_enable_shadow = 3'd0;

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
                                  logic [2:0] size = 3'd2);
    bus_item_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.size = size;
    item.expect_error = expect_error;
    item.check = check;
    item.expect_data = expect_data;
    item.expect_mask = expect_mask;
    item.rdata = 32'd0;
    item.error = 1'b0;
    item.addr_edge = 0;
    bus_items.push_back(item);
  endfunction

  // Waits for a rising hclk edge and samples the bus as the design saw it there. Tasks drive
  // 50 ps after the edge, because Verilator can commit a resumed task's nonblocking assignments
  // before the design's flops sample that same edge.
  logic tick_ready = 1'b1;
  logic tick_resp = 1'b0;
  logic [31:0] tick_rdata = '0;
  longint tick_edge = 0;

  task automatic hclk_tick();
    @(posedge hclk);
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
    total = bus_items.size();
    bus_done.delete();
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
      if (item.error != item.expect_error) begin
        fail($sformatf("%s of 0x%03h size %0d answered %s", item.write ? "write" : "read", item.addr,
                       item.size, item.error ? "ERROR" : "OKAY"));
      end
      if (!item.write && item.check && !item.error
          && ((item.rdata ^ item.expect_data) & item.expect_mask) != 0) begin
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", item.addr,
                       item.rdata, item.expect_data, item.expect_mask));
      end
      if (item.write && !item.error && item.addr == ADDR_IRQ_ENABLE && item.size == 3'd2) begin
        irq_enable_shadow = item.wdata[2:0];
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
      irq_enable_shadow = 3'd0;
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
    if (irq_enable_shadow == 3'd0 && hresetn) begin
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
    if (level !== |(status[2:0] & irq_enable_shadow)) begin
      fail($sformatf("irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", level, status[2:0],
                     irq_enable_shadow));
    end
  endtask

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
  // expects east_last on the last RE that it queued.
  // bad_last 1 drops west_est_last from the job's last word, and 2 moves it one word early,
  // which gives two wrong words in a row.
  function automatic void queue_job(int job, logic [13:0] mask, int bad_last = 0,
                                    bit expect_results = 1'b1);
    int rbs;
    int rank;
    int words;
    int first;
    rbs = job_rbs(job);
    words = 50 * rbs;
    for (int w = 0; w < words; w++) begin
      int entry;
      entry = job_est_base[job] + w;
      if ((bad_last == 1 && w == words - 1) || (bad_last == 2 && w >= words - 2)) begin
        entry |= FLIP_LAST;
      end
      est_q.push_back(entry);
    end
    rank = 0;
    first = exp_q.size();
    for (int l = 0; l < 14; l++) begin
      if (job_mask(job)[l]) begin
        if (mask[l]) begin
          for (int re = 0; re < 12 * rbs; re++) begin
            int index;
            index = job_smp_base[job] + 12 * rbs * rank + re;
            smp_q.push_back(index);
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

  function automatic logic [31:0] desc_hi_of(int job, logic [13:0] mask);
    return {13'd0, mask, job_hi[job][4:0]};
  endfunction

  task automatic push_job(int job, logic [13:0] mask, logic [7:0] tag, int bad_last = 0);
    logic [31:0] lo;
    lo = desc_lo_of(job, tag);
    bus_add(1'b1, ADDR_DESC_LO, lo);
    bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, mask));
    bus_run();
    queue_job(job, mask, bad_last);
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
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    fall_edge = hclk_edge;
    drop_in_flight();
    est_before = est_taken;
    smp_before = smp_taken;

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
    check_irq(3'b000);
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

    // short jobs move both queue pointers past two turns
    for (int batch = 0; batch < 3; batch++) begin
      for (int n = 0; n < 6; n++) begin
        push_job(job, one_symbol, 8'(6 * batch + n + 1));
      end
      wait_drained();
    end
    reg_expect(ADDR_DONE_COUNT, 32'd18);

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
    push_job(job, job_mask(job), 8'h50);
    wait_drained();
    reg_expect(ADDR_DONE_COUNT, 32'd1);
    reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});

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
    repeat (6) hclk_tick();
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
    logic [11:0] unmapped [10] = '{12'h028, 12'h02c, 12'h038, 12'h03c, 12'h078, 12'h07c, 12'h080,
                                   12'h400, 12'hffc, 12'h042};
    logic [11:0] sized [4] = '{ADDR_ID, ADDR_CTRL, ADDR_WEIGHT + 12'd12, ADDR_DESC_HI};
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
    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'hfffffff8);
    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'd0);
    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'hffffffff);
    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'h7);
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

  // run selection

  initial begin
    string main_case;
    string other_case;
    int seed;
    logic [12:0] fail_bits;
    logic [12:0] fail_bits_again;
    int range_slot;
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
    case (test_name)
      "workload": main_case = "workload";
      "exponents": main_case = "exponents";
      "weights": main_case = "weights";
      "core_reset": main_case = "weights";
      "stalls": main_case = "exponents";
      default: main_case = "smoke";
    endcase
    case (test_name)
      "exponents": other_case = "ignored_fields";
      "weights": other_case = "edges";
      default: other_case = "";
    endcase
    void'($value$plusargs("case=%s", main_case));
    load_case(main_case, main_slot);
    if (other_case != "") begin
      load_case(other_case, other_slot);
    end

    // both ends of the float range ride along with the exponents
    range_slot = 0;
    if (test_name == "exponents") begin
      load_case("range_ends", range_slot);
    end
    if (main_slot < 0 || (other_case != "" && other_slot < 0) || range_slot < 0) begin
      finish_run();
    end

    power_up();
    case (test_name)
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
      default: fail({"unknown test ", test_name});
    endcase
    repeat (200) @(posedge clk);
    if (exp_q.size() != 0) begin
      fail($sformatf("%0d results never came", exp_q.size()));
    end
    finish_run();
  end

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = $test$plusargs("test=workload") ? 200000 : 100000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail("watchdog expired");
    finish_run();
  end

endmodule
