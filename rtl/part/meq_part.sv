// Equalizer partition: Gram array, inversion, weight apply and output formatter for one RE every
// RE_INTERVAL cycles. Beats arrive in the first four cycles of a dispatch slot, and each result
// leaves PART_LATENCY cycles after its beat 0. An RE's steps run at fixed offsets from its beat 0,
// taken from a slot phase and a one-bit-per-slot delay line, so every RE sees the same schedule.
module meq_part
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [1:0] in_beat,
  input  logic [255:0] in_data,
  input  logic [5:0] in_exp,
  input  logic in_last,

  output logic out_valid,
  output logic [127:0] out_data,
  output logic [5:0] out_exp,
  output logic out_last,

  input  logic bist_start,
  output logic bist_done,
  output logic [1:0] bist_fail,

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Schedule in cycles after beat 0. The x' terms of weight apply issue from the inversion's done
  // on the lane of done's parity, so the z terms take the other lane. They start on the cycle of
  // that lane that finishes z before done, leaves the previous RE's z in place until its done, and
  // puts the memory reads of each z(i) in slot cycles 7 and 0 (the H words in swapped order when
  // done is odd).
  localparam int GRAM_DONE = 38;
  localparam int INV_DONE = GRAM_DONE + INV_LATENCY;
  localparam int Z_SWAP = INV_DONE % 2;
  localparam int Z_EARLIEST = INV_DONE - 44;
  localparam int Z_OPERAND = Z_EARLIEST + (((3 + Z_SWAP - Z_EARLIEST) % 8) + 8) % 8;
  localparam int Z_READ = Z_OPERAND - 4 - Z_SWAP;
  localparam int SLOTS_TRACKED = (Z_READ + 26) / 8 + 1;

  logic arrival;
  logic [2:0] phase;
  logic [SLOTS_TRACKED-1:0] slot_pending;

  logic gram_read_low;
  logic gram_read_high;
  logic gram_load_high;
  logic gram_issue_start;
  logic [3:0] apply_column_low;
  logic [3:0] apply_column_high;
  logic [3:0] apply_column_load;
  logic apply_read_low;
  logic apply_read_high;
  logic apply_load_high;
  logic apply_first_read_low;
  logic apply_first_read_high;
  logic apply_first_load_high;
  logic apply_last_read;
  logic apply_z_start;
  logic [1:0] apply_h_load;

  logic [5:0] arrival_slot;
  logic [5:0] apply_slot;
  logic [2:0] format_slot;

  logic capture_h_write;
  logic capture_h_word;
  logic [255:0] capture_h_data;
  logic capture_sample_write;
  logic capture_sample_word;
  logic [63:0] capture_sample_data;
  logic [5:0] capture_h_exp;
  logic [319:0] noise_data;
  logic [5:0] noise_exp;
  logic [5:0] apply_h_exp;
  logic [5:0] apply_sample_exp;
  logic format_last;

  logic h_read;
  logic h_enable;
  logic h_write;
  logic [5:0] h_address;
  logic [255:0] h_write_data;
  logic [255:0] h_read_data;
  logic sample_read;
  logic sample_enable;
  logic sample_write;
  logic [6:0] sample_address;
  logic [63:0] sample_write_data;
  logic [63:0] sample_read_data;

  logic bist_h_active;
  logic bist_h_enable;
  logic bist_h_write;
  logic [5:0] bist_h_address;
  logic bist_h_data_one;
  logic bist_sample_active;
  logic bist_sample_enable;
  logic bist_sample_write;
  logic [6:0] bist_sample_address;
  logic bist_sample_data_one;

  logic inv_start;
  cmf_t gram [10];
  logic inv_done;
  cmf_t adj [10];
  mf_t recip;

  logic recip_load;
  logic result_valid;
  logic [1:0] result_layer;
  cmf_t result;
  logic format_finishing;

  // Slot phase, restarted by every beat 0. slot_pending[m] marks an RE whose beat 0 came m slots
  // ago, so its cycle 8m + p is the cycle in which phase is p. The phase only has to hold while an
  // RE is pending, since the root gate may stop the clock in between.
  assign arrival = in_valid && (in_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      slot_pending <= '0;
    end else begin
      phase <= arrival ? 3'd1 : phase + 3'd1;
      if (phase == 3'd7) begin
        slot_pending <= {slot_pending[SLOTS_TRACKED-2:0], arrival};
      end else if (arrival) begin
        slot_pending[0] <= 1'b1;
      end
    end
  end

  // fixed offsets from beat 0
  assign gram_read_low = slot_pending[0] && (phase == 3'd5);
  assign gram_read_high = slot_pending[0] && (phase == 3'd6);
  assign gram_load_high = slot_pending[0] && (phase == 3'd7);
  assign gram_issue_start = gram_read_high;

  // Weight apply reads both H words once per z(i), one slot apart, and y with the first.
  for (genvar column = 0; column < 4; column++) begin : g_apply_column
    assign apply_column_low[column] = slot_pending[(Z_READ + 8*column) / 8] && (phase == 3'd7);
    assign apply_column_high[column] = slot_pending[(Z_READ + 8*column + 1) / 8] && (phase == 3'd0);
    assign apply_column_load[column] = slot_pending[(Z_READ + 8*column + 2) / 8] && (phase == 3'd1);
  end

  assign apply_read_low = |apply_column_low;
  assign apply_read_high = |apply_column_high;
  assign apply_load_high = |apply_column_load;
  assign apply_first_read_low = apply_column_low[0];
  assign apply_first_read_high = apply_column_high[0];
  assign apply_first_load_high = apply_column_load[0];
  assign apply_last_read = apply_column_high[3];
  assign apply_z_start = (Z_SWAP != 0) ? apply_first_load_high : apply_first_read_high;
  assign apply_h_load = (Z_SWAP != 0) ? {apply_read_high, apply_load_high}
                                      : {apply_load_high, apply_read_high};

  // RE slots in the memories and the exponent table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_slot <= '0;
      apply_slot <= '0;
      format_slot <= '0;
    end else begin
      if (gram_read_high) begin
        arrival_slot <= arrival_slot + 6'd1;
      end
      if (apply_last_read) begin
        apply_slot <= apply_slot + 6'd1;
      end
      if (format_finishing) begin
        format_slot <= format_slot + 3'd1;
      end
    end
  end

  meq_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_exp(in_exp),
    .in_last(in_last),
    .info_slot(arrival_slot[2:0]),
    .apply_info_slot(apply_slot[2:0]),
    .format_info_slot(format_slot),
    .h_write(capture_h_write),
    .h_write_word(capture_h_word),
    .h_write_data(capture_h_data),
    .sample_write(capture_sample_write),
    .sample_write_word(capture_sample_word),
    .sample_write_data(capture_sample_data),
    .h_exp(capture_h_exp),
    .noise_data(noise_data),
    .noise_exp(noise_exp),
    .apply_h_exp(apply_h_exp),
    .apply_sample_exp(apply_sample_exp),
    .format_last(format_last)
  );

  // H memory: writes in slot cycles 1 to 4, reads in 5 to 0
  assign h_read = gram_read_low || gram_read_high || apply_read_low || apply_read_high;

  always_comb begin
    if (bist_h_active) begin
      h_enable = bist_h_enable;
      h_write = bist_h_write;
      h_address = bist_h_address;
      h_write_data = {256{bist_h_data_one}};
    end else begin
      h_enable = capture_h_write || h_read;
      h_write = capture_h_write;
      h_write_data = capture_h_data;
      if (capture_h_write) begin
        h_address = {arrival_slot[4:0], capture_h_word};
      end else if (gram_read_low || gram_read_high) begin
        h_address = {arrival_slot[4:0], gram_read_high};
      end else begin
        h_address = {apply_slot[4:0], apply_read_high ^ 1'(Z_SWAP)};
      end
    end
  end

  meq_sram_64x256 u_hmem (
    .clk(clk),
    .test_enable(scan_en),
    .enable(h_enable),
    .write(h_write),
    .address(h_address),
    .write_data(h_write_data),
    .read_data(h_read_data)
  );

  // sample memory: writes in slot cycles 4 and 5, reads in 7 and 0
  assign sample_read = apply_first_read_low || apply_first_read_high;

  always_comb begin
    if (bist_sample_active) begin
      sample_enable = bist_sample_enable;
      sample_write = bist_sample_write;
      sample_address = bist_sample_address;
      sample_write_data = {64{bist_sample_data_one}};
    end else begin
      sample_enable = capture_sample_write || sample_read;
      sample_write = capture_sample_write;
      sample_write_data = capture_sample_data;
      if (capture_sample_write) begin
        sample_address = {arrival_slot, capture_sample_word};
      end else begin
        sample_address = {apply_slot, apply_first_read_high};
      end
    end
  end

  meq_sram_128x64 u_smem (
    .clk(clk),
    .test_enable(scan_en),
    .enable(sample_enable),
    .write(sample_write),
    .address(sample_address),
    .write_data(sample_write_data),
    .read_data(sample_read_data)
  );

  // A read and a write never share a cycle, and the writes keep to their half of the slot. The
  // reads need no check of their own, since they are decoded from the slot phase. Beats keep to the
  // slot of the REs in flight.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(capture_h_write && h_read));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(capture_sample_write && sample_read));
  assert property (@(posedge clk) disable iff (!rst_n)
                   capture_h_write |-> (phase >= 3'd1 && phase <= 3'd4));
  assert property (@(posedge clk) disable iff (!rst_n)
                   capture_sample_write |-> (phase >= 3'd2 && phase <= 3'd5));
  assert property (@(posedge clk) disable iff (!rst_n)
                   (arrival && (|slot_pending)) |-> (phase == 3'd0));

  meq_gram u_gram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .h_load({gram_load_high, gram_read_high}),
    .h_read_data(h_read_data),
    .h_exp(capture_h_exp),
    .noise_data(noise_data),
    .noise_exp(noise_exp),
    .issue_start(gram_issue_start),
    .start(inv_start),
    .gram(gram)
  );

  meq_inv u_inv (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(inv_start),
    .gram(gram),
    .done(inv_done),
    .adj(adj),
    .recip(recip)
  );

  meq_apply u_apply (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .h_load(apply_h_load),
    .column_next(apply_load_high),
    .h_read_data(h_read_data),
    .sample_load({apply_first_load_high, apply_first_read_high}),
    .sample_read_data(sample_read_data),
    .z_start(apply_z_start),
    .h_exp(apply_h_exp),
    .sample_exp(apply_sample_exp),
    .inv_done(inv_done),
    .adj(adj),
    .recip_load(recip_load),
    .result_valid(result_valid),
    .result_layer(result_layer),
    .result(result)
  );

  meq_format u_format (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .recip_load(recip_load),
    .recip(recip),
    .in_valid(result_valid),
    .in_layer(result_layer),
    .in_value(result),
    .in_last(format_last),
    .finishing(format_finishing),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_exp(out_exp),
    .out_last(out_last)
  );

  meq_part_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .h_read_data(h_read_data),
    .sample_read_data(sample_read_data),
    .h_active(bist_h_active),
    .h_enable(bist_h_enable),
    .h_write(bist_h_write),
    .h_address(bist_h_address),
    .h_data_one(bist_h_data_one),
    .sample_active(bist_sample_active),
    .sample_enable(bist_sample_enable),
    .sample_write(bist_sample_write),
    .sample_address(bist_sample_address),
    .sample_data_one(bist_sample_data_one),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
