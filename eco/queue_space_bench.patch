--- a/tb/meq_tb.sv
+++ b/tb/meq_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
   localparam logic [11:0] ADDR_WEIGHT = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4d455102;
+  localparam logic [31:0] ID_VALUE = 32'h4d455103;
   localparam logic [31:0] IRQ_COALESCE_RESET = 32'h00000001;
 
   // STATUS fields
@@ -364,6 +364,7 @@
   int rst_rise_edges = 0;
   bit core_reset_seen = 1'b0;
   longint core_leave_hclk_edge = 0;
+  longint core_leave_ps = 0;
 
   function automatic bit core_in_reset();
     return !rst_n || rst_rise_edges < 2;
@@ -377,6 +378,7 @@
       rst_rise_edges <= rst_rise_edges + 1;
       if (rst_rise_edges == 1) begin
         core_leave_hclk_edge = hclk_edge;
+        core_leave_ps = time_ps($realtime);
       end
     end
   end
@@ -629,6 +631,7 @@
     bit check;
     logic [31:0] expect_data;
     logic [31:0] expect_mask;
+    bit any_answer;
     logic [31:0] rdata;
     bit error;
     longint addr_edge;
@@ -638,7 +641,7 @@
   bus_item_t bus_items[$];
   bus_item_t bus_done[$];
   bit hready_block = 1'b0;
-  logic [2:0] irq_enable_shadow = 3'd0;
+  logic [3:0] irq_enable_shadow = 4'd0;
 
   assign ahb_hready = ahb_hreadyout && !hready_block;
 
@@ -666,16 +669,22 @@
                                   bit expect_error = 1'b0, bit check = 1'b0,
                                   logic [31:0] expect_data = 32'd0,
                                   logic [31:0] expect_mask = 32'hffffffff,
-                                  logic [2:0] size = 3'd2);
+                                  logic [2:0] size = 3'd2, bit any_answer = 1'b0);
     bus_item_t item;
     item.write = write;
     item.addr = addr;
     item.wdata = wdata;
     item.size = size;
+    // QUEUE_SPACE is left to its monitor, since a pop from a full queue sets it at a time that the
+    // bench does not choose
+    if (!write && addr == ADDR_IRQ_STATUS) begin
+      expect_mask[3] = 1'b0;
+    end
     item.expect_error = expect_error;
     item.check = check;
     item.expect_data = expect_data;
     item.expect_mask = expect_mask;
+    item.any_answer = any_answer;
     item.rdata = 32'd0;
     item.error = 1'b0;
     item.addr_edge = 0;
@@ -729,6 +738,10 @@
         bus_items[in_data].rdata = tick_rdata;
         bus_items[in_data].error = tick_resp;
         bus_items[in_data].data_end = tick_index;
+        if (bus_items[in_data].write && !tick_resp && bus_items[in_data].addr == ADDR_IRQ_ENABLE
+            && bus_items[in_data].size == 3'd2) begin
+          irq_enable_shadow = bus_items[in_data].wdata[3:0];
+        end
         done++;
         in_data = -1;
       end
@@ -752,7 +765,7 @@
     foreach (bus_items[i]) begin
       bus_item_t item;
       item = bus_items[i];
-      if (item.error != item.expect_error) begin
+      if (item.error != item.expect_error && !item.any_answer) begin
         fail($sformatf("%s of 0x%03h size %0d answered %s", item.write ? "write" : "read", item.addr,
                        item.size, item.error ? "ERROR" : "OKAY"));
       end
@@ -761,9 +774,6 @@
         fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", item.addr,
                        item.rdata, item.expect_data, item.expect_mask));
       end
