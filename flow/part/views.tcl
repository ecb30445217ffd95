# Partition timing view at one corner (VIEW_CORNER: SS, TT or FF), one corner a session

set corner $::env(VIEW_CORNER)
source flow/part/settings.tcl
source flow/common/platform.tcl
set build_dir build/part
set view_name meq_part_[string tolower $corner]

read_db $build_dir/3_place.odb
read_sdc constraints/meq_part_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $view_name -cell_name meq_part $build_dir/$view_name.lib
