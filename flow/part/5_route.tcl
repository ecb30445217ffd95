# Partition routing on M2 to M6, with repair on global routes and after detailed routing

source flow/part/settings.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/checks.tcl
set build_dir build/part
set report_dir $build_dir/reports

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/meq_part_func.sdc
# scan_en stays free, as after the clock tree
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_as_extracted $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers

# global route and repair
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route

# detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt
repair_on_routes $platform_dir/rcx_patterns.rules antennas limits
filler_placement $filler_masters
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_wiring

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/5_route_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/5_route_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_verilog $build_dir/5_route.v
