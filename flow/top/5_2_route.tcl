# Top detailed route, repair on extracted wires, fill

set input_stage 5_1_groute
source flow/top/session.tcl
read_top_constraints $sdc_file
source $platform_dir/setRC.tcl
estimate_as_extracted $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# The technology LEF has no antenna rules, so no antenna repair is asked for. Slew and load are
# left as routed: sign-off's electrical check passed on the routed top without their repair, which
# buffered every net into or over a partition and cost 40 ps of setup.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt
repair_on_routes $platform_dir/rcx_patterns.rules hold_margin=$hold_margin

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_wiring
check_top_constraints $report_dir/5_2_route_unconstrained.txt

# Extraction drops the router's patches, so the layout is written ahead of it.
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
write_verilog $build_dir/5_2_route.v

# timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew > $report_dir/5_2_route_skew.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/5_2_route_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/5_2_route_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
