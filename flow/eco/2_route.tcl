# Routing of the change in a scratch design that holds only the nets to route, with every other wire
# in reach as a blockage (flow/eco/wires.py), so that the router can neither move nor cross them.
# The change keeps to the lower metals, so that fewer masks are made again.

source flow/top/settings.tcl
source flow/common/platform.tcl
set_thread_count $threads
set eco_dir build/ecopnr
set report_dir $eco_dir/reports
file mkdir $report_dir
read_lef $part_lef
read_def $eco_dir/scratch.def
source $platform_dir/setRC.tcl

set eco_layers M2-M4
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -congestion_report_file $report_dir/2_route_congestion.rpt -verbose
detailed_route -output_drc $report_dir/2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4
write_def $eco_dir/2_scratch_routed.def
