--- a/rtl/top/meq_regs_pkg.sv
+++ b/rtl/top/meq_regs_pkg.sv
@@ -14,7 +14,7 @@
     logic [7:0] tag;
   } meq_job_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D455101;
+  localparam logic [31:0] ID_VALUE = 32'h4D455102;
 
   // {w1, w0} of symbol l: round(16384 (l - 3) / 7), round(16384 (10 - l) / 7)
   localparam logic [31:0] WEIGHT_RESET [NUM_SYMBOLS] = '{
--- a/rtl/top/meq_regs.sv
+++ b/rtl/top/meq_regs.sv
@@ -58,6 +58,7 @@
   localparam logic [4:0] INDEX_LAST_TAG = 5'd7;
   localparam logic [4:0] INDEX_DESC_LO = 5'd8;
   localparam logic [4:0] INDEX_DESC_HI = 5'd9;
+  localparam logic [4:0] INDEX_IRQ_COALESCE = 5'd10;
   localparam logic [4:0] INDEX_BIST_CTRL = 5'd12;
   localparam logic [4:0] INDEX_BIST_STATUS = 5'd13;
   localparam logic [4:0] INDEX_WEIGHT = 5'd16;
@@ -95,6 +96,10 @@
   logic [17:0] last_tag;
   logic bist_status_done;
   logic [12:0] bist_status_fail;
+  logic [3:0] coalesce_count;
+  logic [7:0] coalesce_timeout;
+  logic [3:0] coalesce_pending;
+  logic [13:0] coalesce_timer;
 
   // crossing state
   logic fabric_reset_flag;
@@ -137,6 +142,10 @@
   logic bist_done_event;
   logic stream_error_event;
   logic [2:0] irq_status_next;
+  logic [3:0] coalesce_threshold;
+  logic [3:0] coalesce_sum;
+  logic coalesce_timer_run;
+  logic coalesce_fire;
   logic [2:0] irq_enable_next;
 
   // ---------------------------------------------------------------- core side (clk)
@@ -182,7 +191,7 @@
 
   always_comb begin
     address_legal = (ahb_hsize == 3'd2) && (ahb_haddr[11:7] == 5'd0) && (ahb_haddr[1:0] == 2'd0);
-    if ((address_index > INDEX_DESC_HI) && (address_index < INDEX_BIST_CTRL)) begin
+    if ((address_index > INDEX_IRQ_COALESCE) && (address_index < INDEX_BIST_CTRL)) begin
       address_legal = 1'b0;
     end
     if ((address_index > INDEX_BIST_STATUS) && (address_index < INDEX_WEIGHT)) begin
@@ -259,6 +268,7 @@
       INDEX_DONE_COUNT: read_value = {16'd0, done_count};
       INDEX_LAST_TAG: read_value = {14'd0, last_tag};
       INDEX_DESC_LO: read_value = {14'd0, desc_lo};
+      INDEX_IRQ_COALESCE: read_value = {12'd0, coalesce_pending, coalesce_timeout, 4'd0, coalesce_count};
       INDEX_BIST_STATUS: read_value = {15'd0, bist_status_fail, 2'd0, |bist_status_fail, bist_status_done};
       default: begin
         if (data_index >= INDEX_WEIGHT) begin
@@ -314,7 +324,7 @@
     if (write_phase && (data_index == INDEX_IRQ_STATUS)) begin
       irq_status_next = irq_status & ~ahb_hwdata[2:0];
     end
-    irq_status_next = irq_status_next | {stream_error_event, bist_done_event, job_done_event};
+    irq_status_next = irq_status_next | {stream_error_event, bist_done_event, coalesce_fire};
     irq_enable_next = (write_phase && (data_index == INDEX_IRQ_ENABLE)) ? ahb_hwdata[2:0] : irq_enable;
   end
 
@@ -328,6 +338,37 @@
     end
   end
 
+  // ================================================================ interrupt coalescing
+
+  // A core reset flushes what is pending, since those jobs have left the east port.
+  assign coalesce_threshold = (coalesce_count == 4'd0) ? 4'd1 : coalesce_count;
+  assign coalesce_sum = coalesce_pending + {3'd0, job_done_event};
+  assign coalesce_timer_run = (coalesce_timeout != 8'd0) && (coalesce_pending != 4'd0);
+  assign coalesce_fire = (coalesce_sum >= coalesce_threshold) ||
+                         (coalesce_timer_run && (coalesce_timer[13:6] >= coalesce_timeout)) ||
+                         (fabric_quiet && (coalesce_pending != 4'd0));
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      coalesce_count <= 4'd1;
+      coalesce_timeout <= 8'd0;
+      coalesce_pending <= 4'd0;
+      coalesce_timer <= 14'd0;
+    end else begin
+      if (write_phase && (data_index == INDEX_IRQ_COALESCE)) begin
+        coalesce_count <= ahb_hwdata[3:0];
+        coalesce_timeout <= ahb_hwdata[15:8];
+      end
+      if (coalesce_fire) begin
+        coalesce_pending <= 4'd0;
+        coalesce_timer <= 14'd0;
+      end else begin
+        coalesce_pending <= coalesce_sum;
+        coalesce_timer <= coalesce_timer_run ? coalesce_timer + 14'd1 : 14'd0;
+      end
+    end
+  end
+
   // ================================================================ fabric reset and hold
 
   // The core sees our reset through this flop, which takes no reset of its own.
