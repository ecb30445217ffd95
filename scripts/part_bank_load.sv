// Load share of each register bank of every partition, counted between +bank_from_ns and +bank_to_ns
`timescale 1ns/1ps

// One bank: edges of its clock, those of them in which its load condition holds, and cycles of the
// top clock in which its value changes
module bank_load_counter #(
  parameter string NAME = "",
  parameter int BITS = 1,
  parameter string GATE = "unit"
) (
  input logic cycle_clk,
  input logic bank_clk,
  input logic counting,
  input logic load,
  input logic [1023:0] value
);

  if (BITS > 1024) begin : g_too_wide
    $error("bank_load_counter: %s has %0d bits, more than the counter compares", NAME, BITS);
  end

  logic [1023:0] last_value;
  int loads;
  int changes;
  int clocked;
  int cycles;

  always @(posedge cycle_clk) begin
    if (counting) begin
      cycles++;
      changes += (value !== last_value);
    end
    last_value = value;
  end

  always @(posedge bank_clk) begin
    if (counting) begin
      clocked++;
      loads += (load === 1'b1);
    end
  end

  final begin
    $display("BANK|%m|%s|%0d|%s|%0d|%0d|%0d|%0d", NAME, BITS, GATE, clocked, loads, changes, cycles);
  end

endmodule

module part_bank_load;

  longint from_ns;
  longint to_ns;
  logic counting;

  initial begin
    counting = 1'b0;
    if (!$value$plusargs("bank_from_ns=%d", from_ns) || !$value$plusargs("bank_to_ns=%d", to_ns)) begin
      $display("BANK LOAD FAIL: +bank_from_ns and +bank_to_ns are needed");
      $finish;
    end
    #(from_ns);
    counting = 1'b1;
    #(to_ns - from_ns);
    counting = 1'b0;
    $display("BANK WINDOW %0d %0d ns", from_ns, to_ns);
  end

  // pipeline stages, operands first
  `define FMUL(unit) unit.low, unit.high, unit.sign, unit.exponent_sum, unit.product
  `define FADD(unit) unit.aligned_q, unit.sum
  `define CMAC(mac) mac.valid, mac.first, mac.last, mac.tag[0], mac.tag[1], mac.tag[2], mac.tag[3], \
    mac.tag[4], mac.tag[5], mac.tag[6], mac.a_q, mac.b_q, `FMUL(mac.u_mul_rr), `FMUL(mac.u_mul_ii), \
    `FMUL(mac.u_mul_ri), `FMUL(mac.u_mul_ir), `FADD(mac.u_add_re), `FADD(mac.u_add_im), \
    `FADD(mac.u_acc_re), `FADD(mac.u_acc_im)
  `define LANE(lane) lane.x_reg, lane.y_reg, `FMUL(lane.u_mul_real_real), `FMUL(lane.u_mul_imag_imag), \
    `FMUL(lane.u_mul_real_imag), `FMUL(lane.u_mul_imag_real), `FADD(lane.u_add_product_re), \
    `FADD(lane.u_add_product_im), `FADD(lane.u_add_total_re), `FADD(lane.u_add_total_im)

  `define BANK(instance, name, gate, clock, condition, bits) \
    bank_load_counter #(.NAME(name), .BITS($bits(bits)), .GATE(gate)) instance ( \
      .cycle_clk(meq_tb.clk), .bank_clk(clock), .counting(counting), .load(condition), .value(bits));

  // slot schedule
  `BANK(u_slot_line, "slot phase and line", "none", meq_part.clk,
        1'b1,
        {meq_part.phase, meq_part.slot_pending})
  `BANK(u_arrival_slot, "RE slot at arrival", "none", meq_part.clk,
        meq_part.gram_read_high,
        {meq_part.arrival_slot})
  `BANK(u_apply_slot, "RE slot in weight apply", "none", meq_part.clk,
        meq_part.apply_last_read,
        {meq_part.apply_slot})
  `BANK(u_format_slot, "RE slot in the formatter", "none", meq_part.clk,
        meq_part.format_finishing,
        {meq_part.format_slot})

  // input capture
  `define CAPTURE meq_part.u_capture
  `BANK(u_beat, "capture: beat register", "own", `CAPTURE.beat_clk,
        1'b1,
        {`CAPTURE.beat, `CAPTURE.beat_data, `CAPTURE.beat_exp, `CAPTURE.beat_last})
  `BANK(u_beat_valid, "capture: beat and sample flags", "unit", `CAPTURE.gated_clk,
        1'b1,
        {`CAPTURE.beat_valid, `CAPTURE.sample_high_valid})
  `BANK(u_sample_high, "capture: upper y staging", "own", `CAPTURE.beat3_clk,
        1'b1,
        {`CAPTURE.sample_high})
  `BANK(u_h_exp, "capture: H exponent", "unit", `CAPTURE.gated_clk,
        `CAPTURE.beat_valid && `CAPTURE.beat == 2'd0,
        {`CAPTURE.h_exp})
  `BANK(u_noise_low, "capture: N of beat 2 and its exponent", "own", `CAPTURE.noise_low_clk,
        1'b1,
        {`CAPTURE.noise_data[255:0], `CAPTURE.noise_exp})
  `BANK(u_noise_high, "capture: N of beat 3", "own", `CAPTURE.beat3_clk,
        1'b1,
        {`CAPTURE.noise_data[319:256]})
  for (genvar slot = 0; slot < 8; slot++) begin : g_info
    `BANK(u_h_exp, "capture: H exponent table entry", "unit", `CAPTURE.gated_clk,
          `CAPTURE.beat_valid && `CAPTURE.beat == 2'd0 && `CAPTURE.info_slot == slot,
          {`CAPTURE.info_h_exp[slot]})
    `BANK(u_sample_exp, "capture: y exponent and last flag table entry", "unit", `CAPTURE.gated_clk,
          `CAPTURE.beat_valid && `CAPTURE.beat == 2'd3 && `CAPTURE.info_slot == slot,
          {`CAPTURE.info_sample_exp[slot], `CAPTURE.info_last[slot]})
  end

  // Gram array
  `define GRAM meq_part.u_gram
  `BANK(u_gram_h_low, "Gram: H, word 0", "own", `GRAM.h_clk[0],
        1'b1,
        {`GRAM.h_raw[0], `GRAM.h_raw[1], `GRAM.h_raw[2], `GRAM.h_raw[3], `GRAM.h_raw[4], `GRAM.h_raw[5],
         `GRAM.h_raw[6], `GRAM.h_raw[7]})
  `BANK(u_gram_h_high, "Gram: H, word 1", "own", `GRAM.h_clk[1],
        1'b1,
        {`GRAM.h_raw[8], `GRAM.h_raw[9], `GRAM.h_raw[10], `GRAM.h_raw[11], `GRAM.h_raw[12], `GRAM.h_raw[13],
         `GRAM.h_raw[14], `GRAM.h_raw[15]})
  `BANK(u_gram_count, "Gram: issue counter", "unit", `GRAM.gated_clk,
        `GRAM.issue_start | `GRAM.active | `GRAM.start | `GRAM.done_a,
        {`GRAM.active, `GRAM.count, `GRAM.start})
  `BANK(u_gram_select, "Gram: operand select", "unit", `GRAM.gated_clk,
        1'b1,
        {`GRAM.select_valid, `GRAM.select_first, `GRAM.select_last, `GRAM.select_entry_a, `GRAM.select_entry_b,
         `GRAM.select_left_a, `GRAM.select_right_a, `GRAM.select_left_b, `GRAM.select_right_b})
  `BANK(u_gram_noise, "Gram: N select", "own", `GRAM.noise_clk,
        1'b1,
        {`GRAM.init_raw_a, `GRAM.init_raw_b, `GRAM.init_diagonal_a, `GRAM.init_diagonal_b})
  `BANK(u_gram_init, "Gram: N start values", "own", `GRAM.init_clk,
        1'b1,
        {`GRAM.init_a, `GRAM.init_b})
  `BANK(u_gram_mac_a, "Gram: MAC A pipeline", "unit", `GRAM.gated_clk,
        1'b1,
        {`CMAC(`GRAM.u_mac_a)})
  `BANK(u_gram_mac_b, "Gram: MAC B pipeline", "unit", `GRAM.gated_clk,
        1'b1,
        {`CMAC(`GRAM.u_mac_b)})
  for (genvar entry = 0; entry < 10; entry++) begin : g_gram
    `BANK(u_entry, "Gram: G entry", "own", `GRAM.g_entry[entry].entry_clk,
          1'b1,
          {`GRAM.gram[entry]})
  end

  // inversion
  `define INV meq_part.u_inv
  `BANK(u_inv_started, "inversion: start line", "unit", `INV.gated_clk,
        1'b1,
        {`INV.started})
  `BANK(u_inv_shift, "inversion: normalization shift", "own", `INV.shift_clk,
        1'b1,
        {`INV.shift})
  `BANK(u_inv_lane_0, "inversion: lane 0 pipeline", "unit", `INV.gated_clk,
        1'b1,
        {`LANE(`INV.g_lane[0].u_lane)})
  `BANK(u_inv_lane_1, "inversion: lane 1 pipeline", "unit", `INV.gated_clk,
        1'b1,
        {`LANE(`INV.g_lane[1].u_lane)})
  for (genvar entry = 0; entry < 10; entry++) begin : g_capture
    if (entry == 0 || entry == 4 || entry == 7 || entry == 9) begin : g_diagonal
      `BANK(u_entry, "inversion: G' capture, diagonal entry", "own", `INV.capture_clk,
            1'b1,
            {`INV.g_capture[entry].captured_re})
    end else begin : g_off_diagonal
      `BANK(u_entry, "inversion: G' capture, other entry", "own", `INV.capture_clk,
            1'b1,
            {`INV.g_capture[entry].captured_re, `INV.g_capture[entry].g_off_diagonal.captured_im})
    end
  end
  for (genvar minor = 0; minor < 12; minor++) begin : g_minor
    `BANK(u_minor, "inversion: minor", "own", `INV.g_minor[minor].minor_clk,
          1'b1,
          {`INV.g_minor[minor].value})
  end
  for (genvar entry = 0; entry < 10; entry++) begin : g_adj
    if (entry == 0 || entry == 4 || entry == 7 || entry == 9) begin : g_diagonal
      `BANK(u_next, "inversion: adjugate, diagonal entry", "own", `INV.g_adj[entry].next_clk,
            1'b1,
            {`INV.g_adj[entry].next_re})
      `BANK(u_held, "inversion: adjugate held, diagonal entry", "own", `INV.hold_clk,
            1'b1,
            {`INV.g_adj[entry].held_re})
    end else begin : g_off_diagonal
      `BANK(u_next, "inversion: adjugate, other entry", "own", `INV.g_adj[entry].next_clk,
            1'b1,
            {`INV.g_adj[entry].next_re, `INV.g_adj[entry].g_off_diagonal.next_im})
      `BANK(u_held, "inversion: adjugate held, other entry", "own", `INV.hold_clk,
            1'b1,
            {`INV.g_adj[entry].held_re, `INV.g_adj[entry].g_off_diagonal.held_im})
    end
  end
  `BANK(u_recip_divisor, "reciprocal: determinant and shift", "own", `INV.u_recip.load_clk,
        1'b1,
        {`INV.u_recip.divisor_man, `INV.u_recip.divisor_sign, `INV.u_recip.divisor_exp, `INV.u_recip.divisor_shift})
  `BANK(u_recip_step, "reciprocal: remainder and step count", "unit", `INV.gated_clk,
        `INV.u_recip.load || `INV.u_recip.remaining != 3'd0,
        {`INV.u_recip.half_remainder, `INV.u_recip.remaining})
  `BANK(u_recip_quotient, "reciprocal: quotient", "own", `INV.u_recip.step_clk,
        1'b1,
        {`INV.u_recip.quotient})
  `BANK(u_recip_result, "reciprocal: result", "own", `INV.hold_clk,
        1'b1,
        {`INV.u_recip.recip})

  // weight apply
  `define APPLY meq_part.u_apply
  `BANK(u_apply_h_low, "apply: H column, antennas 0 and 1", "own", `APPLY.g_half[0].h_clk,
        1'b1,
        {`APPLY.h_column[0], `APPLY.h_column[1]})
  `BANK(u_apply_h_high, "apply: H column, antennas 2 and 3", "own", `APPLY.g_half[1].h_clk,
        1'b1,
        {`APPLY.h_column[2], `APPLY.h_column[3]})
  `BANK(u_apply_y_low, "apply: y, antennas 0 and 1", "own", `APPLY.g_half[0].sample_clk,
        1'b1,
        {`APPLY.sample_raw[0], `APPLY.sample_raw[1]})
  `BANK(u_apply_y_high, "apply: y, antennas 2 and 3", "own", `APPLY.g_half[1].sample_clk,
        1'b1,
        {`APPLY.sample_raw[2], `APPLY.sample_raw[3]})
  `BANK(u_apply_exp, "apply: H and y exponents", "own", `APPLY.exp_clk,
        1'b1,
        {`APPLY.h_exp_q, `APPLY.sample_exp_q})
  `BANK(u_apply_count, "apply: issue counters", "unit", `APPLY.gated_clk,
        1'b1,
        {`APPLY.load_column, `APPLY.z_active, `APPLY.z_count, `APPLY.x_active, `APPLY.x_count})
  `BANK(u_apply_select, "apply: z select", "unit", `APPLY.gated_clk,
        1'b1,
        {`APPLY.z_select_valid, `APPLY.z_select_first, `APPLY.z_select_last, `APPLY.z_select_layer,
         `APPLY.z_select_h, `APPLY.z_select_sample})
  `BANK(u_apply_mac, "apply: MAC pipeline", "unit", `APPLY.gated_clk,
        1'b1,
        {`CMAC(`APPLY.u_mac)})
  for (genvar layer = 0; layer < 4; layer++) begin : g_z
    `BANK(u_z_next, "apply: finished z sum", "own", `APPLY.g_z[layer].next_clk,
          1'b1,
          {`APPLY.z_next[layer]})
  end
  `BANK(u_z_used, "apply: z in use", "own", `APPLY.used_clk,
        1'b1,
        {`APPLY.z_used[0], `APPLY.z_used[1], `APPLY.z_used[2], `APPLY.z_used[3]})

  // output formatter
  `define FORMAT meq_part.u_format
  `BANK(u_format_recip, "format: reciprocal", "own", `FORMAT.recip_clk,
        1'b1,
        {`FORMAT.recip_q})
  `BANK(u_format_mul, "format: multipliers and layer tags", "unit", `FORMAT.gated_clk,
        1'b1,
        {`FMUL(`FORMAT.u_mul_re), `FMUL(`FORMAT.u_mul_im), `FORMAT.scale_valid, `FORMAT.scale_layer[0],
         `FORMAT.scale_layer[1]})
  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    `BANK(u_layer, "format: scaled layer", "own", `FORMAT.g_layer[layer].layer_clk,
          1'b1,
          {`FORMAT.layer_value[layer]})
  end
  `BANK(u_format_top, "format: top exponent", "unit", `FORMAT.gated_clk,
        `FORMAT.scale_valid[1],
        {`FORMAT.top_exp, `FORMAT.any_nonzero})
  `BANK(u_format_out, "format: output word and exponent", "own", `FORMAT.out_clk,
        1'b1,
        {`FORMAT.out_data, `FORMAT.out_exp})
  `BANK(u_format_flags, "format: output flags", "unit", `FORMAT.gated_clk,
        1'b1,
        {`FORMAT.convert_valid, `FORMAT.out_valid, `FORMAT.out_last})

endmodule

bind meq_part part_bank_load u_bank_load ();
