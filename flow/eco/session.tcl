# Opening of an ECO session at SS and FF: as a top layout session, but on the ECO's own database

source flow/eco/settings.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clocks.tcl
source flow/top/timing.tcl
set_thread_count $threads
set report_dir $eco_dir/reports
file mkdir $report_dir

read_lef $part_lef
read_liberty -corner ss $part_lib
read_liberty -corner ff $part_lib_fast
read_db $input_db
