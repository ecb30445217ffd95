# Partition clock tree, with setup repair at SS and hold repair at SS and FF

source flow/part/settings.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
set build_dir build/part
set report_dir $build_dir/reports

read_db $build_dir/3_place.odb
read_sdc constraints/meq_part_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
# The tree is routed on M5, whose resistance is far below the platform's clock wire estimate.
set_wire_rc -clock -layer M5

# clock tree
build_clock_trees BUFx12_ASAP7_75t_SL {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} $clock_skew_limit
set_propagated_clock [all_clocks]

# port budgets against the tree, and both modes for repair
# scan_en stays free here, so that hold repair also sees the chains, which sign-off times in shift.
set ::clock_tree_built 1
read_sdc constraints/meq_part_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# spare cells, behind the tree and the chains
place_spare_cells $spare_pitch $macro_halo
detailed_placement
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_constraints $report_dir/4_cts_unconstrained.txt

# timing
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/4_cts.odb
