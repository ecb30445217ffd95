// Asynchronous job queue of eight descriptors, written on hclk and read on clk. The entries stay
// on hclk and are read by the core through a mux that is qualified by the pointers, which cross
// in Gray code through two-flop synchronizers. The write pointer that the core sees lags the
// pushes while publish_hold is high, so that a configuration request always reaches the core
// ahead of the jobs pushed after it. Each side clears its own pointer while the register block
// holds the crossing in reset, and ignores the other's pointer until that has settled.
module meq_job_queue
  import meq_regs_pkg::*;
(
  input  logic hclk,
  input  logic fabric_clear,
  input  logic fabric_hold_view,
  input  logic push,
  input  meq_job_t push_job,
  input  logic publish_hold,
  output logic [3:0] level,

  input  logic clk,
  input  logic core_clear,
  input  logic pop_enable,
  input  logic job_take,
  output logic job_valid,
  output meq_job_t job_desc
);

  // fabric side
  meq_job_t entries [QUEUE_DEPTH];
  logic [3:0] write_count;
  logic [3:0] publish_count;
  logic [3:0] publish_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray_delay;
  logic [3:0] read_view;

  // core side
  logic [3:0] read_count;
  logic [3:0] read_gray;
  logic [3:0] read_next;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_delay [2];
  logic [3:0] write_view;
  logic queue_empty_next;

  // entries
  always_ff @(posedge hclk) begin
    if (push) begin
      entries[write_count[2:0]] <= push_job;
    end
  end

  // write and published pointers
  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      write_count <= 4'd0;
      publish_count <= 4'd0;
      publish_gray <= 4'd0;
    end else begin
      if (push) begin
        write_count <= write_count + 4'd1;
      end
      if (!publish_hold && (publish_count != write_count)) begin
        publish_count <= publish_count + 4'd1;
        publish_gray <= to_gray4(publish_count + 4'd1);
      end
    end
  end

  // read pointer seen by the fabric
  meq_sync #(.WIDTH(4)) u_sync_read (
    .clk(hclk),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  // Two stages more than the core reset's synchronizer, so a read pointer that the core clears
  // never reaches the level before the fabric side holds its view at zero.
  always_ff @(posedge hclk) begin
    read_gray_delay <= read_gray_sync;
    if (fabric_clear || fabric_hold_view) begin
      read_view <= 4'd0;
    end else begin
      read_view <= from_gray4(read_gray_delay);
    end
  end

  assign level = write_count - read_view;

  // write pointer seen by the core
  meq_sync #(.WIDTH(4)) u_sync_write (
    .clk(clk),
    .async_in(publish_gray),
    .sync_out(write_gray_sync)
  );

  // Three stages more than the fabric reset's synchronizer, so a cleared write pointer reaches
  // the compare only while core_clear already holds the read side.
  always_ff @(posedge clk) begin
    write_gray_delay[0] <= write_gray_sync;
    write_gray_delay[1] <= write_gray_delay[0];
    write_view <= from_gray4(write_gray_delay[1]);
  end

  // read pointer and output register
  assign read_next = read_count + {3'd0, job_take};
  assign queue_empty_next = (write_view == read_next);

  always_ff @(posedge clk) begin
    if (core_clear) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
      job_valid <= 1'b0;
      job_desc <= '0;
    end else begin
      read_count <= read_next;
      read_gray <= to_gray4(read_next);
      job_valid <= pop_enable && !queue_empty_next;
      if (!queue_empty_next) begin
        job_desc <= entries[read_next[2:0]];
      end
    end
  end

  // checks
  write_view_single_step: assert property (@(posedge clk) disable iff (core_clear)
    $countones(to_gray4(write_view) ^ write_gray_delay[1]) <= 1);

  // The core can pop twice in one hclk cycle, but the view never steps back or jumps.
  read_view_forward: assert property (@(posedge hclk) disable iff (fabric_clear || fabric_hold_view)
    4'(from_gray4(read_gray_delay) - read_view) <= 4'd2);

  take_only_valid: assert property (@(posedge clk) disable iff (core_clear)
    job_take |-> job_valid);

  push_only_free: assert property (@(posedge hclk) disable iff (fabric_clear)
    push |-> (level < 4'd8));

  level_in_range: assert property (@(posedge hclk) disable iff (fabric_clear || fabric_hold_view)
    level <= 4'd8);

endmodule
