--- a/tb/meq_tb.sv
+++ b/tb/meq_tb.sv
@@ -24,11 +24,13 @@
   localparam logic [11:0] ADDR_LAST_TAG = 12'h01c;
   localparam logic [11:0] ADDR_DESC_LO = 12'h020;
   localparam logic [11:0] ADDR_DESC_HI = 12'h024;
+  localparam logic [11:0] ADDR_IRQ_COALESCE = 12'h028;
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
   localparam logic [11:0] ADDR_WEIGHT = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4d455101;
+  localparam logic [31:0] ID_VALUE = 32'h4d455102;
+  localparam logic [31:0] IRQ_COALESCE_RESET = 32'h00000001;
 
   // STATUS fields
   localparam int ST_CORE_RESET = 0;
@@ -196,6 +198,11 @@
     hclk_edge <= hclk_edge + 1;
   end
 
+  // Number of the last rising hclk edge at or before t, the first edge being 0
+  function automatic longint hclk_index(realtime t);
+    return longint'($floor((t - 0.733 + 0.0005) / (2 * HCLK_HALF_PS / 1000.0)));
+  endfunction
+
   // vectors
 
   logic [262:0] est_mem [MAX_EST_WORDS];
@@ -414,6 +421,7 @@
   longint est_taken = 0;
   longint smp_taken = 0;
   longint last_smp_take_cycle = 0;
+  realtime last_smp_take_time = 0.0;
   longint smp_time_q[$];
 
   // A partition takes an RE at most every RE_INTERVAL cycles, so with k partitions enabled
@@ -483,6 +491,7 @@
       end
       smp_taken++;
       last_smp_take_cycle = clk_cycle;
+      last_smp_take_time = $realtime;
     end
 
     if (flush_request != flush_done) begin
@@ -618,6 +627,7 @@
     logic [31:0] rdata;
     bit error;
     longint addr_edge;
+    longint data_end;
   } bus_item_t;
 
   bus_item_t bus_items[$];
@@ -664,6 +674,7 @@
     item.rdata = 32'd0;
     item.error = 1'b0;
     item.addr_edge = 0;
+    item.data_end = 0;
     bus_items.push_back(item);
   endfunction
 
@@ -674,9 +685,11 @@
   logic tick_resp = 1'b0;
   logic [31:0] tick_rdata = '0;
   longint tick_edge = 0;
+  longint tick_index = 0;
 
   task automatic hclk_tick();
     @(posedge hclk);
+    tick_index = hclk_index($realtime);
     tick_ready = ahb_hready;
     tick_resp = ahb_hresp;
     tick_rdata = ahb_hrdata;
@@ -710,6 +723,7 @@
       if (in_data >= 0 && tick_ready) begin
         bus_items[in_data].rdata = tick_rdata;
         bus_items[in_data].error = tick_resp;
+        bus_items[in_data].data_end = tick_index;
         done++;
         in_data = -1;
       end
@@ -772,6 +786,112 @@
     bus_run();
   endtask
 
