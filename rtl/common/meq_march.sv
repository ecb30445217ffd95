// March C- sequencer for single-port SRAMs with a one-cycle read. It walks the six elements
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over addresses 0 to DEPTH - 1 and
// drives one memory port with a one-bit data background that the memory side replicates. Each
// read is followed one cycle later by check_valid and the expected background, in the cycle in
// which the SRAM shows the read data. done rises once the checkers' sticky fail bits are final.
module meq_march #(
  parameter int ADDRESS_BITS = 8,
  parameter int DEPTH = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,

  output logic busy,
  output logic done,
  output logic clear,

  output logic enable,
  output logic write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic data_one,

  output logic check_valid,
  output logic check_one
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(DEPTH - 1);
  localparam int DRAIN_CYCLES = 4;

  logic running;
  logic [2:0] element;
  logic second;
  logic [ADDRESS_BITS-1:0] step_address;
  logic [DRAIN_CYCLES-1:0] drain;

  logic descending;
  logic paired;
  logic op_write;
  logic op_one;
  logic last_address;
  logic finishing;

  // operation of the current step
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign paired = (element != 3'd0) && (element != 3'd5);
  assign op_write = (element == 3'd0) || second;
  assign op_one = op_write ? ((element == 3'd1) || (element == 3'd3))
                           : ((element == 3'd2) || (element == 3'd4));
  assign last_address = descending ? (step_address == '0) : (step_address == LAST_ADDRESS);
  assign finishing = running && (element == 3'd5) && last_address;

  // element, address and read/write phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      step_address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      step_address <= '0;
    end else if (running) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          step_address <= descending ? step_address - 1'b1 : step_address + 1'b1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          step_address <= ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDRESS : '0;
        end
      end
    end
  end

  // registered memory port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      address <= '0;
      data_one <= 1'b0;
      check_valid <= 1'b0;
      check_one <= 1'b0;
    end else begin
      enable <= running;
      write <= running && op_write;
      address <= step_address;
      data_one <= op_one;
      check_valid <= enable && !write;
      check_one <= data_one;
    end
  end

  // Hold done back until the last read has passed the checkers' two stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
      drain <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      clear <= start;
      drain <= start ? '0 : {drain[DRAIN_CYCLES-2:0], finishing};
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (drain[DRAIN_CYCLES-1]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