-      if (item.write && !item.error && item.addr == ADDR_IRQ_ENABLE && item.size == 3'd2) begin
-        irq_enable_shadow = item.wdata[2:0];
-      end
       bus_done.push_back(item);
     end
     bus_items.delete();
@@ -988,7 +998,7 @@
       mon_data_phase <= 1'b0;
       mon_error_first <= 1'b0;
       mon_waited <= 1'b0;
-      irq_enable_shadow = 3'd0;
+      irq_enable_shadow = 4'd0;
     end else begin
       if (ahb_hready) begin
         mon_data_phase <= ahb_hsel && ahb_htrans[1];
@@ -1005,7 +1015,7 @@
     end
 
     // irq must stay low while no IRQ_ENABLE bit is set
-    if (irq_enable_shadow == 3'd0 && hresetn) begin
+    if (irq_enable_shadow == 4'd0 && hresetn) begin
       if (irq_quiet_edges >= 2 && irq !== 1'b0) begin
         fail("irq high with IRQ_ENABLE zero");
       end
@@ -1023,8 +1033,8 @@
     bus_run();
     status = bus_done[0].rdata;
     level = irq;
-    if (level !== |(status[2:0] & irq_enable_shadow)) begin
-      fail($sformatf("irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", level, status[2:0],
+    if (level !== |(status[3:0] & irq_enable_shadow)) begin
+      fail($sformatf("irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", level, status[3:0],
                      irq_enable_shadow));
     end
   endtask
@@ -1059,7 +1069,7 @@
   coalesce_state_t model_states[$];
   logic [3:0] model_count = 4'd1;
   logic [7:0] model_timeout = 8'd0;
-  logic [2:0] model_irq_enable = 3'd0;
+  logic [3:0] model_irq_enable = 4'd0;
   longint arrival_edges[$];
   longint arrival_ps[$];
   longint delay_low = DELAY_FIRST_PS;
@@ -1070,6 +1080,7 @@
   int core_reset_age = 1000;
   bit irq_previous = 1'b0;
   longint irq_set_edges[$];
+  longint irq_clear_edges[$];
   int model_state_peak = 0;
 
   // Jobs that a fabric reset alone finds in the core finish uncounted; the hold ends with
@@ -1120,7 +1131,7 @@
     if (model_irq_enable[0] && state.job_done && irq !== 1'b1) begin
       return 1'b0;
     end
-    if (model_irq_enable == 3'b001 && irq !== state.job_done) begin
+    if (model_irq_enable == 4'b0001 && irq !== state.job_done) begin
       return 1'b0;
     end
     if (read_end) begin
@@ -1254,7 +1265,7 @@
       arrival_hold = fabric_reset_alone;
       model_count = 4'd1;
       model_timeout = 8'd0;
-      model_irq_enable = 3'd0;
+      model_irq_enable = 4'd0;
       model_states.delete();
       model_states.push_back('{pending: 4'd0, timer_low: 14'd0, timer_high: 14'd0, job_done: 1'b0, done_count: 16'd0,
                                done_index: 32'(arrival_edges.size()), quiet: 1'b0, delay_low: 32'(delay_low),
@@ -1265,6 +1276,9 @@
       if (irq === 1'b1 && !irq_previous) begin
         irq_set_edges.push_back(edge_now - 1);
       end
+      if (irq !== 1'b1 && irq_previous) begin
+        irq_clear_edges.push_back(edge_now - 1);
+      end
       irq_previous = irq === 1'b1;
 
       // what the cycle showed
@@ -1375,7 +1389,7 @@
         model_timeout = ahb_hwdata[15:8];
       end
       if (write_end && mon_data_addr == ADDR_IRQ_ENABLE) begin
-        model_irq_enable = ahb_hwdata[2:0];
+        model_irq_enable = ahb_hwdata[3:0];
       end
       if (write_end && mon_data_addr == ADDR_CTRL && ahb_hwdata[1]) begin
         arrival_hold = 1'b0;
@@ -1383,6 +1397,194 @@
     end
   end
 
+  // queue-space model
+
+  // The fabric side's queue level and CORE_RESET show at the ports only through STATUS reads, DESC_HI
+  // answers and QUEUE_SPACE itself. The model keeps every view that the rules allow: a pop in any
+  // cycle once CTRL.ENABLE has been set, CORE_RESET rising while rst_n is low or just after and
+  // falling once the core has left reset, and the queue emptied while CORE_RESET reads one. Each
+  // state holds the view in the cycle that the next edge ends. Reads, DESC_HI answers and irq drop
+  // the states that they contradict, so with STATUS read in every cycle around a pop or the end of
+  // a core reset one state is left and the event is checked to the exact cycle.
+  localparam int MAX_SPACE_STATES = 128;
+  localparam logic [1:0] ANSWER_NONE = 2'd0;
+  localparam logic [1:0] ANSWER_OKAY = 2'd1;
+  localparam logic [1:0] ANSWER_ERROR = 2'd2;
+
+  typedef struct packed {
+    logic [3:0] level;
+    logic core_reset;
+    logic was_full;
+    logic queue_space;
+    logic [1:0] answer;
+  } space_state_t;
+
+  space_state_t space_states[$];
+  logic [3:0] space_irq_enable = 4'd0;
+  bit pops_possible = 1'b0;
+  int rst_low_edges = 0;
+  int space_state_peak = 0;
+
+  function automatic void add_space_state(ref space_state_t states[$], input space_state_t state);
+    foreach (states[i]) begin
+      if (states[i] == state) begin
+        return;
+      end
+    end
+    states.push_back(state);
+  endfunction
+
+  function automatic bit space_agrees(space_state_t state, bit read_end);
+    if (state.answer != ANSWER_NONE && (state.answer == ANSWER_ERROR) !== (ahb_hresp === 1'b1)) begin
+      return 1'b0;
+    end
+    if (space_irq_enable[3] && state.queue_space && irq !== 1'b1) begin
+      return 1'b0;
+    end
+    if (space_irq_enable == 4'b1000 && irq !== state.queue_space) begin
+      return 1'b0;
+    end
+    if (read_end) begin
+      case (mon_data_addr)
+        ADDR_IRQ_STATUS: return ahb_hrdata[3] === state.queue_space;
+        ADDR_STATUS: return ahb_hrdata[11:8] === state.level && ahb_hrdata[ST_QUEUE_FULL] === (state.level == 4'd8)
+                            && ahb_hrdata[ST_QUEUE_EMPTY] === (state.level == 4'd0)
+                            && ahb_hrdata[ST_CORE_RESET] === state.core_reset;
+        default: ;
+      endcase
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic string describe_space(space_state_t states[$]);
+    string text;
+    text = "";
+    foreach (states[i]) begin
+      if (i < 6) begin
+        text = {text, $sformatf(" {level %0d core_reset %b was_full %b queue_space %b answer %0d}", states[i].level,
+                                states[i].core_reset, states[i].was_full, states[i].queue_space, states[i].answer)};
+      end
+    end
+    return text;
+  endfunction
+
+  always @(posedge hclk) begin
+    bit data_end;
+    bit write_end;
+    bit read_end;
+    bit check_end;
+    bit valid;
+    bit clear;
+    bit rise_allowed;
+    bit rise_forced;
+    bit fall_allowed;
+    bit fall_forced;
+    space_state_t kept[$];
+    space_state_t next_states[$];
+    kept.delete();
+    next_states.delete();
+    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
+
+    if (!hresetn) begin
+      // a fabric reset clears both bits and the record and empties the queue
+      pops_possible = 1'b0;
+      space_irq_enable = 4'd0;
+      foreach (space_states[i]) begin
+        add_space_state(next_states, '{level: 4'd0, core_reset: space_states[i].core_reset, was_full: 1'b0,
+                                       queue_space: 1'b0, answer: ANSWER_NONE});
+      end
+      if (next_states.size() == 0) begin
+        add_space_state(next_states, '{level: 4'd0, core_reset: !rst_n, was_full: 1'b0, queue_space: 1'b0,
+                                       answer: ANSWER_NONE});
+      end
+      space_states = next_states;
+    end else if (space_states.size() > 0) begin
+      data_end = mon_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && mon_data_size == 3'd2;
+      write_end = data_end && mon_data_write;
+      read_end = data_end && !mon_data_write;
+      clear = write_end && mon_data_addr == ADDR_IRQ_STATUS && ahb_hwdata[3];
+      check_end = mon_data_phase && mon_data_write && mon_data_decided && !mon_waited && mon_data_size == 3'd2
+                  && mon_data_addr == ADDR_DESC_HI;
+      valid = ahb_hwdata[4:0] != 5'd0 && ahb_hwdata[4:0] <= 5'd21 && ahb_hwdata[18:5] != 14'd0;
+      if (read_end && mon_data_addr == ADDR_IRQ_ENABLE && ahb_hrdata !== {28'd0, space_irq_enable}) begin
+        fail($sformatf("IRQ_ENABLE read 0x%08h, expected 0x%0h", ahb_hrdata, space_irq_enable));
+      end
+      foreach (space_states[i]) begin
+        if (space_agrees(space_states[i], read_end)) begin
+          kept.push_back(space_states[i]);
+        end
+      end
+      if (kept.size() == 0) begin
+        fail($sformatf("queue-space model: irq %b%s%s disagrees with every state:%s", irq,
+                       read_end ? $sformatf(", read of 0x%03h giving 0x%08h", mon_data_addr, ahb_hrdata) : "",
+                       ahb_hresp === 1'b1 ? ", ERROR" : "", describe_space(space_states)));
+        kept = space_states;
+      end
+
+      // CORE_RESET reads one from at most four cycles after rst_n falls until at most five after the
+      // core leaves reset; both bounds are taken with margin.
+      rise_allowed = !rst_n || core_reset_age <= 8;
+      rise_forced = rst_low_edges >= 6;
+      fall_allowed = !core_in_reset();
+      fall_forced = !core_in_reset() && hclk_edge - core_leave_hclk_edge > 8;
+      foreach (kept[i]) begin
+        space_state_t state;
+        space_state_t next;
+        bit full;
+        bit taken;
+        state = kept[i];
+        full = state.level == 4'd8;
+        taken = check_end && valid && !full && !state.core_reset;
+        next.was_full = full || (state.was_full && state.core_reset);
+        next.queue_space = (state.queue_space && !clear) || (state.was_full && !full && !state.core_reset);
+        next.answer = !check_end ? ANSWER_NONE : (taken ? ANSWER_OKAY : ANSWER_ERROR);
+        for (int reset_next = 0; reset_next < 2; reset_next++) begin
+          if (reset_next == 1 && (state.core_reset ? fall_forced : (!rise_allowed && !rise_forced))) begin
+            continue;
+          end
+          if (reset_next == 0 && (state.core_reset ? !fall_allowed : rise_forced)) begin
+            continue;
+          end
+          next.core_reset = 1'(reset_next);
+          for (int pop = 0; pop < 2; pop++) begin
+            if (pop == 1 && (!pops_possible || state.level == 4'd0)) begin
+              continue;
+            end
+            next.level = state.level + 4'(taken) - 4'(pop);
+            if (!state.core_reset || reset_next == 1) begin
+              add_space_state(next_states, next);
+            end
+            if (state.core_reset) begin
+              next.level = 4'd0;
+              add_space_state(next_states, next);
+            end
+          end
+        end
+      end
+      if (next_states.size() == 0) begin
+        fail($sformatf("queue-space model: no state left, CORE_RESET out of place:%s", describe_space(kept)));
+        next_states = kept;
+      end
+      if (next_states.size() > MAX_SPACE_STATES) begin
+        fail($sformatf("queue-space model: %0d open states", next_states.size()));
+        next_states = next_states[0:MAX_SPACE_STATES - 1];
+      end
+      if (next_states.size() > space_state_peak) begin
+        space_state_peak = next_states.size();
+      end
+      space_states = next_states;
+      if ($test$plusargs("space_trace")) begin
+        $display("SPACE %0.3f rst_n %b hresp %b check %b states %0d:%s", $realtime, rst_n, ahb_hresp, check_end, space_states.size(), describe_space(space_states));
+      end
+      if (write_end && mon_data_addr == ADDR_CTRL && ahb_hwdata[0]) begin
+        pops_possible = 1'b1;
+      end
+      if (write_end && mon_data_addr == ADDR_IRQ_ENABLE) begin
+        space_irq_enable = ahb_hwdata[3:0];
+      end
+    end
+  end
+
   // Whether the model has settled on one state
   function automatic bit model_exact();
     return model_states.size() == 1;
@@ -1813,6 +2015,7 @@
     reg_expect(ADDR_DONE_COUNT, 32'd1);
     reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
     check_irq(3'b001);
+    test_space_core_reset(job);
   endtask
 
   // Registers at their reset values, apart from those listed in skip
@@ -1979,6 +2182,7 @@
     push_job(job, one_symbol, 8'h53);
     wait_drained();
     reg_expect(ADDR_DONE_COUNT, 32'd1);
+    test_space_fabric_reset(job, one_symbol);
   endtask
 
   // A transfer that must be ignored: not selected, IDLE or BUSY, or hready low
@@ -2023,10 +2227,12 @@
     expect_reset_registers(1'b0);
 
     // read-write fields and write-only registers
-    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'hfffffff8);
+    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'hfffffff0);
     bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'd0);
     bus_add(1'b1, ADDR_IRQ_ENABLE, 32'hffffffff);
-    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'h7);
+    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'hf);
+    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'h00000008);
+    bus_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 32'h8);
     bus_add(1'b1, ADDR_IRQ_ENABLE, 32'h0);
     bus_add(1'b1, ADDR_PART_MASK, 32'hfffffff5);
     bus_add(1'b0, ADDR_PART_MASK, 32'd0, 1'b0, 1'b1, 32'h5);
@@ -2156,6 +2362,394 @@
     reg_expect(ADDR_DONE_COUNT, 32'd11);
     reg_expect(ADDR_LAST_TAG, {14'd0, last_pushed_lo});
     test_coalesce(job, one_symbol, 16'd11);
+    test_queue_space(job, one_symbol);
+  endtask
+
+  // queue space
+
+  // Pushes a descriptor without queueing its words
+  task automatic push_descriptor(int job, logic [13:0] mask, logic [7:0] tag);
+    bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, tag));
+    bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, mask));
+    bus_run();
+  endtask
+
+  // Clears CTRL.ENABLE and pushes short jobs until the queue reads full, with their words for the
+  // sources or without them
+  task automatic fill_queue(int job, logic [13:0] one_symbol, logic [7:0] tag, bit with_words);
+    int level;
+    reg_write(ADDR_CTRL, 32'h0);
+    wait_config();
+    queue_level(level);
+    for (int n = level; n < 8; n++) begin
+      if (with_words) begin
+        push_job(job, one_symbol, 8'(tag + n));
+      end else begin
+        push_descriptor(job, one_symbol, 8'(tag + n));
+      end
+    end
+    reg_expect(ADDR_STATUS, status_word(1'b0, 8), STATUS_MASK);
+  endtask
+
+  // Two more edges, so that the irq monitor has seen the edge that ended the last transfer
+  task automatic settle();
+    repeat (2) hclk_tick();
+  endtask
+
+  task automatic expect_queue_space(bit value, string what);
+    logic [31:0] status;
+    reg_read(ADDR_IRQ_STATUS, status);
+    if (status[3] !== value) begin
+      fail($sformatf("%s: QUEUE_SPACE reads %b", what, status[3]));
+    end
+  endtask
+
+  // Pops from a full queue: the event, pops below full, a push in the pop's cycle, a W1C and writes
+  // of IRQ_ENABLE in the event's cycle, with JOB_DONE left off irq
+  task automatic test_queue_space(int job, logic [13:0] one_symbol);
+    int hit;
+    int lead;
+    int taken;
+    int first_taken;
+    longint write_edge;
+    longint event_edge;
+    longint check_edge;
+    longint space_delay;
+    bit reached;
+    $display("queue space: pops");
+    wait_drained();
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    reg_write(ADDR_IRQ_STATUS, 32'hf);
+
+    // the first pop from a full queue, with STATUS read in every cycle
+    fill_queue(job, one_symbol, 8'h20, 1'b1);
+    expect_queue_space(1'b0, "full queue before the pop");
+    irq_set_edges.delete();
+    reg_write(ADDR_CTRL, 32'h1);
+    write_edge = bus_done[0].data_end;
+    bus_poll(ADDR_STATUS, 32'h0, 32'(1 << ST_QUEUE_FULL), 400, hit);
+    space_delay = 20;
+    if (hit <= 0) begin
+      fail("QUEUE_FULL not seen to fall in adjacent STATUS reads");
+    end else begin
+      event_edge = bus_done[hit].data_end;
+      space_delay = event_edge - write_edge;
+      if (irq_set_edges.size() != 1 || irq_set_edges[0] != event_edge) begin
+        fail("pop from a full queue: QUEUE_SPACE not set at the end of the first cycle with QUEUE_FULL zero");
+      end
+    end
+    expect_queue_space(1'b1, "after the pop from a full queue");
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    settle();
+    if (irq_clear_edges.size() == 0 || irq_clear_edges[$] != bus_done[0].data_end) begin
+      fail("W1C of QUEUE_SPACE: irq not cleared at the write's edge");
+    end
+
+    // the pops below full give no event
+    wait_drained();
+    expect_queue_space(1'b0, "after pops below full");
+    if (irq_set_edges.size() != 1) begin
+      fail("QUEUE_SPACE set by a pop from a queue below full");
+    end
+
+    // A push whose wait state falls in the first cycle in which QUEUE_FULL reads zero is taken, and
+    // that cycle still sets QUEUE_SPACE. DESC_HI writes follow each other every third cycle while
+    // they answer ERROR, from a few cycles before the pop that the first case timed; the start
+    // moves by one cycle for each attempt that missed.
+    reached = 1'b0;
+    for (int attempt = 0; attempt < 8 && !reached; attempt++) begin
+      fill_queue(job, one_symbol, 8'h30, 1'b1);
+      reg_write(ADDR_IRQ_STATUS, 32'h8);
+      irq_set_edges.delete();
+      lead = int'(space_delay) - 10 + attempt % 3;
+      bus_add(1'b1, ADDR_CTRL, 32'h1);
+      for (int n = 0; n < lead; n++) begin
+        bus_add(1'b0, ADDR_ID);
+      end
+      bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, 8'h40));
+      for (int n = 0; n < 6; n++) begin
+        bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, one_symbol), 1'b0, 1'b0, 32'd0, 32'hffffffff, 3'd2, 1'b1);
+      end
+      bus_run();
+      taken = 0;
+      first_taken = -1;
+      foreach (bus_done[i]) begin
+        if (bus_done[i].addr == ADDR_DESC_HI && !bus_done[i].error) begin
+          taken++;
+          if (first_taken < 0) begin
+            first_taken = i;
+          end
+        end
+      end
+      for (int n = 0; n < taken; n++) begin
+        queue_job(job, one_symbol);
+      end
+      if (first_taken < 0 || irq_set_edges.size() == 0) begin
+        $display("queue space: no push taken by the pop");
+      end else begin
+        check_edge = bus_done[first_taken].data_end - 1;
+        if (irq_set_edges[0] > check_edge) begin
+          fail("a push was taken from a full queue before QUEUE_SPACE was set");
+        end else if (first_taken > 0 && bus_done[first_taken - 1].addr == ADDR_DESC_HI
+                     && irq_set_edges[0] <= bus_done[first_taken - 1].data_end - 2) begin
+          fail("a push answered ERROR after QUEUE_SPACE was set");
+        end
+        reached = irq_set_edges[0] == check_edge;
+        $display("queue space: push %0d cycles after the pop's cycle", check_edge - irq_set_edges[0]);
+      end
+      wait_drained();
+      expect_queue_space(1'b1, "after a pop and a push at a full queue");
+    end
+    if (!reached) begin
+      fail("no push came in the cycle of a pop from a full queue");
+    end
+
+    // the event with bit 3 of IRQ_ENABLE clear, then irq raised by the enable and lowered by W1C
+    fill_queue(job, one_symbol, 8'h50, 1'b1);
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    irq_set_edges.delete();
+    reg_write(ADDR_CTRL, 32'h1);
+    bus_poll(ADDR_STATUS, 32'h0, 32'(1 << ST_QUEUE_FULL), 400, hit);
+    expect_queue_space(1'b1, "event with IRQ_ENABLE bit 3 clear");
+    if (irq_set_edges.size() != 0) begin
+      fail("irq raised by QUEUE_SPACE with IRQ_ENABLE bit 3 clear");
+    end
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    settle();
+    if (irq_set_edges.size() != 1 || irq_set_edges[0] != bus_done[0].data_end) begin
+      fail("irq not raised at the edge of the IRQ_ENABLE write over a set QUEUE_SPACE");
+    end
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    settle();
+    if (irq_clear_edges.size() == 0 || irq_clear_edges[$] != bus_done[0].data_end) begin
+      fail("irq not cleared at the edge of the W1C of QUEUE_SPACE");
+    end
+    wait_drained();
+
+    // W1C of QUEUE_SPACE in every cycle across the pop: the bit stays set in the event's cycle, so
+    // irq is high for that one cycle
+    fill_queue(job, one_symbol, 8'h60, 1'b1);
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    irq_set_edges.delete();
+    irq_clear_edges.delete();
+    bus_add(1'b1, ADDR_CTRL, 32'h1);
+    for (int n = 0; n < space_delay + 12; n++) begin
+      bus_add(1'b1, ADDR_IRQ_STATUS, 32'h8);
+    end
+    bus_run();
+    expect_back_to_back();
+    settle();
+    if (irq_set_edges.size() != 1 || irq_clear_edges.size() != 1 || irq_clear_edges[0] != irq_set_edges[0] + 1
+        || irq_set_edges[0] <= bus_done[0].data_end || irq_set_edges[0] >= bus_done[$].data_end) begin
+      fail("event in the cycle of a W1C of QUEUE_SPACE: irq not high for exactly that cycle");
+    end
+    expect_queue_space(1'b0, "after W1C in every cycle");
+    wait_drained();
+
+    // IRQ_ENABLE written 8 and 0 in turn across the pop: from the event on, irq follows the value
+    // written in each cycle
+    fill_queue(job, one_symbol, 8'h70, 1'b1);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    irq_set_edges.delete();
+    irq_clear_edges.delete();
+    bus_add(1'b1, ADDR_CTRL, 32'h1);
+    for (int n = 0; n < space_delay + 12; n++) begin
+      bus_add(1'b1, ADDR_IRQ_ENABLE, n % 2 == 0 ? 32'h8 : 32'h0);
+    end
+    bus_run();
+    expect_back_to_back();
+    settle();
+    if (irq_set_edges.size() == 0) begin
+      fail("irq never raised while IRQ_ENABLE bit 3 was written in turn across the event");
+    end
+    foreach (irq_set_edges[i]) begin
+      if ((irq_set_edges[i] - bus_done[1].data_end) % 2 != 0) begin
+        fail("irq raised at the end of a write that cleared IRQ_ENABLE bit 3");
+      end
+    end
+    foreach (irq_clear_edges[i]) begin
+      if ((irq_clear_edges[i] - bus_done[1].data_end) % 2 != 1) begin
+        fail("irq lowered at the end of a write that set IRQ_ENABLE bit 3");
+      end
+    end
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    expect_queue_space(1'b1, "after writes of IRQ_ENABLE across the event");
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    wait_drained();
+  endtask
+
+  // A core reset alone with a full queue keeps the record, and the event comes in the first cycle in
+  // which CORE_RESET reads zero. STATUS is read in every cycle as the core leaves reset once. The
+  // later attempts raise rst_n a multiple of 59 clk cycles after the first, which moves the hclk
+  // phase by 3 ps, and time a push's wait state for the cycle that the first attempt found, with
+  // another push three cycles earlier.
+  task automatic test_space_core_reset(int job);
+    logic [13:0] one_symbol;
+    longint rise_first;
+    longint leave_first;
+    longint fall_first;
+    longint rise;
+    longint target;
+    longint event_edge;
+    int hit;
+    bit reached;
+    one_symbol = lowest_symbol(job_mask(job));
+    $display("queue space: core reset");
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    reg_write(ADDR_IRQ_STATUS, 32'hf);
+    reached = 1'b0;
+    fall_first = -1;
+    rise_first = 0;
+    leave_first = 0;
+    for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
+      fill_queue(job, one_symbol, 8'h80, 1'b0);
+      reg_write(ADDR_IRQ_STATUS, 32'h8);
+      irq_set_edges.delete();
+      hclk_tick();
+      rst_n = 1'b0;
+      for (int n = 0; n < 16; n++) begin
+        bus_add(1'b0, ADDR_STATUS);
+      end
+      bus_add(1'b0, ADDR_IRQ_STATUS);
+      bus_run();
+      if (!bus_done[15].rdata[ST_CORE_RESET] || bus_done[15].rdata[11:8] != 4'd0 || bus_done[16].rdata[3]) begin
+        fail("core reset with a full queue: not emptied, or QUEUE_SPACE set, while CORE_RESET reads one");
+      end
+      repeat (10) hclk_tick();
+      if (fall_first < 0) begin
+        // STATUS in every cycle from before rst_n rises
+        rise = time_ps($realtime) + 7300;
+        fork
+          bus_poll(ADDR_STATUS, 32'h0, 32'(1 << ST_CORE_RESET), 40, hit);
+          begin
+            #((rise - time_ps($realtime)) / 1000.0);
+            rst_n = 1'b1;
+          end
+        join
+        if (hit <= 0) begin
+          fail("CORE_RESET not seen to fall in adjacent STATUS reads");
+        end else begin
+          fall_first = bus_done[hit].data_end;
+          rise_first = rise;
+          leave_first = core_leave_ps;
+          if (bus_done[hit].rdata[ST_QUEUE_FULL] || irq_set_edges.size() != 1 || irq_set_edges[0] != fall_first) begin
+            fail("core reset with a full queue: QUEUE_SPACE not set at the end of the first cycle with CORE_RESET zero");
+          end
+        end
+      end else begin
+        // pushes with their wait states three cycles before that cycle and in it
+        rise = rise_first;
+        while (rise < time_ps($realtime) + 20000) begin
+          rise += 59 * longint'(clk_high_ps + clk_low_ps);
+        end
+        target = fall_first + (rise - rise_first) / (2 * HCLK_HALF_PS);
+        fork
+          begin
+            #((rise - time_ps($realtime)) / 1000.0);
+            rst_n = 1'b1;
+          end
+          begin
+            tick_until(target - 4);
+            bus_add(1'b1, ADDR_DESC_LO, desc_lo_of(job, 8'h8f));
+            bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, one_symbol), 1'b0, 1'b0, 32'd0, 32'hffffffff, 3'd2, 1'b1);
+            bus_add(1'b1, ADDR_DESC_HI, desc_hi_of(job, one_symbol), 1'b0, 1'b0, 32'd0, 32'hffffffff, 3'd2, 1'b1);
+            bus_run(1'b1);
+          end
+        join
+        event_edge = irq_set_edges.size() == 1 ? irq_set_edges[0] : -1;
+        if (event_edge < 0) begin
+          fail("core reset with a full queue: no single QUEUE_SPACE event");
+        end
+        for (int i = 1; i < 3 && event_edge >= 0; i++) begin
+          longint wait_edge;
+          wait_edge = bus_done[i].data_end - (bus_done[i].error ? 2 : 1);
+          if (bus_done[i].error != (wait_edge < event_edge)) begin
+            fail($sformatf("DESC_HI with its wait state %0d cycles after the queue-space event answered %s",
+                           wait_edge - event_edge, bus_done[i].error ? "ERROR" : "OKAY"));
+          end
+          if (i == 2 && wait_edge == event_edge && bus_done[1].error) begin
+            reached = 1'b1;
+          end
+        end
+        $display("queue space: push %0d cycles after the end of CORE_RESET", bus_done[2].data_end - 1 - event_edge);
+      end
+      wait (rst_n && rst_rise_edges >= 2);
+      repeat (12) hclk_tick();
+      expect_queue_space(1'b1, "after a core reset with a full queue");
+    end
+    if (!reached) begin
+      fail("no push came in the first cycle after CORE_RESET with a full queue before it");
+    end
+
+    // a core reset with the queue below full gives no event
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    irq_set_edges.delete();
+    hclk_tick();
+    rst_n = 1'b0;
+    repeat (20) hclk_tick();
+    rst_n = 1'b1;
+    wait (rst_n && rst_rise_edges >= 2);
+    repeat (12) hclk_tick();
+    wait_config();
+    reg_expect(ADDR_STATUS, status_word(1'b0, 0), STATUS_MASK);
+    expect_queue_space(1'b0, "after a core reset with the queue below full");
+    if (irq_set_edges.size() != 0) begin
+      fail("irq raised by a core reset with the queue below full");
+    end
+  endtask
+
+  // A fabric reset clears QUEUE_SPACE, its enable and the record with the queue full, and no event
+  // follows it
+  task automatic test_space_fabric_reset(int job, logic [13:0] one_symbol);
+    $display("queue space: fabric reset");
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    reg_write(ADDR_IRQ_STATUS, 32'hf);
+
+    // QUEUE_SPACE set by a core reset of a full queue, then the queue full again
+    fill_queue(job, one_symbol, 8'h90, 1'b0);
+    hclk_tick();
+    rst_n = 1'b0;
+    repeat (20) hclk_tick();
+    rst_n = 1'b1;
+    wait (rst_n && rst_rise_edges >= 2);
+    repeat (12) hclk_tick();
+    expect_queue_space(1'b1, "after a core reset of a full queue");
+    fill_queue(job, one_symbol, 8'h98, 1'b0);
+    if (irq !== 1'b1) begin
+      fail("irq low with QUEUE_SPACE set and enabled");
+    end
+
+    // IRQ_STATUS in every cycle from the first cycle after the reset
+    irq_set_edges.delete();
+    hclk_tick();
+    hresetn = 1'b0;
+    repeat (3) hclk_tick();
+    hresetn = 1'b1;
+    for (int n = 0; n < 24; n++) begin
+      bus_add(1'b0, ADDR_IRQ_STATUS);
+    end
+    bus_run(1'b1);
+    foreach (bus_done[i]) begin
+      if (bus_done[i].rdata[3] !== 1'b0) begin
+        fail("QUEUE_SPACE set after a fabric reset with the queue full");
+      end
+    end
+    expect_reset_registers(1'b1);
+    bus_add(1'b1, ADDR_IRQ_ENABLE, 32'h8);
+    for (int n = 0; n < 24; n++) begin
+      bus_add(1'b0, ADDR_IRQ_STATUS);
+    end
+    bus_run();
+    foreach (bus_done[i]) begin
+      if (i > 0 && bus_done[i].rdata[3] !== 1'b0) begin
+        fail("QUEUE_SPACE set after a fabric reset with the queue full");
+      end
+    end
+    if (irq_set_edges.size() != 0) begin
+      fail("irq raised after a fabric reset with the queue full");
+    end
+    reg_write(ADDR_CTRL, 32'h3);
   endtask
 
   // Interrupt coalescing on short jobs, with JOB_DONE alone enabled on irq and the count at done
@@ -2798,6 +3392,7 @@
     end
     $display("completions: %0d, crossing delay %0d to %0d ps, at most %0d model states", arrival_ps.size(),
              delay_low, delay_high, model_state_peak);
+    $display("queue space: at most %0d model states", space_state_peak);
     finish_run();
   end
 
