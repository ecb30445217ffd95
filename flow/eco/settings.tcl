# ECO settings, on top of the frozen top's settings

source flow/top/settings.tcl

# the change from flow/eco/cones.py; the frozen top's routed database is read by the session
set eco_dir build/ecopnr
set change_file $eco_dir/change.tcl
set eco_prefix eco_

# new cells join the register strip's placement group
set eco_group north_strip

# scan: the new flops join the fabric-clock chain
set eco_chain_in {scan_in[19]}
set eco_chain_out {scan_out[19]}
set flop_master {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_master {SDFHx\1_ASAP7_75t_\2}

# the new flops' leaf: a copy of the nearest leaf buffer of the ungated fabric clock tree
set eco_leaf_nets clknet_leaf_*_hclk
