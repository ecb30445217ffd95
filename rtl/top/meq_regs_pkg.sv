// Job descriptor and register constants shared by the register block and the dispatcher
package meq_regs_pkg;

  localparam int NUM_SYMBOLS = 14;
  localparam int QUEUE_DEPTH = 8;
  localparam int MAX_RB_COUNT = 21;

  // {DESC_HI[18:0], DESC_LO[17:0]}
  typedef struct packed {
    logic [13:0] symbol_mask;
    logic [4:0] rb_count;
    logic [6:0] first_rb;
    logic [2:0] carrier;
    logic [7:0] tag;
  } meq_job_t;

  localparam logic [31:0] ID_VALUE = 32'h4D455103;

  // {w1, w0} of symbol l: round(16384 (l - 3) / 7), round(16384 (10 - l) / 7)
  localparam logic [31:0] WEIGHT_RESET [NUM_SYMBOLS] = '{
    32'hE4925B6E, 32'hEDB75249, 32'hF6DB4925, 32'h00004000, 32'h092536DB, 32'h12492DB7,
    32'h1B6E2492, 32'h24921B6E, 32'h2DB71249, 32'h36DB0925, 32'h40000000, 32'h4925F6DB,
    32'h5249EDB7, 32'h5B6EE492
  };

  function automatic logic [3:0] to_gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray4(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  function automatic logic [15:0] to_gray16(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray16(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

endpackage
