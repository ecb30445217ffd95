// Directed testbench of what the core reports to the fabric around resets, with STATUS and the
// counters read in every cycle and each case swept over the phase of clk against hclk
module events_tb;

  import meq_regs_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // register offsets and STATUS bits
  `include "reg_map.svh"

  // hclk rises at 1000 ps and every 2000 ps after
  localparam longint HCLK_PERIOD = 2000;
  localparam longint HCLK_FIRST = 1000;

  // Latest first reads of a new state, in hclk edges after the clk edge that makes it, with ideal
  // synchronizers
  localparam int BUSY_RISE_EDGES = 3;
  localparam int BUSY_FALL_EDGES = 6;
  localparam int HALTED_EDGES = 6;
  localparam int BIST_BUSY_FALL_EDGES = 5;
  localparam int CONFIG_PENDING_EDGES = 3;

  // Latest end of the last read with CONFIG_PENDING, in hclk cycles from the start of a write's
  // data phase, with ideal synchronizers: a lone write, and a write whose data phase follows an
  // earlier write's at once (one cycle less for each cycle between them)
  localparam int CONFIG_LONE_CYCLES = 6;
  localparam int CONFIG_QUEUED_CYCLES = 13;

  int break_test;
  int clk_phase;
  bit jitter;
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
  logic stream_error = 1'b0;
  logic core_busy = 1'b0;
  logic signed [15:0] cfg_weight0 [NUM_SYMBOLS];
  logic signed [15:0] cfg_weight1 [NUM_SYMBOLS];
  logic [3:0] cfg_part_mask;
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
    .stream_error(stream_error),
    .core_busy(core_busy),
    .cfg_weight0(cfg_weight0),
    .cfg_weight1(cfg_weight1),
    .cfg_part_mask(cfg_part_mask),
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

  // hclk edges after time from, up to and including time to
  function automatic int edges_between(input longint from, input longint to);
    longint first;
    longint last;
    first = (from - HCLK_FIRST) / HCLK_PERIOD + 1;
    last = (to - HCLK_FIRST) / HCLK_PERIOD;
    return int'(last - first + 1);
  endfunction

  // ================================================================ bus master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    longint start;
  } result_t;

  // Pipelined transfers, one a cycle. Each result keeps the time of the edge that starts its data
  // phase. Starts and ends just after a rising edge of hclk.
  task automatic run_bus(input transfer_t list[$], output result_t results[$]);
    int next;
    bit have_data;
    transfer_t data_transfer;
    longint data_start;
    next = 0;
    have_data = 1'b0;
    results = {};
    forever begin
      if (next < list.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = list[next].address;
        ahb_hwrite = list[next].write;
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
          results.push_back('{ahb_hrdata, ahb_hresp, data_start});
          have_data = 1'b0;
        end
        if (next < list.size()) begin
          data_transfer = list[next];
          data_start = $time;
          have_data = 1'b1;
          next++;
        end
      end
      #10;
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    transfer_t list[$];
    result_t results[$];
    list.push_back('{1'b1, address, data});
    run_bus(list, results);
    check(results[0].error == expect_error, $sformatf("write %03x response %0d, expected %0d", address,
                                                      results[0].error, expect_error));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    transfer_t list[$];
    result_t results[$];
    list.push_back('{1'b0, address, 32'd0});
    run_bus(list, results);
    check(!results[0].error, $sformatf("read %03x answered ERROR", address));
    value = results[0].data;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string message);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      failures++;
      $display("%0t FAIL %s: read %08x, expected %08x", $time, message, value, expected);
    end
  endtask

  // count reads, cycling through the addresses given
  task automatic read_cycles(input logic [11:0] addresses[$], input int count, output result_t results[$]);
    transfer_t list[$];
    for (int index = 0; index < count; index++) begin
      list.push_back('{1'b0, addresses[index % addresses.size()], 32'd0});
    end
    run_bus(list, results);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #10;
  endtask

  task automatic wait_status(input int bit_index, input bit level, input string message);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS, value);
      polls++;
    end while (value[bit_index] !== level && polls < 400);
    check(value[bit_index] === level, message);
  endtask

  // Waits for an hclk edge that a rising edge of clk follows, lead cycles later, by about index /
  // cases of an hclk cycle, and returns that clk edge, so that the cases of a test sweep the phase
  // of clk against hclk. The phase moves by 34 ps a cycle, so the match is within 40 ps.
  task automatic align_event(input int index, input int cases, input int lead, output longint edge_time);
    longint target;
    longint first_rise;
    target = (longint'(index % cases) * HCLK_PERIOD) / cases + 300 + lead * HCLK_PERIOD;
    first_rise = clk_phase + 509;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge hclk);
      edge_time = first_rise + 1017 * (($time + target - first_rise + 1016) / 1017);
      if (edge_time < $time + target + 40) begin
        break;
      end
    end
    #10;
  endtask

  // ================================================================ core stand-in

  // Takes every job offered while take_enable is high. The bench asks for a completion, a run of
  // stream errors or the end of the BIST, and the stand-in makes it at the next rising edge of clk,
  // registered as the dispatcher, the loader and the BIST control do. A core reset clears it all.
  logic take_enable = 1'b1;
  logic [17:0] held_tags[$];
  bit finish_request = 1'b0;
  int error_left = 0;
  bit bist_end_request = 1'b0;
  bit bist_running = 1'b0;
  logic [12:0] bist_result = 13'h0A5;
  longint take_time = 0;
  longint apply_time = 0;

  assign job_take = job_valid && core_go && take_enable;

  always @(posedge clk) begin
    job_done <= 1'b0;
    stream_error <= 1'b0;
    if (!core_rst_n) begin
      held_tags = {};
      core_busy <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_running = 1'b0;
      error_left = 0;
    end else begin
      core_busy <= (held_tags.size() != 0) || job_take;
      if (job_take) begin
        held_tags.push_back(job_desc[17:0]);
        take_time = $time;
      end
      if (finish_request && held_tags.size() != 0) begin
        finish_request = 1'b0;
        job_done <= 1'b1;
        job_done_tag <= held_tags.pop_front();
      end
      if (error_left > 0) begin
        error_left--;
        stream_error <= 1'b1;
      end
      if (bist_start) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= '0;
        bist_running = 1'b1;
      end else if (bist_end_request && bist_running) begin
        bist_end_request = 1'b0;
        bist_running = 1'b0;
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= bist_result;
      end
    end
  end

  // the edge at which the applied configuration changes, seen once the edge's updates have settled
  logic [3:0] part_mask_previous = 4'hF;

  always @(posedge clk) begin
    #1;
    if (cfg_part_mask !== part_mask_previous) begin
      apply_time = $time - 1;
    end
    part_mask_previous = cfg_part_mask;
  end

  // irq seen high since the bench last cleared the flag
  bit irq_seen = 1'b0;

  always @(posedge hclk) begin
    if (irq === 1'b1) begin
      irq_seen = 1'b1;
    end
  end

  // ================================================================ helpers

  // The stand-in's events, each asked for just before the clk edge that makes it
  task automatic before_edge(input longint edge_time);
    if (edge_time - 300 > $time) begin
      #(edge_time - 300 - $time);
    end
  endtask

  task automatic at_edge(input longint edge_time, input string what);
    @(posedge clk);
    check($time == edge_time, $sformatf("bench missed the clk edge of %s", what));
  endtask

  task automatic finish_job(input longint edge_time);
    before_edge(edge_time);
    finish_request = 1'b1;
    at_edge(edge_time, "a completion");
  endtask

  task automatic make_errors(input int count, input longint edge_time);
    before_edge(edge_time);
    error_left = count;
    at_edge(edge_time, "a stream error");
  endtask

  task automatic end_bist(input longint edge_time);
    before_edge(edge_time);
    bist_end_request = 1'b1;
    at_edge(edge_time, "the BIST end");
  endtask

  task automatic open_take(input longint edge_time);
    before_edge(edge_time);
    take_enable = 1'b1;
    at_edge(edge_time, "a take");
  endtask

  task automatic push_job(input logic [7:0] tag);
    write_reg(DESC_LO, {24'd0, tag});
    write_reg(DESC_HI, {13'd0, 14'h3BF7, 5'd1});
  endtask

  task automatic push_and_take(input logic [7:0] tag);
    int held_before;
    int cycles;
    held_before = held_tags.size();
    push_job(tag);
    cycles = 0;
    while (held_tags.size() == held_before && cycles < 400) begin
      hclk_cycles(1);
      cycles++;
    end
    check(held_tags.size() == held_before + 1, $sformatf("job %02x not taken", tag));
  endtask

  // A core reset rst_n_low ps from now, long enough for the core to see it, then the wait for the
  // fabric to see the core again and the configuration to be resent
  task automatic core_reset_after(input longint delay);
    #(delay);
    rst_n = 1'b0;
    #30000;
    rst_n = 1'b1;
    hclk_cycles(10);
    wait_status(CORE_RESET, 1'b0, "CORE_RESET after the core reset");
    wait_status(CONFIG_PENDING, 1'b0, "configuration resent after the core reset");
  endtask

  task automatic power_up();
    hclk_cycles(5);
    hresetn = 1'b1;
    hclk_cycles(3);
    rst_n = 1'b1;
    hclk_cycles(40);
    write_reg(CTRL, 32'h1);
    wait_status(CONFIG_PENDING, 1'b0, "configuration after power-up");
  endtask

  // ================================================================ tests

  // HALTED reads one only once the job taken before a fabric reset has finished, and then with
  // BUSY low and within HALTED_EDGES of the job's last result
  task automatic test_halted();
    logic [11:0] addresses[$];
    result_t results[$];
    longint finish_time;
    int first;
    int latency;
    int worst;
    int bound;
    $display("test_halted");
    addresses = '{STATUS};
    worst = 0;
    for (int index = 0; index < 30; index++) begin
      write_reg(CTRL, index == 0 ? 32'h1 : 32'h3);
      wait_status(HALTED, 1'b0, "HALTED after RESTART");
      wait_status(CONFIG_PENDING, 1'b0, "configuration before the job");
      push_and_take(8'(index));
      align_event(index, 30, 40, finish_time);
      hresetn = 1'b0;
      hclk_cycles(2);
      hresetn = 1'b1;
      fork
        read_cycles(addresses, 60, results);
        finish_job(finish_time);
      join
      first = -1;
      foreach (results[read]) begin
        if (results[read].data[HALTED]) begin
          if (first < 0) begin
            first = read;
          end
          check(results[read].start > finish_time,
                $sformatf("case %0d: HALTED read one %0d hclk edges before the job's last result", index,
                          edges_between(results[read].start, finish_time)));
          check(!results[read].data[BUSY], $sformatf("case %0d: HALTED and BUSY both read one", index));
        end
      end
      if (first < 0) begin
        check(1'b0, $sformatf("case %0d: HALTED never read one", index));
      end else begin
        latency = edges_between(finish_time, results[first].start);
        worst = (latency > worst) ? latency : worst;
      end
    end
    $display("FIGURE HALTED reads one at most %0d hclk edges after the last result", worst);
    bound = broken(1) ? HALTED_EDGES - 2 : HALTED_EDGES;
    check(jitter || worst <= bound,
          $sformatf("HALTED read one %0d hclk edges after the last result, bound %0d", worst, bound));
    write_reg(CTRL, 32'h3);
    wait_status(HALTED, 1'b0, "HALTED after the last RESTART");
  endtask

  // A job whose last result leaves 0.2 to 4.4 ns before rst_n falls is counted, shows in LAST_TAG
  // and is reported, with COUNT 1 and 3
  task automatic test_completion_reset();
    logic [11:0] addresses[$];
    result_t results[$];
    longint finish_time;
    longint delay;
    logic [3:0] count;
    logic [7:0] tag;
    bit seen;
    $display("test_completion_reset");
    write_reg(IRQ_ENABLE, 32'h1);
    for (int index = 0; index < 264; index++) begin
      delay = 200 + 200 * ((index / 4) % 22);
      count = (index % 2 == 0) ? 4'd1 : 4'd3;
      tag = 8'(8'h40 + index);
      addresses = '{(index % 4 < 2) ? DONE_COUNT : LAST_TAG};
      write_reg(IRQ_COALESCE, {28'd0, count});
      write_reg(IRQ_STATUS, 32'h1);
      expect_reg(DONE_COUNT, 32'd0, "DONE_COUNT before the case");
      push_and_take(tag);
      align_event(index, 33, 2, finish_time);
      irq_seen = 1'b0;
      fork
        read_cycles(addresses, 24, results);
        begin
          finish_job(finish_time);
          #(delay);
          rst_n = 1'b0;
        end
      join
      seen = 1'b0;
      foreach (results[read]) begin
        if (addresses[0] == DONE_COUNT) begin
          seen |= (results[read].data == (broken(2) ? 32'd2 : 32'd1));
        end else begin
          seen |= (results[read].data == {24'd0, tag});
        end
      end
      check(seen, $sformatf("case %0d: job with its last result %0d ps before rst_n fell not seen in %s",
                            index, delay, addresses[0] == DONE_COUNT ? "DONE_COUNT" : "LAST_TAG"));
      core_reset_after(0);
      check(irq_seen, $sformatf("case %0d: no irq for the job with its last result %0d ps before rst_n fell",
                                index, delay));
      expect_reg(IRQ_STATUS, 32'h1, $sformatf("case %0d: JOB_DONE", index));
      expect_reg(DONE_COUNT, 32'd0, $sformatf("case %0d: DONE_COUNT after the core reset", index));
      expect_reg(LAST_TAG, 32'd0, $sformatf("case %0d: LAST_TAG after the core reset", index));
      expect_reg(IRQ_COALESCE, {28'd0, count}, $sformatf("case %0d: IRQ_COALESCE after the core reset", index));
    end
    write_reg(IRQ_STATUS, 32'h1);
    write_reg(IRQ_ENABLE, 32'h0);
    write_reg(IRQ_COALESCE, 32'h1);
  endtask

  // One to six stream errors on consecutive clk edges each set STREAM_ERROR and irq, after a clear
  task automatic test_error_runs();
    longint edge_time;
    $display("test_error_runs");
    write_reg(IRQ_ENABLE, 32'h4);
    for (int index = 0; index < 120; index++) begin
      align_event(index, 40, 1, edge_time);
      make_errors(1 + index % 6, edge_time);
      hclk_cycles(8);
      check(irq === 1'b1, $sformatf("case %0d: irq low after %0d stream errors", index, 1 + index % 6));
      expect_reg(IRQ_STATUS, broken(3) ? 32'h0 : 32'h4,
                 $sformatf("case %0d: STREAM_ERROR after %0d stream errors", index, 1 + index % 6));
      write_reg(IRQ_STATUS, 32'h4);
      expect_reg(IRQ_STATUS, 32'h0, $sformatf("case %0d: STREAM_ERROR cleared", index));
    end
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // A stream error 0.2 to 4.4 ns before rst_n falls still sets STREAM_ERROR
  task automatic test_error_reset();
    longint edge_time;
    longint delay;
    $display("test_error_reset");
    write_reg(IRQ_ENABLE, 32'h4);
    for (int index = 0; index < 66; index++) begin
      delay = 200 + 200 * (index % 22);
      align_event(index, 33, 1, edge_time);
      make_errors(1, edge_time);
      core_reset_after(delay);
      expect_reg(IRQ_STATUS, broken(4) ? 32'h0 : 32'h4,
                 $sformatf("case %0d: STREAM_ERROR for an error %0d ps before rst_n fell", index, delay));
      write_reg(IRQ_STATUS, 32'h4);
    end
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // A BIST that ends 0.2 to 4.4 ns before rst_n falls is reported in BIST_STATUS and BIST_DONE
  task automatic test_bist_reset();
    longint edge_time;
    longint delay;
    $display("test_bist_reset");
    write_reg(IRQ_ENABLE, 32'h2);
    for (int index = 0; index < 66; index++) begin
      delay = 200 + 200 * (index % 22);
      bist_result = 13'(13'h0A5 + index);
      write_reg(BIST_CTRL, 32'h1);
      expect_reg(BIST_STATUS, 32'h0, $sformatf("case %0d: BIST_STATUS after START", index));
      hclk_cycles(20);
      check(bist_running, $sformatf("case %0d: BIST not started", index));
      align_event(index, 33, 1, edge_time);
      end_bist(edge_time);
      core_reset_after(delay);
      expect_reg(BIST_STATUS, broken(5) ? 32'h0 : {15'd0, bist_result, 4'h3},
                 $sformatf("case %0d: BIST_STATUS for a BIST that ended %0d ps before rst_n fell", index, delay));
      expect_reg(IRQ_STATUS, 32'h2, $sformatf("case %0d: BIST_DONE", index));
      write_reg(IRQ_STATUS, 32'h2);
    end
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // Once BUSY reads zero, DONE_COUNT shows the job, and once BIST_BUSY reads zero, BIST_STATUS shows
  // the end. STATUS and the counter are read in turns, and every read of the counter after the
  // first STATUS read that shows the end is checked.
  task automatic test_order();
    logic [11:0] addresses[$];
    result_t results[$];
    longint edge_time;
    logic [31:0] done_before;
    logic [31:0] done_after;
    bit ended;
    $display("test_order");
    for (int index = 0; index < 60; index++) begin
      read_reg(DONE_COUNT, done_before);
      push_and_take(8'(index));
      wait_status(BUSY, 1'b1, "BUSY after the take");
      addresses = '{STATUS, DONE_COUNT};
      align_event(index, 60, 2, edge_time);
      fork
        read_cycles(addresses, 30, results);
        finish_job(edge_time);
      join
      done_after = done_before + (broken(6) ? 32'd2 : 32'd1);
      ended = 1'b0;
      foreach (results[read]) begin
        if (read % 2 == 0) begin
          ended |= !results[read].data[BUSY];
        end else if (ended) begin
          check(results[read].data == done_after, $sformatf("case %0d: DONE_COUNT %0d after BUSY read zero, expected %0d",
                                                            index, results[read].data, done_after));
        end
      end
      check(ended, $sformatf("case %0d: BUSY did not fall", index));
    end
    for (int index = 0; index < 60; index++) begin
      bist_result = 13'(13'h111 + index);
      write_reg(BIST_CTRL, 32'h1);
      hclk_cycles(20);
      addresses = '{STATUS, BIST_STATUS};
      align_event(index, 60, 2, edge_time);
      fork
        read_cycles(addresses, 30, results);
        end_bist(edge_time);
      join
      ended = 1'b0;
      foreach (results[read]) begin
        if (read % 2 == 0) begin
          ended |= !results[read].data[BIST_BUSY];
        end else if (ended) begin
          check(results[read].data == {15'd0, bist_result, 4'h3},
                $sformatf("case %0d: BIST_STATUS %08x after BIST_BUSY read zero", index, results[read].data));
        end
      end
      check(ended, $sformatf("case %0d: BIST_BUSY did not fall", index));
    end
    write_reg(IRQ_STATUS, 32'hF);
  endtask

  // The latest first read of each new state in STATUS, in hclk edges after the clk edge that makes
  // it: BUSY after a take and after the last result, BIST_BUSY after the end of the test and
  // CONFIG_PENDING after the core applies a write
  task automatic test_latency();
    logic [11:0] addresses[$];
    result_t results[$];
    longint edge_time;
    int first;
    int busy_rise;
    int busy_fall;
    int bist_fall;
    int config_fall;
    int bound;
    $display("test_latency");
    addresses = '{STATUS};
    busy_rise = 0;
    busy_fall = 0;
    bist_fall = 0;
    config_fall = 0;
    for (int index = 0; index < 120; index++) begin
      take_enable = 1'b0;
      push_job(8'(index));
      hclk_cycles(10);
      align_event(index, 120, 2, edge_time);
      fork
        read_cycles(addresses, 40, results);
        begin
          open_take(edge_time);
          finish_job(edge_time + 20 * 1017);
        end
      join
      first = -1;
      foreach (results[read]) begin
        if (first < 0 && results[read].data[BUSY]) begin
          first = read;
        end
      end
      check(first >= 0 && results[first].start > edge_time, $sformatf("case %0d: BUSY before the take", index));
      if (first >= 0) begin
        busy_rise = edges_between(edge_time, results[first].start) > busy_rise ?
                    edges_between(edge_time, results[first].start) : busy_rise;
      end
      first = -1;
      foreach (results[read]) begin
        if (first < 0 && results[read].start > edge_time + 20 * 1017 && !results[read].data[BUSY]) begin
          first = read;
        end
      end
      check(first >= 0, $sformatf("case %0d: BUSY did not fall", index));
      if (first >= 0) begin
        busy_fall = edges_between(edge_time + 20 * 1017, results[first].start) > busy_fall ?
                    edges_between(edge_time + 20 * 1017, results[first].start) : busy_fall;
      end

      write_reg(BIST_CTRL, 32'h1);
      hclk_cycles(20);
      align_event(index, 120, 2, edge_time);
      fork
        read_cycles(addresses, 30, results);
        end_bist(edge_time);
      join
      first = -1;
      foreach (results[read]) begin
        if (first < 0 && results[read].start > edge_time && !results[read].data[BIST_BUSY]) begin
          first = read;
        end
      end
      check(first >= 0, $sformatf("case %0d: BIST_BUSY did not fall", index));
      if (first >= 0) begin
        bist_fall = edges_between(edge_time, results[first].start) > bist_fall ?
                    edges_between(edge_time, results[first].start) : bist_fall;
      end

      align_event(index, 120, 0, edge_time);
      begin
        transfer_t list[$];
        list.push_back('{1'b1, PART_MASK, {28'd0, 4'(index % 15 + 1)}});
        for (int read = 0; read < 30; read++) begin
          list.push_back('{1'b0, STATUS, 32'd0});
        end
        run_bus(list, results);
        results.delete(0);
      end
      first = -1;
      foreach (results[read]) begin
        if (first < 0 && results[read].start > apply_time && !results[read].data[CONFIG_PENDING]) begin
          first = read;
        end
        if (results[read].start <= apply_time) begin
          check(results[read].data[CONFIG_PENDING],
                $sformatf("case %0d: CONFIG_PENDING low before the core applied the write", index));
        end
      end
      check(first >= 0, $sformatf("case %0d: CONFIG_PENDING did not fall", index));
      check(cfg_part_mask == 4'(index % 15 + 1), $sformatf("case %0d: PART_MASK not applied", index));
      if (first >= 0) begin
        config_fall = edges_between(apply_time, results[first].start) > config_fall ?
                      edges_between(apply_time, results[first].start) : config_fall;
      end
    end
    take_enable = 1'b1;
    write_reg(PART_MASK, 32'hF);
    write_reg(IRQ_STATUS, 32'hF);
    $display("FIGURE BUSY rises at most %0d and falls at most %0d, BIST_BUSY falls at most %0d and CONFIG_PENDING at most %0d hclk edges after the core",
             busy_rise, busy_fall, bist_fall, config_fall);
    if (!jitter) begin
      check(busy_rise <= BUSY_RISE_EDGES, $sformatf("BUSY rose %0d hclk edges after the take", busy_rise));
      bound = broken(7) ? BUSY_FALL_EDGES - 2 : BUSY_FALL_EDGES;
      check(busy_fall <= bound, $sformatf("BUSY fell %0d hclk edges after the last result, bound %0d", busy_fall, bound));
      check(bist_fall <= BIST_BUSY_FALL_EDGES, $sformatf("BIST_BUSY fell %0d hclk edges after the end", bist_fall));
      check(config_fall <= CONFIG_PENDING_EDGES,
            $sformatf("CONFIG_PENDING fell %0d hclk edges after the apply", config_fall));
    end
  endtask

  // CONFIG_PENDING after a write that lands while an earlier write's handshake is under way: a
  // write of WEIGHT3, d other transfers (0 to 7), then a write of PART_MASK, and STATUS read in
  // every cycle after it; d = -1 is the lone write of PART_MASK. Each case is swept over 60 phases.
  // No read that starts before the core applies the mask may show CONFIG_PENDING low.
  task automatic test_config_pair();
    result_t results[$];
    longint edge_time;
    int worst[9];
    int bound;
    logic [3:0] mask;
    $display("test_config_pair");
    mask = cfg_part_mask;
    for (int d = -1; d <= 7; d++) begin
      worst[d + 1] = 0;
      for (int index = 0; index < 60; index++) begin
        transfer_t list[$];
        int write;
        int last;
        int cycles;
        mask = mask % 4'd15 + 4'd1;
        hclk_cycles(40);
        align_event(index, 60, 0, edge_time);
        if (d >= 0) begin
          list.push_back('{1'b1, WEIGHT + 12'd12, 32'(index)});
        end
        for (int k = 0; k < d; k++) begin
          list.push_back('{1'b0, ID, 32'd0});
        end
        list.push_back('{1'b1, PART_MASK, {28'd0, mask}});
        for (int read = 0; read < 30; read++) begin
          list.push_back('{1'b0, STATUS, 32'd0});
        end
        run_bus(list, results);
        write = d >= 0 ? d + 1 : 0;
        last = -1;
        for (int read = write + 1; read < results.size(); read++) begin
          if (results[read].data[CONFIG_PENDING]) begin
            last = read;
          end
          if (results[read].start <= apply_time) begin
            check(results[read].data[CONFIG_PENDING],
                  $sformatf("d %0d case %0d: CONFIG_PENDING low before the core applied the write", d, index));
          end
        end
        check(last >= 0 && last < results.size() - 1, $sformatf("d %0d case %0d: CONFIG_PENDING never fell or never read one", d, index));
        check(cfg_part_mask == mask, $sformatf("d %0d case %0d: PART_MASK not applied", d, index));
        if (last >= 0) begin
          cycles = int'((results[last].start - results[write].start) / HCLK_PERIOD) + 1;
          worst[d + 1] = cycles > worst[d + 1] ? cycles : worst[d + 1];
        end
      end
      bound = d < 0 ? CONFIG_LONE_CYCLES : CONFIG_QUEUED_CYCLES - d;
      bound = broken(8) ? bound - 1 : bound;
      $display("FIGURE CONFIG_PENDING with %0s: the last read with it ends at most %0d hclk cycles after the write's data phase starts",
               d < 0 ? "a lone write" : $sformatf("%0d cycles between the writes", d), worst[d + 1]);
      if (!jitter) begin
        check(worst[d + 1] <= bound, $sformatf("d %0d: CONFIG_PENDING read one %0d cycles after the write, bound %0d",
                                               d, worst[d + 1], bound));
      end
    end
    write_reg(PART_MASK, 32'hF);
    wait_status(CONFIG_PENDING, 1'b0, "configuration after the pairs of writes");
  endtask

  // ================================================================ main

  initial begin
    clk_phase = 300;
    break_test = 0;
    jitter = $test$plusargs("jitter");
    void'($value$plusargs("clk_phase=%d", clk_phase));
    void'($value$plusargs("break=%d", break_test));
    fork
      begin
        #(clk_phase);
        forever begin
          #509 clk = ~clk;
          #508 clk = ~clk;
        end
      end
      begin
        forever begin
          #1000 hclk = ~hclk;
        end
      end
    join_none

    power_up();
    if (break_test == 0 || break_test == 1) begin
      test_halted();
    end
    if (break_test == 0 || break_test == 2) begin
      test_completion_reset();
    end
    if (break_test == 0 || break_test == 3) begin
      test_error_runs();
    end
    if (break_test == 0 || break_test == 4) begin
      test_error_reset();
    end
    if (break_test == 0 || break_test == 5) begin
      test_bist_reset();
    end
    if (break_test == 0 || break_test == 6) begin
      test_order();
    end
    if (break_test == 0 || break_test == 7) begin
      test_latency();
    end
    if (break_test == 0 || break_test == 8) begin
      test_config_pair();
    end

    if (failures == 0) begin
      $display("PASS events_tb (clk phase %0d ps, %0s synchronizers)", clk_phase, jitter ? "jittered" : "ideal");
    end else begin
      $error("FAIL events_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
