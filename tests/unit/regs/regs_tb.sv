// Self-checking testbench of the register block with a simple core model on unrelated clocks
module regs_tb;

  import meq_regs_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // register offsets and STATUS bits
  `include "reg_map.svh"

  // clocks
  int hclk_half;
  int clk_half;
  int break_test;
  int seed;
  int stress_rounds;
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  // bus
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;

  // core side
  logic core_rst_n;
  logic job_valid;
  meq_job_t job_desc;
  logic job_take;
  logic job_boundary = 1'b1;
  logic job_done = 1'b0;
  logic [17:0] job_done_tag = '0;
  logic stream_error = 1'b0;
  logic core_busy = 1'b0;
  logic signed [15:0] cfg_weight0 [NUM_SYMBOLS];
  logic signed [15:0] cfg_weight1 [NUM_SYMBOLS];
  logic [3:0] cfg_part_mask;
  logic cfg_pending;
  logic core_go;
  logic bist_start;
  logic bist_busy = 1'b0;
  logic bist_done = 1'b0;
  logic [12:0] bist_fail = '0;

  int failures = 0;

  assign ahb_hready = ahb_hreadyout;

  meq_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n)
  );

  meq_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .job_valid(job_valid),
    .job_desc(job_desc),
    .job_take(job_take),
    .job_boundary(job_boundary),
    .job_done(job_done),
    .job_done_tag(job_done_tag),
    .stream_error(stream_error),
    .core_busy(core_busy),
    .cfg_weight0(cfg_weight0),
    .cfg_weight1(cfg_weight1),
    .cfg_part_mask(cfg_part_mask),
    .cfg_pending(cfg_pending),
    .core_go(core_go),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // ================================================================ checks

  function automatic bit broken(input int test);
    return break_test == test;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%0t FAIL %s", $time, message);
    end
  endtask

  task automatic check_value(input logic [31:0] value, input logic [31:0] expected, input string message);
    if (value !== expected) begin
      failures++;
      $display("%0t FAIL %s: read %08x, expected %08x", $time, message, value, expected);
    end
  endtask

  // ================================================================ bus master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } transfer_t;

  // Pipelined transfers, each address phase in the data phase of the one before. Starts and
  // ends just after a rising edge of hclk.
  task automatic run_bus(input transfer_t list[$], output logic [31:0] read_data[$], output bit error[$]);
    int next;
    bit have_data;
    transfer_t data_transfer;
    next = 0;
    have_data = 1'b0;
    read_data = {};
    error = {};
    forever begin
      if (next < list.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = list[next].address;
        ahb_hwrite = list[next].write;
        ahb_hsize = list[next].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      ahb_hwdata = (have_data && data_transfer.write) ? data_transfer.data : 32'hDEADBEEF;
      if (!have_data && next >= list.size()) begin
        break;
      end
      @(posedge hclk);
      if (ahb_hready) begin
        if (have_data) begin
          read_data.push_back(ahb_hrdata);
          error.push_back(ahb_hresp);
          have_data = 1'b0;
        end
        if (next < list.size()) begin
          data_transfer = list[next];
          have_data = 1'b1;
          next++;
        end
      end
      #10;
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [2:0] size, output logic [31:0] value, output bit error);
    transfer_t list[$];
    logic [31:0] read_data[$];
    bit errors[$];
    list.push_back('{write, address, data, size});
    run_bus(list, read_data, errors);
    value = read_data[0];
    error = errors[0];
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] value;
    bit error;
    access(1'b1, address, data, 3'd2, value, error);
    check(error == expect_error, $sformatf("write %03x response %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    bit error;
    access(1'b0, address, 32'd0, 3'd2, value, error);
    check(!error, $sformatf("read %03x answered ERROR", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string message);
    logic [31:0] value;
    read_reg(address, value);
    check_value(value, expected, message);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #10;
  endtask

  // Wait for a STATUS bit, up to a number of hclk cycles
  task automatic wait_status(input int bit_index, input bit level, input int limit, input string message);
    logic [31:0] value;
    int cycles;
    cycles = 0;
    read_reg(STATUS, value);
    while (value[bit_index] !== level && cycles < limit) begin
      read_reg(STATUS, value);
      cycles++;
    end
    check(value[bit_index] === level, message);
  endtask

  // ================================================================ register model and scoreboard

  logic [31:0] model_weight [NUM_SYMBOLS];
  logic [3:0] model_part_mask;
  logic model_enable;
  logic [17:0] model_desc_lo;

  typedef struct {
    logic [31:0] weight [NUM_SYMBOLS];
    logic [3:0] part_mask;
  } config_t;

  config_t versions[$];

  typedef struct {
    meq_job_t desc;
    int version;
  } expected_job_t;

  expected_job_t expected_jobs[$];

  // A job can still be taken until the core sees a fabric reset; it then finishes uncounted.
  expected_job_t stale_jobs[$];
  longint stale_until = 0;
  int taken_count = 0;
  int counted_done = 0;
  logic [17:0] model_last_tag = '0;

  function automatic config_t current_config();
    config_t value;
    value.weight = model_weight;
    value.part_mask = model_part_mask;
    return value;
  endfunction

  task automatic model_reset_registers();
    for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
      model_weight[symbol] = WEIGHT_RESET[symbol];
    end
    model_part_mask = 4'hF;
    model_enable = 1'b0;
    model_desc_lo = '0;
    versions.push_back(current_config());
  endtask

  task automatic set_weight(input int symbol, input logic [31:0] value);
    write_reg(WEIGHT + 12'(4 * symbol), value);
    model_weight[symbol] = value;
    versions.push_back(current_config());
  endtask

  task automatic set_part_mask(input logic [3:0] value);
    write_reg(PART_MASK, {28'd0, value});
    model_part_mask = value;
    versions.push_back(current_config());
  endtask

  task automatic set_ctrl(input bit enable, input bit restart);
    write_reg(CTRL, {30'd0, restart, enable});
    model_enable = enable;
  endtask

  task automatic push_job(input meq_job_t job, input bit expect_error = 1'b0);
    write_reg(DESC_LO, {14'd0, job[17:0]});
    model_desc_lo = job[17:0];
    write_reg(DESC_HI, {13'd0, job[36:18]}, expect_error);
    if (!expect_error) begin
      expected_jobs.push_back('{job, versions.size() - 1});
    end
  endtask

  function automatic meq_job_t random_job();
    meq_job_t job;
    job.tag = 8'($urandom);
    job.carrier = 3'($urandom);
    job.first_rb = 7'($urandom);
    job.rb_count = 5'($urandom_range(1, MAX_RB_COUNT));
    job.symbol_mask = 14'($urandom_range(1, 16383));
    return job;
  endfunction

  function automatic bit config_matches(input config_t value);
    bit same;
    same = (cfg_part_mask == value.part_mask);
    for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
      same &= ({cfg_weight1[symbol], cfg_weight0[symbol]} == value.weight[symbol]);
    end
    return same;
  endfunction

  // ================================================================ core model

  // A job dispatches for a while, then waits for its results, and completes in take order. It
  // starts only with no configuration waiting in the core, and then checks the applied one
  // against its push (version -1 for a job taken in a fabric reset).
  typedef struct {
    meq_job_t desc;
    int version;
    bit started;
    int dispatch_left;
    int flight_left;
  } core_job_t;

  core_job_t core_jobs[$];
  bit take_room;
  int dispatch_min = 4;
  int dispatch_max = 40;
  int flight_min = 20;
  int flight_max = 120;
  int bist_cycles_left = 0;
  int done_spacing = 0;
  logic [12:0] bist_result = 13'h0A5;
  int bist_starts = 0;

  bit takes_blocked = 1'b0;

  assign job_take = job_valid && core_go && !bist_busy && take_room && !takes_blocked;

  always @(posedge clk) begin
    int index;
    bit dispatching;
    bit running;
    job_done <= 1'b0;
    if (!core_rst_n) begin
      core_jobs = {};
      take_room = 1'b0;
      job_boundary <= 1'b1;
      core_busy <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_cycles_left = 0;
    end else begin
      if (job_take) begin
        expected_job_t expected;
        taken_count++;
        expected.version = -1;
        if (expected_jobs.size() == 0 && stale_jobs.size() != 0 && $time < stale_until) begin
          expected = stale_jobs.pop_front();
          check(job_desc == expected.desc, $sformatf("job %h taken in a fabric reset, expected %h", job_desc, expected.desc));
          expected.version = -1;
        end else if (expected_jobs.size() == 0) begin
          check(1'b0, $sformatf("job %h taken with none expected", job_desc));
        end else begin
          expected = expected_jobs.pop_front();
          check(job_desc == expected.desc, $sformatf("job %h taken, expected %h", job_desc, expected.desc));
        end
        core_jobs.push_back('{job_desc, expected.version, 1'b0, $urandom_range(dispatch_min, dispatch_max),
                              $urandom_range(flight_min, flight_max)});
      end
      dispatching = 1'b0;
      running = 1'b0;
      for (index = 0; index < core_jobs.size(); index++) begin
        if (core_jobs[index].dispatch_left > 0) begin
          if (!dispatching && !core_jobs[index].started && !cfg_pending) begin
            bit config_ok;
            config_ok = (core_jobs[index].version < 0);
            for (int version = core_jobs[index].version; version >= 0 && version < versions.size(); version++) begin
              config_ok |= config_matches(versions[version]);
            end
            check(config_ok, $sformatf("job %h started with a configuration older than its push", core_jobs[index].desc));
            core_jobs[index].started = 1'b1;
          end
          if (!dispatching && core_jobs[index].started) begin
            core_jobs[index].dispatch_left--;
            running = (core_jobs[index].dispatch_left > 0);
          end
          dispatching = 1'b1;
        end else if (core_jobs[index].flight_left > 0) begin
          core_jobs[index].flight_left--;
        end
      end
      if (done_spacing > 0) begin
        done_spacing--;
      end else if (core_jobs.size() > 0 && core_jobs[0].dispatch_left == 0 && core_jobs[0].flight_left == 0) begin
        done_spacing = 8;
        job_done <= 1'b1;
        job_done_tag <= core_jobs[0].desc[17:0];
        void'(core_jobs.pop_front());
      end
      take_room = (core_jobs.size() < 2) && ($urandom_range(0, 3) != 0);
      job_boundary <= !running;
      core_busy <= (core_jobs.size() != 0) || job_take;

      // BIST engine stand-in
      if (bist_start) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_cycles_left = 300;
        bist_starts++;
      end else if (bist_cycles_left > 0) begin
        bist_cycles_left--;
        if (bist_cycles_left == 0) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= bist_result;
        end
      end
    end
  end

  // ================================================================ monitors

  // ERROR takes two cycles, and hrdata is zero outside read data phases
  logic error_previous = 1'b0;
  logic read_data_phase = 1'b0;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (error_previous) begin
        check(ahb_hresp && ahb_hreadyout, "second cycle of an ERROR response");
      end
      if (!read_data_phase) begin
        check(ahb_hrdata == 32'd0, "hrdata not zero outside a read data phase");
      end
    end
    error_previous <= hresetn && ahb_hresp && !ahb_hreadyout;
    if (!hresetn) begin
      read_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      read_data_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // The applied configuration never changes while a job that has started dispatches. A change is
  // seen one edge late, when job_boundary still tells the job states of the edge that made it.
  config_t applied_previous;
  bit config_changed;

  always @(posedge clk) begin
    if (core_rst_n) begin
      config_changed = (cfg_part_mask != applied_previous.part_mask);
      for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
        config_changed |= ({cfg_weight1[symbol], cfg_weight0[symbol]} != applied_previous.weight[symbol]);
      end
      if (config_changed) begin
        check(job_boundary, "configuration changed while a job dispatches");
      end
    end
    applied_previous.part_mask = cfg_part_mask;
    for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
      applied_previous.weight[symbol] = {cfg_weight1[symbol], cfg_weight0[symbol]};
    end
  end

  // No job is offered while the core is in reset, from the first edge of the reset on
  logic core_reset_previous = 1'b0;

  always @(posedge clk) begin
    if (core_reset_previous && !core_rst_n) begin
      check(!job_valid && !core_go, "job_valid or core_go high in core reset");
    end
    core_reset_previous <= !core_rst_n;
  end

  // Completions as the fabric must count them
  always @(posedge clk) begin
    if (job_done) begin
      counted_done++;
      model_last_tag = job_done_tag;
    end
  end

  // ================================================================ helpers

  task automatic wait_core_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((expected_jobs.size() != 0 || core_jobs.size() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(expected_jobs.size() == 0 && core_jobs.size() == 0,
          $sformatf("core not idle: %0d queued, %0d running", expected_jobs.size(), core_jobs.size()));
    hclk_cycles(12);
  endtask

  task automatic wait_config_applied();
    wait_status(CONFIG_PENDING, 1'b0, 400, "configuration not acknowledged");
  endtask

  task automatic check_config_applied(input string message);
    check(config_matches(current_config()), message);
  endtask

  task automatic run_jobs(input int count);
    for (int index = 0; index < count; index++) begin
      push_job(random_job());
      hclk_cycles($urandom_range(0, 20));
      while (expected_jobs.size() > 6) begin
        hclk_cycles(20);
      end
    end
    wait_core_idle(200000);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    model_reset_registers();
    hclk_cycles(5);
    hresetn = 1'b1;
    hclk_cycles(3);
    #($urandom_range(0, 3000));
    rst_n = 1'b1;
    hclk_cycles(40);
    check(!$isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq, job_valid, core_go, bist_start, cfg_part_mask}),
          "control output unknown after reset");
  endtask

  // ================================================================ tests

  // Reset values, read and write of every register kind, and a write read back in the next cycle
  task automatic test_registers();
    transfer_t list[$];
    logic [31:0] read_data[$];
    bit errors[$];
    $display("test_registers");
    expect_reg(ID, broken(1) ? 32'h4D455102 : 32'h4D455103, "ID");
    expect_reg(CTRL, 32'd0, "CTRL reset");
    expect_reg(STATUS, 32'h40, "STATUS reset");
    expect_reg(IRQ_STATUS, 32'd0, "IRQ_STATUS reset");
    expect_reg(IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");
    expect_reg(PART_MASK, 32'hF, "PART_MASK reset");
    expect_reg(DONE_COUNT, 32'd0, "DONE_COUNT reset");
    expect_reg(LAST_TAG, 32'd0, "LAST_TAG reset");
    expect_reg(DESC_LO, 32'd0, "DESC_LO reset");
    expect_reg(DESC_HI, 32'd0, "DESC_HI reads zero");
    expect_reg(BIST_CTRL, 32'd0, "BIST_CTRL reads zero");
    expect_reg(BIST_STATUS, 32'd0, "BIST_STATUS reset");
    for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
      expect_reg(WEIGHT + 12'(4 * symbol), WEIGHT_RESET[symbol], $sformatf("WEIGHT%0d reset", symbol));
    end
    check_config_applied("reset configuration in the core");
    check(!core_go, "core_go with ENABLE clear");

    write_reg(IRQ_ENABLE, 32'hFFFFFFFF);
    expect_reg(IRQ_ENABLE, 32'hF, "IRQ_ENABLE width");
    write_reg(IRQ_ENABLE, 32'h0);
    set_part_mask(4'h5);
    expect_reg(PART_MASK, 32'h5, "PART_MASK");
    write_reg(DESC_LO, 32'hFFFFFFFF);
    expect_reg(DESC_LO, 32'h3FFFF, "DESC_LO width");
    set_weight(5, 32'h12345678);
    expect_reg(WEIGHT + 12'h014, 32'h12345678, "WEIGHT5");
    write_reg(ID, 32'h0);
    write_reg(STATUS, 32'hFFFFFFFF);
    write_reg(DONE_COUNT, 32'hFFFF);
    write_reg(BIST_STATUS, 32'hFFFF);
    expect_reg(ID, 32'h4D455103, "ID after write");
    expect_reg(DONE_COUNT, 32'd0, "DONE_COUNT after write");
    expect_reg(BIST_STATUS, 32'd0, "BIST_STATUS after write");

    set_ctrl(1'b1, 1'b1);
    expect_reg(CTRL, 32'h1, "CTRL reads ENABLE only");
    wait_config_applied();
    check_config_applied("written configuration in the core");
    check(core_go, "core_go with ENABLE set");

    // write and read of one register back to back, and a read right after
    list = {};
    list.push_back('{1'b1, WEIGHT + 12'h01C, 32'hCAFEF00D, 3'd2});
    list.push_back('{1'b0, WEIGHT + 12'h01C, 32'd0, 3'd2});
    list.push_back('{1'b0, ID, 32'd0, 3'd2});
    run_bus(list, read_data, errors);
    model_weight[7] = 32'hCAFEF00D;
    versions.push_back(current_config());
    check_value(read_data[1], 32'hCAFEF00D, "read in the cycle after a write");
    check_value(read_data[2], 32'h4D455103, "pipelined ID read");
    check(errors[0] == 0 && errors[1] == 0 && errors[2] == 0, "pipelined accesses answered ERROR");
    wait_config_applied();
    check_config_applied("pipelined weight in the core");
  endtask

  // ERROR responses change nothing, and a transfer right behind one is taken
  task automatic test_errors();
    logic [31:0] value;
    bit error;
    transfer_t list[$];
    logic [31:0] read_data[$];
    bit errors[$];
    meq_job_t job;
    logic [11:0] unlisted [11] = '{12'h02A, 12'h02C, 12'h038, 12'h03C, 12'h078, 12'h07C, 12'h080, 12'h400,
                                   12'hFC0, 12'h002, 12'h041};
    $display("test_errors");
    access(1'b1, WEIGHT, 32'h0, 3'd0, value, error);
    check(error, "byte write answered OKAY");
    access(1'b1, WEIGHT, 32'h0, 3'd1, value, error);
    check(error, "halfword write answered OKAY");
    access(1'b0, ID, 32'h0, 3'd1, value, error);
    check(error, "halfword read answered OKAY");
    expect_reg(WEIGHT, WEIGHT_RESET[0], "WEIGHT0 after bad writes");
    foreach (unlisted[index]) begin
      logic [11:0] address;
      address = unlisted[index];
      access(1'b0, address, 32'h0, 3'd2, value, error);
      check(error, $sformatf("read of %03x answered OKAY", address));
      access(1'b1, address, 32'h0, 3'd2, value, error);
      check(error, $sformatf("write of %03x answered OKAY", address));
    end

    // bad descriptors
    job = random_job();
    job.rb_count = 5'd0;
    push_job(job, 1'b1);
    job.rb_count = 5'd22;
    push_job(job, 1'b1);
    job.rb_count = 5'd31;
    push_job(job, 1'b1);
    job.rb_count = 5'd21;
    job.symbol_mask = 14'd0;
    push_job(job, 1'b1);
    expect_reg(STATUS, broken(2) ? 32'h00 : 32'h40, "queue empty after bad pushes");

    // a good access in the second cycle of an ERROR
    list = {};
    list.push_back('{1'b1, 12'h02A, 32'h1, 3'd2});
    list.push_back('{1'b1, WEIGHT + 12'h004, 32'h0BADF00D, 3'd2});
    list.push_back('{1'b0, WEIGHT + 12'h004, 32'h0, 3'd2});
    run_bus(list, read_data, errors);
    check(errors[0] && !errors[1] && !errors[2], "responses around an ERROR");
    check_value(read_data[2], 32'h0BADF00D, "write behind an ERROR");
    model_weight[1] = 32'h0BADF00D;
    versions.push_back(current_config());
    wait_config_applied();
  endtask

  // Pushes into a full queue, then pops, counts, tags and the job done interrupt
  task automatic test_queue();
    logic [31:0] value;
    meq_job_t job;
    $display("test_queue");
    set_ctrl(1'b0, 1'b0);
    wait_config_applied();
    for (int index = 0; index < 8; index++) begin
      job = random_job();
      push_job(job);
    end
    expect_reg(STATUS, 32'h820, "STATUS with a full queue");
    job = random_job();
    push_job(job, broken(3) ? 1'b0 : 1'b1);
    write_reg(IRQ_ENABLE, 32'h1);
    set_ctrl(1'b1, 1'b0);
    wait_core_idle(100000);
    expect_reg(DONE_COUNT, 32'(counted_done), "DONE_COUNT after eight jobs");
    expect_reg(LAST_TAG, {14'd0, model_last_tag}, "LAST_TAG after eight jobs");
    expect_reg(IRQ_STATUS, 32'h9, "JOB_DONE and QUEUE_SPACE set");
    check(irq, "irq with JOB_DONE enabled");
    write_reg(IRQ_STATUS, 32'h1);
    expect_reg(IRQ_STATUS, 32'h8, "JOB_DONE cleared");
    write_reg(IRQ_STATUS, 32'h8);
    expect_reg(IRQ_STATUS, 32'h0, "QUEUE_SPACE cleared");
    hclk_cycles(1);
    check(!irq, "irq after the clear");
    write_reg(IRQ_ENABLE, 32'h0);

    // random traffic, with configuration writes among the pushes
    for (int index = 0; index < 60; index++) begin
      if ($urandom_range(0, 5) == 0) begin
        set_weight($urandom_range(0, NUM_SYMBOLS - 1), $urandom);
      end
      if ($urandom_range(0, 9) == 0) begin
        set_part_mask(4'($urandom_range(1, 15)));
      end
      push_job(random_job());
      hclk_cycles($urandom_range(0, 30));
      while (expected_jobs.size() > 6) begin
        hclk_cycles(10);
      end
    end
    wait_core_idle(400000);
    read_reg(DONE_COUNT, value);
    check_value(value, broken(4) ? 32'(counted_done + 1) : 32'(counted_done), "DONE_COUNT after random traffic");
    expect_reg(LAST_TAG, {14'd0, model_last_tag}, "LAST_TAG after random traffic");
    write_reg(IRQ_STATUS, 32'hF);
  endtask

  // Bring both pointers to 5 (or past a wrap), leave three jobs queued, one running and a
  // weight write waiting for the running job's boundary
  task automatic fill_queue(input int first_jobs);
    set_ctrl(1'b1, 1'b0);
    run_jobs(first_jobs);
    dispatch_min = 2000;
    dispatch_max = 2000;
    push_job(random_job());
    hclk_cycles(40);
    takes_blocked = 1'b1;
    for (int index = 0; index < 3; index++) begin
      push_job(random_job());
    end
    set_weight(12, $urandom);
    dispatch_min = 4;
    dispatch_max = 40;
  endtask

  // A core reset alone empties the queue, restarts the count and resends the configuration
  task automatic test_core_reset(input int first_jobs, input int test);
    logic [31:0] value;
    logic [31:0] status_before;
    $display("test_core_reset after %0d jobs", first_jobs);
    set_weight(3, 32'h11112222);
    set_part_mask(4'h6);
    fill_queue(first_jobs);
    read_reg(STATUS, status_before);
    check(status_before[11:8] == 4'd3 || status_before[11:8] == 4'd4, "three jobs queued before the core reset");
    check(core_jobs.size() == 1, "one job running before the core reset");

    #($urandom_range(0, 2000));
    rst_n = 1'b0;
    expected_jobs = {};
    takes_blocked = 1'b0;
    hclk_cycles(4);
    read_reg(STATUS, value);
    check(value[CORE_RESET], "CORE_RESET during the core reset");
    push_job(random_job(), 1'b1);
    hclk_cycles(20);
    rst_n = 1'b1;
    wait_status(CORE_RESET, 1'b0, 10, "CORE_RESET after the core reset");

    // registers kept, queue empty, count restarted
    expect_reg(WEIGHT + 12'h00C, 32'h11112222, "WEIGHT3 kept");
    expect_reg(PART_MASK, 32'h6, "PART_MASK kept");
    expect_reg(CTRL, 32'h1, "CTRL kept");
    expect_reg(DONE_COUNT, 32'd0, "DONE_COUNT after the core reset");
    expect_reg(LAST_TAG, 32'd0, "LAST_TAG after the core reset");
    wait_config_applied();
    read_reg(STATUS, value);
    check_value(value & 32'hF7F, broken(test) ? 32'h041 : 32'h040, "STATUS after the core reset");
    check_config_applied("configuration resent after the core reset");
    check(core_go, "core_go with ENABLE set after the core reset");

    // jobs flow again and count from one
    counted_done = 0;
    model_last_tag = '0;
    takes_blocked = 1'b0;
    run_jobs(5);
    expect_reg(DONE_COUNT, 32'd5, "DONE_COUNT of the jobs after the core reset");
    expect_reg(LAST_TAG, {14'd0, model_last_tag}, "LAST_TAG after the core reset");
  endtask

  // A fabric reset alone: registers to reset values, queue emptied, running jobs finish
  // uncounted, the core halts until RESTART, and the first access after the reset is taken
  task automatic test_fabric_reset(input int first_jobs, input int test);
    transfer_t list[$];
    logic [31:0] read_data[$];
    bit errors[$];
    logic [31:0] value;
    $display("test_fabric_reset after %0d jobs", first_jobs);
    set_weight(9, 32'h33334444);
    fill_queue(first_jobs);
    check(core_jobs.size() == 1, "one job running before the fabric reset");

    hresetn = 1'b0;
    expected_jobs = {};
    model_reset_registers();
    hclk_cycles($urandom_range(1, 4));

    // first cycle after the reset: a write, a read back and an ID read
    hresetn = 1'b1;
    list = {};
    list.push_back('{1'b1, WEIGHT + 12'h008, 32'h55556666, 3'd2});
    list.push_back('{1'b0, WEIGHT + 12'h008, 32'd0, 3'd2});
    list.push_back('{1'b0, ID, 32'd0, 3'd2});
    run_bus(list, read_data, errors);
    check(!errors[0] && !errors[1] && !errors[2], "accesses after the fabric reset answered ERROR");
    check_value(read_data[1], broken(test) ? 32'h0 : 32'h55556666, "write in the first cycle after the fabric reset");
    check_value(read_data[2], 32'h4D455103, "ID after the fabric reset");
    model_weight[2] = 32'h55556666;
    versions.push_back(current_config());
    takes_blocked = 1'b0;

    expect_reg(WEIGHT + 12'h024, WEIGHT_RESET[9], "WEIGHT9 back to reset");
    expect_reg(DONE_COUNT, 32'd0, "DONE_COUNT after the fabric reset");

    // the running job ends uncounted, then the core halts
    wait_core_idle(10000);
    counted_done = 0;
    model_last_tag = '0;
    expect_reg(DONE_COUNT, 32'd0, "DONE_COUNT after the uncounted job");
    expect_reg(LAST_TAG, 32'd0, "LAST_TAG after the uncounted job");
    read_reg(STATUS, value);
    check(value[HALTED], "HALTED after the fabric reset");
    check(value[11:8] == 4'd0 && value[QUEUE_EMPTY], "queue empty after the fabric reset");
    wait_config_applied();
    check_config_applied("reset configuration applied after the fabric reset");
    check(!core_go, "core_go while halted");

    // a job pushed while halted waits for RESTART
    push_job(random_job());
    write_reg(CTRL, 32'h1);
    model_enable = 1'b1;
    hclk_cycles(100);
    check(!core_go, "core_go while halted with ENABLE");
    check(expected_jobs.size() == 1, "job taken while halted");
    set_ctrl(1'b1, 1'b1);
    wait_core_idle(10000);
    read_reg(STATUS, value);
    check(!value[HALTED], "HALTED after RESTART");
    expect_reg(DONE_COUNT, 32'd1, "DONE_COUNT after RESTART");
    run_jobs(4);
    expect_reg(DONE_COUNT, 32'd5, "DONE_COUNT of the jobs after the fabric reset");
  endtask

  // A core reset shorter than an hclk cycle, with wrapped pointers and a queued job
  task automatic test_short_core_reset(input int test);
    logic [31:0] value;
    $display("test_short_core_reset");
    fill_queue(6);
    #($urandom_range(0, 2000));
    rst_n = 1'b0;
    expected_jobs = {};
    takes_blocked = 1'b0;
    #(broken(test) ? 40000 : 800);
    rst_n = 1'b1;
    hclk_cycles(10);
    wait_status(CORE_RESET, 1'b0, 10, "CORE_RESET after the short core reset");
    expect_reg(DONE_COUNT, 32'd0, "DONE_COUNT after the short core reset");
    wait_config_applied();
    read_reg(STATUS, value);
    check_value(value & 32'hF7F, 32'h040, "STATUS after the short core reset");
    counted_done = 0;
    takes_blocked = 1'b0;
    run_jobs(4);
    expect_reg(DONE_COUNT, broken(test) ? 32'd5 : 32'd4, "DONE_COUNT after the short core reset");
  endtask

  // A push right behind two configuration writes never starts with the first one alone
  task automatic test_config_order(input int test);
    $display("test_config_order");
    set_ctrl(1'b1, 1'b0);
    wait_config_applied();
    for (int round = 0; round < 12; round++) begin
      set_weight(round, $urandom);
      set_weight(13 - round, $urandom);
      set_part_mask(4'($urandom_range(1, 15)));
      push_job(random_job());
      if (broken(test)) begin
        versions.push_back(versions[0]);
        expected_jobs[expected_jobs.size() - 1].version = versions.size() - 1;
      end
      hclk_cycles($urandom_range(0, 6));
    end
    wait_core_idle(100000);
  endtask

  // Resets of either domain at random phases and widths, with jobs queued and running
  task automatic test_reset_stress(input int rounds, input int test);
    logic [31:0] value;
    bit fabric;
    $display("test_reset_stress");
    for (int round = 0; round < rounds; round++) begin
      set_ctrl(1'b1, 1'b0);
      run_jobs($urandom_range(0, 9));
      takes_blocked = ($urandom_range(0, 1) == 1);
      for (int index = $urandom_range(1, 5); index > 0; index--) begin
        push_job(random_job());
      end
      hclk_cycles($urandom_range(0, 3));
      #($urandom_range(0, 2000));
      fabric = ($urandom_range(0, 1) == 1);
      stale_jobs = expected_jobs;
      expected_jobs = {};
      if (fabric) begin
        hresetn = 1'b0;
        stale_until = $time + 6000;
        model_reset_registers();
        hclk_cycles($urandom_range(1, 3));
        hresetn = 1'b1;
        #10;
        takes_blocked = 1'b0;
        wait_core_idle(10000);
        set_ctrl(1'b1, 1'b1);
      end else begin
        rst_n = 1'b0;
        takes_blocked = 1'b0;
        #($urandom_range(300, 6000));
        rst_n = 1'b1;
        hclk_cycles(8);
      end
      wait_config_applied();
      read_reg(STATUS, value);
      check_value(value & 32'hF7F, 32'h040, $sformatf("STATUS after reset round %0d", round));
      expect_reg(DONE_COUNT, 32'd0, $sformatf("DONE_COUNT after reset round %0d", round));
      counted_done = 0;
      run_jobs(2);
      expect_reg(DONE_COUNT, broken(test) ? 32'd3 : 32'd2, $sformatf("DONE_COUNT of reset round %0d", round));
    end
  endtask

  // BIST start rules, result and interrupt
  task automatic test_bist();
    logic [31:0] value;
    $display("test_bist");
    write_reg(IRQ_STATUS, 32'hF);
    write_reg(IRQ_ENABLE, 32'h2);
    write_reg(BIST_CTRL, 32'h1);
    hclk_cycles(4);
    read_reg(STATUS, value);
    check(value[BIST_BUSY], "BIST_BUSY after START");
    write_reg(BIST_CTRL, 32'h1, 1'b1);
    write_reg(BIST_CTRL, 32'h0);
    wait_status(BIST_BUSY, 1'b0, 400, "BIST_BUSY at the end");
    hclk_cycles(4);
    expect_reg(BIST_STATUS, broken(5) ? 32'h3 : {15'd0, bist_result, 4'h3}, "BIST_STATUS");
    expect_reg(IRQ_STATUS, 32'h2, "BIST_DONE set");
    check(irq, "irq with BIST_DONE enabled");
    check(bist_starts == 1, "one bist_start pulse");
    write_reg(IRQ_STATUS, 32'h2);

    // not idle: queued job
    set_ctrl(1'b0, 1'b0);
    push_job(random_job());
    hclk_cycles(10);
    write_reg(BIST_CTRL, 32'h1, 1'b1);
    set_ctrl(1'b1, 1'b0);
    wait_core_idle(10000);
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_stream_error();
    $display("test_stream_error");
    write_reg(IRQ_STATUS, 32'hF);
    @(posedge clk);
    stream_error <= 1'b1;
    @(posedge clk);
    stream_error <= 1'b0;
    hclk_cycles(8);
    expect_reg(IRQ_STATUS, broken(6) ? 32'h0 : 32'h4, "STREAM_ERROR set");
    write_reg(IRQ_STATUS, 32'h4);
    expect_reg(IRQ_STATUS, 32'h0, "STREAM_ERROR cleared");
  endtask

  // A fabric reset that ends while the core is in reset does not halt the core
  task automatic test_power_up();
    logic [31:0] value;
    $display("test_power_up");
    rst_n = 1'b0;
    hresetn = 1'b0;
    expected_jobs = {};
    model_reset_registers();
    hclk_cycles(6);
    hresetn = 1'b1;
    hclk_cycles(5);
    rst_n = 1'b1;
    hclk_cycles(60);
    read_reg(STATUS, value);
    check(value[HALTED] == broken(7), "HALTED after power-up");
    counted_done = 0;
    set_ctrl(1'b1, 1'b0);
    run_jobs(3);
    expect_reg(DONE_COUNT, 32'd3, "DONE_COUNT after power-up");
  endtask

  // ================================================================ main

  initial begin
    hclk_half = 1000;
    clk_half = 0;
    break_test = 0;
    seed = 1;
    stress_rounds = 30;
    void'($value$plusargs("stress_rounds=%d", stress_rounds));
    void'($value$plusargs("hclk_half=%d", hclk_half));
    void'($value$plusargs("break=%d", break_test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #($urandom_range(0, 900));
        forever begin
          #509 clk = ~clk;
          #508 clk = ~clk;
        end
      end
      begin
        forever begin
          #(hclk_half) hclk = ~hclk;
        end
      end
    join_none

    power_up();
    test_registers();
    test_errors();
    test_queue();
    test_core_reset(5, 8);
    test_core_reset(13, 9);
    test_fabric_reset(5, 10);
    test_fabric_reset(13, 11);
    test_short_core_reset(12);
    test_config_order(13);
    test_reset_stress(stress_rounds, 14);
    test_bist();
    test_stream_error();
    test_power_up();

    if (failures == 0) begin
      $display("PASS regs_tb (hclk half period %0d ps, seed %0d)", hclk_half, seed);
    end else begin
      $error("FAIL regs_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
