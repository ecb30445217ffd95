// Equalizer engine top: west input, estimate and noise memories, interpolator, dispatch to four
// partitions, east merge, registers with the job queue, and memory BIST.
module meq_top
  import meq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  input  logic west_est_valid,
  output logic west_est_ready,
  input  logic [255:0] west_est_data,
  input  logic [5:0] west_est_exp,
  input  logic west_est_last,

  input  logic west_smp_valid,
  output logic west_smp_ready,
  input  logic [127:0] west_smp_data,
  input  logic [5:0] west_smp_exp,

  output logic east_valid,
  output logic [127:0] east_data,
  output logic [5:0] east_exp,
  output logic east_last,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic irq,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
