# Equalizer partition, scan shift mode (ps, fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views have a typical corner only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# test pins
# scan_en high selects the chains and opens every unit clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The timing views leave the driver out, because the top times its own buffers into the partition.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# spine and merge registers of the top
source /opt/signoff/sdc.tcl
set top_registers [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n in_valid in_beat* in_data* in_exp* in_last bist_start scan_en}]
set merge_outputs [get_ports {out_valid out_data* out_exp* out_last bist_done bist_fail*}]
set_input_delay {*}$top_registers -max 200 $spine_inputs
set_input_delay {*}$top_registers -min 0 $spine_inputs
set_output_delay {*}$top_registers -max 200 $merge_outputs
set_output_delay {*}$top_registers -min 0 $merge_outputs

# chain ends, straight to the top's scan pins
set_input_delay {*}$top_registers -max 5000 [get_ports scan_in*]
set_input_delay {*}$top_registers -min 0 [get_ports scan_in*]
set_output_delay {*}$top_registers -max 5000 [get_ports scan_out*]
set_output_delay {*}$top_registers -min 0 [get_ports scan_out*]
