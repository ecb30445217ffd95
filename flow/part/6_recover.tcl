# Partition threshold recovery on the routed database, down to the stop in RECOVER_STOP (ps)

source flow/part/settings.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/recover.tcl
set build_dir build/part
set report_dir $build_dir/reports

# The routed database with the parasitics that flat timing reads too. Extraction in this session
# would drop the router's patches from the database that it writes.
read_db $build_dir/5_route_base.odb
read_spef $build_dir/5_route_base.spef
set ::clock_tree_built 1
read_sdc constraints/meq_part_func.sdc
# scan_en stays free, as in routing
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The top is laid out against this partition's views, so the paths through its data ports keep
# their timing. Recovered down to the stop with the rest, they raised the setup of in_valid and
# rst_n in the SS view by up to 126 ps, and the top built on those views took 2,788 buffers in
# setup repair on global routes, where the baseline's took none.
set recover_kept [recover_port_cells {clk scan_en VDD VSS}]
puts "recover: [dict size $recover_kept] cells on paths through the data ports keep their thresholds"

recover_level $::env(RECOVER_STOP) $corners $::env(RECOVER_METHOD)

# timing on the routed wires
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/6_recover_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/6_recover_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_verilog $build_dir/5_route.v
