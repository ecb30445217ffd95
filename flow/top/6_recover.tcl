# Top threshold recovery on the routed database, against the partitions' views, down to the stop
# in RECOVER_STOP (ps)

set input_stage 5_2_route_base
source flow/top/session.tcl
source flow/common/recover.tcl

# The routed database with the parasitics that flat timing reads too. Extraction in this session
# would drop the router's patches from the database that it writes.
read_spef $build_dir/5_2_route_base.spef
read_top_constraints $sdc_file

recover_level $::env(RECOVER_STOP) $corners $::env(RECOVER_METHOD)

# timing on the routed wires at both corners
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/6_recover_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/6_recover_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
write_verilog $build_dir/5_2_route.v
