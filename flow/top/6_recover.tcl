# Top threshold recovery on the routed database, against the partitions' views, down to the stop
# in RECOVER_STOP (ps)

set input_stage 5_2_route_base
source flow/top/session.tcl
source flow/common/recover.tcl

# The routed database with the parasitics that flat timing reads too. Extraction in this session
# would drop the router's patches from the database that it writes.
read_spef $build_dir/5_2_route_base.spef
read_top_constraints $sdc_file

# The paths through the ports keep their thresholds. Their long wires into the partitions read up
# to 21 ps slower in sign-off's extraction than in this one, which no stop can follow: recovered with
# the rest, the scan inputs' buffer chains left +11.9 ps at SS under a stop of 31 ps.
set recover_kept [recover_port_cells {clk hclk scan_en test_mode VDD VSS}]
puts "recover: [dict size $recover_kept] cells on paths through the ports keep their thresholds"

recover_level $::env(RECOVER_STOP) $corners $::env(RECOVER_METHOD)

# hold on these parasitics, which read the north inputs' paths into the gated weight registers up
# to 4.7 ps worse at FF than the route stage's own extraction did: ends under the margin take hold
# buffers, placed among the other cells and routed incrementally
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/6_recover_drc.rpt
filler_placement $filler_masters
global_connect
check_placement -verbose
check_wiring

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
