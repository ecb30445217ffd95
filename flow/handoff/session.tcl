# One level's routed netlist, parasitics and views at one corner, for the hand-off scripts:
# HANDOFF_LEVEL (meq_top or meq_part), HANDOFF_CORNER, HANDOFF_NETLIST, HANDOFF_SPEF and, at the
# top, PART_LEF and PART_LIB (the partition's view at this corner)

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set macro_names [dict get {meq_top {fakeram7_256x256 fakeram_256x64} meq_part {fakeram7_64x256 fakeram7_128x64}} $level]
source flow/common/platform.tcl
source flow/handoff/ports.tcl
if {$level eq "meq_top"} {
    read_lef $::env(PART_LEF)
    read_liberty $::env(PART_LIB)
}

proc load_level {} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::level
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
}
load_level

# Worst slack of the paths from each input and to each output: {port {max slack min slack}}
proc port_slacks {} {
    port_paths {{path} { get_property $path slack }}
}
