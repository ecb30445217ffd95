// Directed testbench of interrupt coalescing, every check exact to the hclk cycle
module coalesce_tb;

  import meq_regs_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // register offsets and STATUS bits
  `include "reg_map.svh"

  // clocks
  int clk_phase;
  int break_test;
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;

  // bus
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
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
  logic job_done = 1'b0;
  logic [17:0] job_done_tag = '0;
  logic core_busy = 1'b0;
  logic signed [15:0] cfg_weight0 [NUM_SYMBOLS];
  logic signed [15:0] cfg_weight1 [NUM_SYMBOLS];
  logic [3:0] cfg_part_mask;
  logic core_go;
  logic bist_start;

  int failures = 0;

  assign ahb_hready = ahb_hreadyout;

  meq_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .core_rst_n(core_rst_n),
    .pin_rst_n()
  );

  meq_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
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
    .clk(clk),
    .core_rst_n(core_rst_n),
    .job_valid(job_valid),
    .job_desc(job_desc),
    .job_take(job_take),
    .job_boundary(1'b1),
    .job_done(job_done),
    .job_done_tag(job_done_tag),
    .stream_error(1'b0),
    .core_busy(core_busy),
    .cfg_weight0(cfg_weight0),
    .cfg_weight1(cfg_weight1),
    .cfg_part_mask(cfg_part_mask),
    .core_go(core_go),
    .bist_start(bist_start),
    .bist_busy(1'b0),
    .bist_done(1'b0),
    .bist_fail(13'd0)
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

  // ================================================================ plans

  // Cycle c runs from the c-th rising edge of hclk to the next one, which ends it. A transfer
  // planned for data phase d has its address phase in cycle d - 1.
  typedef struct {
    bit idle;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  longint cycle = 0;
  transfer_t bus_plan [longint];
  bit launch_plan [longint];
  bit done_plan [longint];
  logic [31:0] read_log [longint];
  longint events[$];

  // hclk cycles from a launch of job_done to its completion, measured by calibrate()
  int latency = -1;

  function automatic void plan(input longint data_cycle, input bit write, input logic [11:0] address,
                               input logic [31:0] data = 32'd0);
    if (bus_plan.exists(data_cycle - 1)) begin
      failures++;
      $display("FAIL bench plans two transfers for data phase %0d", data_cycle);
    end
    bus_plan[data_cycle - 1] = '{1'b0, write, address, data};
  endfunction

  // A push, with the address phase left idle through the wait state of DESC_HI
  function automatic void push_at(input longint data_cycle, input logic [31:0] tag);
    plan(data_cycle, 1'b1, DESC_LO, tag);
    plan(data_cycle + 1, 1'b1, DESC_HI, {13'd0, 14'h3BF7, 5'd1});
    plan(data_cycle + 2, 1'b0, 12'h000);
    bus_plan[data_cycle + 1].idle = 1'b1;
  endfunction

  function automatic bit planned(input longint data_cycle);
    return bus_plan.exists(data_cycle - 1);
  endfunction

  function automatic void complete(input longint completion_cycle);
    if (latency < 0 || completion_cycle - latency <= cycle + 1) begin
      failures++;
      $display("FAIL bench plans completion %0d too late to launch", completion_cycle);
    end
    done_plan[completion_cycle] = 1'b1;
    launch_plan[completion_cycle - latency] = 1'b1;
  endfunction

  // DONE_COUNT is read in a completion's data phase, or in the nearest free one before it, and in
  // the first free one after it, which pins the completion to the cycle. Other free data phases
  // read IRQ_COALESCE.
  function automatic void fill_reads(input longint first, input longint last);
    longint data_cycle;
    foreach (done_plan[completion]) begin
      if (completion >= first && completion <= last) begin
        data_cycle = completion;
        while (planned(data_cycle)) begin
          data_cycle--;
        end
        plan(data_cycle, 1'b0, DONE_COUNT);
        data_cycle = completion + 1;
        while (planned(data_cycle)) begin
          data_cycle++;
        end
        plan(data_cycle, 1'b0, DONE_COUNT);
      end
    end
    for (data_cycle = first; data_cycle <= last; data_cycle++) begin
      if (!planned(data_cycle)) begin
        plan(data_cycle, 1'b0, IRQ_COALESCE);
      end
    end
  endfunction

  task automatic wait_cycle(input longint last);
    while (cycle <= last) begin
      @(posedge hclk);
    end
    #20;
  endtask

  // ================================================================ reference of the coalescing rules

  // The rule for a quiet fabric side is left out, since no case resets either domain.

  bit model_on = 1'b0;
  logic [3:0] model_count;
  logic [7:0] model_timeout;
  int model_pending;
  int model_timer;
  bit model_job_done;
  bit model_irq_enable;
  logic [15:0] model_done_count;
  longint model_events[$];

  function automatic logic [31:0] model_coalesce();
    return {12'd0, 4'(model_pending), model_timeout, 4'd0, model_count};
  endfunction

  int reads_checked = 0;

  task automatic check_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] expected;
    case (address)
      IRQ_COALESCE: expected = model_coalesce();
      IRQ_STATUS: expected = {31'd0, model_job_done};
      DONE_COUNT: expected = {16'd0, model_done_count};
      default: return;
    endcase
    reads_checked++;
    if (value !== expected) begin
      failures++;
      $display("%0t FAIL cycle %0d read of %03x: %08x, expected %08x", $time, cycle, address, value, expected);
    end
  endtask

  function automatic void model_step(input bit completion, input bit clear, input bit coalesce_write,
                                     input bit enable_write, input logic [31:0] write_data);
    int threshold;
    int sum;
    bit timer_run;
    bit fire;
    threshold = (model_count == 4'd0) ? 1 : int'(model_count);
    timer_run = (model_timeout != 8'd0) && (model_pending > 0);
    sum = model_pending + int'(completion);
    fire = (sum >= threshold) || (timer_run && (model_timer >= 64 * int'(model_timeout)));
    model_job_done = (model_job_done && !clear) || fire;
    if (fire) begin
      model_pending = 0;
      model_timer = 0;
      model_events.push_back(cycle);
    end else begin
      model_pending = sum;
      model_timer = timer_run ? model_timer + 1 : 0;
    end
    if (model_pending > 15 || model_timer > 16383) begin
      failures++;
      $display("FAIL cycle %0d: P %0d or t %0d out of its field", cycle, model_pending, model_timer);
    end
    if (completion) begin
      model_done_count++;
    end
    if (coalesce_write) begin
      model_count = write_data[3:0];
      model_timeout = write_data[15:8];
    end
    if (enable_write) begin
      model_irq_enable = write_data[0];
    end
  endfunction

  // ================================================================ bus, monitor and model, per hclk edge

  bit data_valid = 1'b0;
  transfer_t data_transfer;
  transfer_t address_transfer;
  bit address_valid = 1'b0;
  logic irq_previous = 1'b0;

  always @(posedge hclk) begin
    bit clear;
    bit coalesce_write;
    bit enable_write;
    logic [31:0] write_data;
    clear = 1'b0;
    coalesce_write = 1'b0;
    enable_write = 1'b0;
    write_data = ahb_hwdata;

    // data phase that this edge ends
    if (hresetn && data_valid && ahb_hready) begin
      if (ahb_hresp) begin
        failures++;
        $display("%0t FAIL cycle %0d: ERROR response at %03x", $time, cycle, data_transfer.address);
      end
      if (data_transfer.write) begin
        clear = (data_transfer.address == IRQ_STATUS) && write_data[0];
        coalesce_write = (data_transfer.address == IRQ_COALESCE);
        enable_write = (data_transfer.address == IRQ_ENABLE);
      end else begin
        read_log[cycle] = ahb_hrdata;
        if (model_on) begin
          check_read(data_transfer.address, ahb_hrdata);
        end
      end
    end

    // JOB_DONE events as irq shows them
    if (hresetn) begin
      if (irq && !irq_previous) begin
        events.push_back(cycle - 1);
      end
      if (model_on && irq !== (model_job_done && model_irq_enable)) begin
        failures++;
        $display("%0t FAIL cycle %0d: irq %b, expected %b", $time, cycle, irq, model_job_done && model_irq_enable);
      end
    end
    irq_previous = irq;

    if (model_on) begin
      model_step(done_plan.exists(cycle), clear, coalesce_write, enable_write, write_data);
    end

    // address phase that this edge ends
    if (!hresetn) begin
      data_valid = 1'b0;
    end else if (ahb_hready) begin
      data_valid = address_valid;
      data_transfer = address_transfer;
    end else if (address_valid) begin
      failures++;
      $display("%0t FAIL cycle %0d: planned transfer to %03x met a wait state", $time, cycle, address_transfer.address);
    end

    cycle++;
    #10;
    address_valid = bus_plan.exists(cycle) && !bus_plan[cycle].idle;
    if (address_valid) begin
      address_transfer = bus_plan[cycle];
    end
    bus_plan.delete(cycle);
    ahb_hsel = address_valid;
    ahb_htrans = address_valid ? 2'b10 : 2'b00;
    ahb_haddr = address_valid ? address_transfer.address : 12'h000;
    ahb_hwrite = address_valid && address_transfer.write;
    ahb_hwdata = (data_valid && data_transfer.write) ? data_transfer.data : 32'hDEADBEEF;
  end

  // ================================================================ core stand-in

  // Takes every job offered and completes the oldest on a planned launch, at the first clk edge of
  // the launch cycle.
  logic [17:0] held_tags[$];
  longint launched = -1;

  assign job_take = job_valid && core_go;

  always @(posedge clk) begin
    job_done <= 1'b0;
    if (!core_rst_n) begin
      held_tags = {};
    end else begin
      if (job_take) begin
        held_tags.push_back(job_desc[17:0]);
      end
      if (launch_plan.exists(cycle) && launched != cycle) begin
        launched = cycle;
        if (held_tags.size() == 0) begin
          failures++;
          $display("%0t FAIL bench launches a completion in cycle %0d with no job taken", $time, cycle);
        end else begin
          job_done <= 1'b1;
          job_done_tag <= held_tags.pop_front();
        end
      end
    end
    core_busy <= (held_tags.size() != 0);
  end

  // ================================================================ setup

  task automatic power_up();
    hclk_wait(5);
    hresetn = 1'b1;
    hclk_wait(3);
    rst_n = 1'b1;
    hclk_wait(40);
  endtask

  task automatic hclk_wait(input int count);
    wait_cycle(cycle + count - 1);
  endtask

  // Pushes spaced for the wait state of DESC_HI, then waits for the core to take them
  task automatic supply_jobs(input int count);
    longint start;
    int held_before;
    held_before = held_tags.size();
    start = cycle + 3;
    for (int index = 0; index < count; index++) begin
      push_at(start + 4 * index, 32'(index));
    end
    wait_cycle(start + 4 * count + 40);
    check(held_tags.size() == held_before + count, $sformatf("%0d jobs taken of %0d pushed",
                                                             held_tags.size() - held_before, count));
  endtask

  // Launches a completion with DONE_COUNT read in every cycle around it, and takes the cycle in
  // which the count advances as the completion.
  task automatic calibrate(output int measured);
    longint launch;
    logic [15:0] first_count;
    longint completion;
    int advances;
    launch = cycle + 6;
    for (longint data_cycle = launch - 2; data_cycle <= launch + 40; data_cycle++) begin
      plan(data_cycle, 1'b0, DONE_COUNT);
    end
    launch_plan[launch] = 1'b1;
    wait_cycle(launch + 42);
    first_count = read_log[launch - 2][15:0];
    completion = -1;
    advances = 0;
    for (longint data_cycle = launch - 1; data_cycle <= launch + 40; data_cycle++) begin
      if (read_log[data_cycle] != read_log[data_cycle - 1]) begin
        advances++;
        completion = data_cycle - 1;
      end
    end
    check(advances == 1 && read_log[launch + 40] == {16'd0, first_count + 16'd1},
          $sformatf("calibration saw %0d changes of DONE_COUNT for one completion", advances));
    measured = int'(completion - launch);
  endtask

  // ================================================================ scenario helpers

  longint base;
  int event_mark;

  task automatic begin_case(input string name, input int jobs, input logic [3:0] count, input logic [7:0] timeout);
    $display("%s", name);
    supply_jobs(jobs);
    check(model_pending == 0 && !model_job_done, $sformatf("%s: P %0d, JOB_DONE %0d at the start",
                                                            name, model_pending, model_job_done));
    base = cycle + 4;
    plan(base, 1'b1, IRQ_COALESCE, {16'd0, timeout, 4'd0, count});
    event_mark = events.size();
  endtask

  // Runs the planned cycles up to last with reads in every free data phase, then compares the
  // JOB_DONE events that irq showed with the expected edges.
  task automatic end_case(input string name, input longint last, input longint expected[$]);
    string seen;
    string wanted;
    bit same;
    fill_reads(base + 1, last);
    wait_cycle(last + 2);
    seen = "";
    wanted = "";
    same = (events.size() - event_mark == expected.size());
    for (int index = event_mark; index < events.size(); index++) begin
      seen = {seen, $sformatf(" %0d", events[index] - base)};
      if (same) begin
        same = (events[index] == expected[index - event_mark]);
      end
    end
    foreach (expected[index]) begin
      wanted = {wanted, $sformatf(" %0d", expected[index] - base)};
    end
    check(same, $sformatf("%s: JOB_DONE events at base +%s, expected +%s", name,
                          (seen == "") ? " none" : seen, (wanted == "") ? " none" : wanted));
    check(model_pending == 0, $sformatf("%s: P %0d at the end", name, model_pending));
  endtask

  // Clears JOB_DONE two cycles after an expected event, so that irq shows the next one
  function automatic void clear_after(input longint event_cycle);
    plan(event_cycle + 2, 1'b1, IRQ_STATUS, 32'h1);
  endfunction

  task automatic expect_read(input longint data_cycle, input logic [31:0] expected, input string message);
    if (!read_log.exists(data_cycle) || read_log[data_cycle] !== expected) begin
      failures++;
      $display("%0t FAIL %s: read %08x in cycle base + %0d, expected %08x", $time, message,
               read_log.exists(data_cycle) ? read_log[data_cycle] : 32'hXXXXXXXX, data_cycle - base, expected);
    end
  endtask

  function automatic logic [31:0] coalesce_word(input int pending, input int timeout, input int count);
    return {12'd0, 4'(pending), 8'(timeout), 4'd0, 4'(count)};
  endfunction

  // ================================================================ tests

  // A completion in the cycle of a time-out: one event, with P back to 0 and the completion in it
  task automatic test_coincide();
    longint first;
    longint timeout_edge;
    longint expected[$];

    // COUNT 4, TIMEOUT 1: the second completion lands on the time-out edge
    begin_case("test_coincide: COUNT 4, TIMEOUT 1", 2, 4'd4, 8'd1);
    first = base + 10;
    timeout_edge = first + 65;
    complete(first);
    complete(timeout_edge);
    plan(timeout_edge - 1, 1'b0, IRQ_COALESCE);
    plan(timeout_edge + 1, 1'b0, IRQ_COALESCE);
    plan(timeout_edge + 3, 1'b0, IRQ_STATUS);
    clear_after(timeout_edge + 2);
    expected = '{broken(1) ? timeout_edge + 1 : timeout_edge};
    end_case("completion on the time-out edge", timeout_edge + 300, expected);
    expect_read(timeout_edge - 1, coalesce_word(1, 1, 4), "IRQ_COALESCE before the time-out");
    expect_read(timeout_edge + 1, coalesce_word(0, 1, 4), "IRQ_COALESCE after the time-out");
    expect_read(timeout_edge + 3, 32'h1, "IRQ_STATUS after the time-out");

    // COUNT 2, TIMEOUT 1: count and time-out on one edge, then a new timer for the next completion
    begin_case("test_coincide: COUNT 2, TIMEOUT 1", 3, 4'd2, 8'd1);
    first = base + 10;
    timeout_edge = first + 65;
    complete(first);
    complete(timeout_edge);
    complete(timeout_edge + 5);
    clear_after(timeout_edge);
    clear_after(timeout_edge + 70);
    expected = '{timeout_edge, timeout_edge + 70};
    end_case("count and time-out on one edge", timeout_edge + 300, expected);

    // COUNT 4, TIMEOUT 1: completions one cycle before and one cycle after the time-out edge
    begin_case("test_coincide: neighbours of the time-out edge", 3, 4'd4, 8'd1);
    first = base + 10;
    timeout_edge = first + 65;
    complete(first);
    complete(timeout_edge - 1);
    complete(timeout_edge + 1);
    clear_after(timeout_edge);
    clear_after(timeout_edge + 66);
    expected = '{timeout_edge, timeout_edge + 66};
    end_case("completions beside the time-out edge", timeout_edge + 300, expected);

    // COUNT 15, TIMEOUT 255: thirteen pending, and the fourteenth lands on the time-out edge
    begin_case("test_coincide: COUNT 15, TIMEOUT 255", 14, 4'd15, 8'd255);
    first = base + 10;
    timeout_edge = first + 1 + 64 * 255;
    complete(first);
    for (int index = 1; index < 13; index++) begin
      complete(first + 1000 * index + index);
    end
    complete(timeout_edge);
    plan(timeout_edge, 1'b0, IRQ_COALESCE);
    plan(timeout_edge + 3, 1'b0, IRQ_COALESCE);
    clear_after(timeout_edge);
    expected = '{timeout_edge};
    end_case("fourteenth completion on the time-out edge", timeout_edge + 300, expected);
    expect_read(timeout_edge, coalesce_word(13, 255, 15), "IRQ_COALESCE on the time-out edge");
    expect_read(timeout_edge + 3, coalesce_word(0, 255, 15), "IRQ_COALESCE after the time-out edge");
  endtask

  // TIMEOUT 254 and 255 with the largest COUNT, and writes of TIMEOUT while the timer runs
  task automatic test_long_timeout();
    longint first;
    longint timeout_edge;
    longint write_cycle;
    longint expected[$];

    // one completion, TIMEOUT 255: the event comes when t reads 16320
    begin_case("test_long_timeout: TIMEOUT 255", 1, 4'd15, 8'd255);
    first = base + 10;
    timeout_edge = first + 16321;
    complete(first);
    plan(timeout_edge - 1, 1'b0, IRQ_COALESCE);
    plan(timeout_edge, 1'b0, IRQ_COALESCE);
    plan(timeout_edge + 1, 1'b0, IRQ_COALESCE);
    clear_after(timeout_edge);
    expected = '{broken(2) ? timeout_edge - 1 : timeout_edge};
    end_case("TIMEOUT 255", timeout_edge + 100, expected);
    expect_read(timeout_edge - 1, coalesce_word(1, 255, 15), "IRQ_COALESCE before the time-out edge");
    expect_read(timeout_edge, coalesce_word(1, 255, 15), "IRQ_COALESCE on the time-out edge");
    expect_read(timeout_edge + 1, coalesce_word(0, 255, 15), "IRQ_COALESCE after the time-out edge");

    // three completions, TIMEOUT 254: the oldest sets the time
    begin_case("test_long_timeout: TIMEOUT 254", 3, 4'd15, 8'd254);
    first = base + 10;
    timeout_edge = first + 16257;
    complete(first);
    complete(first + 100);
    complete(first + 16000);
    plan(timeout_edge, 1'b0, IRQ_COALESCE);
    clear_after(timeout_edge);
    expected = '{timeout_edge};
    end_case("TIMEOUT 254", timeout_edge + 100, expected);
    expect_read(timeout_edge, coalesce_word(3, 254, 15), "IRQ_COALESCE on the time-out edge");

    // fifteen completions reach COUNT 15 first, and the next one starts a new timer. The core
    // model takes at most 15 jobs at a time, so the sixteenth is pushed after the fifteenth ends.
    begin_case("test_long_timeout: COUNT 15 before TIMEOUT 255", 15, 4'd15, 8'd255);
    first = base + 10;
    for (int index = 0; index < 15; index++) begin
      complete(first + 1000 * index);
    end
    push_at(first + 14003, 32'd15);
    complete(first + 14060);
    plan(first + 13999, 1'b0, IRQ_COALESCE);
    clear_after(first + 14000);
    clear_after(first + 14060 + 16321);
    expected = '{first + 14000, first + 14060 + 16321};
    end_case("COUNT 15, then TIMEOUT 255", first + 14060 + 16321 + 100, expected);
    expect_read(first + 13999, coalesce_word(14, 255, 15), "IRQ_COALESCE with fourteen pending");

    // TIMEOUT lowered from 255 to 100 with t at 10000: the event follows the write's data phase
    begin_case("test_long_timeout: TIMEOUT 255 lowered under the count", 1, 4'd15, 8'd255);
    first = base + 10;
    write_cycle = first + 1 + 10000;
    complete(first);
    plan(write_cycle, 1'b1, IRQ_COALESCE, coalesce_word(0, 100, 15));
    clear_after(write_cycle + 1);
    expected = '{write_cycle + 1};
    end_case("TIMEOUT lowered under the count", write_cycle + 100, expected);

    // TIMEOUT raised from 254 to 255 in the data phase of the time-out: the old value fires
    begin_case("test_long_timeout: TIMEOUT 254 raised on the time-out edge", 1, 4'd15, 8'd254);
    first = base + 10;
    timeout_edge = first + 16257;
    complete(first);
    plan(timeout_edge, 1'b1, IRQ_COALESCE, coalesce_word(0, 255, 15));
    clear_after(timeout_edge);
    expected = '{timeout_edge};
    end_case("TIMEOUT raised on the time-out edge", timeout_edge + 100, expected);

    // raised one cycle earlier: the timer runs on to 16320
    begin_case("test_long_timeout: TIMEOUT 254 raised before the time-out edge", 1, 4'd15, 8'd254);
    first = base + 10;
    timeout_edge = first + 16321;
    complete(first);
    plan(first + 16256, 1'b1, IRQ_COALESCE, coalesce_word(0, 255, 15));
    clear_after(timeout_edge);
    expected = '{timeout_edge};
    end_case("TIMEOUT raised before the time-out edge", timeout_edge + 100, expected);
  endtask

  // A read and a write of IRQ_COALESCE in the data phase of a completion's cycle
  task automatic test_access();
    longint first;
    longint completion;
    longint expected[$];

    // read with a timer running: P as it stands, then one more
    begin_case("test_access: read in a completion's cycle", 3, 4'd4, 8'd3);
    first = base + 10;
    completion = first + 20;
    complete(first);
    complete(first + 5);
    complete(completion);
    plan(completion, 1'b0, IRQ_COALESCE);
    plan(completion + 2, 1'b0, IRQ_COALESCE);
    clear_after(first + 193);
    expected = '{first + 193};
    end_case("read in a completion's cycle", first + 400, expected);
    expect_read(completion, broken(3) ? coalesce_word(3, 3, 4) : coalesce_word(2, 3, 4),
                "IRQ_COALESCE in the completion's cycle");
    expect_read(completion + 2, coalesce_word(3, 3, 4), "IRQ_COALESCE after the completion");

    // read in the cycle of a completion that fires by count
    begin_case("test_access: read in a firing completion's cycle", 3, 4'd3, 8'd0);
    first = base + 10;
    completion = first + 20;
    complete(first);
    complete(first + 10);
    complete(completion);
    plan(completion, 1'b0, IRQ_COALESCE);
    plan(completion + 3, 1'b0, IRQ_COALESCE);
    clear_after(completion);
    expected = '{completion};
    end_case("read in a firing completion's cycle", completion + 100, expected);
    expect_read(completion, coalesce_word(2, 0, 3), "IRQ_COALESCE in the firing completion's cycle");
    expect_read(completion + 3, coalesce_word(0, 0, 3), "IRQ_COALESCE after the firing completion");

    // COUNT raised from 4 to 8 in the cycle of the fourth completion: it fires by the old COUNT
    begin_case("test_access: COUNT 4 to 8 in the fourth completion's cycle", 4, 4'd4, 8'd0);
    first = base + 10;
    completion = first + 20;
    complete(first);
    complete(first + 4);
    complete(first + 8);
    complete(completion);
    plan(completion, 1'b1, IRQ_COALESCE, coalesce_word(0, 0, 8));
    plan(completion + 3, 1'b0, IRQ_COALESCE);
    clear_after(completion);
    expected = '{completion};
    end_case("COUNT raised in a completion's cycle", completion + 100, expected);
    expect_read(completion + 3, coalesce_word(0, 0, 8), "IRQ_COALESCE after the write");

    // COUNT lowered from 8 to 4 in the cycle of the fourth completion: it fires one edge later.
    // The write sets every bit outside COUNT and TIMEOUT, which PENDING must ignore.
    begin_case("test_access: COUNT 8 to 4 in the fourth completion's cycle", 4, 4'd8, 8'd0);
    first = base + 10;
    completion = first + 20;
    complete(first);
    complete(first + 4);
    complete(first + 8);
    complete(completion);
    plan(completion, 1'b1, IRQ_COALESCE, 32'hFFFF00F4);
    plan(completion + 1, 1'b0, IRQ_COALESCE);
    clear_after(completion + 1);
    expected = '{completion + 1};
    end_case("COUNT lowered in a completion's cycle", completion + 100, expected);
    expect_read(completion + 1, coalesce_word(4, 0, 4), "IRQ_COALESCE after the write");

    // TIMEOUT 0 to 1 in a completion's cycle: the timer starts at 0 in the next cycle
    begin_case("test_access: TIMEOUT 0 to 1 in a completion's cycle", 2, 4'd4, 8'd0);
    first = base + 10;
    completion = first + 20;
    complete(first);
    complete(completion);
    plan(completion, 1'b1, IRQ_COALESCE, coalesce_word(0, 1, 4));
    clear_after(completion + 65);
    expected = '{completion + 65};
    end_case("TIMEOUT set in a completion's cycle", completion + 300, expected);

    // TIMEOUT 1 to 0 on the time-out edge, with a completion there too: the old value fires
    begin_case("test_access: TIMEOUT 1 to 0 on a completion's time-out edge", 2, 4'd4, 8'd1);
    first = base + 10;
    completion = first + 65;
    complete(first);
    complete(completion);
    plan(completion, 1'b1, IRQ_COALESCE, coalesce_word(0, 0, 4));
    clear_after(completion);
    expected = '{completion};
    end_case("TIMEOUT cleared on a completion's time-out edge", completion + 300, expected);
  endtask

  // ================================================================ main

  initial begin
    clk_phase = 500;
    break_test = 0;
    void'($value$plusargs("clk_phase=%d", clk_phase));
    void'($value$plusargs("break=%d", break_test));

    // hclk at 500 MHz and clk at 1 GHz with a fixed phase, so that every crossing takes the same
    // number of cycles and one calibration holds for the whole run
    fork
      forever begin
        #1000 hclk = ~hclk;
      end
      begin
        #(1000 + clk_phase);
        forever begin
          clk = 1'b1;
          #500;
          clk = 1'b0;
          #500;
        end
      end
      begin
        #10ms;
        $display("FAIL coalesce_tb: watchdog at cycle %0d", cycle);
        $error("FAIL coalesce_tb: watchdog");
        $finish;
      end
    join_none

    power_up();
    plan(cycle + 3, 1'b1, CTRL, 32'h1);
    hclk_wait(200);
    check(core_go, "core_go with ENABLE set");

    // completion latency, twice
    begin
      int second;
      supply_jobs(2);
      calibrate(latency);
      calibrate(second);
      check(latency == second && latency > 0, $sformatf("completion latency %0d, then %0d", latency, second));
    end

    // reference starts from a known state
    plan(cycle + 3, 1'b1, IRQ_STATUS, 32'h7);
    plan(cycle + 4, 1'b1, IRQ_ENABLE, 32'h1);
    plan(cycle + 5, 1'b0, DONE_COUNT);
    hclk_wait(8);
    model_count = 4'd1;
    model_timeout = 8'd0;
    model_pending = 0;
    model_timer = 0;
    model_job_done = 1'b0;
    model_irq_enable = 1'b1;
    model_done_count = 16'd2;
    model_on = 1'b1;

    // a spoiled run needs only its own test
    if (break_test == 0 || break_test == 1) begin
      test_coincide();
    end
    if (break_test == 0 || break_test == 2) begin
      test_long_timeout();
    end
    if (break_test == 0 || break_test == 3) begin
      test_access();
    end

    check(model_events.size() == events.size(), $sformatf("%0d events in the reference, %0d at irq",
                                                          model_events.size(), events.size()));
    if (failures == 0) begin
      $display("PASS coalesce_tb (clk phase %0d ps, completion %0d cycles after launch, %0d events, %0d reads checked, %0d cycles)",
               clk_phase, latency, model_events.size(), reads_checked, cycle);
    end else begin
      $error("FAIL coalesce_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
