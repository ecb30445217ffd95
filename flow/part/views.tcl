# Partition timing view at one corner (VIEW_CORNER: SS, TT or FF), one corner a session, from the
# routed database with extracted wires

set corner $::env(VIEW_CORNER)
source flow/part/settings.tcl
source flow/common/platform.tcl
set build_dir build/part
set view_name meq_part_[string tolower $corner]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/meq_part_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name $view_name -cell_name meq_part $build_dir/$view_name.lib
