# Partition placement: a first placement for the chain order, stitching, then timing-driven
# placement at the slow corner

source flow/part/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
set build_dir build/part
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/2_floorplan.odb
read_sdc constraints/meq_part_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# first placement, for the chain order alone
global_placement -density $place_density -skip_io

# scan chains
# Within a chain the flops of one clock gate follow each other, so that a shift path crosses
# between gated branches only where a gate's flops end. Stitched by location alone, neighbouring
# flops changed branch every few flops and hold repair buffered those shift paths.
set chain_numbers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_numbers $chain
}
proc clock_group {inst} { [[$inst findITerm CLK] getNet] getName }
scan_stitch [lmap chain $chain_numbers { string cat scan_in\[$chain\] }] \
    [lmap chain $chain_numbers { string cat scan_out\[$chain\] }] {} *first_stage* clock_group

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_constraints $report_dir/3_place_unconstrained.txt

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
write_abstract_lef -bloat_occupied_layers $build_dir/meq_part.lef
