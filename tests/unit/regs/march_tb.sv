// March sequencer and checker on a 128x64 SRAM model, with a shadow memory of the expected data
module march_tb;

  localparam int DEPTH = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic busy;
  logic done;
  logic clear;
  logic enable;
  logic write;
  logic [6:0] address;
  logic data_one;
  logic check_valid;
  logic check_one;
  logic [63:0] read_data;
  logic fail;

  logic shadow [DEPTH];
  logic shadow_read;
  int writes;
  int reads;
  int expect_fail;
  int errors;

  always #1 clk = ~clk;

  meq_march #(.ADDRESS_BITS(7), .DEPTH(DEPTH)) u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(busy),
    .done(done),
    .clear(clear),
    .enable(enable),
    .write(write),
    .address(address),
    .data_one(data_one),
    .check_valid(check_valid),
    .check_one(check_one)
  );

  fakeram7_128x64 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in({64{data_one}}),
    .rd_out(read_data)
  );

  meq_march_check #(.WIDTH(64)) u_check (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .check_valid(check_valid),
    .check_one(check_one),
    .read_data(read_data),
    .fail(fail)
  );

  // Every read must expect what the sequence last wrote there
  always @(posedge clk) begin
    if (rst_n && enable) begin
      if (write) begin
        shadow[address] <= data_one;
        writes <= writes + 1;
      end else begin
        if (shadow[address] !== data_one) begin
          $display("ERROR read of %0d expects %0d, last write %0d", address, data_one, shadow[address]);
          errors++;
        end
        reads <= reads + 1;
      end
    end
    if (rst_n && check_valid && busy !== 1'b1) begin
      $display("ERROR check outside busy");
      errors++;
    end
  end

  task automatic run_once(input int want_fail);
    int cycles;
    writes = 0;
    reads = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (done !== 1'b1 && cycles < 20 * DEPTH) begin
      @(negedge clk);
      cycles++;
    end
    if (done !== 1'b1) begin
      $display("ERROR no done");
      errors++;
    end
    if (writes != 5 * DEPTH || reads != 5 * DEPTH) begin
      $display("ERROR %0d writes and %0d reads, want %0d each", writes, reads, 5 * DEPTH);
      errors++;
    end
    if (fail !== 1'(want_fail)) begin
      $display("ERROR fail %b, want %0d", fail, want_fail);
      errors++;
    end
    $display("run: %0d cycles, fail %b", cycles, fail);
  endtask

  initial begin
    errors = 0;
    expect_fail = 0;
    void'($value$plusargs("expect_fail=%d", expect_fail));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    if (busy !== 1'b0 || done !== 1'b0 || fail !== 1'b0) begin
      $display("ERROR outputs after reset");
      errors++;
    end
    run_once(expect_fail);
    run_once(expect_fail);
    if (errors == 0) begin
      $display("PASS march_tb");
    end else begin
      $error("FAIL march_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