+  // Reads addr back to back, a data phase in every cycle, until a read gives value under mask or
+  // limit reads are made. The reads are left in bus_done, and hit is the first that matched or -1.
+  task automatic bus_poll(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, int limit,
+                          output int hit);
+    int issued;
+    int in_address;
+    int in_data;
+    bit stop;
+    bus_items.delete();
+    bus_done.delete();
+    hit = -1;
+    stop = 1'b0;
+    hclk_tick();
+    bus_add(1'b0, addr);
+    bus_address(0, 1'b0);
+    issued = 1;
+    in_address = 0;
+    in_data = -1;
+    while (in_address >= 0 || in_data >= 0) begin
+      hclk_tick();
+      if (in_data >= 0 && tick_ready) begin
+        bus_items[in_data].rdata = tick_rdata;
+        bus_items[in_data].error = tick_resp;
+        bus_items[in_data].data_end = tick_index;
+        if (!stop && ((tick_rdata ^ value) & mask) == 0) begin
+          hit = in_data;
+          stop = 1'b1;
+        end
+        in_data = -1;
+      end
+      if (tick_ready && in_address >= 0) begin
+        in_data = in_address;
+        in_address = -1;
+        bus_items[in_data].addr_edge = tick_edge;
+        ahb_hwdata = 32'($urandom);
+      end
+      if (tick_ready) begin
+        if (!stop && issued < limit) begin
+          bus_add(1'b0, addr);
+          bus_address(issued, 1'b1);
+          in_address = issued;
+          issued++;
+        end else begin
+          bus_idle();
+        end
+      end
+    end
+    foreach (bus_items[i]) begin
+      if (bus_items[i].error) begin
+        fail($sformatf("read of 0x%03h answered ERROR", addr));
+      end
+      bus_done.push_back(bus_items[i]);
+    end
+    bus_items.delete();
+  endtask
+
+  // Polls DONE_COUNT until it reads count and returns the edge that ended the completion's
+  // cycle, or -1 when the reads did not see the step from count - 1 in adjacent cycles
+  task automatic poll_completion(logic [15:0] count, output longint completion, input int limit = 2000);
+    int hit;
+    completion = -1;
+    bus_poll(ADDR_DONE_COUNT, {16'd0, count}, 32'h0000ffff, limit, hit);
+    if (hit < 0) begin
+      fail($sformatf("DONE_COUNT did not reach %0d", count));
+    end else if (hit > 0 && bus_done[hit - 1].rdata[15:0] == count - 16'd1
+                 && bus_done[hit - 1].data_end + 1 == bus_done[hit].data_end) begin
+      completion = bus_done[hit - 1].data_end;
+    end
+  endtask
+
+  // Waits for the results, then for DONE_COUNT to show every completion
+  task automatic wait_done_count(logic [15:0] count);
+    int hit;
+    wait_drained();
+    bus_poll(ADDR_DONE_COUNT, {16'd0, count}, 32'h0000ffff, 200, hit);
+    if (hit < 0) begin
+      fail($sformatf("DONE_COUNT did not reach %0d", count));
+    end
+  endtask
+
+  // Ticks until the data phase of a transfer started with bus_run(1'b1) after skip others would
+  // end at edge target
+  task automatic tick_until(longint target, int skip = 0);
+    hclk_tick();
+    if (tick_index > target - 2 - skip) begin
+      fail($sformatf("edge %0d already passed", target));
+    end
+    while (tick_index < target - 2 - skip) begin
+      hclk_tick();
+    end
+  endtask
+
+  // The transfers of the last bus_run ended their data phases in consecutive cycles
+  function automatic void expect_back_to_back();
+    for (int i = 1; i < bus_done.size(); i++) begin
+      if (bus_done[i].data_end != bus_done[i - 1].data_end + 1) begin
+        fail($sformatf("transfer %0d ended %0d cycles after the one before it", i,
+                       bus_done[i].data_end - bus_done[i - 1].data_end));
+      end
+    end
+  endfunction
+
+  function automatic logic [31:0] coalesce_word(int pending, int timeout, int count);
+    return {12'd0, 4'(pending), 8'(timeout), 4'd0, 4'(count)};
+  endfunction
+
   // STATUS bits that a quiet engine shows, with its queue level
   function automatic logic [31:0] status_word(bit busy, int level, bit halted = 1'b0);
     logic [31:0] word;
@@ -904,6 +1024,283 @@
     end
   endtask
 
+  // interrupt coalescing model
+
+  // A completion crosses from clk through synchronizers, so its hclk cycle is not known from the
+  // ports. The model carries every state that some completion timing allows and drops each one that
+  // irq or a read contradicts; reads of DONE_COUNT in every cycle leave one state. A job's
+  // completion may come from the hclk edge after its east_last result up to COMPLETION_WINDOW edges
+  // later. CORE_RESET is known from STATUS reads alone, so its start is branched on as well. States
+  // that differ in the timer alone are kept as one, with the timer's least and greatest value.
+  localparam int COMPLETION_WINDOW = 16;
+  localparam int MAX_MODEL_STATES = 64;
+
+  typedef struct packed {
+    logic [3:0] pending;
+    logic [13:0] timer_low;
+    logic [13:0] timer_high;
+    logic job_done;
+    logic [15:0] done_count;
+    logic [31:0] done_index;
+    logic quiet;
+  } coalesce_state_t;
+
+  coalesce_state_t model_states[$];
+  logic [3:0] model_count = 4'd1;
+  logic [7:0] model_timeout = 8'd0;
+  logic [2:0] model_irq_enable = 3'd0;
+  longint arrival_edges[$];
+  bit arrival_hold = 1'b0;
+  bit fabric_in_reset = 1'b0;
+  bit fabric_reset_alone = 1'b0;
+  int core_reset_age = 1000;
+  bit irq_previous = 1'b0;
+  longint irq_set_edges[$];
+  int model_state_peak = 0;
+
+  // Jobs that a fabric reset alone finds in the core finish uncounted; the hold ends with
+  // CTRL.RESTART or a core reset.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      arrival_hold = 1'b0;
+    end else if (!core_in_reset() && east_valid === 1'b1 && east_last === 1'b1 && !arrival_hold) begin
+      arrival_edges.push_back(hclk_index($realtime));
+    end
+  end
+
+  // Whether a state agrees with irq and with a read that ends in this cycle
+  function automatic bit coalesce_agrees(coalesce_state_t state, bit read_end);
+    if (model_irq_enable[0] && state.job_done && irq !== 1'b1) begin
+      return 1'b0;
+    end
+    if (model_irq_enable == 3'b001 && irq !== state.job_done) begin
+      return 1'b0;
+    end
+    if (read_end) begin
+      case (mon_data_addr)
+        ADDR_IRQ_STATUS: return ahb_hrdata[0] === state.job_done;
+        ADDR_DONE_COUNT: return ahb_hrdata[15:0] === state.done_count;
+        ADDR_IRQ_COALESCE: return ahb_hrdata[19:16] === state.pending;
+        ADDR_STATUS: return ahb_hrdata[ST_CORE_RESET] === 1'b1 || !state.quiet || rst_n;
+        default: ;
+      endcase
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void add_state(ref coalesce_state_t states[$], input coalesce_state_t state);
+    foreach (states[i]) begin
+      coalesce_state_t other;
+      other = states[i];
+      other.timer_low = state.timer_low;
+      other.timer_high = state.timer_high;
+      if (other == state) begin
+        if (state.timer_low < states[i].timer_low) begin
+          states[i].timer_low = state.timer_low;
+        end
+        if (state.timer_high > states[i].timer_high) begin
+          states[i].timer_high = state.timer_high;
+        end
+        return;
+      end
+    end
+    states.push_back(state);
+  endfunction
+
+  // The states after an edge, with a completion or the start of CORE_RESET in its cycle or not
+  function automatic void coalesce_step(ref coalesce_state_t states[$], input coalesce_state_t state,
+                                        input bit completion, input bit quiet_start, input bit clear);
+    coalesce_state_t next;
+    int sum;
+    int limit;
+    bit run;
+    bit fire;
+    sum = int'(state.pending) + int'(completion);
+    limit = 64 * int'(model_timeout);
+    run = model_timeout != 8'd0 && state.pending != 4'd0;
+    fire = sum >= (model_count == 4'd0 ? 1 : int'(model_count))
+           || (run && int'(state.timer_low) >= limit)
+           || ((state.quiet || quiet_start) && state.pending != 4'd0);
+    next = state;
+    if (completion) begin
+      next.done_count = state.done_count + 16'd1;
+      next.done_index = state.done_index + 1;
+    end
+    if (quiet_start) begin
+      next.quiet = 1'b1;
+      next.done_count = 16'd0;
+      next.done_index = 32'(arrival_edges.size());
+    end
+    if (fire || (run && int'(state.timer_high) >= limit)) begin
+      next.pending = 4'd0;
+      next.timer_low = 14'd0;
+      next.timer_high = 14'd0;
+      next.job_done = 1'b1;
+      add_state(states, next);
+    end
+    if (!fire) begin
+      next.pending = 4'(sum);
+      next.job_done = state.job_done && !clear;
+      if (run) begin
+        next.timer_low = state.timer_low + 14'd1;
+        next.timer_high = int'(state.timer_high) >= limit ? 14'(limit) : state.timer_high + 14'd1;
+      end else begin
+        next.timer_low = 14'd0;
+        next.timer_high = 14'd0;
+      end
+      add_state(states, next);
+    end
+  endfunction
+
+
+  function automatic string describe_states(coalesce_state_t states[$]);
+    string text;
+    text = "";
+    foreach (states[i]) begin
+      if (i < 4) begin
+        text = {text, $sformatf(" {pending %0d timer %0d to %0d job_done %b done_count %0d quiet %b}",
+                                states[i].pending, states[i].timer_low, states[i].timer_high, states[i].job_done,
+                                states[i].done_count, states[i].quiet)};
+      end
+    end
+    return text;
+  endfunction
+
+  always @(posedge hclk) begin
+    longint edge_now;
+    bit data_end;
+    bit write_end;
+    bit read_end;
+    bit clear;
+    bit status_read;
+    coalesce_state_t kept[$];
+    coalesce_state_t next_states[$];
+    coalesce_state_t fallback[$];
+    edge_now = hclk_index($realtime);
+    kept.delete();
+    next_states.delete();
+    fallback.delete();
+    if (!rst_n) begin
+      core_reset_age = 0;
+    end else if (core_reset_age < 1000) begin
+      core_reset_age++;
+    end
+
+    if (!hresetn) begin
+      if (!fabric_in_reset) begin
+        fabric_reset_alone = 1'b1;
+      end
+      fabric_in_reset = 1'b1;
+      if (!rst_n) begin
+        fabric_reset_alone = 1'b0;
+      end
+      arrival_hold = fabric_reset_alone;
+      model_count = 4'd1;
+      model_timeout = 8'd0;
+      model_irq_enable = 3'd0;
+      model_states.delete();
+      model_states.push_back('{pending: 4'd0, timer_low: 14'd0, timer_high: 14'd0, job_done: 1'b0, done_count: 16'd0,
+                               done_index: 32'(arrival_edges.size()), quiet: 1'b0});
+      irq_previous = 1'b0;
+    end else if (model_states.size() > 0) begin
+      fabric_in_reset = 1'b0;
+      if (irq === 1'b1 && !irq_previous) begin
+        irq_set_edges.push_back(edge_now - 1);
+      end
+      irq_previous = irq === 1'b1;
+
+      // what the cycle showed
+      data_end = mon_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && mon_data_size == 3'd2;
+      write_end = data_end && mon_data_write;
+      read_end = data_end && !mon_data_write;
+      clear = write_end && mon_data_addr == ADDR_IRQ_STATUS && ahb_hwdata[0];
+      status_read = read_end && mon_data_addr == ADDR_STATUS;
+      if (read_end && mon_data_addr == ADDR_IRQ_COALESCE
+          && {ahb_hrdata[31:20], ahb_hrdata[15:0]} !== {12'd0, model_timeout, 4'd0, model_count}) begin
+        fail($sformatf("IRQ_COALESCE read 0x%08h, expected TIMEOUT %0d and COUNT %0d", ahb_hrdata,
+                       model_timeout, model_count));
+      end
+      foreach (model_states[i]) begin
+        if (coalesce_agrees(model_states[i], read_end)) begin
+          kept.push_back(model_states[i]);
+        end
+      end
+      if (kept.size() == 0) begin
+        fail($sformatf("coalescing model: irq %b%s disagrees with every state:%s", irq,
+                       read_end ? $sformatf(" and read of 0x%03h giving 0x%08h", mon_data_addr, ahb_hrdata) : "",
+                       describe_states(model_states)));
+        kept = model_states;
+      end
+
+      // Every timing of completions and of the core reset that is still open. A state that is not
+      // quiet in a cycle whose STATUS read shows CORE_RESET must be in its first quiet cycle.
+      foreach (kept[i]) begin
+        coalesce_state_t state;
+        bit arrived;
+        bit overdue;
+        state = kept[i];
+        arrived = !state.quiet && state.done_index < arrival_edges.size()
+                  && arrival_edges[state.done_index] < edge_now;
+        overdue = arrived && arrival_edges[state.done_index] + COMPLETION_WINDOW <= edge_now;
+        coalesce_step(fallback, state, 1'b0, 1'b0, clear);
+        if (state.quiet || !status_read || ahb_hrdata[ST_CORE_RESET] !== 1'b1) begin
+          if (!overdue) begin
+            coalesce_step(next_states, state, 1'b0, 1'b0, clear);
+          end
+          if (arrived) begin
+            coalesce_step(next_states, state, 1'b1, 1'b0, clear);
+          end
+        end
+        if (!state.quiet && core_reset_age <= 8 && (!status_read || ahb_hrdata[ST_CORE_RESET] === 1'b1)) begin
+          coalesce_step(next_states, state, 1'b0, 1'b1, clear);
+        end
+      end
+      if (next_states.size() == 0) begin
+        fail($sformatf("coalescing model: no state left, DONE_COUNT %0d hclk cycles behind east_last or CORE_RESET out of place",
+                       COMPLETION_WINDOW));
+        next_states = fallback;
+      end
+      if (core_reset_age >= 48) begin
+        kept = next_states;
+        next_states.delete();
+        foreach (kept[i]) begin
+          coalesce_state_t state;
+          state = kept[i];
+          state.quiet = 1'b0;
+          add_state(next_states, state);
+        end
+      end
+      if (next_states.size() > MAX_MODEL_STATES) begin
+        fail($sformatf("coalescing model: %0d open states", next_states.size()));
+        next_states = next_states[0:MAX_MODEL_STATES - 1];
+      end
+      if (next_states.size() > model_state_peak) begin
+        model_state_peak = next_states.size();
+      end
+      model_states = next_states;
+      if ($test$plusargs("model_trace") && (model_states.size() > 1 || edge_now % 50 == 0)) begin
+        $display("TRACE edge %0d arrivals %0d states %0d:%s", edge_now, arrival_edges.size(), model_states.size(), describe_states(model_states));
+      end
+
+      // register writes take effect at the edge that ends their data phase
+      if (write_end && mon_data_addr == ADDR_IRQ_COALESCE) begin
+        model_count = ahb_hwdata[3:0];
+        model_timeout = ahb_hwdata[15:8];
+      end
+      if (write_end && mon_data_addr == ADDR_IRQ_ENABLE) begin
+        model_irq_enable = ahb_hwdata[2:0];
+      end
+      if (write_end && mon_data_addr == ADDR_CTRL && ahb_hwdata[1]) begin
+        arrival_hold = 1'b0;
+      end
+    end
+  end
+
+  // Whether the model has settled on one state
+  function automatic bit model_exact();
+    return model_states.size() == 1;
+  endfunction
+
   // bring-up, configuration and jobs
 
   logic [17:0] last_pushed_lo = '0;
@@ -1189,6 +1586,7 @@
   task automatic test_core_reset();
     int job;
     int level;
+    int hit;
     longint fall_edge;
     longint est_before;
     longint smp_before;
@@ -1207,6 +1605,15 @@
     reg_write(ADDR_IRQ_STATUS, 32'h1);
     check_irq(3'b000);
 
+    // two completions pending when the core reset comes
+    reg_write(ADDR_IRQ_COALESCE, 32'h8);
+    for (int n = 0; n < 2; n++) begin
+      push_job(job, lowest_symbol(job_mask(job)), 8'(8'h1b + n));
+    end
+    wait_done_count(16'd13);
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(2, 0, 8));
+    check_irq(3'b000);
+
     for (int n = 0; n < 4; n++) begin
       push_job(job, job_mask(job), 8'(8'h21 + n));
     end
@@ -1220,13 +1627,29 @@
     if (smp_time_q.size() == 0) begin
       fail("no RE in flight before the core reset");
     end
-    @(posedge clk);
-    #0.3;
-    rst_n = 1'b0;
-    fall_edge = hclk_edge;
-    drop_in_flight();
-    est_before = est_taken;
-    smp_before = smp_taken;
+
+    // STATUS read in every cycle while rst_n falls
+    irq_set_edges.delete();
+    fork
+      bus_poll(ADDR_STATUS, 32'h1, 32'h1, 16, hit);
+      begin
+        repeat (3) @(posedge clk);
+        #0.3;
+        rst_n = 1'b0;
+        fall_edge = hclk_edge;
+        drop_in_flight();
+        est_before = est_taken;
+        smp_before = smp_taken;
+      end
+    join
+
+    // JOB_DONE for the pending completions at the end of the first cycle with CORE_RESET
+    if (hit <= 0 || bus_done[hit - 1].data_end + 1 != bus_done[hit].data_end) begin
+      fail("first cycle with CORE_RESET not seen");
+    end else if (irq_set_edges.size() != 1 || irq_set_edges[0] != bus_done[hit].data_end) begin
+      fail("core reset with two pending: JOB_DONE not set at the end of the first CORE_RESET cycle");
+    end
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 0, 8));
 
     // CORE_RESET within four hclk cycles, then a push and a BIST start answer ERROR
     for (int n = 0; n < 8; n++) begin
@@ -1255,6 +1678,7 @@
     // release, with STATUS reads from the first hclk cycle on
     hclk_tick();
     rst_n = 1'b1;
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 8));
     for (int n = 0; n < 10; n++) begin
       bus_add(1'b0, ADDR_STATUS);
     end
@@ -1270,7 +1694,12 @@
     reg_expect(ADDR_DONE_COUNT, 32'd0);
     reg_expect(ADDR_LAST_TAG, 32'd0);
     reg_expect(ADDR_PART_MASK, 32'b0101);
+    check_irq(3'b001);
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
     check_irq(3'b000);
+    bus_add(1'b1, ADDR_IRQ_COALESCE, IRQ_COALESCE_RESET);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, IRQ_COALESCE_RESET);
+    bus_run();
     for (int l = 0; l < 14; l++) begin
       bus_add(1'b0, ADDR_WEIGHT + 12'(4 * l), 32'd0, 1'b0, 1'b1, case_weights[main_slot][l]);
     end
@@ -1312,6 +1741,7 @@
     bus_add(1'b0, ADDR_LAST_TAG, 32'd0, 1'b0, 1'b1, 32'd0);
     bus_add(1'b0, ADDR_DESC_LO, 32'd0, 1'b0, 1'b1, 32'd0);
     bus_add(1'b0, ADDR_DESC_HI, 32'd0, 1'b0, 1'b1, 32'd0);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, IRQ_COALESCE_RESET);
     bus_add(1'b0, ADDR_BIST_CTRL, 32'd0, 1'b0, 1'b1, 32'd0);
     bus_add(1'b0, ADDR_BIST_STATUS, 32'd0, 1'b0, 1'b1, 32'd0);
     for (int l = 0; l < 14; l++) begin
@@ -1334,14 +1764,18 @@
     one_symbol = lowest_symbol(job_mask(job));
     configure(-1, 4'hf, 3'b001);
 
-    // short jobs move both queue pointers past two turns
+    // short jobs move both queue pointers past two turns, the last six held by coalescing
     for (int batch = 0; batch < 3; batch++) begin
+      if (batch == 2) begin
+        reg_write(ADDR_IRQ_COALESCE, 32'h0000a50f);
+      end
       for (int n = 0; n < 6; n++) begin
         push_job(job, one_symbol, 8'(6 * batch + n + 1));
       end
       wait_drained();
     end
     reg_expect(ADDR_DONE_COUNT, 32'd18);
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(6, 8'ha5, 15));
 
     // one long job taken and three behind it
     push_job(job, job_mask(job), 8'h40);
@@ -1361,6 +1795,7 @@
     hresetn = 1'b1;
     bus_add(1'b1, ADDR_WEIGHT + 12'd20, 32'h0bad0123);
     bus_add(1'b0, ADDR_WEIGHT + 12'd20, 32'd0, 1'b0, 1'b1, 32'h0bad0123);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, IRQ_COALESCE_RESET);
     bus_run(1'b1);
     reg_expect(ADDR_DONE_COUNT, 32'd0);
 
@@ -1390,10 +1825,12 @@
     reg_expect(ADDR_CTRL, 32'h1);
     wait_config();
     reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
+    reg_write(ADDR_IRQ_COALESCE, 32'h00003304);
     push_job(job, job_mask(job), 8'h50);
     wait_drained();
     reg_expect(ADDR_DONE_COUNT, 32'd1);
     reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(1, 8'h33, 4));
 
     // a second fabric reset on an idle core, with a read in the first cycle after it
     hclk_tick();
@@ -1418,7 +1855,11 @@
     drop_in_flight();
     repeat (3) hclk_tick();
     hresetn = 1'b1;
-    repeat (6) hclk_tick();
+    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h00000305);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 3, 5));
+    bus_add(1'b1, ADDR_IRQ_COALESCE, IRQ_COALESCE_RESET);
+    bus_run(1'b1);
+    repeat (2) hclk_tick();
     #0.3;
     rst_n = 1'b1;
     wait (rst_rise_edges >= 2);
@@ -1474,9 +1915,9 @@
   task automatic test_bus();
     int job;
     logic [13:0] one_symbol;
-    logic [11:0] unmapped [10] = '{12'h028, 12'h02c, 12'h038, 12'h03c, 12'h078, 12'h07c, 12'h080,
+    logic [11:0] unmapped [10] = '{12'h02a, 12'h02c, 12'h038, 12'h03c, 12'h078, 12'h07c, 12'h080,
                                    12'h400, 12'hffc, 12'h042};
-    logic [11:0] sized [4] = '{ADDR_ID, ADDR_CTRL, ADDR_WEIGHT + 12'd12, ADDR_DESC_HI};
+    logic [11:0] sized [5] = '{ADDR_ID, ADDR_CTRL, ADDR_WEIGHT + 12'd12, ADDR_DESC_HI, ADDR_IRQ_COALESCE};
     job = smallest_job(main_slot);
     one_symbol = lowest_symbol(job_mask(job));
 
@@ -1509,6 +1950,11 @@
     bus_add(1'b0, ADDR_DESC_LO, 32'd0, 1'b0, 1'b1, 32'h3ffff);
     bus_add(1'b1, ADDR_DESC_LO, 32'h00012345);
     bus_add(1'b0, ADDR_DESC_LO, 32'd0, 1'b0, 1'b1, 32'h12345);
+    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'hffffffff);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 8'hff, 4'hf));
+    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h123456f0);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 8'h56, 0));
+    bus_add(1'b1, ADDR_IRQ_COALESCE, IRQ_COALESCE_RESET);
     bus_add(1'b1, ADDR_CTRL, 32'hfffffffc);
     bus_add(1'b0, ADDR_CTRL, 32'd0, 1'b0, 1'b1, 32'h0);
     bus_add(1'b1, ADDR_CTRL, 32'h00000001);
@@ -1622,6 +2068,214 @@
     check_irq(3'b001);
     reg_expect(ADDR_DONE_COUNT, 32'd11);
     reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
+    test_coalesce(job, one_symbol, 16'd11);
+  endtask
+
+  // Interrupt coalescing on short jobs, with JOB_DONE alone enabled on irq and the count at done
+  task automatic test_coalesce(int job, logic [13:0] one_symbol, logic [15:0] done);
+    longint completion;
+    longint write_edge;
+    longint quarter [3];
+    int hit;
+    int level;
+    int pushed;
+    bit reached;
+    reg_write(ADDR_IRQ_ENABLE, 32'h1);
+    reg_write(ADDR_IRQ_STATUS, 32'h7);
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 0, 1));
+
+    // COUNT 0 with nothing pending fires nothing, then fires at the completion
+    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h0);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 0));
+    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
+    bus_run();
+    repeat (100) hclk_tick();
+    check_irq(3'b000);
+    push_job(job, one_symbol, 8'he0);
+    done += 16'd1;
+    poll_completion(done, completion);
+    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h1);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 0));
+    bus_run();
+    if (completion < 0 || irq_set_edges.size() == 0 || irq_set_edges[$] != completion) begin
+      fail("COUNT 0: JOB_DONE not set at the edge of the completion");
+    end
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
+
+    // COUNT lowered to PENDING fires in the cycle after the write
+    reg_write(ADDR_IRQ_COALESCE, 32'h8);
+    for (int n = 0; n < 3; n++) begin
+      push_job(job, one_symbol, 8'(8'he1 + n));
+    end
+    done += 16'd3;
+    wait_done_count(done);
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(3, 0, 8));
+    check_irq(3'b000);
+    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h3);
+    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
+    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h1);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 3));
+    bus_run();
+    expect_back_to_back();
+
+    // COUNT lowered below PENDING fires in the cycle of a W1C of JOB_DONE, which stays set
+    reg_write(ADDR_IRQ_COALESCE, 32'h8);
+    for (int n = 0; n < 2; n++) begin
+      push_job(job, one_symbol, 8'(8'he4 + n));
+    end
+    done += 16'd2;
+    wait_done_count(done);
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(2, 0, 8));
+    check_irq(3'b001);
+    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h1);
+    bus_add(1'b1, ADDR_IRQ_STATUS, 32'h1);
+    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h1);
+    bus_add(1'b1, ADDR_IRQ_STATUS, 32'h1);
+    bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 0, 1));
+    bus_run();
+    expect_back_to_back();
+
+    // TIMEOUT 0 holds two completions; TIMEOUT 1 starts the timer at its write
+    reg_write(ADDR_IRQ_COALESCE, 32'h4);
+    for (int n = 0; n < 2; n++) begin
+      push_job(job, one_symbol, 8'(8'he6 + n));
+    end
+    done += 16'd2;
+    wait_done_count(done);
+    repeat (100) hclk_tick();
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(2, 0, 4));
+    check_irq(3'b000);
+    bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h104);
+    for (int n = 0; n < 68; n++) begin
+      bus_add(1'b0, ADDR_IRQ_STATUS);
+    end
+    bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 1, 4));
+    bus_run();
+    expect_back_to_back();
+    write_edge = bus_done[0].data_end;
+    for (int i = 1; i < bus_done.size() - 1; i++) begin
+      if (bus_done[i].rdata[0] !== (bus_done[i].data_end > write_edge + 65)) begin
+        fail($sformatf("TIMEOUT 1 written with two pending: JOB_DONE %b %0d cycles after the write",
+                       bus_done[i].rdata[0], bus_done[i].data_end - write_edge));
+      end
+    end
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
+
+    // TIMEOUT lowered, first above and then below the running count
+    reg_write(ADDR_IRQ_COALESCE, 32'h404);
+    push_job(job, one_symbol, 8'he8);
+    done += 16'd1;
+    poll_completion(done, completion);
+    if (completion < 0) begin
+      fail("completion not seen in adjacent DONE_COUNT reads");
+    end else begin
+      // the timer reads 0 in the cycle after the completion
+      tick_until(completion + 100);
+      bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h304);
+      bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
+      bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
+      bus_run(1'b1);
+      tick_until(completion + 160);
+      bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h104);
+      bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h0);
+      bus_add(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'h1);
+      bus_add(1'b0, ADDR_IRQ_COALESCE, 32'd0, 1'b0, 1'b1, coalesce_word(0, 1, 4));
+      bus_run(1'b1);
+      expect_back_to_back();
+      if (bus_done[0].data_end != completion + 160) begin
+        fail("TIMEOUT write not placed");
+      end
+    end
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
+
+    // A write of IRQ_COALESCE in the cycle of a completion: the completion counts against the old
+    // COUNT 2 and fires with one pending. The write is aimed at the completion's cycle from the
+    // last sample word of the job and from the delay of the job before it, and tried again when
+    // the completion falls elsewhere.
+    reached = 1'b0;
+    for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
+      longint delay;
+      longint target;
+      int offset;
+      offset = attempt == 1 ? -1 : (attempt == 2 ? 1 : 0);
+      reg_write(ADDR_IRQ_COALESCE, 32'h2);
+      push_job(job, one_symbol, 8'(8'hf0 + 2 * attempt));
+      push_job(job, one_symbol, 8'(8'hf1 + 2 * attempt));
+      done += 16'd1;
+      poll_completion(done, completion);
+      delay = completion - arrival_edges[$];
+      reg_expect(ADDR_IRQ_COALESCE, coalesce_word(1, 0, 2));
+      check_irq(3'b000);
+      while (smp_q.size() > 0) begin
+        @(posedge clk);
+      end
+      target = hclk_index(last_smp_take_time + LATENCY * (clk_high_ps + clk_low_ps) / 1000.0) + delay + offset;
+      tick_until(target, 2);
+      irq_set_edges.delete();
+      bus_add(1'b0, ADDR_DONE_COUNT);
+      bus_add(1'b0, ADDR_DONE_COUNT);
+      bus_add(1'b1, ADDR_IRQ_COALESCE, 32'h8);
+      bus_add(1'b0, ADDR_DONE_COUNT);
+      bus_add(1'b0, ADDR_DONE_COUNT);
+      bus_run(1'b1);
+      expect_back_to_back();
+      done += 16'd1;
+      if (bus_done[2].data_end != target) begin
+        fail("IRQ_COALESCE write not placed");
+      end else if (bus_done[1].rdata[15:0] == done - 16'd1 && bus_done[3].rdata[15:0] == done) begin
+        // the completion came in the write's cycle or the one before it, and fired in either
+        if (irq_set_edges.size() == 1 && irq_set_edges[0] == target) begin
+          reached = 1'b1;
+          reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 0, 8));
+        end else if (irq_set_edges.size() != 1 || irq_set_edges[0] != target - 1) begin
+          fail("completion next to a write of COUNT 8 over COUNT 2 with one pending set no JOB_DONE");
+        end
+      end
+      $display("coalescing: write %0d cycles after the predicted completion, %s", offset,
+               reached ? "in its cycle" : "not in its cycle");
+      wait_done_count(done);
+      reg_write(ADDR_IRQ_COALESCE, 32'h1);
+      reg_write(ADDR_IRQ_STATUS, 32'h1);
+    end
+    if (!reached) begin
+      fail("no write of IRQ_COALESCE came in the cycle of a completion");
+    end
+
+    // COUNT 4 and TIMEOUT 6 with ten jobs back to back: JOB_DONE at the fourth and the eighth
+    // completion, then 385 edges after the ninth
+    reg_write(ADDR_IRQ_COALESCE, 32'h604);
+    pushed = 0;
+    while (pushed < 10) begin
+      queue_level(level);
+      if (level < 8) begin
+        push_job(job, one_symbol, 8'(8'hc0 + pushed));
+        pushed++;
+      end
+    end
+    irq_set_edges.delete();
+    for (int n = 0; n < 2; n++) begin
+      poll_completion(done + 16'(4 * n + 4), quarter[n]);
+      if (quarter[n] < 0 || irq_set_edges.size() != n + 1 || irq_set_edges[n] != quarter[n]) begin
+        fail($sformatf("COUNT 4: JOB_DONE not set at exactly completion %0d", 4 * n + 4));
+      end
+      reg_write(ADDR_IRQ_STATUS, 32'h1);
+    end
+    poll_completion(done + 16'd9, quarter[2]);
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(1, 6, 4));
+    poll_completion(done + 16'd10, completion);
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(2, 6, 4));
+    done += 16'd10;
+    bus_poll(ADDR_IRQ_STATUS, 32'h1, 32'h1, 500, hit);
+    if (quarter[2] < 0 || hit <= 0 || bus_done[hit].data_end != quarter[2] + 64 * 6 + 2
+        || irq_set_edges.size() != 3 || irq_set_edges[2] != quarter[2] + 64 * 6 + 1) begin
+      fail("TIMEOUT 6: JOB_DONE not set 385 edges after the ninth completion");
+    end
+    reg_expect(ADDR_IRQ_COALESCE, coalesce_word(0, 6, 4));
+    reg_expect(ADDR_DONE_COUNT, {16'd0, done});
+    $display("coalescing: at most %0d model states", model_state_peak);
+    reg_write(ADDR_IRQ_COALESCE, IRQ_COALESCE_RESET);
+    reg_write(ADDR_IRQ_STATUS, 32'h1);
   endtask
 
   // West stalls, estimates lagging the samples, and a sample gap
