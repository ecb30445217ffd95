// Register block stand-in for the top unit test: under +bist it first runs BIST, once the
// partitions' clocks have stopped after reset, then hands out the case's descriptors in order,
// applies its weights and the partition mask of +part_mask, and counts what comes back.
module meq_regs
  import meq_regs_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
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
  output logic signed [15:0] cfg_weight0 [14],
  output logic signed [15:0] cfg_weight1 [14],
  output logic [3:0] cfg_part_mask,
  output logic core_go,
  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [12:0] bist_fail
);

  logic [63:0] jobs [256];
  logic [31:0] weights [14];
  logic [31:0] counts [4];
  int job_count;
  int next_job;
  int done_count;
  int error_count;
  logic [17:0] done_tags [$];
  int go_delay;
  string case_dir;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'b0;
  assign irq = 1'b0;
  int bist_wanted;
  logic bist_finished;
  logic [12:0] bist_result;

  initial begin
    int mask;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    $readmemh({case_dir, "/jobs.hex"}, jobs);
    $readmemh({case_dir, "/weights.hex"}, weights);
    $readmemh({case_dir, "/counts.hex"}, counts);
    job_count = counts[0];
    bist_wanted = $test$plusargs("bist");
    mask = 15;
    void'($value$plusargs("part_mask=%h", mask));
    cfg_part_mask = 4'(mask);
    for (int symbol = 0; symbol < 14; symbol++) begin
      cfg_weight0[symbol] = weights[symbol][15:0];
      cfg_weight1[symbol] = weights[symbol][31:16];
    end
  end

  assign job_desc = {jobs[next_job[7:0]][50:32], jobs[next_job[7:0]][17:0]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      next_job <= 0;
      job_valid <= 1'b0;
      core_go <= 1'b0;
      go_delay <= 0;
      bist_start <= 1'b0;
      bist_finished <= 1'b0;
      bist_result <= '0;
      done_count <= 0;
      error_count <= 0;
      done_tags.delete();
    end else begin
      go_delay <= go_delay + 1;
      bist_start <= bist_wanted != 0 && go_delay == 400;
      if (bist_done && !bist_finished) begin
        bist_finished <= 1'b1;
        bist_result <= bist_fail;
      end
      core_go <= go_delay >= 4 && (bist_wanted == 0 || bist_finished) && !bist_busy;
      if (job_take) begin
        if (!job_valid) begin
          $error("job_take without job_valid");
        end
        next_job <= next_job + 1;
      end
      job_valid <= core_go && (next_job + int'(job_take) < job_count);
      if (job_done) begin
        done_count <= done_count + 1;
        done_tags.push_back(job_done_tag);
      end
      if (stream_error) begin
        error_count <= error_count + 1;
      end
    end
  end

endmodule
