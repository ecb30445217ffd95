// AHB-Lite register block with the job queue and every crossing between hclk and clk. The bus
// side answers with zero wait states, except DESC_HI and BIST_CTRL writes, which take one wait
// state because their response depends on the write data. Configuration reaches the core through
// a request/acknowledge handshake with a held copy, and the core applies it only at a job boundary.
// The crossing logic is held in reset while either domain is: each side sees the other's reset
// through a synchronizer and ignores the other's pointers and counts until they have settled.
module meq_regs
  import meq_regs_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic irq,

  input  logic clk,
  input  logic core_rst_n,

  output logic job_valid,
  output meq_job_t job_desc,
  input  logic job_take,
  input  logic job_boundary,
  input  logic job_done,
  input  logic [17:0] job_done_tag,
  input  logic stream_error,
  input  logic core_busy,

  output logic signed [15:0] cfg_weight0 [NUM_SYMBOLS],
  output logic signed [15:0] cfg_weight1 [NUM_SYMBOLS],
  output logic [3:0] cfg_part_mask,
  output logic cfg_pending,
  output logic core_go,

  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [12:0] bist_fail
);

  // register indices (byte offset / 4)
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CTRL = 5'd1;
  localparam logic [4:0] INDEX_STATUS = 5'd2;
  localparam logic [4:0] INDEX_IRQ_STATUS = 5'd3;
  localparam logic [4:0] INDEX_IRQ_ENABLE = 5'd4;
  localparam logic [4:0] INDEX_PART_MASK = 5'd5;
  localparam logic [4:0] INDEX_DONE_COUNT = 5'd6;
  localparam logic [4:0] INDEX_LAST_TAG = 5'd7;
  localparam logic [4:0] INDEX_DESC_LO = 5'd8;
  localparam logic [4:0] INDEX_DESC_HI = 5'd9;
  localparam logic [4:0] INDEX_IRQ_COALESCE = 5'd10;
  localparam logic [4:0] INDEX_BIST_CTRL = 5'd12;
  localparam logic [4:0] INDEX_BIST_STATUS = 5'd13;
  localparam logic [4:0] INDEX_WEIGHT = 5'd16;
  localparam logic [4:0] INDEX_WEIGHT_LAST = 5'd29;

  // Both holds outlast the other side's reaction to a reset with margin. 8 hclk cycles cover the
  // core clearing its pointers and counts after a fabric reset, and 16 clk cycles cover the fabric
  // seeing a short core reset and clearing its write pointer.
  localparam logic [3:0] FABRIC_HOLD_CYCLES = 4'd8;
  localparam logic [4:0] CORE_HOLD_CYCLES = 5'd16;

  // ---------------------------------------------------------------- fabric side (hclk)

  // bus state
  logic transfer;
  logic address_legal;
  logic [4:0] address_index;
  logic read_phase;
  logic write_phase;
  logic check_phase;
  logic error_phase;
  logic [4:0] data_index;
  logic check_failed;
  logic [31:0] read_value;

  // registers
  logic ctrl_enable;
  logic restart_flag;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] part_mask;
  logic [17:0] desc_lo;
  logic [31:0] weight [NUM_SYMBOLS];
  logic [15:0] done_count;
  logic [17:0] last_tag;
  logic bist_status_done;
  logic [12:0] bist_status_fail;
  logic [3:0] coalesce_count;
  logic [7:0] coalesce_timeout;
  logic [3:0] coalesce_pending;
  logic [13:0] coalesce_timer;

  // crossing state
  logic fabric_reset_flag;
  logic core_reset_seen;
  logic fabric_hard;
  logic [3:0] fabric_hold_count;
  logic fabric_window;
  logic fabric_quiet;
  logic [2:0] report_hold;
  logic report_quiet;
  logic [3:0] queue_level;
  logic queue_full;
  logic queue_empty;
  logic queue_was_full;
  logic push;
  logic descriptor_bad;
  logic bist_idle;
  logic bist_go;
  logic bist_request;
  logic bist_ack_seen;
  logic config_write;
  logic config_start;
  logic config_dirty;
  logic config_request;
  logic config_ack_seen;
  logic shadow_enable;
  logic shadow_restart;
  logic [3:0] shadow_part_mask;
  logic [31:0] shadow_weight [NUM_SYMBOLS];
  logic [2:0] core_status_seen;
  logic [1:0] busy_history;
  logic [1:0] bist_busy_history;
  logic status_busy;
  logic status_halted;
  logic status_bist_busy;
  logic bist_done_seen;
  logic bist_done_previous;
  logic [15:0] done_gray_sync;
  logic [15:0] done_count_next;
  logic [1:0] error_gray_sync;
  logic [1:0] error_gray_previous;
  logic job_done_event;
  logic bist_done_event;
  logic stream_error_event;
  logic queue_space_event;
  logic [3:0] irq_status_next;
  logic [3:0] coalesce_threshold;
  logic [3:0] coalesce_sum;
  logic coalesce_timer_run;
  logic coalesce_fire;
  logic [3:0] irq_enable_next;
  logic [NUM_SYMBOLS-1:0] weight_gate_clk;
  logic desc_gate_clk;
  logic coalesce_gate_clk;
  logic shadow_gate_clk;
  logic bist_status_gate_clk;
  logic done_gate_clk;

  // ---------------------------------------------------------------- core side (clk)

  logic core_reset_stretch;
  logic core_reset_flag;
  logic fabric_reset_seen;
  logic fabric_reset_previous;
  logic fabric_reset_rise;
  logic fabric_window_seen;
  logic [4:0] core_hold_count;
  logic core_window;
  logic core_clear;
  logic pop_enable;
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic [3:0] uncounted;
  logic counted_done;
  logic halt_pending;
  logic halted;
  logic config_request_seen;
  logic config_ack;
  logic config_pending;
  logic config_capture;
  logic [3:0] next_part_mask;
  logic [31:0] next_weight [NUM_SYMBOLS];
  logic apply_now;
  logic [3:0] applied_part_mask;
  logic config_valid;
  logic applied_enable;
  logic bist_request_seen;
  logic bist_ack;
  logic bist_fire;
  logic bist_hold;
  logic [2:0] core_status;
  logic core_bist_done;
  logic [12:0] core_bist_fail;
  logic [15:0] core_done_count;
  logic [15:0] core_done_gray;
  logic [17:0] core_last_tag;
  logic [1:0] core_error_gray;
  logic core_done_gate_clk;
  logic core_tag_gate_clk;
  logic next_gate_clk;
  logic applied_gate_clk;

  // ================================================================ bus

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_index = ahb_haddr[6:2];

  always_comb begin
    address_legal = (ahb_hsize == 3'd2) && (ahb_haddr[11:7] == 5'd0) && (ahb_haddr[1:0] == 2'd0);
    if ((address_index > INDEX_IRQ_COALESCE) && (address_index < INDEX_BIST_CTRL)) begin
      address_legal = 1'b0;
    end
    if ((address_index > INDEX_BIST_STATUS) && (address_index < INDEX_WEIGHT)) begin
      address_legal = 1'b0;
    end
    if (address_index > INDEX_WEIGHT_LAST) begin
      address_legal = 1'b0;
    end
  end

  // Checks of DESC_HI and BIST_CTRL writes, in their wait state
  assign descriptor_bad = (ahb_hwdata[4:0] == 5'd0) || (ahb_hwdata[4:0] > 5'(MAX_RB_COUNT)) ||
                          (ahb_hwdata[18:5] == 14'd0) || queue_full || core_reset_seen;
  assign bist_idle = !status_busy && queue_empty && !status_bist_busy && !core_reset_seen;
  assign check_failed = (data_index == INDEX_DESC_HI) ? descriptor_bad
                                                      : (ahb_hwdata[0] && !bist_idle);
  assign push = check_phase && (data_index == INDEX_DESC_HI) && !descriptor_bad;
  assign bist_go = check_phase && (data_index == INDEX_BIST_CTRL) && ahb_hwdata[0] && bist_idle;

  // data phase and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      check_phase <= 1'b0;
      error_phase <= 1'b0;
      data_index <= 5'd0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      check_phase <= 1'b0;
      error_phase <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      if (error_phase) begin
        ahb_hresp <= 1'b1;
      end else if (check_phase) begin
        if (check_failed) begin
          error_phase <= 1'b1;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end
      end else if (transfer) begin
        data_index <= address_index;
        if (!address_legal) begin
          error_phase <= 1'b1;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (!ahb_hwrite) begin
          read_phase <= 1'b1;
        end else if ((address_index == INDEX_DESC_HI) || (address_index == INDEX_BIST_CTRL)) begin
          check_phase <= 1'b1;
          ahb_hreadyout <= 1'b0;
        end else begin
          write_phase <= 1'b1;
        end
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (data_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CTRL: read_value = {31'd0, ctrl_enable};
      INDEX_STATUS: read_value = {20'd0, queue_level, 1'b0, queue_empty, queue_full, config_dirty || config_request,
                                  status_bist_busy, status_busy, status_halted, core_reset_seen};
      INDEX_IRQ_STATUS: read_value = {28'd0, irq_status};
      INDEX_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      INDEX_PART_MASK: read_value = {28'd0, part_mask};
      INDEX_DONE_COUNT: read_value = {16'd0, done_count};
      INDEX_LAST_TAG: read_value = {14'd0, last_tag};
      INDEX_DESC_LO: read_value = {14'd0, desc_lo};
      INDEX_IRQ_COALESCE: read_value = {12'd0, coalesce_pending, coalesce_timeout, 4'd0, coalesce_count};
      INDEX_BIST_STATUS: read_value = {15'd0, bist_status_fail, 2'd0, |bist_status_fail, bist_status_done};
      default: begin
        if (data_index >= INDEX_WEIGHT) begin
          read_value = weight[data_index[3:0]];
        end
      end
    endcase
  end

  assign ahb_hrdata = read_phase ? read_value : 32'd0;

  // ================================================================ registers

  assign config_write = write_phase && ((data_index == INDEX_CTRL) || (data_index == INDEX_PART_MASK) ||
                                        (data_index >= INDEX_WEIGHT));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      restart_flag <= 1'b0;
      irq_enable <= 4'd0;
      part_mask <= 4'hF;
    end else begin
      restart_flag <= restart_flag && !config_start;
      if (write_phase) begin
        case (data_index)
          INDEX_CTRL: begin
            ctrl_enable <= ahb_hwdata[0];
            if (ahb_hwdata[1]) begin
              restart_flag <= 1'b1;
            end
          end
          INDEX_IRQ_ENABLE: irq_enable <= ahb_hwdata[3:0];
          INDEX_PART_MASK: part_mask <= ahb_hwdata[3:0];
          default: ;
        endcase
      end
    end
  end

  // DESC_LO and each weight word load only when written or in reset, each behind its own gate.
  meq_clock_gate u_desc_gate (
    .clk(hclk),
    .enable(!hresetn || (write_phase && (data_index == INDEX_DESC_LO))),
    .test_enable(scan_en),
    .gated_clk(desc_gate_clk)
  );

  always_ff @(posedge desc_gate_clk) begin
    if (!hresetn) begin
      desc_lo <= 18'd0;
    end else begin
      desc_lo <= ahb_hwdata[17:0];
    end
  end

  for (genvar symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin : g_weight
    meq_clock_gate u_weight_gate (
      .clk(hclk),
      .enable(!hresetn || (write_phase && (data_index == INDEX_WEIGHT + 5'(symbol)))),
      .test_enable(scan_en),
      .gated_clk(weight_gate_clk[symbol])
    );

    always_ff @(posedge weight_gate_clk[symbol]) begin
      if (!hresetn) begin
        weight[symbol] <= WEIGHT_RESET[symbol];
      end else begin
        weight[symbol] <= ahb_hwdata;
      end
    end
  end

  // The record that the queue was full outlasts a core reset, which empties the queue, so that the
  // queue space event comes only once CORE_RESET reads zero and pushes are taken again.
  assign queue_space_event = queue_was_full && !queue_full && !core_reset_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      queue_was_full <= 1'b0;
    end else begin
      queue_was_full <= queue_full || (queue_was_full && core_reset_seen);
    end
  end

  // interrupts
  always_comb begin
    irq_status_next = irq_status;
    if (write_phase && (data_index == INDEX_IRQ_STATUS)) begin
      irq_status_next = irq_status & ~ahb_hwdata[3:0];
    end
    irq_status_next = irq_status_next | {queue_space_event, stream_error_event, bist_done_event, coalesce_fire};
    irq_enable_next = (write_phase && (data_index == INDEX_IRQ_ENABLE)) ? ahb_hwdata[3:0] : irq_enable;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // ================================================================ interrupt coalescing

  // A core reset flushes what is pending, and each completion that still crosses after it, since
  // those jobs have left the east port.
  assign coalesce_threshold = (coalesce_count == 4'd0) ? 4'd1 : coalesce_count;
  assign coalesce_sum = coalesce_pending + {3'd0, job_done_event};
  assign coalesce_timer_run = (coalesce_timeout != 8'd0) && (coalesce_pending != 4'd0);
  assign coalesce_fire = (coalesce_sum >= coalesce_threshold) ||
                         (coalesce_timer_run && (coalesce_timer[13:6] >= coalesce_timeout)) ||
                         (fabric_quiet && (coalesce_sum != 4'd0));

  meq_clock_gate u_coalesce_gate (
    .clk(hclk),
    .enable(!hresetn || (write_phase && (data_index == INDEX_IRQ_COALESCE))),
    .test_enable(scan_en),
    .gated_clk(coalesce_gate_clk)
  );

  always_ff @(posedge coalesce_gate_clk) begin
    if (!hresetn) begin
      coalesce_count <= 4'd1;
      coalesce_timeout <= 8'd0;
    end else begin
      coalesce_count <= ahb_hwdata[3:0];
      coalesce_timeout <= ahb_hwdata[15:8];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      coalesce_pending <= 4'd0;
      coalesce_timer <= 14'd0;
    end else begin
      if (coalesce_fire) begin
        coalesce_pending <= 4'd0;
        coalesce_timer <= 14'd0;
      end else begin
        coalesce_pending <= coalesce_sum;
        coalesce_timer <= coalesce_timer_run ? coalesce_timer + 14'd1 : 14'd0;
      end
    end
  end

  // ================================================================ fabric reset and hold

  // The core sees our reset through this flop, which takes no reset of its own.
  always_ff @(posedge hclk) begin
    fabric_reset_flag <= !hresetn;
  end

  meq_sync u_sync_core_reset (
    .clk(hclk),
    .async_in(core_reset_flag),
    .sync_out(core_reset_seen)
  );

  assign fabric_hard = !hresetn || core_reset_seen;

  always_ff @(posedge hclk) begin
    if (fabric_hard) begin
      fabric_hold_count <= FABRIC_HOLD_CYCLES;
    end else if (fabric_hold_count != 4'd0) begin
      fabric_hold_count <= fabric_hold_count - 4'd1;
    end
    fabric_window <= fabric_hard || (fabric_hold_count != 4'd0);
  end

  assign fabric_quiet = fabric_hard || fabric_window;

  // Completions, stream errors and the BIST end from before a core reset reach us up to two cycles
  // after the reset does, so they are still taken for three cycles from its start. A fabric reset
  // stops them at once.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      report_hold <= 3'b111;
    end else begin
      report_hold <= {report_hold[1:0], fabric_quiet};
    end
  end

  assign report_quiet = !hresetn || report_hold[2];

  // ================================================================ job queue

  assign queue_full = (queue_level == 4'(QUEUE_DEPTH));
  assign queue_empty = (queue_level == 4'd0);

  meq_job_queue u_queue (
    .hclk(hclk),
    .fabric_clear(fabric_hard),
    .fabric_hold_view(fabric_window),
    .push(push),
    .push_job({ahb_hwdata[18:0], desc_lo}),
    .publish_hold(config_dirty),
    .level(queue_level),
    .clk(clk),
    .core_clear(core_clear),
    .pop_enable(pop_enable),
    .job_take(job_take),
    .job_valid(job_valid),
    .job_desc(job_desc)
  );

  // ================================================================ configuration request

  // A write that lands in the cycle of a request start stays dirty for the next request.
  assign config_start = config_dirty && !config_request && !config_ack_seen && !fabric_window;

  meq_sync u_sync_config_ack (
    .clk(hclk),
    .async_in(config_ack),
    .sync_out(config_ack_seen)
  );

  always_ff @(posedge hclk) begin
    if (fabric_hard) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_request && config_ack_seen && !fabric_window) begin
        config_request <= 1'b0;
      end
      config_dirty <= config_write || (config_dirty && !config_start);
    end
  end

  // held copy for the core, stable while the request is up
  meq_clock_gate u_shadow_gate (
    .clk(hclk),
    .enable(config_start),
    .test_enable(scan_en),
    .gated_clk(shadow_gate_clk)
  );

  always_ff @(posedge shadow_gate_clk) begin
    shadow_enable <= ctrl_enable;
    shadow_restart <= restart_flag;
    shadow_part_mask <= part_mask;
    shadow_weight <= weight;
  end

  // ================================================================ BIST request and result

  meq_sync u_sync_bist_ack (
    .clk(hclk),
    .async_in(bist_ack),
    .sync_out(bist_ack_seen)
  );

  always_ff @(posedge hclk) begin
    if (fabric_hard) begin
      bist_request <= 1'b0;
    end else if (bist_go) begin
      bist_request <= 1'b1;
    end else if (bist_request && bist_ack_seen && !fabric_window) begin
      bist_request <= 1'b0;
    end
  end

  meq_sync #(.WIDTH(3)) u_sync_core_status (
    .clk(hclk),
    .async_in(core_status),
    .sync_out(core_status_seen)
  );

  meq_sync u_sync_bist_done (
    .clk(hclk),
    .async_in(core_bist_done),
    .sync_out(bist_done_seen)
  );

  // BUSY and BIST_BUSY fall two cycles late, so that DONE_COUNT and BIST_STATUS already show the
  // end when they read zero, whichever synchronizer resolves first. HALTED waits for BUSY.
  always_ff @(posedge hclk) begin
    busy_history <= {busy_history[0], core_status_seen[0]};
    bist_busy_history <= {bist_busy_history[0], core_status_seen[2]};
  end

  assign status_busy = core_status_seen[0] || (busy_history != 2'd0);
  assign status_halted = core_status_seen[1] && !status_busy;
  assign status_bist_busy = core_status_seen[2] || (bist_busy_history != 2'd0) || bist_request || bist_ack_seen;

  always_ff @(posedge hclk) begin
    bist_done_previous <= report_quiet ? 1'b1 : bist_done_seen;
  end

  assign bist_done_event = bist_done_seen && !bist_done_previous && !report_quiet;

  // The fail bits are stable while the done level is high, which qualifies them here.
  meq_clock_gate u_bist_status_gate (
    .clk(hclk),
    .enable(!hresetn || bist_go || bist_done_event),
    .test_enable(scan_en),
    .gated_clk(bist_status_gate_clk)
  );

  always_ff @(posedge bist_status_gate_clk) begin
    if (!hresetn || bist_go) begin
      bist_status_done <= 1'b0;
      bist_status_fail <= 13'd0;
    end else begin
      bist_status_done <= 1'b1;
      bist_status_fail <= core_bist_fail;
    end
  end

  // ================================================================ completion count and errors

  meq_sync #(.WIDTH(16)) u_sync_done_count (
    .clk(hclk),
    .async_in(core_done_gray),
    .sync_out(done_gray_sync)
  );

  meq_sync #(.WIDTH(2)) u_sync_stream_error (
    .clk(hclk),
    .async_in(core_error_gray),
    .sync_out(error_gray_sync)
  );

  always_ff @(posedge hclk) begin
    error_gray_previous <= error_gray_sync;
  end

  // The error count can step twice in one cycle of ours, but never four times, so every step
  // shows as a change.
  assign done_count_next = from_gray16(done_gray_sync);
  assign job_done_event = !report_quiet && (done_count_next != done_count);
  assign stream_error_event = !report_quiet && (error_gray_sync != error_gray_previous);

  // LAST_TAG is stable in the core from the count's change until the next completion. The count
  // changes only with a completion event, so both registers share its gate.
  meq_clock_gate u_done_gate (
    .clk(hclk),
    .enable(report_quiet || job_done_event),
    .test_enable(scan_en),
    .gated_clk(done_gate_clk)
  );

  always_ff @(posedge done_gate_clk) begin
    if (report_quiet) begin
      done_count <= 16'd0;
      last_tag <= 18'd0;
    end else begin
      done_count <= done_count_next;
      last_tag <= core_last_tag;
    end
  end

  // ================================================================ core reset and hold (clk)

  // Stretched by a cycle so that hclk always samples even the shortest core reset.
  always_ff @(posedge clk) begin
    core_reset_stretch <= !core_rst_n;
    core_reset_flag <= !core_rst_n || core_reset_stretch;
  end

  meq_sync u_sync_fabric_reset (
    .clk(clk),
    .async_in(fabric_reset_flag),
    .sync_out(fabric_reset_seen)
  );

  meq_sync u_sync_fabric_window (
    .clk(clk),
    .async_in(fabric_window),
    .sync_out(fabric_window_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n || fabric_window_seen) begin
      core_hold_count <= CORE_HOLD_CYCLES;
    end else if (core_hold_count != 5'd0) begin
      core_hold_count <= core_hold_count - 5'd1;
    end
    core_window <= !core_rst_n || fabric_window_seen || (core_hold_count != 5'd0);
  end

  assign core_clear = !core_rst_n || fabric_window_seen || core_window;

  // A fabric reset halts the core only if it starts while the core is out of reset.
  always_ff @(posedge clk) begin
    fabric_reset_previous <= !core_rst_n || fabric_reset_seen;
  end

  assign fabric_reset_rise = fabric_reset_seen && !fabric_reset_previous;

  // ================================================================ jobs in the core

  assign outstanding_next = outstanding + {3'd0, job_take} - {3'd0, job_done};
  assign counted_done = job_done && (uncounted == 4'd0);

  // Jobs taken before a fabric reset finish uncounted.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outstanding <= 4'd0;
      uncounted <= 4'd0;
    end else begin
      outstanding <= outstanding_next;
      if (fabric_reset_rise) begin
        uncounted <= outstanding_next;
      end else if (job_done && (uncounted != 4'd0)) begin
        uncounted <= uncounted - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      halt_pending <= 1'b0;
      halted <= 1'b0;
    end else if (fabric_reset_rise) begin
      halt_pending <= 1'b1;
    end else if (config_capture && shadow_restart) begin
      halt_pending <= 1'b0;
      halted <= 1'b0;
    end else if (halt_pending && (outstanding == 4'd0)) begin
      halt_pending <= 1'b0;
      halted <= 1'b1;
    end
  end

  // The counts take a completion or a stream error also at the first edge of a core reset, which
  // still sees the last cycle before it, and are cleared only once we see the fabric's hold, which
  // starts after the fabric has taken their last step.
  meq_clock_gate u_core_done_gate (
    .clk(clk),
    .enable(fabric_window_seen || counted_done),
    .test_enable(scan_en),
    .gated_clk(core_done_gate_clk)
  );

  always_ff @(posedge core_done_gate_clk) begin
    if (fabric_window_seen) begin
      core_done_count <= 16'd0;
      core_done_gray <= 16'd0;
    end else begin
      core_done_count <= core_done_count + 16'd1;
      core_done_gray <= to_gray16(core_done_count + 16'd1);
    end
  end

  meq_clock_gate u_core_tag_gate (
    .clk(clk),
    .enable(counted_done),
    .test_enable(scan_en),
    .gated_clk(core_tag_gate_clk)
  );

  always_ff @(posedge core_tag_gate_clk) begin
    core_last_tag <= job_done_tag;
  end

  // two-bit Gray count of stream errors
  always_ff @(posedge clk) begin
    if (fabric_window_seen) begin
      core_error_gray <= 2'd0;
    end else if (stream_error) begin
      core_error_gray <= {core_error_gray[0], !core_error_gray[1]};
    end
  end

  // ================================================================ configuration in the core

  meq_sync u_sync_config_request (
    .clk(clk),
    .async_in(config_request),
    .sync_out(config_request_seen)
  );

  // The core takes a configuration as soon as it arrives, except while the jobs taken before a
  // fabric reset finish, and applies the weights and the mask at the next job boundary. ENABLE and
  // RESTART act when it arrives.
  assign config_pending = config_request_seen && !config_ack;
  assign config_capture = config_pending && !halt_pending && !core_clear;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      config_ack <= 1'b0;
    end else if (config_capture) begin
      config_ack <= 1'b1;
    end else if (!config_request_seen) begin
      config_ack <= 1'b0;
    end
  end

  // The held copy is stable from the request until our acknowledge, so it is sampled directly.
  meq_clock_gate u_next_gate (
    .clk(clk),
    .enable(config_capture),
    .test_enable(scan_en),
    .gated_clk(next_gate_clk)
  );

  always_ff @(posedge next_gate_clk) begin
    next_part_mask <= shadow_part_mask;
    next_weight <= shadow_weight;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      applied_enable <= 1'b0;
    end else if (config_capture) begin
      applied_enable <= shadow_enable;
    end
  end

  // A configuration taken before a fabric reset still applies to the jobs taken before it. The
  // dispatcher decides a job's first RE with the mask that is applied at the end of that cycle.
  assign apply_now = cfg_pending && job_boundary;
  assign cfg_part_mask = apply_now ? next_part_mask : applied_part_mask;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_pending <= 1'b0;
    end else if (config_capture) begin
      cfg_pending <= 1'b1;
    end else if (apply_now) begin
      cfg_pending <= 1'b0;
    end
  end

  meq_clock_gate u_applied_gate (
    .clk(clk),
    .enable(!core_rst_n || apply_now),
    .test_enable(scan_en),
    .gated_clk(applied_gate_clk)
  );

  always_ff @(posedge applied_gate_clk) begin
    if (!core_rst_n) begin
      config_valid <= 1'b0;
      applied_part_mask <= 4'hF;
      for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
        cfg_weight0[symbol] <= WEIGHT_RESET[symbol][15:0];
        cfg_weight1[symbol] <= WEIGHT_RESET[symbol][31:16];
      end
    end else begin
      config_valid <= 1'b1;
      applied_part_mask <= next_part_mask;
      for (int symbol = 0; symbol < NUM_SYMBOLS; symbol++) begin
        cfg_weight0[symbol] <= next_weight[symbol][15:0];
        cfg_weight1[symbol] <= next_weight[symbol][31:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_go <= 1'b0;
    end else begin
      core_go <= config_valid && applied_enable && !halted;
    end
  end

  // No take once the core sees a fabric reset, so that every job taken before it is uncounted.
  assign pop_enable = config_valid && applied_enable && !halted && !halt_pending && !fabric_reset_seen &&
                      !bist_hold;

  // ================================================================ BIST in the core

  meq_sync u_sync_bist_request (
    .clk(clk),
    .async_in(bist_request),
    .sync_out(bist_request_seen)
  );

  assign bist_fire = bist_request_seen && !bist_ack;
  assign bist_hold = bist_fire || bist_start || bist_busy;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      bist_ack <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_fire;
      if (bist_fire) begin
        bist_ack <= 1'b1;
      end else if (!bist_request_seen) begin
        bist_ack <= 1'b0;
      end
    end
  end

  // ================================================================ status to the fabric

  // HALTED from halted alone, so only once the jobs taken before a fabric reset have finished
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_status <= 3'd0;
    end else begin
      core_status <= {bist_hold, halted, core_busy || (outstanding != 4'd0)};
    end
  end

  // The BIST result is taken up to the first edge of a core reset and then kept until we see the
  // fabric's hold, so that a test that ended just before the reset is still reported.
  always_ff @(posedge clk) begin
    if (!core_window || fabric_window_seen) begin
      core_bist_done <= bist_done;
      core_bist_fail <= bist_fail;
    end
  end

  // checks
  done_count_forward: assert property (@(posedge hclk) disable iff (report_quiet)
    16'(done_count_next - done_count) <= 16'd1);

  done_only_outstanding: assert property (@(posedge clk) disable iff (!core_rst_n)
    job_done |-> (outstanding != 4'd0));

endmodule
