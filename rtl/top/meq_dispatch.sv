// Descriptor control and round-robin dispatch. Taken jobs wait in a ring of four entries: the
// loader fills the memories for the newest one while the sequencer walks the oldest one symbol by
// symbol and subcarrier by subcarrier. A sample is taken only at the start of the free-running
// 8-cycle slot, when its partition has been free for RE_INTERVAL cycles and its estimates and noise
// are in place. From the sample edge on, every step of the RE runs at a fixed offset, which the
// stage shift register counts out.
module meq_dispatch
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // register block
  input  logic job_valid,
  input  logic [7:0] job_tag,
  input  logic [2:0] job_carrier,
  input  logic [6:0] job_first_rb,
  input  logic [4:0] job_rb_count,
  input  logic [13:0] job_symbol_mask,
  output logic job_take,
  output logic job_boundary,
  output logic job_done,
  output logic [17:0] job_done_tag,
  output logic core_busy,
  input  logic core_go,
  input  logic bist_busy,
  input  logic [3:0] cfg_part_mask,
  input  logic cfg_pending,

  // loader
  output logic load_start,
  output logic [4:0] load_rb_count,
  output logic load_bank,
  output logic [4:0] load_free_rbs,
  output logic load_first_free,
  output logic [8:0] load_limit,
  input  logic load_done,
  input  logic [8:0] load_written,
  input  logic load_closing,
  input  logic rb_complete,
  input  logic [4:0] rb_complete_index,

  // samples
  output logic smp_ready_next,
  input  logic smp_taken,

  // memory reads
  output logic noise_read,
  output logic [7:0] noise_read_address,
  output logic est_read_low,
  output logic est_read_high,
  output logic [7:0] est_read_address,
  output logic noise_read_next,
  output logic est_read_low_next,
  output logic est_read_high_next,

  // RE pipeline
  output logic [15:0] re_stage,
  output logic [3:0] re_symbol,
  output logic [3:0] cache_load,
  output logic exp_load,
  output logic [1:0] beat_part,
  output logic beat_last,
  output logic [3:0] part_start,

  // east port
  input  logic east_done
);

  localparam logic [5:0] PART_WAIT = 6'(RE_INTERVAL - 3);

  logic [2:0] slot;
  logic ring_gate_clk;
  logic tag_gate_clk;

  // job ring
  logic [17:0] ring_low [4];
  logic [4:0] ring_rb_count [4];
  logic [13:0] ring_mask [4];
  logic ring_bank [4];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic take_bank;
  logic pop;

  // load job and noise banks
  logic load_active;
  logic [1:0] load_index;
  logic [1:0] load_distance;
  logic [8:0] distance_limit;
  logic hold_valid;
  logic [7:0] hold_sub;
  logic [1:0] hold_index;
  logic [4:0] free_rbs;
  logic [20:0] rb_ready [2];

  // sequencer
  logic seq_loaded;
  logic seq_started;
  logic [3:0] seq_symbol;
  logic [13:0] seq_remaining;
  logic [7:0] seq_sub;
  logic [7:0] seq_sub_end;
  logic [3:0] seq_sub_in_rb;
  logic [4:0] seq_rb;
  logic [7:0] seq_noise_base;
  logic seq_bank;
  logic seq_reload;
  logic [8:0] release_count;
  logic seq_last_symbol;
  logic seq_last_sub;
  logic [13:0] head_mask;
  logic [3:0] head_first_symbol;
  logic [3:0] remaining_first_symbol;
  logic [4:0] head_rb_count;

  // partitions
  logic [1:0] last_part;
  logic [1:0] next_part;
  logic [1:0] chosen_part;
  logic [5:0] part_wait [4];
  logic est_ok;
  logic noise_ok;

  // RE pipeline
  logic [15:1] stage_q;
  logic [3:0] re_symbol_q;
  logic [7:0] re_sub;
  logic [1:0] re_part;
  logic re_last;
  logic re_reload;
  logic [7:0] re_noise_base;
  logic late_reload;
  logic ready_slot;
  logic [7:0] late_noise_base;
  logic hold_gate_clk;
  logic re_gate_clk;
  logic late_gate_clk;

  // jobs on their way to the east port
  logic [17:0] tag_fifo [4];
  logic [1:0] tag_head;
  logic [1:0] tag_tail;
  logic [2:0] tag_count;
  logic done_tag_gate_clk;

  // slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // Jobs are taken one at a time by the loader, which may hand over in the cycle of its last write.
  assign job_take = rst_n && job_valid && core_go && !bist_busy && (!load_active || load_done) && (count != 3'd4);
  assign pop = smp_taken && seq_last_sub && seq_last_symbol;

  // ring entries
  meq_clock_gate u_ring_gate (
    .clk(clk),
    .enable(job_take),
    .test_enable(scan_en),
    .gated_clk(ring_gate_clk)
  );

  always_ff @(posedge ring_gate_clk) begin
    ring_low[tail] <= {job_first_rb, job_carrier, job_tag};
    ring_rb_count[tail] <= job_rb_count;
    ring_mask[tail] <= job_symbol_mask;
    ring_bank[tail] <= take_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      take_bank <= 1'b0;
      load_active <= 1'b0;
      load_index <= '0;
      load_start <= 1'b0;
      load_rb_count <= '0;
      load_bank <= 1'b0;
    end else begin
      load_start <= job_take;
      if (job_take) begin
        tail <= tail + 2'd1;
        take_bank <= !take_bank;
        load_active <= 1'b1;
        load_index <= tail;
        load_rb_count <= job_rb_count;
        load_bank <= take_bank;
      end else if (load_done) begin
        load_active <= 1'b0;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(job_take) - 3'(pop);
    end
  end

  // The load job shares its noise bank with the job two before it. That job frees the four noise
  // words of an RB once, in its last symbol, it has taken the RB's third RE, by when the first RE has
  // read them into the cache, and frees the whole bank with the third RE of its last RB. The
  // exponent words need no such rule, because the load job writes them only after its estimates,
  // which wait for the job before it to become the oldest.
  always_comb begin
    if (!load_distance[1]) begin
      free_rbs = 5'd21;
    end else if (load_distance == 2'd2 && seq_loaded && seq_last_symbol && (seq_sub_in_rb > 4'd2)) begin
      free_rbs = (seq_rb + 5'd1 == head_rb_count) ? 5'd21 : seq_rb + 5'd1;
    end else if (load_distance == 2'd2 && seq_loaded && seq_last_symbol) begin
      free_rbs = seq_rb;
    end else begin
      free_rbs = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_free_rbs <= '0;
    end else begin
      load_free_rbs <= free_rbs;
    end
  end

  assign load_first_free = (free_rbs != 5'd0);

  // RB flags of a bank, cleared when the job that read it takes its last RE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ready[0] <= '0;
      rb_ready[1] <= '0;
    end else begin
      if (pop) begin
        rb_ready[seq_bank] <= '0;
      end
      if (rb_complete) begin
        rb_ready[load_bank][rb_complete_index] <= 1'b1;
      end
    end
  end

  // Estimate words of the load job: free when it is also the sequencer's job, limited by the
  // last symbol's progress when it is next, held when it is further back.
  assign load_distance = load_index - head;

  always_comb begin
    if (load_distance == 2'd0) begin
      distance_limit = 9'd256;
    end else if (load_distance == 2'd1 && seq_loaded && seq_last_symbol) begin
      distance_limit = release_count;
    end else begin
      distance_limit = 9'd0;
    end
  end

  // An earlier job's subcarrier stays closed to the load job until two cycles after its sample
  // edge. Its words then come from the fourth edge after the sample edge on, so word 1, the first
  // of the second half, is written after that half is read at the fifth.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (smp_taken) begin
      hold_valid <= 1'b1;
    end else if (re_stage[2]) begin
      hold_valid <= 1'b0;
    end
  end

  meq_clock_gate u_hold_gate (
    .clk(clk),
    .enable(!rst_n || smp_taken),
    .test_enable(scan_en),
    .gated_clk(hold_gate_clk)
  );

  always_ff @(posedge hold_gate_clk) begin
    if (!rst_n) begin
      hold_sub <= '0;
      hold_index <= '0;
    end else begin
      hold_sub <= seq_sub;
      hold_index <= head;
    end
  end

  assign load_limit = (hold_valid && hold_index != load_index && {1'b0, hold_sub} < distance_limit)
                      ? {1'b0, hold_sub} : distance_limit;

  // first symbols of a mask
  assign head_mask = ring_mask[head];
  assign head_rb_count = ring_rb_count[head];

  always_comb begin
    head_first_symbol = '0;
    remaining_first_symbol = '0;
    for (int symbol = 13; symbol >= 0; symbol--) begin
      if (head_mask[symbol]) begin
        head_first_symbol = 4'(symbol);
      end
      if (seq_remaining[symbol]) begin
        remaining_first_symbol = 4'(symbol);
      end
    end
  end

  assign seq_last_symbol = (seq_remaining == '0);
  assign seq_last_sub = (seq_sub == seq_sub_end);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_loaded <= 1'b0;
      seq_started <= 1'b0;
      seq_symbol <= '0;
      seq_remaining <= '0;
      seq_sub <= '0;
      seq_sub_end <= '0;
      seq_sub_in_rb <= '0;
      seq_rb <= '0;
      seq_noise_base <= '0;
      seq_bank <= 1'b0;
      seq_reload <= 1'b0;
      release_count <= '0;
    end else if (!seq_loaded) begin
      if (count != 3'd0) begin
        seq_loaded <= 1'b1;
        seq_started <= 1'b0;
        seq_symbol <= head_first_symbol;
        seq_remaining <= head_mask & (head_mask - 14'd1);
        seq_sub <= '0;
        seq_sub_end <= 8'({head_rb_count, 3'b000}) + 8'({head_rb_count, 2'b00}) - 8'd1;
        seq_sub_in_rb <= '0;
        seq_rb <= '0;
        seq_noise_base <= ring_bank[head] ? 8'd126 : 8'd0;
        seq_bank <= ring_bank[head];
        seq_reload <= 1'b1;
        release_count <= '0;
      end
    end else if (smp_taken) begin
      seq_started <= 1'b1;
      if (seq_last_symbol) begin
        release_count <= 9'(seq_sub) + 9'd1;
      end
      if (seq_last_sub) begin
        if (seq_last_symbol) begin
          seq_loaded <= 1'b0;
        end
        seq_symbol <= remaining_first_symbol;
        seq_remaining <= seq_remaining & (seq_remaining - 14'd1);
        seq_sub <= '0;
        seq_sub_in_rb <= '0;
        seq_rb <= '0;
        seq_noise_base <= seq_bank ? 8'd126 : 8'd0;
        seq_reload <= (seq_rb != 5'd0);
      end else begin
        seq_sub <= seq_sub + 8'd1;
        if (seq_sub_in_rb == 4'd11) begin
          seq_sub_in_rb <= '0;
          seq_rb <= seq_rb + 5'd1;
          seq_noise_base <= seq_noise_base + 8'd6;
          seq_reload <= 1'b1;
        end else begin
          seq_sub_in_rb <= seq_sub_in_rb + 4'd1;
          seq_reload <= 1'b0;
        end
      end
    end
  end

  // round robin over the enabled partitions
  always_comb begin
    next_part = last_part;
    for (int offset = 4; offset >= 1; offset--) begin
      if (cfg_part_mask[2'(last_part + 2'(offset))]) begin
        next_part = 2'(last_part + 2'(offset));
      end
    end
  end

  // The ready for a slot start is decided in the cycle before it. A job that has started no RE
  // waits for a configuration that has reached the core, which the register block applies at the
  // end of any cycle with job_boundary high, and the noise flags of its RBs are set only by its own
  // load. A subcarrier whose last word is still in the pin register may start, because that word is
  // written within two cycles and read only eight cycles after the ready.
  assign est_ok = !(load_active && load_index == head)
                  || (!load_start && (({1'b0, seq_sub} < load_written)
                                      || (load_closing && {1'b0, seq_sub} == load_written)));
  assign noise_ok = rb_ready[seq_bank][seq_rb];
  assign smp_ready_next = (slot == 3'd7) && seq_loaded && !(cfg_pending && !seq_started && !job_boundary)
                          && !bist_busy && (cfg_part_mask != 4'd0) && (part_wait[next_part] == 6'd0) && est_ok
                          && noise_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_part <= 2'd3;
      chosen_part <= '0;
      for (int part = 0; part < 4; part++) begin
        part_wait[part] <= '0;
      end
    end else begin
      if (slot == 3'd7) begin
        chosen_part <= next_part;
      end
      if (smp_taken) begin
        last_part <= chosen_part;
      end
      for (int part = 0; part < 4; part++) begin
        if (smp_taken && chosen_part == 2'(part)) begin
          part_wait[part] <= PART_WAIT;
        end else if (part_wait[part] != 6'd0) begin
          part_wait[part] <= part_wait[part] - 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      part_start[part] = smp_taken && (chosen_part == 2'(part));
    end
  end

  // fixed offsets from the sample edge
  assign re_stage = {stage_q, smp_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= re_stage[14:0];
    end
  end

  meq_clock_gate u_re_gate (
    .clk(clk),
    .enable(smp_taken),
    .test_enable(scan_en),
    .gated_clk(re_gate_clk)
  );

  always_ff @(posedge re_gate_clk) begin
    re_symbol_q <= seq_symbol;
    re_sub <= seq_sub;
    re_part <= chosen_part;
    re_last <= seq_last_sub && seq_last_symbol;
    re_reload <= seq_reload;
    re_noise_base <= seq_noise_base;
  end

  // The RE registers are reused eight cycles later, so what the beats need moves on here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_reload <= 1'b0;
    end else if (re_stage[7]) begin
      late_reload <= re_reload;
    end
  end

  meq_clock_gate u_late_gate (
    .clk(clk),
    .enable(re_stage[7]),
    .test_enable(scan_en),
    .gated_clk(late_gate_clk)
  );

  always_ff @(posedge late_gate_clk) begin
    late_noise_base <= re_noise_base;
    beat_part <= re_part;
    beat_last <= re_last;
  end

  assign re_symbol = re_symbol_q;

  // Memory reads: the two estimate halves one and five cycles after the sample edge, and for the
  // first RE of an RB the exponent word at the sample edge and the four noise words in the next
  // slot, clear of the following RE's exponent read. The other REs of the RB keep the exponents,
  // which leaves the noise memory free for the next job's noise.
  assign est_read_low = re_stage[1];
  assign est_read_high = re_stage[5];
  assign est_read_address = re_sub;
  assign noise_read = (re_stage[0] && seq_reload) || (late_reload && (|re_stage[12:9]));
  assign exp_load = re_stage[1] && re_reload;

  // The same reads one cycle ahead, for the loader. A sample may be taken in any cycle in which
  // its ready is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_slot <= 1'b0;
    end else begin
      ready_slot <= smp_ready_next;
    end
  end

  assign est_read_low_next = smp_taken;
  assign est_read_high_next = re_stage[4];
  assign noise_read_next = (ready_slot && seq_reload) || (late_reload && (|re_stage[11:8]));

  always_comb begin
    noise_read_address = seq_noise_base + 8'd5;
    for (int word = 0; word < 4; word++) begin
      if (re_stage[9 + word]) begin
        noise_read_address = late_noise_base + 8'(word);
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      cache_load[word] = late_reload && re_stage[10 + word];
    end
  end

  // Tags of jobs whose last RE has been taken. A configuration can change at a job boundary, where
  // the sequencer's job has started no RE and none is on its way, and where the last RE taken reads
  // its weights before the change lands.
  meq_clock_gate u_tag_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(tag_gate_clk)
  );

  always_ff @(posedge tag_gate_clk) begin
    tag_fifo[tag_tail] <= ring_low[head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_count <= '0;
      job_done <= 1'b0;
      core_busy <= 1'b0;
      job_boundary <= 1'b0;
    end else begin
      if (pop) begin
        tag_tail <= tag_tail + 2'd1;
      end
      job_done <= east_done;
      if (east_done) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_count <= tag_count + 3'(pop) - 3'(east_done);
      core_busy <= (count != 3'd0) || (tag_count != 3'd0) || job_take;
      job_boundary <= (!seq_loaded || !seq_started) && !smp_ready_next && !ready_slot
                      && (re_stage[2:0] == 3'd0);
    end
  end

  // tag of the job that finishes, held for the register block
  meq_clock_gate u_done_tag_gate (
    .clk(clk),
    .enable(!rst_n || east_done),
    .test_enable(scan_en),
    .gated_clk(done_tag_gate_clk)
  );

  always_ff @(posedge done_tag_gate_clk) begin
    if (!rst_n) begin
      job_done_tag <= '0;
    end else begin
      job_done_tag <= tag_fifo[tag_head];
    end
  end

endmodule
