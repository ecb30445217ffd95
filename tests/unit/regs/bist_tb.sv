// BIST controller on the five top SRAM models and four partition stand-ins
module bist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic bist_active;
  logic bist_enable;
  logic bist_write;
  logic [7:0] bist_address;
  logic bist_data_one;
  logic bist_check_valid;
  logic bist_check_one;
  logic bist_clear;
  logic [4:0] memory_fail;
  logic [3:0] part_bist_start;
  logic [3:0] part_bist_done = 4'hF;
  logic [1:0] part_bist_fail [4];
  logic bist_busy;
  logic bist_done;
  logic [12:0] bist_fail;
  logic [255:0] estimate_data [4];
  logic [63:0] noise_data;
  int part_fail_code;
  int expect_fail;
  int errors;

  always #1 clk = ~clk;

  meq_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bist_start(bist_start),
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
    .part_bist_fail(part_bist_fail),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // estimate SRAMs and noise SRAM, each with its checker
  for (genvar index = 0; index < 4; index++) begin : g_estimate
    fakeram7_256x256 u_ram (
      .clk(clk),
      .ce_in(bist_enable),
      .we_in(bist_write),
      .addr_in(bist_address),
      .wd_in({256{bist_data_one}}),
      .rd_out(estimate_data[index])
    );

    meq_march_check #(.WIDTH(256)) u_check (
      .clk(clk),
      .rst_n(rst_n),
      .clear(bist_clear),
      .check_valid(bist_check_valid),
      .check_one(bist_check_one),
      .read_data(estimate_data[index]),
      .fail(memory_fail[index])
    );
  end

  fakeram_256x64 u_noise_ram (
    .clk(clk),
    .ce_in(bist_enable),
    .we_in(bist_write),
    .addr_in(bist_address),
    .wd_in({64{bist_data_one}}),
    .rd_out(noise_data)
  );

  meq_march_check #(.WIDTH(64)) u_noise_check (
    .clk(clk),
    .rst_n(rst_n),
    .clear(bist_clear),
    .check_valid(bist_check_valid),
    .check_one(bist_check_one),
    .read_data(noise_data),
    .fail(memory_fail[4])
  );

  // Partitions: the start arrives three cycles late, and partition p ends after 700 + 900 p cycles, the last after the March
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic [2:0] start_delay;
    int count;
    always @(posedge clk) begin
      start_delay <= {start_delay[1:0], part_bist_start[part]};
      if (start_delay[2]) begin
        part_bist_done[part] <= 1'b0;
        count = 700 + 900 * part;
      end else if (count > 0) begin
        count--;
        if (count == 0) begin
          part_bist_done[part] <= 1'b1;
          part_bist_fail[part] <= 2'(part_fail_code >> (2 * part));
        end
      end
    end
  end

  task automatic run_test(input logic [12:0] expected);
    int cycles;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 0;
    while (bist_busy === 1'b1 && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_done !== 1'b1 || bist_busy !== 1'b0) begin
      $display("FAIL no done after %0d cycles", cycles);
      errors++;
    end
    if (bist_fail !== expected) begin
      $display("FAIL fail bits %013b, expected %013b", bist_fail, expected);
      errors++;
    end
    $display("test: %0d cycles, fail bits %013b", cycles, bist_fail);
  endtask

  initial begin
    errors = 0;
    part_fail_code = 0;
    expect_fail = 0;
    void'($value$plusargs("part_fail=%h", part_fail_code));
    void'($value$plusargs("expect_fail=%h", expect_fail));
    for (int part = 0; part < 4; part++) begin
      part_bist_fail[part] = 2'd0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    if (bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 13'd0) begin
      $display("FAIL outputs after reset");
      errors++;
    end
    run_test(13'(expect_fail));
    run_test(13'(expect_fail));
    if (errors == 0) begin
      $display("PASS bist_tb");
    end else begin
      $error("FAIL bist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
