// Top bench for the scan flush (+shift=CYCLES) and the reset from unknown (+reset)
`timescale 1ps/1ps
module gate_top_tb;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic west_est_valid;
  logic west_est_ready;
  logic [255:0] west_est_data;
  logic [5:0] west_est_exp;
  logic west_est_last;
  logic west_smp_valid;
  logic west_smp_ready;
  logic [127:0] west_smp_data;
  logic [5:0] west_smp_exp;
  logic east_valid;
  logic [127:0] east_data;
  logic [5:0] east_exp;
  logic east_last;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  meq_top dut (.*);

  int shift_cycles;
  logic [31:0] pattern [20];

  initial begin
    {clk, hclk} = '0;
    {rst_n, hresetn} = 2'b11;
    {west_est_valid, west_est_data, west_est_exp, west_est_last} = '0;
    {west_smp_valid, west_smp_data, west_smp_exp} = '0;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata} = '0;
    ahb_hready = 1'b1;
    {scan_en, test_mode} = '0;
    scan_in = '0;

    // shift with both clocks at 10 ns: one pseudo-random stream a chain, shown beside the outputs
    if ($value$plusargs("shift=%d", shift_cycles)) begin
      {scan_en, test_mode} = 2'b11;
      foreach (pattern[chain]) pattern[chain] = 32'h1234_5678 * (chain + 3);
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        foreach (pattern[chain]) begin
          pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
          scan_in[chain] = pattern[chain][0];
        end
        #5000 {clk, hclk} = 2'b11;
        #5000 {clk, hclk} = 2'b00;
        $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      end
      $display("SHIFT END");
      $finish;
    end

    // Both resets are held for 24 core cycles (12 bus cycles), then outputs are shown for 48 more.
    if ($test$plusargs("reset")) begin
      {rst_n, hresetn} = 2'b00;
      for (int cycle = 0; cycle < 72; cycle++) begin
        if (cycle == 24) {rst_n, hresetn} = 2'b11;
        #508 clk = 1'b1;
        if (cycle % 2 == 0) hclk = ~hclk;
        #509 clk = 1'b0;
        if (cycle >= 23) begin
          // scan_out is left out: in functional mode it shows whatever data register ends a chain,
          // and it carries no function while scan_en is low
          $display("RESET %0d west_est_ready=%b west_smp_ready=%b east_valid=%b east_last=%b ahb_hreadyout=%b ahb_hresp=%b irq=%b",
                   cycle, west_est_ready, west_smp_ready, east_valid, east_last, ahb_hreadyout, ahb_hresp, irq);
        end
      end
      $display("RESET END");
      $finish;
    end

    $display("gate_top_tb: neither +shift=CYCLES nor +reset");
    $finish;
  end

endmodule
