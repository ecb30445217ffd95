# The changed top from its spliced DEF: the database, DEF and netlist of record, the layout's end
# checks and timing on extracted wires at SS and FF

source flow/top/settings.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clocks.tcl
source flow/top/timing.tcl
set_thread_count $threads
set eco_dir build/ecopnr
set report_dir $eco_dir/reports
file mkdir $report_dir

read_lef $part_lef
read_liberty -corner ss $part_lib
read_liberty -corner ff $part_lib_fast
read_def $eco_dir/2_splice.def
source $platform_dir/setRC.tcl
read_top_constraints $sdc_file

check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_wiring
check_top_constraints $report_dir/3_final_unconstrained.txt

# The scratch route's own check counts the joints' cut-outs of the base wires; the merged layout
# must be clean by the router's rules.
set violations [check_routed_rules $report_dir/3_final_drc.rpt]
puts "eco: $violations design-rule violations in the changed top"
if {$violations} { error "eco: see $report_dir/3_final_drc.rpt" }

write_db $eco_dir/3_final.odb
write_def $eco_dir/3_final.def
write_verilog $eco_dir/3_final.v

# timing on extracted wires at both corners, and through the used spares
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set used_pins [get_pins -of_objects [get_cells [lmap line [split [string trim [exec grep -v "^#" $eco_dir/used_spares.txt]] "\n"] { lindex $line 0 }]]]
report_clock_skew > $report_dir/3_final_skew.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/3_final_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/3_final_hold.txt
report_checks -path_delay max -through $used_pins -group_path_count 10 -fields {slew cap} -digits 1 > $report_dir/3_final_eco_setup.txt
report_checks -path_delay min -through $used_pins -group_path_count 10 -fields {slew cap} -digits 1 > $report_dir/3_final_eco_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
