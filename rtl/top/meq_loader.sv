// Writes the words of the load job into the estimate and noise memories, straight from the west
// pin register. The write side packs an RB's noise into four 64-bit writes, three from word 0 and
// one from word 1, leaving out the imaginary parts of the diagonal, and gives way to every memory
// read. The accept side counts words at the pin handshake and raises the ready for the next
// cycle only when the bank and subcarrier rules let the next word in and the pin register will be
// free by then, from the reads that the dispatcher announces a cycle ahead, and it takes the next
// job's first word two cycles after the last word of a job is written. The exponent word of an RB
// is written once, beside the third estimate word of its first subcarrier, which brings pilot 1's
// exponent, or later when a noise read is in the way.
module meq_loader (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // load job from the dispatcher
  input  logic load_start,
  input  logic [4:0] load_rb_count,
  input  logic load_bank,
  input  logic [4:0] load_free_rbs,
  input  logic load_first_free,
  input  logic [8:0] load_limit,
  output logic load_done,
  output logic [8:0] load_written,
  output logic load_closing,
  output logic rb_complete,
  output logic [4:0] rb_complete_index,
  output logic stream_error,

  // west input
  input  logic est_ready,
  input  logic est_taken,
  input  logic est_taken_last,
  output logic est_ready_next,
  input  logic head_valid,
  input  logic [255:0] head_data,
  input  logic [5:0] head_exp,
  output logic head_pop,

  // memory ports, reads come first
  input  logic est_read_low,
  input  logic est_read_high,
  input  logic noise_read_busy,
  input  logic est_read_low_next,
  input  logic est_read_high_next,
  input  logic noise_read_next,
  output logic est_write,
  output logic [1:0] est_write_index,
  output logic [7:0] est_write_address,
  output logic noise_write,
  output logic [7:0] noise_write_address,
  output logic [63:0] noise_write_data
);

  logic [7:0] sub_end;
  logic [4:0] rb_last;
  logic [7:0] bank_base;

  // accept side
  logic accept_active;
  logic accept_noise;
  logic [4:0] accept_rb;
  logic accept_word;
  logic [7:0] accept_sub;
  logic [1:0] accept_k;
  logic accept_last_noise;
  logic accept_last_word;
  logic [7:0] accept_sub_next;
  logic [4:0] accept_rb_next;
  logic accept_now;
  logic accept_next;
  logic exp_block_next;
  logic [2:0] steps_left;
  logic held_blocked_next;
  logic held_ok;
  logic taken_blocked_next;
  logic taken_ok;

  // write side
  logic write_active;
  logic write_noise;
  logic [4:0] write_rb;
  logic write_word;
  logic [1:0] write_piece;
  logic [7:0] write_base;
  logic [7:0] write_sub;
  logic [1:0] write_k;
  logic [3:0] write_sub_in_rb;
  logic [4:0] write_est_rb;
  logic [7:0] write_est_base;
  logic noise_step;
  logic est_step;
  logic [63:0] piece_data;
  logic [15:0] n22_real;

  // exponents
  logic exp_gate_clk;
  logic [5:0] noise_exp [21];
  logic [5:0] pilot0_exp;
  logic exp_pending;
  logic [17:0] exp_word;
  logic [7:0] exp_address;
  logic [4:0] exp_rb;
  logic exp_queue;
  logic exp_write;
  logic exp_direct;
  logic last_step;
  logic finishing;

  assign sub_end = 8'({load_rb_count, 3'b000}) + 8'({load_rb_count, 2'b00}) - 8'd1;
  assign rb_last = load_rb_count - 5'd1;
  assign bank_base = load_bank ? 8'd126 : 8'd0;

  // Acceptance of the word offered now and of the one after it
  assign accept_last_noise = (accept_rb == rb_last) && accept_word;
  assign accept_last_word = !accept_noise && (accept_sub == sub_end) && (accept_k == 2'd3);
  assign accept_sub_next = (accept_k == 2'd3) ? accept_sub + 8'd1 : accept_sub;
  assign accept_rb_next = accept_word ? accept_rb + 5'd1 : accept_rb;
  assign accept_now = accept_active && (accept_noise ? (accept_rb < load_free_rbs)
                                                     : ({1'b0, accept_sub} < load_limit));
  assign accept_next = accept_active && !accept_last_word
                       && (accept_noise ? (accept_last_noise ? (load_limit != 9'd0)
                                                             : (accept_rb_next < load_free_rbs))
                                        : ({1'b0, accept_sub_next} < load_limit));

  // The word in the pin register must be gone by the end of the next cycle, whether or not a word
  // is taken on this edge.
  assign exp_block_next = exp_pending || (est_step && exp_queue && noise_read_busy);
  assign steps_left = (write_noise && !write_word) ? 3'd3 - 3'(write_piece) : 3'd1;
  assign held_blocked_next = write_noise ? noise_read_next
                             : ((write_k[0] ? est_read_high_next : est_read_low_next)
                                || (write_k == 2'd2 && exp_block_next));
  assign held_ok = !head_valid || head_pop
                   || (steps_left - 3'(noise_step) == 3'd1 && !held_blocked_next);
  assign taken_blocked_next = accept_noise ? noise_read_next
                              : ((accept_k[0] ? est_read_high_next : est_read_low_next)
                                 || (accept_k == 2'd2 && exp_block_next));
  assign taken_ok = (!accept_noise || accept_word) && !taken_blocked_next;
  assign est_ready_next = (load_start && load_first_free)
                          || (accept_now && held_ok && (!est_ready || (accept_next && taken_ok)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_active <= 1'b0;
      accept_noise <= 1'b1;
      accept_rb <= '0;
      accept_word <= 1'b0;
      accept_sub <= '0;
      accept_k <= '0;
      stream_error <= 1'b0;
    end else begin
      stream_error <= est_taken && (est_taken_last != accept_last_word);
      if (load_start) begin
        accept_active <= 1'b1;
        accept_noise <= 1'b1;
        accept_rb <= '0;
        accept_word <= 1'b0;
        accept_sub <= '0;
        accept_k <= '0;
      end else if (est_taken) begin
        if (accept_noise) begin
          accept_word <= !accept_word;
          if (accept_word) begin
            accept_rb <= accept_rb + 5'd1;
          end
          if (accept_last_noise) begin
            accept_noise <= 1'b0;
          end
        end else begin
          accept_k <= accept_k + 2'd1;
          accept_sub <= accept_sub_next;
          if (accept_last_word) begin
            accept_active <= 1'b0;
          end
        end
      end
    end
  end

  // Noise pieces: N00 and N11 reals with N01, then N02 N03, then N12 N13, then N23 and the reals of
  // N33 and N22. N22's real is held from word 0 until word 1 arrives.
  always_comb begin
    if (write_word) begin
      piece_data = {n22_real, head_data[47:0]};
    end else if (write_piece == 2'd0) begin
      piece_data = {head_data[63:32], head_data[143:128], head_data[15:0]};
    end else if (write_piece == 2'd1) begin
      piece_data = head_data[127:64];
    end else begin
      piece_data = head_data[223:160];
    end
  end

  assign exp_queue = (write_sub_in_rb == 4'd0) && (write_k == 2'd2);
  assign noise_step = write_active && write_noise && head_valid && !noise_read_busy;
  assign est_step = write_active && !write_noise && head_valid
                    && !(write_k[0] ? est_read_high : est_read_low)
                    && !(exp_queue && exp_pending);
  assign head_pop = (noise_step && (write_word || write_piece == 2'd2)) || est_step;

  // memory writes
  assign est_write = est_step;
  assign est_write_index = write_k;
  assign est_write_address = write_sub;
  assign exp_direct = est_step && exp_queue && !noise_read_busy;
  assign exp_write = exp_direct || (exp_pending && !noise_read_busy && !write_noise);
  assign noise_write = noise_step || exp_write;

  always_comb begin
    if (write_noise) begin
      noise_write_address = write_base + (write_word ? 8'd3 : 8'(write_piece));
      noise_write_data = piece_data;
    end else if (exp_direct) begin
      noise_write_address = write_est_base + 8'd5;
      noise_write_data = {46'd0, head_exp, pilot0_exp, noise_exp[write_est_rb]};
    end else begin
      noise_write_address = exp_address;
      noise_write_data = {46'd0, exp_word};
    end
  end

  // last word of a subcarrier waiting here
  assign load_closing = write_active && !write_noise && (write_k == 2'd3) && head_valid;

  // write side counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_noise <= 1'b1;
      write_rb <= '0;
      write_word <= 1'b0;
      write_piece <= '0;
      write_base <= '0;
      write_sub <= '0;
      write_k <= '0;
      write_sub_in_rb <= '0;
      write_est_rb <= '0;
      write_est_base <= '0;
      load_written <= '0;
      finishing <= 1'b0;
    end else if (load_start) begin
      write_active <= 1'b1;
      write_noise <= 1'b1;
      write_rb <= '0;
      write_word <= 1'b0;
      write_piece <= '0;
      write_base <= bank_base;
      load_written <= '0;
      finishing <= 1'b0;
    end else begin
      if (noise_step) begin
        if (!write_word) begin
          if (write_piece == 2'd2) begin
            write_piece <= '0;
            write_word <= 1'b1;
          end else begin
            write_piece <= write_piece + 2'd1;
          end
        end else begin
          write_word <= 1'b0;
          write_rb <= write_rb + 5'd1;
          write_base <= write_base + 8'd6;
          if (write_rb == rb_last) begin
            write_noise <= 1'b0;
            write_sub <= '0;
            write_k <= '0;
            write_sub_in_rb <= '0;
            write_est_rb <= '0;
            write_est_base <= bank_base;
          end
        end
      end
      if (est_step) begin
        write_k <= write_k + 2'd1;
        if (write_k == 2'd3) begin
          load_written <= 9'(write_sub) + 9'd1;
          write_sub <= write_sub + 8'd1;
          if (write_sub_in_rb == 4'd11) begin
            write_sub_in_rb <= '0;
            write_est_rb <= write_est_rb + 5'd1;
            write_est_base <= write_est_base + 8'd6;
          end else begin
            write_sub_in_rb <= write_sub_in_rb + 4'd1;
          end
          if (write_sub == sub_end) begin
            write_active <= 1'b0;
            finishing <= 1'b1;
          end
        end
      end
      if (load_done) begin
        finishing <= 1'b0;
      end
    end
  end

  // The loader is free from the cycle that writes the last estimate word, unless an exponent word
  // still waits.
  assign last_step = est_step && (write_k == 2'd3) && (write_sub == sub_end);
  assign load_done = (finishing || last_step) && !exp_pending;

  // Noise exponents wait here until their RB's exponent word is written.
  meq_clock_gate u_exp_gate (
    .clk(clk),
    .enable((noise_step && !write_word && write_piece == 2'd0) || (est_step && write_sub_in_rb == 4'd0)),
    .test_enable(scan_en),
    .gated_clk(exp_gate_clk)
  );

  always_ff @(posedge exp_gate_clk) begin
    if (write_noise) begin
      noise_exp[write_rb] <= head_exp;
      n22_real <= head_data[239:224];
    end else if (write_k == 2'd0) begin
      pilot0_exp <= head_exp;
    end else if (write_k == 2'd2) begin
      exp_word <= {head_exp, pilot0_exp, noise_exp[write_est_rb]};
      exp_address <= write_est_base + 8'd5;
      exp_rb <= write_est_rb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_pending <= 1'b0;
    end else begin
      if (exp_write) begin
        exp_pending <= 1'b0;
      end else if (est_step && exp_queue) begin
        exp_pending <= 1'b1;
      end
    end
  end

  assign rb_complete = exp_write;
  assign rb_complete_index = exp_direct ? write_est_rb : exp_rb;

endmodule
