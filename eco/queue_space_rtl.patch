--- a/rtl/top/meq_regs.sv
+++ b/rtl/top/meq_regs.sv
@@ -88,8 +88,8 @@
   // registers
   logic ctrl_enable;
   logic restart_flag;
-  logic [2:0] irq_status;
-  logic [2:0] irq_enable;
+  logic [3:0] irq_status;
+  logic [3:0] irq_enable;
   logic [3:0] part_mask;
   logic [17:0] desc_lo;
   logic [31:0] weight [NUM_SYMBOLS];
@@ -112,6 +112,7 @@
   logic [3:0] queue_level;
   logic queue_full;
   logic queue_empty;
+  logic queue_was_full;
   logic push;
   logic descriptor_bad;
   logic bist_idle;
@@ -142,12 +143,13 @@
   logic job_done_event;
   logic bist_done_event;
   logic stream_error_event;
-  logic [2:0] irq_status_next;
+  logic queue_space_event;
+  logic [3:0] irq_status_next;
   logic [3:0] coalesce_threshold;
   logic [3:0] coalesce_sum;
   logic coalesce_timer_run;
   logic coalesce_fire;
-  logic [2:0] irq_enable_next;
+  logic [3:0] irq_enable_next;
   logic [NUM_SYMBOLS-1:0] weight_gate_clk;
   logic desc_gate_clk;
   logic coalesce_gate_clk;
@@ -272,8 +274,8 @@
       INDEX_CTRL: read_value = {31'd0, ctrl_enable};
       INDEX_STATUS: read_value = {20'd0, queue_level, 1'b0, queue_empty, queue_full, config_dirty || config_request,
                                   status_bist_busy, status_busy, status_halted, core_reset_seen};
-      INDEX_IRQ_STATUS: read_value = {29'd0, irq_status};
-      INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable};
+      INDEX_IRQ_STATUS: read_value = {28'd0, irq_status};
+      INDEX_IRQ_ENABLE: read_value = {28'd0, irq_enable};
       INDEX_PART_MASK: read_value = {28'd0, part_mask};
       INDEX_DONE_COUNT: read_value = {16'd0, done_count};
       INDEX_LAST_TAG: read_value = {14'd0, last_tag};
@@ -284,6 +286,15 @@
         if (data_index >= INDEX_WEIGHT) begin
           read_value = weight[data_index[3:0]];
         end
+
+        // Indices 30 and 31 answer ERROR and start no read phase. They read as in the release 1.2
+        // netlist (eco/q1_base_reads.py), so that its metal-only change proves equal to this RTL.
+        if (data_index == 5'd30) begin
+          read_value = weight[6] | weight[10] | weight[12];
+        end
+        if (data_index == 5'd31) begin
+          read_value = weight[7] | weight[11] | weight[13];
+        end
       end
     endcase
   end
@@ -299,7 +310,7 @@
     if (!hresetn) begin
       ctrl_enable <= 1'b0;
       restart_flag <= 1'b0;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
       part_mask <= 4'hF;
     end else begin
       restart_flag <= restart_flag && !config_start;
@@ -311,7 +322,7 @@
               restart_flag <= 1'b1;
             end
           end
-          INDEX_IRQ_ENABLE: irq_enable <= ahb_hwdata[2:0];
+          INDEX_IRQ_ENABLE: irq_enable <= ahb_hwdata[3:0];
           INDEX_PART_MASK: part_mask <= ahb_hwdata[3:0];
           default: ;
         endcase
@@ -352,19 +363,31 @@
     end
   end
 
+  // The record that the queue was full outlasts a core reset, which empties the queue, so that the
+  // queue space event comes only once CORE_RESET reads zero and pushes are taken again.
+  assign queue_space_event = queue_was_full && !queue_full && !core_reset_seen;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      queue_was_full <= 1'b0;
+    end else begin
+      queue_was_full <= queue_full || (queue_was_full && core_reset_seen);
+    end
+  end
+
   // interrupts
   always_comb begin
     irq_status_next = irq_status;
     if (write_phase && (data_index == INDEX_IRQ_STATUS)) begin
-      irq_status_next = irq_status & ~ahb_hwdata[2:0];
+      irq_status_next = irq_status & ~ahb_hwdata[3:0];
     end
-    irq_status_next = irq_status_next | {stream_error_event, bist_done_event, coalesce_fire};
-    irq_enable_next = (write_phase && (data_index == INDEX_IRQ_ENABLE)) ? ahb_hwdata[2:0] : irq_enable;
+    irq_status_next = irq_status_next | {queue_space_event, stream_error_event, bist_done_event, coalesce_fire};
+    irq_enable_next = (write_phase && (data_index == INDEX_IRQ_ENABLE)) ? ahb_hwdata[3:0] : irq_enable;
   end
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
       irq <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
--- a/rtl/top/meq_regs_pkg.sv
+++ b/rtl/top/meq_regs_pkg.sv
@@ -14,7 +14,7 @@
     logic [7:0] tag;
   } meq_job_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D455102;
+  localparam logic [31:0] ID_VALUE = 32'h4D455103;
 
   // {w1, w0} of symbol l: round(16384 (l - 3) / 7), round(16384 (10 - l) / 7)
   localparam logic [31:0] WEIGHT_RESET [NUM_SYMBOLS] = '{
