// Memory BIST control: March C- over the five top SRAMs and the start of the partitions' own tests
module meq_bist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bist_start,

  output logic bist_active,
  output logic bist_enable,
  output logic bist_write,
  output logic [7:0] bist_address,
  output logic bist_data_one,
  output logic bist_check_valid,
  output logic bist_check_one,
  output logic bist_clear,
  input  logic [4:0] memory_fail,

  output logic [3:0] part_bist_start,
  input  logic [3:0] part_bist_done,
  input  logic [1:0] part_bist_fail [4],

  output logic bist_busy,
  output logic bist_done,
  output logic [12:0] bist_fail
);

  localparam int SETTLE_CYCLES = 4;

  logic march_busy;
  logic march_done;
  logic [3:0] part_low_seen;
  logic all_finished;
  logic [SETTLE_CYCLES-1:0] settle;
  logic fail_load;
  logic fail_gate_clk;

  meq_march #(.ADDRESS_BITS(8), .DEPTH(256)) u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(march_busy),
    .done(march_done),
    .clear(bist_clear),
    .enable(bist_enable),
    .write(bist_write),
    .address(bist_address),
    .data_one(bist_data_one),
    .check_valid(bist_check_valid),
    .check_one(bist_check_one)
  );

  assign bist_active = march_busy;

  // A partition's done counts only after it was seen low, since the start reaches it through
  // the spine registers and its done stays high from the previous test until then.
  assign all_finished = march_done && (&(part_low_seen & part_bist_done));

  // The fail inputs are taken a few cycles after the last done, once the memory blocks' own
  // fail registers have settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_low_seen <= 4'd0;
      settle <= '0;
      part_bist_start <= 4'd0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      part_bist_start <= {4{bist_start}};
      if (bist_start) begin
        part_low_seen <= 4'd0;
        settle <= '0;
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
      end else if (bist_busy) begin
        part_low_seen <= part_low_seen | ~part_bist_done;
        settle <= {settle[SETTLE_CYCLES-2:0], all_finished};
        if (settle[SETTLE_CYCLES-1]) begin
              bist_busy <= 1'b0;
          bist_done <= 1'b1;
        end
      end
    end
  end

  // fail bits, cleared by reset and start and taken with done
  assign fail_load = !rst_n || bist_start || (bist_busy && settle[SETTLE_CYCLES-1]);

  meq_clock_gate u_fail_gate (
    .clk(clk),
    .enable(fail_load),
    .test_enable(scan_en),
    .gated_clk(fail_gate_clk)
  );

  always_ff @(posedge fail_gate_clk) begin
    if (!rst_n || bist_start) begin
      bist_fail <= 13'd0;
    end else begin
      bist_fail <= {part_bist_fail[3], part_bist_fail[2], part_bist_fail[1], part_bist_fail[0], memory_fail};
    end
  end

endmodule
