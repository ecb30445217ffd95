# Opening of an ECO session: the top's opening on its routed database, with the ECO's settings and
# report folder

set input_stage 5_2_route
source flow/top/session.tcl
source flow/eco/settings.tcl
set report_dir $eco_dir/reports
file mkdir $report_dir
