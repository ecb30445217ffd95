// Directed testbench of the queue-space interrupt, every check exact to the hclk cycle
module space_tb;

  import meq_regs_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // register offsets and STATUS bits
  `include "reg_map.svh"

  // a valid descriptor: one RB, every symbol but the pilots
  localparam logic [31:0] DESCRIPTOR = {13'd0, 14'h3BF7, 5'd1};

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
    .job_done(1'b0),
    .job_done_tag(18'd0),
    .stream_error(1'b0),
    .core_busy(1'b0),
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
  // planned for data phase d has its address phase in cycle d - 1. Pops and core reset edges are
  // planned by cycle too, and land at fixed points in it.
  typedef struct {
    bit idle;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  longint cycle = 0;
  transfer_t bus_plan [longint];
  bit pop_plan [longint];
  bit reset_plan [longint];
  bit fabric_plan [longint];
  logic [31:0] read_log [longint];
  bit answer_log [longint];
  longint events[$];

  // Cycles from a planned pop to the first cycle in which QUEUE_FULL reads zero, and from the
  // planned edges of rst_n to the first cycles in which CORE_RESET reads one and zero and in which
  // the queue reads empty, measured at the start
  int pop_latency = -1;
  int reset_start_latency = -1;
  int reset_empty_latency = -1;
  int reset_end_latency = -1;

  function automatic void plan(input longint data_cycle, input bit write, input logic [11:0] address,
                               input logic [31:0] data = 32'd0);
    if (bus_plan.exists(data_cycle - 1)) begin
      failures++;
      $display("FAIL bench plans two transfers for data phase %0d", data_cycle);
    end
    bus_plan[data_cycle - 1] = '{1'b0, write, address, data};
  endfunction

  function automatic void reserve(input longint data_cycle);
    plan(data_cycle, 1'b0, ID);
    bus_plan[data_cycle - 1].idle = 1'b1;
  endfunction

  function automatic bit planned(input longint data_cycle);
    return bus_plan.exists(data_cycle - 1);
  endfunction

  // A push whose DESC_HI wait state is the given cycle. DESC_LO comes the cycle before, and the
  // next two address phases stay idle, which an ERROR needs.
  function automatic void push_at(input longint wait_cycle, input logic [7:0] tag);
    plan(wait_cycle - 1, 1'b1, DESC_LO, {24'd0, tag});
    plan(wait_cycle, 1'b1, DESC_HI, DESCRIPTOR);
    reserve(wait_cycle + 1);
    reserve(wait_cycle + 2);
  endfunction

  // STATUS in every free data phase of a span
  function automatic void fill_reads(input longint first, input longint last);
    for (longint data_cycle = first; data_cycle <= last; data_cycle++) begin
      if (!planned(data_cycle)) begin
        plan(data_cycle, 1'b0, STATUS);
      end
    end
  endfunction

  task automatic wait_cycle(input longint last);
    while (cycle <= last) begin
      @(posedge hclk);
    end
    #20;
  endtask

  // ================================================================ reference of the queue-space rule

  // The fabric's view of the queue and of CORE_RESET is planned from the calibrated latencies, and
  // every STATUS read checks it. A push is taken when its wait state sees a queue below full and
  // CORE_RESET at zero.
  bit model_on = 1'b0;
  int model_level;
  bit model_was_full;
  bit model_space;
  logic [3:0] model_enable;
  longint reset_starts[$];
  longint reset_ends[$];
  int reads_checked = 0;

  function automatic bit model_core_reset(input longint at);
    foreach (reset_starts[i]) begin
      if (at >= reset_starts[i] + reset_start_latency
          && (i >= reset_ends.size() || at < reset_ends[i] + reset_end_latency)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit model_emptied(input longint at);
    foreach (reset_starts[i]) begin
      if (at == reset_starts[i] + reset_empty_latency) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    mask = 32'hFFFFFFFF;
    case (address)
      STATUS: begin
        expected = {20'd0, 4'(model_level), 1'b0, model_level == 0, model_level == 8, 4'd0,
                    model_core_reset(cycle)};
        mask = 32'hFFFFFF61;
      end
      IRQ_STATUS: expected = {28'd0, model_space, 3'd0};
      IRQ_ENABLE: expected = {28'd0, model_enable};
      ID: expected = 32'h4D455103;
      default: return;
    endcase
    reads_checked++;
    if (((value ^ expected) & mask) != 0) begin
      failures++;
      $display("%0t FAIL cycle %0d read of %03x: %08x, expected %08x", $time, cycle, address, value, expected);
    end
  endtask

  // One edge of the rule, at the end of cycle c, with a push's wait state, a W1C and an enable write
  // seen in that cycle
  function automatic void model_step(input bit push_wait, input bit clear, input bit enable_write,
                                     input logic [31:0] write_data, output bit taken);
    bit full;
    bit core_reset;
    full = model_level == 8;
    core_reset = model_core_reset(cycle);
    taken = push_wait && !full && !core_reset;
    if (!hresetn) begin
      model_level = 0;
      model_was_full = 1'b0;
      model_space = 1'b0;
      model_enable = 4'd0;
      return;
    end
    if (model_was_full && !full && !core_reset) begin
      events_expected.push_back(cycle);
    end
    model_space = (model_space && !clear) || (model_was_full && !full && !core_reset);
    model_was_full = full || (model_was_full && core_reset);
    model_level += int'(taken);
    if (pop_plan.exists(cycle + 1 - pop_latency)) begin
      model_level--;
    end
    if (model_emptied(cycle + 1)) begin
      model_level = 0;
    end
    if (enable_write) begin
      model_enable = write_data[3:0];
    end
  endfunction

  longint events_expected[$];

  // ================================================================ bus, monitor and model, per hclk edge

  bit data_valid = 1'b0;
  bit data_waited = 1'b0;
  transfer_t data_transfer;
  transfer_t address_transfer;
  bit address_valid = 1'b0;
  logic irq_previous = 1'b0;
  bit answer_due = 1'b0;
  bit answer_expected;

  always @(posedge hclk) begin
    bit clear;
    bit enable_write;
    bit push_wait;
    bit taken;
    logic [31:0] write_data;
    clear = 1'b0;
    enable_write = 1'b0;
    push_wait = 1'b0;
    write_data = ahb_hwdata;

    // the answer of a push whose wait state ended at the edge before
    if (answer_due && hresetn) begin
      answer_log[cycle - 1] = !ahb_hresp;
      if (model_on && ahb_hresp !== !answer_expected) begin
        failures++;
        $display("%0t FAIL cycle %0d: DESC_HI answered %s, expected %s", $time, cycle, ahb_hresp ? "ERROR" : "OKAY",
                 answer_expected ? "OKAY" : "ERROR");
      end
    end
    answer_due = 1'b0;

    // data phase that this edge ends, or the wait state of DESC_HI
    if (hresetn && data_valid) begin
      if (data_transfer.write && data_transfer.address == DESC_HI && !data_waited) begin
        push_wait = 1'b1;
        data_waited = 1'b1;
      end else if (ahb_hready) begin
        if (data_transfer.write) begin
          clear = (data_transfer.address == IRQ_STATUS) && write_data[3];
          enable_write = (data_transfer.address == IRQ_ENABLE);
        end else begin
          read_log[cycle] = ahb_hrdata;
          if (model_on) begin
            check_read(data_transfer.address, ahb_hrdata);
          end
        end
      end
    end

    // queue-space events as irq shows them
    if (hresetn) begin
      if (irq && !irq_previous) begin
        events.push_back(cycle - 1);
      end
      if (model_on && irq !== (model_space && model_enable[3])) begin
        failures++;
        $display("%0t FAIL cycle %0d: irq %b, expected %b", $time, cycle, irq, model_space && model_enable[3]);
      end
    end
    irq_previous = irq;

    if (model_on) begin
      model_step(push_wait, clear, enable_write, write_data, taken);
      if (push_wait) begin
        answer_due = 1'b1;
        answer_expected = taken;
      end
    end else if (push_wait) begin
      answer_due = 1'b1;
    end

    // address phase that this edge ends
    if (!hresetn) begin
      data_valid = 1'b0;
    end else if (ahb_hready) begin
      data_valid = address_valid;
      data_waited = 1'b0;
      data_transfer = address_transfer;
    end else if (address_valid) begin
      failures++;
      $display("%0t FAIL cycle %0d: planned transfer to %03x met a wait state", $time, cycle, address_transfer.address);
    end

    cycle++;
    #10;
    if (reset_plan.exists(cycle)) begin
      rst_n = reset_plan[cycle];
    end
    if (fabric_plan.exists(cycle)) begin
      hresetn = fabric_plan[cycle];
    end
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

  // Takes one descriptor at each planned pop, at the first clk edge of the pop's cycle
  logic take_now = 1'b0;
  longint popped = -1;

  assign job_take = job_valid && core_go && take_now;

  always @(posedge clk) begin
    take_now <= 1'b0;
    if (pop_plan.exists(cycle) && popped != cycle) begin
      popped = cycle;
      take_now <= 1'b1;
    end
  end

  // ================================================================ setup and calibration

  task automatic hclk_wait(input int count);
    wait_cycle(cycle + count - 1);
  endtask

  // Pushes until the queue holds eight, from an empty queue
  task automatic fill_queue(input logic [7:0] tag);
    longint start;
    start = cycle + 3;
    for (int index = 0; index < 8; index++) begin
      push_at(start + 5 * index, 8'(tag + index));
    end
    plan(start + 41, 1'b0, STATUS);
    wait_cycle(start + 42);
    check(read_log[start + 41][11:8] == 4'd8, $sformatf("queue at %0d after eight pushes", read_log[start + 41][11:8]));
  endtask

  // The first cycle from first on in which STATUS bit index reads level, or -1
  function automatic longint first_read(input longint first, input longint last, input int index, input bit level);
    for (longint data_cycle = first; data_cycle <= last; data_cycle++) begin
      if (read_log.exists(data_cycle) && read_log[data_cycle][index] == level) begin
        return data_cycle;
      end
    end
    return -1;
  endfunction

  // A pop from a full queue with STATUS read in every cycle around it, then pops to empty
  task automatic calibrate_pop(output int measured);
    longint pop;
    longint seen;
    fill_queue(8'h10);
    pop = cycle + 6;
    pop_plan[pop] = 1'b1;
    fill_reads(pop - 2, pop + 30);
    wait_cycle(pop + 32);
    seen = first_read(pop - 2, pop + 30, 5, 1'b0);
    check(seen >= pop, $sformatf("QUEUE_FULL fell %0d cycles after the pop", seen - pop));
    measured = int'(seen - pop);
    for (int index = 0; index < 7; index++) begin
      pop_plan[cycle + 10 * index + 3] = 1'b1;
    end
    hclk_wait(100);
  endtask

  // A core reset of a full queue with STATUS read in every cycle through it
  task automatic calibrate_reset(input int length, output int start, output int empty, output int finish);
    longint fall;
    longint rise;
    longint seen;
    fill_queue(8'h18);
    fall = cycle + 6;
    rise = fall + length;
    reset_plan[fall] = 1'b0;
    reset_plan[rise] = 1'b1;
    fill_reads(fall - 2, rise + 40);
    wait_cycle(rise + 42);
    seen = first_read(fall - 2, rise + 40, 0, 1'b1);
    start = int'(seen - fall);
    seen = first_read(fall - 2, rise + 40, 6, 1'b1);
    empty = int'(seen - fall);
    seen = first_read(rise, rise + 40, 0, 1'b0);
    finish = int'(seen - rise);
    check(start > 0 && empty >= start && finish > 0, $sformatf("core reset seen %0d, %0d and %0d cycles after its edges",
                                                               start, empty, finish));
  endtask

  // ================================================================ scenario helpers

  longint base;
  int event_mark;

  // Clears QUEUE_SPACE and enables it on irq
  task automatic begin_case(input string name);
    $display("%s", name);
    base = cycle + 4;
    plan(base - 1, 1'b1, IRQ_STATUS, 32'hF);
    plan(base, 1'b1, IRQ_ENABLE, 32'h8);
    wait_cycle(base + 2);
    check(!model_space, $sformatf("%s: QUEUE_SPACE set at the start", name));
    event_mark = events.size();
    base = cycle + 2;
  endtask

  // Runs the planned cycles up to last with STATUS in every free data phase, then compares the
  // events that irq showed and that the reference gave with the expected edges
  task automatic end_case(input string name, input longint last, input longint expected[$]);
    string seen;
    string wanted;
    bit same;
    longint reference[$];
    fill_reads(base, last);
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
    check(same, $sformatf("%s: QUEUE_SPACE events at base +%s, expected +%s", name,
                          (seen == "") ? " none" : seen, (wanted == "") ? " none" : wanted));
  endtask

  task automatic expect_read(input longint data_cycle, input logic [31:0] expected, input logic [31:0] mask,
                             input string message);
    if (!read_log.exists(data_cycle) || ((read_log[data_cycle] ^ expected) & mask) != 0) begin
      failures++;
      $display("%0t FAIL %s: read %08x in cycle base + %0d, expected %08x", $time, message,
               read_log.exists(data_cycle) ? read_log[data_cycle] : 32'hXXXXXXXX, data_cycle - base, expected);
    end
  endtask

  task automatic expect_answer(input longint wait_cycle, input bit okay, input string message);
    string answer;
    answer = !answer_log.exists(wait_cycle) ? "nothing" : (answer_log[wait_cycle] ? "OKAY" : "ERROR");
    if (!answer_log.exists(wait_cycle) || answer_log[wait_cycle] != okay) begin
      failures++;
      $display("%0t FAIL %s: DESC_HI with its wait state in cycle base + %0d answered %s", $time, message,
               wait_cycle - base, answer);
    end
  endtask

  // Pops until the queue is empty, one every ten cycles from first on
  function automatic longint drain(input longint first, input int count);
    for (int index = 0; index < count; index++) begin
      pop_plan[first + 10 * index] = 1'b1;
    end
    return first + 10 * count + pop_latency + 2;
  endfunction

  // ================================================================ tests

  // A pop from a full queue, pops below full, and pushes beside the pop
  task automatic test_pop();
    longint pop;
    longint space;
    longint expected[$];

    // the pop from full sets QUEUE_SPACE at the end of the first cycle with QUEUE_FULL zero, and
    // the seven pops after it set nothing
    begin_case("test_pop: pop from a full queue");
    fill_queue(8'h20);
    base = cycle + 2;
    pop = base + 10;
    space = pop + pop_latency;
    pop_plan[pop] = 1'b1;
    plan(space + 1, 1'b0, IRQ_STATUS);
    plan(space, 1'b0, IRQ_STATUS);
    expected = '{broken(1) ? space + 1 : space};
    end_case("pop from a full queue", drain(pop + 20, 7), expected);
    expect_read(space, 32'h0, 32'hF, "IRQ_STATUS in the event's cycle");
    expect_read(space + 1, 32'h8, 32'hF, "IRQ_STATUS after the event");

    // a push with its wait state in the event's cycle is taken and the queue is full again in the
    // next cycle; a push in the cycle before answers ERROR
    begin_case("test_pop: push in the cycle of a pop from a full queue");
    fill_queue(8'h30);
    base = cycle + 2;
    pop = base + 10;
    space = pop + pop_latency;
    pop_plan[pop] = 1'b1;
    push_at(space, 8'h3a);
    plan(space + 3, 1'b0, STATUS);
    expected = '{space};
    end_case("push in the event's cycle", space + 20, expected);
    expect_answer(space, 1'b1, "push in the event's cycle");
    expect_read(space + 3, {20'd0, 4'd8, 8'h20}, 32'hF61, "STATUS after the push");
    plan(cycle + 2, 1'b1, IRQ_STATUS, 32'h8);
    hclk_wait(4);

    begin_case("test_pop: push in the cycle before a pop from a full queue");
    base = cycle + 2;
    pop = base + 10;
    space = pop + pop_latency;
    pop_plan[pop] = 1'b1;
    push_at(space - 1, 8'h3b);
    expected = '{space};
    end_case("push in the cycle before the event", drain(space + 10, 7), expected);
    expect_answer(space - 1, 1'b0, "push in the cycle before the event");
  endtask

  // The event and a W1C of QUEUE_SPACE in one cycle, and an event in the cycle after a W1C
  task automatic test_clear();
    longint pop;
    longint space;
    longint expected[$];

    begin_case("test_clear: W1C in the event's cycle");
    fill_queue(8'h40);
    base = cycle + 2;
    pop = base + 10;
    space = pop + pop_latency;
    pop_plan[pop] = 1'b1;
    plan(space, 1'b1, IRQ_STATUS, 32'h8);
    plan(space + 1, 1'b0, IRQ_STATUS);
    plan(space + 2, 1'b1, IRQ_STATUS, 32'h8);
    plan(space + 3, 1'b0, IRQ_STATUS);
    expected = '{space};
    end_case("W1C in the event's cycle", drain(space + 10, 7), expected);
    expect_read(space + 1, broken(2) ? 32'h0 : 32'h8, 32'hF, "IRQ_STATUS after the event and a W1C in its cycle");
    expect_read(space + 3, 32'h0, 32'hF, "IRQ_STATUS after a W1C on its own");

    begin_case("test_clear: W1C in the cycle before the event");
    fill_queue(8'h48);
    base = cycle + 2;
    pop = base + 10;
    space = pop + pop_latency;
    pop_plan[pop] = 1'b1;
    plan(space - 1, 1'b1, IRQ_STATUS, 32'h8);
    plan(space + 1, 1'b0, IRQ_STATUS);
    expected = '{space};
    end_case("W1C in the cycle before the event", drain(space + 10, 7), expected);
    expect_read(space + 1, 32'h8, 32'hF, "IRQ_STATUS after a W1C in the cycle before the event");
  endtask

  // The event and a write of IRQ_ENABLE in one cycle: irq follows the written bit 3
  task automatic test_enable();
    longint pop;
    longint space;
    longint expected[$];

    // bit 3 set in the event's cycle: irq rises with QUEUE_SPACE
    begin_case("test_enable: IRQ_ENABLE set in the event's cycle");
    plan(cycle + 3, 1'b1, IRQ_ENABLE, 32'h0);
    hclk_wait(5);
    fill_queue(8'h50);
    base = cycle + 2;
    pop = base + 10;
    space = pop + pop_latency;
    pop_plan[pop] = 1'b1;
    plan(space, 1'b1, IRQ_ENABLE, 32'h8);
    plan(space + 4, 1'b1, IRQ_STATUS, 32'h8);
    expected = '{broken(3) ? space + 1 : space};
    end_case("IRQ_ENABLE set in the event's cycle", drain(space + 10, 7), expected);

    // bit 3 cleared in the event's cycle: the event does not raise irq, and a later write of 8
    // raises it at that write's edge
    begin_case("test_enable: IRQ_ENABLE cleared in the event's cycle");
    fill_queue(8'h58);
    base = cycle + 2;
    pop = base + 10;
    space = pop + pop_latency;
    pop_plan[pop] = 1'b1;
    plan(space, 1'b1, IRQ_ENABLE, 32'h0);
    plan(space + 5, 1'b1, IRQ_ENABLE, 32'h8);
    plan(space + 8, 1'b1, IRQ_STATUS, 32'h8);
    expected = '{space + 5};
    end_case("IRQ_ENABLE cleared in the event's cycle", drain(space + 10, 7), expected);
  endtask

  // A core reset alone with a full queue: the record outlasts it and the event comes in the first
  // cycle in which CORE_RESET reads zero, where a push is taken; a push in the cycle before
  // answers ERROR. A core reset with the queue below full gives no event.
  task automatic test_core_reset();
    longint fall;
    longint rise;
    longint space;
    longint expected[$];

    begin_case("test_core_reset: push in the first cycle after CORE_RESET");
    fill_queue(8'h60);
    base = cycle + 2;
    fall = base + 10;
    rise = fall + 30;
    space = rise + reset_end_latency;
    reset_starts.push_back(fall);
    reset_ends.push_back(rise);
    reset_plan[fall] = 1'b0;
    reset_plan[rise] = 1'b1;
    push_at(space, 8'h6a);
    plan(space + 3, 1'b0, IRQ_STATUS);
    expected = '{space};
    end_case("push in the first cycle after CORE_RESET", space + 20, expected);
    expect_answer(space, broken(4) ? 1'b0 : 1'b1, "push in the first cycle after CORE_RESET");
    expect_read(space + 3, 32'h8, 32'hF, "IRQ_STATUS after the core reset");

    begin_case("test_core_reset: push in the last cycle of CORE_RESET");
    fill_queue(8'h70);
    base = cycle + 2;
    fall = base + 10;
    rise = fall + 30;
    space = rise + reset_end_latency;
    reset_starts.push_back(fall);
    reset_ends.push_back(rise);
    reset_plan[fall] = 1'b0;
    reset_plan[rise] = 1'b1;
    push_at(space - 1, 8'h7a);
    expected = '{space};
    end_case("push in the last cycle of CORE_RESET", space + 20, expected);
    expect_answer(space - 1, 1'b0, "push in the last cycle of CORE_RESET");

    begin_case("test_core_reset: queue below full");
    plan(cycle + 3, 1'b1, DESC_LO, 32'h0);
    push_at(cycle + 5, 8'h7b);
    hclk_wait(10);
    base = cycle + 2;
    fall = base + 10;
    rise = fall + 30;
    reset_starts.push_back(fall);
    reset_ends.push_back(rise);
    reset_plan[fall] = 1'b0;
    reset_plan[rise] = 1'b1;
    expected = '{};
    end_case("core reset with the queue below full", rise + reset_end_latency + 30, expected);
  endtask

  // A fabric reset with QUEUE_SPACE set, its enable set and the queue full again clears all three,
  // and no event follows it
  task automatic test_fabric_reset();
    longint pop;
    longint space;
    longint reset;
    longint expected[$];

    begin_case("test_fabric_reset");
    fill_queue(8'h80);
    base = cycle + 2;
    pop = base + 10;
    space = pop + pop_latency;
    pop_plan[pop] = 1'b1;
    push_at(space + 4, 8'h8a);
    reset = space + 20;
    fabric_plan[reset] = 1'b0;
    fabric_plan[reset + 3] = 1'b1;
    for (longint data_cycle = reset - 1; data_cycle <= reset + 3; data_cycle++) begin
      reserve(data_cycle);
    end
    plan(reset + 4, 1'b0, IRQ_STATUS);
    plan(reset + 5, 1'b0, IRQ_ENABLE);
    plan(reset + 6, 1'b1, IRQ_ENABLE, 32'h8);
    expected = '{space};
    end_case("fabric reset", reset + 60, expected);
    expect_read(reset + 4, broken(5) ? 32'h8 : 32'h0, 32'hF, "IRQ_STATUS in the first cycle after the fabric reset");
    expect_read(reset + 5, 32'h0, 32'hF, "IRQ_ENABLE in the second cycle after the fabric reset");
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
        #2ms;
        $display("FAIL space_tb: watchdog at cycle %0d", cycle);
        $error("FAIL space_tb: watchdog");
        $finish;
      end
    join_none

    // both resets from the start, the fabric's released first
    hclk_wait(5);
    hresetn = 1'b1;
    hclk_wait(3);
    rst_n = 1'b1;
    hclk_wait(40);
    plan(cycle + 3, 1'b1, CTRL, 32'h1);
    hclk_wait(200);
    check(core_go, "core_go with ENABLE set");

    // latencies, each twice
    begin
      int second;
      int start;
      int empty;
      int finish;
      calibrate_pop(pop_latency);
      calibrate_pop(second);
      check(pop_latency == second, $sformatf("pop latency %0d, then %0d", pop_latency, second));
      calibrate_reset(30, reset_start_latency, reset_empty_latency, reset_end_latency);
      calibrate_reset(30, start, empty, finish);
      check(start == reset_start_latency && empty == reset_empty_latency && finish == reset_end_latency,
            "core reset latencies differ between two resets");
    end

    // reference starts from a known state: queue empty, nothing pending, enable off
    plan(cycle + 3, 1'b1, IRQ_STATUS, 32'hF);
    plan(cycle + 4, 1'b1, IRQ_ENABLE, 32'h0);
    hclk_wait(8);
    model_level = 0;
    model_was_full = 1'b0;
    model_space = 1'b0;
    model_enable = 4'd0;
    model_on = 1'b1;

    // a spoiled run needs only its own test
    if (break_test == 0 || break_test == 1) begin
      test_pop();
    end
    if (break_test == 0 || break_test == 2) begin
      test_clear();
    end
    if (break_test == 0 || break_test == 3) begin
      test_enable();
    end
    if (break_test == 0 || break_test == 4) begin
      test_core_reset();
    end
    if (break_test == 0 || break_test == 5) begin
      test_fabric_reset();
    end

    check(events_expected.size() == events.size(), $sformatf("%0d events in the reference, %0d at irq",
                                                           events_expected.size(), events.size()));
    if (failures == 0) begin
      $display("PASS space_tb (clk phase %0d ps, pop seen after %0d cycles, core reset after %0d, %0d and %0d, %0d events, %0d reads checked, %0d cycles)",
               clk_phase, pop_latency, reset_start_latency, reset_empty_latency, reset_end_latency, events.size(),
               reads_checked, cycle);
    end else begin
      $error("FAIL space_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
