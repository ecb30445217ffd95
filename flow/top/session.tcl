# Opening of a top layout session at SS and FF: settings, platform views, checks, timing procs,
# thread count, the partition's views and the database of stage $input_stage

source flow/top/settings.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clocks.tcl
source flow/top/timing.tcl
set_thread_count $threads
set report_dir $build_dir/reports
file mkdir $report_dir

read_lef $part_lef
read_liberty -corner ss $part_lib
read_liberty -corner ff $part_lib_fast
read_db $build_dir/$input_stage.odb
