// Equalizer engine top: west input, estimate and noise memories, interpolator, dispatch to four
// partitions, east merge, registers with the job queue, and memory BIST.
module meq_top
  import meq_pkg::*;
  import meq_regs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  input  logic west_est_valid,
  output logic west_est_ready,
  input  logic [255:0] west_est_data,
  input  logic [5:0] west_est_exp,
  input  logic west_est_last,

  input  logic west_smp_valid,
  output logic west_smp_ready,
  input  logic [127:0] west_smp_data,
  input  logic [5:0] west_smp_exp,

  output logic east_valid,
  output logic [127:0] east_data,
  output logic [5:0] east_exp,
  output logic east_last,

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

  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic core_rst_n;
  logic pin_rst_n;

  // register block side
  logic job_valid;
  meq_job_t job_desc;
  logic job_take;
  logic job_boundary;
  logic job_done;
  logic [17:0] job_done_tag;
  logic stream_error;
  logic core_busy;
  logic core_go;
  logic signed [15:0] cfg_weight0 [14];
  logic signed [15:0] cfg_weight1 [14];
  logic [3:0] cfg_part_mask;
  logic cfg_pending;
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [12:0] bist_fail;

  // memory BIST port
  logic bist_active;
  logic bist_enable;
  logic bist_write;
  logic [7:0] bist_address;
  logic bist_data_one;
  logic bist_check_valid;
  logic bist_check_one;
  logic bist_clear;
  logic [4:0] memory_fail;

  // west input and loader
  logic est_ready_next;
  logic noise_read_next;
  logic est_read_low_next;
  logic est_read_high_next;
  logic est_taken;
  logic est_taken_last;
  logic est_head_valid;
  logic [255:0] est_head_data;
  logic [5:0] est_head_exp;
  logic est_pop;
  logic smp_ready_next;
  logic smp_taken;
  logic [127:0] smp_data;
  logic [5:0] smp_exp;
  logic load_start;
  logic [4:0] load_rb_count;
  logic load_bank;
  logic [4:0] load_free_rbs;
  logic load_first_free;
  logic load_closing;
  logic [8:0] load_limit;
  logic load_done;
  logic [8:0] load_written;
  logic rb_complete;
  logic [4:0] rb_complete_index;

  // memories
  logic est_write;
  logic [1:0] est_write_index;
  logic [7:0] est_write_address;
  logic est_read_low;
  logic est_read_high;
  logic [7:0] est_read_address;
  logic [511:0] est_data;
  logic noise_write;
  logic [7:0] noise_write_address;
  logic [63:0] noise_write_data;
  logic noise_read;
  logic [7:0] noise_read_address;
  logic [63:0] noise_data;

  // RE pipeline
  logic [15:0] re_stage;
  logic [3:0] re_symbol;
  logic [3:0] cache_load;
  logic exp_load;
  logic [1:0] beat_part;
  logic beat_last;
  logic [3:0] part_start;
  logic [511:0] h_data;
  logic [5:0] h_exp;
  logic [5:0] noise_exp;
  logic [319:0] noise_cache;

  // partitions
  logic [3:0] part_clk;
  logic [3:0] part_rst_n;
  logic [3:0] in_valid;
  logic [1:0] in_beat;
  logic [255:0] in_data;
  logic [5:0] in_exp;
  logic in_last;
  logic [3:0] out_valid;
  logic [127:0] out_data [4];
  logic [5:0] out_exp [4];
  logic [3:0] out_last;
  logic [3:0] part_bist_start;
  logic [3:0] part_bist_done;
  logic [1:0] part_bist_fail [4];
  logic east_done;

  // resets
  meq_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .pin_rst_n(pin_rst_n)
  );

  // registers, job queue and crossings
  meq_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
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
    .job_boundary(job_boundary),
    .job_done(job_done),
    .job_done_tag(job_done_tag),
    .stream_error(stream_error),
    .core_busy(core_busy),
    .cfg_weight0(cfg_weight0),
    .cfg_weight1(cfg_weight1),
    .cfg_part_mask(cfg_part_mask),
    .cfg_pending(cfg_pending),
    .core_go(core_go),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // memory BIST
  meq_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .bist_check_valid(bist_check_valid),
    .bist_check_one(bist_check_one),
    .bist_clear(bist_clear),
    .memory_fail(memory_fail),
    .part_bist_start(part_bist_start),
    .part_bist_done(part_bist_done),
    .part_bist_fail(part_bist_fail)
  );

  // west pins
  meq_west_in u_west_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .pin_rst_n(pin_rst_n),
    .scan_en(scan_en),
    .west_est_valid(west_est_valid),
    .west_est_ready(west_est_ready),
    .west_est_data(west_est_data),
    .west_est_exp(west_est_exp),
    .west_est_last(west_est_last),
    .west_smp_valid(west_smp_valid),
    .west_smp_ready(west_smp_ready),
    .west_smp_data(west_smp_data),
    .west_smp_exp(west_smp_exp),
    .est_ready_next(est_ready_next),
    .est_taken(est_taken),
    .est_taken_last(est_taken_last),
    .est_head_valid(est_head_valid),
    .est_head_data(est_head_data),
    .est_head_exp(est_head_exp),
    .est_pop(est_pop),
    .smp_ready_next(smp_ready_next),
    .smp_taken(smp_taken),
    .smp_data(smp_data),
    .smp_exp(smp_exp)
  );

  // estimate and noise writes
  meq_loader u_loader (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load_start(load_start),
    .load_rb_count(load_rb_count),
    .load_bank(load_bank),
    .load_free_rbs(load_free_rbs),
    .load_first_free(load_first_free),
    .load_limit(load_limit),
    .load_done(load_done),
    .load_written(load_written),
    .load_closing(load_closing),
    .rb_complete(rb_complete),
    .rb_complete_index(rb_complete_index),
    .stream_error(stream_error),
    .est_ready(west_est_ready),
    .est_taken(est_taken),
    .est_taken_last(est_taken_last),
    .est_ready_next(est_ready_next),
    .head_valid(est_head_valid),
    .head_data(est_head_data),
    .head_exp(est_head_exp),
    .head_pop(est_pop),
    .est_read_low(est_read_low),
    .est_read_high(est_read_high),
    .noise_read_busy(noise_read),
    .est_read_low_next(est_read_low_next),
    .est_read_high_next(est_read_high_next),
    .noise_read_next(noise_read_next),
    .est_write(est_write),
    .est_write_index(est_write_index),
    .est_write_address(est_write_address),
    .noise_write(noise_write),
    .noise_write_address(noise_write_address),
    .noise_write_data(noise_write_data)
  );

  // memories
  meq_est_mem u_est_mem (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(est_write),
    .write_index(est_write_index),
    .write_address(est_write_address),
    .write_data(est_head_data),
    .read_low(est_read_low),
    .read_high(est_read_high),
    .read_address(est_read_address),
    .read_data(est_data),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .bist_check_valid(bist_check_valid),
    .bist_check_one(bist_check_one),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[3:0])
  );

  meq_noise_mem u_noise_mem (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(noise_write),
    .write_address(noise_write_address),
    .write_data(noise_write_data),
    .read(noise_read),
    .read_address(noise_read_address),
    .read_data(noise_data),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data_one(bist_data_one),
    .bist_check_valid(bist_check_valid),
    .bist_check_one(bist_check_one),
    .bist_clear(bist_clear),
    .bist_fail(memory_fail[4])
  );

  // descriptor control and dispatch
  meq_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_tag(job_desc.tag),
    .job_carrier(job_desc.carrier),
    .job_first_rb(job_desc.first_rb),
    .job_rb_count(job_desc.rb_count),
    .job_symbol_mask(job_desc.symbol_mask),
    .job_take(job_take),
    .job_boundary(job_boundary),
    .job_done(job_done),
    .job_done_tag(job_done_tag),
    .core_busy(core_busy),
    .core_go(core_go),
    .bist_busy(bist_busy),
    .cfg_part_mask(cfg_part_mask),
    .cfg_pending(cfg_pending),
    .load_start(load_start),
    .load_rb_count(load_rb_count),
    .load_bank(load_bank),
    .load_free_rbs(load_free_rbs),
    .load_first_free(load_first_free),
    .load_limit(load_limit),
    .load_done(load_done),
    .load_written(load_written),
    .load_closing(load_closing),
    .rb_complete(rb_complete),
    .rb_complete_index(rb_complete_index),
    .smp_ready_next(smp_ready_next),
    .smp_taken(smp_taken),
    .noise_read(noise_read),
    .noise_read_address(noise_read_address),
    .est_read_low(est_read_low),
    .est_read_high(est_read_high),
    .est_read_address(est_read_address),
    .noise_read_next(noise_read_next),
    .est_read_low_next(est_read_low_next),
    .est_read_high_next(est_read_high_next),
    .re_stage(re_stage),
    .re_symbol(re_symbol),
    .cache_load(cache_load),
    .exp_load(exp_load),
    .beat_part(beat_part),
    .beat_last(beat_last),
    .part_start(part_start),
    .east_done(east_done)
  );

  // interpolation and noise cache
  meq_interp u_interp (
    .clk(clk),
    .scan_en(scan_en),
    .re_stage(re_stage),
    .re_symbol(re_symbol),
    .cfg_weight0(cfg_weight0),
    .cfg_weight1(cfg_weight1),
    .est_data(est_data),
    .noise_data(noise_data),
    .cache_load(cache_load),
    .exp_load(exp_load),
    .h_data(h_data),
    .h_exp(h_exp),
    .noise_exp(noise_exp),
    .noise_cache(noise_cache)
  );

  // beats to the partitions
  meq_spine u_spine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .re_stage(re_stage),
    .beat_part(beat_part),
    .beat_last(beat_last),
    .h_data(h_data),
    .h_exp(h_exp),
    .noise_exp(noise_exp),
    .noise_cache(noise_cache),
    .smp_data(smp_data),
    .smp_exp(smp_exp),
    .in_valid(in_valid),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_exp(in_exp),
    .in_last(in_last)
  );

  // partition clocks and resets
  meq_root_gates u_root_gates (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .part_start(part_start),
    .part_clk(part_clk),
    .part_rst_n(part_rst_n)
  );

  // partitions
  meq_part u_part0 (
    .clk(part_clk[0]),
    .rst_n(part_rst_n[0]),
    .in_valid(in_valid[0]),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_exp(in_exp),
    .in_last(in_last),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .out_exp(out_exp[0]),
    .out_last(out_last[0]),
    .bist_start(part_bist_start[0]),
    .bist_done(part_bist_done[0]),
    .bist_fail(part_bist_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  meq_part u_part1 (
    .clk(part_clk[1]),
    .rst_n(part_rst_n[1]),
    .in_valid(in_valid[1]),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_exp(in_exp),
    .in_last(in_last),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .out_exp(out_exp[1]),
    .out_last(out_last[1]),
    .bist_start(part_bist_start[1]),
    .bist_done(part_bist_done[1]),
    .bist_fail(part_bist_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  meq_part u_part2 (
    .clk(part_clk[2]),
    .rst_n(part_rst_n[2]),
    .in_valid(in_valid[2]),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_exp(in_exp),
    .in_last(in_last),
    .out_valid(out_valid[2]),
    .out_data(out_data[2]),
    .out_exp(out_exp[2]),
    .out_last(out_last[2]),
    .bist_start(part_bist_start[2]),
    .bist_done(part_bist_done[2]),
    .bist_fail(part_bist_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  meq_part u_part3 (
    .clk(part_clk[3]),
    .rst_n(part_rst_n[3]),
    .in_valid(in_valid[3]),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_exp(in_exp),
    .in_last(in_last),
    .out_valid(out_valid[3]),
    .out_data(out_data[3]),
    .out_exp(out_exp[3]),
    .out_last(out_last[3]),
    .bist_start(part_bist_start[3]),
    .bist_done(part_bist_done[3]),
    .bist_fail(part_bist_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[19:16] = 4'd0;

  // east pins
  meq_east_merge u_east_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .pin_rst_n(pin_rst_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_exp(out_exp),
    .out_last(out_last),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_exp(east_exp),
    .east_last(east_last),
    .east_done(east_done)
  );

endmodule
