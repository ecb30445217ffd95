# Equalizer top, functional mode (ps, fF)

# core and fabric clocks
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views have a typical corner only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeram_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeram_*}]

# test pins
# Functional operation holds the scan muxes on data, the clock gates on their enables and the
# reset synchronizer in front of the core reset.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {west_est_ready west_smp_ready}]

source /opt/signoff/sdc.tcl
set core_registers [at_mean_arrival clk]
set fabric_registers [at_mean_arrival hclk]

# west streams from the abutted channel estimator
set west_inputs [get_ports {west_est_valid west_est_data* west_est_exp* west_est_last west_smp_valid west_smp_data* west_smp_exp*}]
set west_outputs [get_ports {west_est_ready west_smp_ready}]
set_input_delay {*}$core_registers -max 400 $west_inputs
set_input_delay {*}$core_registers -min 0 $west_inputs
set_output_delay {*}$core_registers -max 400 $west_outputs
set_output_delay {*}$core_registers -min 0 $west_outputs

# east results to the demapper
set east_outputs [get_ports {east_valid east_data* east_exp* east_last}]
set_output_delay {*}$core_registers -max 460 $east_outputs
set_output_delay {*}$core_registers -min 0 $east_outputs

# north bus, its reset and the interrupt, on the fabric clock
set north_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set north_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay {*}$fabric_registers -max 1000 $north_inputs
set_input_delay {*}$fabric_registers -min 0 $north_inputs
set_output_delay {*}$fabric_registers -max 1000 $north_outputs
set_output_delay {*}$fabric_registers -min 0 $north_outputs

# scan pins
# Chains 0 to 18 run on clk, chain 19 on hclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_registers -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core_registers -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_registers -max 460 [get_ports $core_scan_outputs]
set_output_delay {*}$core_registers -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_registers -max 400 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_registers -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_registers -max 460 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_registers -min 0 [get_ports {scan_out[19]}]
# The chain outputs carry no function while scan_en is low, and the tester reads them in shift mode
# alone. A path from a partition's last chain flop to a south pin is longer than the budget allows.
set_false_path -to [get_ports scan_out*]

# core reset
# rst_n asserts asynchronously and releases through the reset synchronizer, so it is bounded, not
# timed against clk, and has no hold check. Its delay counts from the clock source, not from the
# registers' mean arrival: the bound is absolute from the pin, and a reference pin behind the tree
# would add the insertion delay to it.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings between clk and hclk
# The register block passes every signal between the clocks through two-flop synchronizers or
# holds it stable behind a synchronized handshake, so each crossing is bounded, not timed, and has
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
